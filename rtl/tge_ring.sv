// ============================================================================
// tge_ring.sv : configuration ring hop, framing and held word
// ============================================================================

module tge_ring (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         core_ready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  output logic         word_toggle,
  output logic [33:0]  word_held,

  input  logic         readback_valid,
  input  logic [159:0] readback_words
);

  import tge_command_pkg::*;

  localparam logic [2:0] SPACING_CYCLES = 3'd7;

  // --------------------------------------------------------------------------
  // Input hop register
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic [31:0] in_data;
  logic        last_valid;

  always_ff @(posedge ring_clk) begin
    in_valid   <= ring_in_valid;
    in_data    <= ring_in_data;
    last_valid <= in_valid;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // The flag follows the input while the reset is asserted, so an idle first
  // cycle after ring_rst_n rises frames the next packet. A word in that first
  // cycle is still dropped because the synchronized reset ends a cycle later.
  logic framed;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      framed <= !in_valid;
    end else if (!in_valid) begin
      framed <= 1'b1;
    end
  end

  logic [3:0] hop_count;
  logic [3:0] command;
  logic       header;
  logic       addressed;
  logic       spaced;
  logic       take_header;
  logic       overrun;
  logic [2:0] spacing;

  assign hop_count = in_data[31:28];
  assign command   = in_data[27:24];

  assign header      = rst_n && framed && in_valid && !last_valid;
  assign addressed   = header && (hop_count == 4'd0) && core_ready;
  assign take_header = addressed && spaced;
  assign overrun     = addressed && !spaced;

  // --------------------------------------------------------------------------
  // Taken packet
  // --------------------------------------------------------------------------
  logic [2:0] words_left;
  logic       readback_packet;
  logic       body;

  assign body = rst_n && in_valid && (words_left != 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (!in_valid) begin
      words_left <= '0;
    end else if (take_header) begin
      words_left      <= command_words(command) - 3'd1;
      readback_packet <= (command == COMMAND_READBACK);
    end else if (words_left != 3'd0) begin
      words_left <= words_left - 3'd1;
    end
  end

  // Headers addressed here must be 8 cycles apart
  assign spaced = (spacing == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (take_header) begin
      spacing <= SPACING_CYCLES;
    end else if (!spaced) begin
      spacing <= spacing - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Held word
  // --------------------------------------------------------------------------
  // The toggle has no reset, so that neither reset alone can make an edge.
  // The clk side follows it while either reset is asserted.
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      word_held   <= {WORD_HEADER, in_data};
      word_toggle <= !word_toggle;
    end else if (overrun) begin
      word_held   <= {WORD_OVERRUN, in_data};
      word_toggle <= !word_toggle;
    end else if (body) begin
      word_held   <= {WORD_DATA, in_data};
      word_toggle <= !word_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Read-back substitution
  // --------------------------------------------------------------------------
  // The words are a clk register that cannot change while a READBACK passes,
  // because commands are 8 ring cycles apart. Only the valid bit is
  // synchronized.
  logic        readback_ready;
  logic [31:0] readback_word;

  tge_synchronizer #(
    .WIDTH(1)
  ) u_readback_sync (
    .clk(ring_clk),
    .d  (readback_valid),
    .q  (readback_ready)
  );

  always_comb begin
    case (words_left)
      3'd5    : readback_word = readback_words[31:0];
      3'd4    : readback_word = readback_words[63:32];
      3'd3    : readback_word = readback_words[95:64];
      3'd2    : readback_word = readback_words[127:96];
      default : readback_word = readback_words[159:128];
    endcase
  end

  // --------------------------------------------------------------------------
  // Output hop register
  // --------------------------------------------------------------------------
  logic        out_valid;
  logic [31:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && framed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      out_data <= {hop_count - 4'd1, in_data[27:0]};
    end else if (body && readback_packet) begin
      out_data <= readback_ready ? readback_word : 32'd0;
    end else begin
      out_data <= in_data;
    end
  end

  // Forced low as soon as the reset synchronizer asserts
  assign ring_out_valid = out_valid && rst_n;
  assign ring_out_data  = out_data;

endmodule
