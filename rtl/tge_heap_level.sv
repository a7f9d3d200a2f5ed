// ============================================================================
// tge_heap_level.sv : node storage of one heap level
// ============================================================================

module tge_heap_level #(
  parameter int LEVEL     = 0,
  parameter int LEVELS    = 8,
  parameter int WORD_BITS = 46
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 advance,
  input  logic                 scan_en,

  input  logic                 clear_next,
  input  logic [LEVELS-2:0]    clear_address,

  input  logic                 path_read_valid,
  input  logic [LEVELS-1:0]    path_read_address,
  input  logic                 path_read_node_first,
  input  logic                 path_read_sibling_first,
  input  logic                 path_read_select,
  input  logic                 sibling_read_valid,
  input  logic [LEVELS-1:0]    sibling_read_address,
  output logic [WORD_BITS-1:0] path_data,
  output logic [WORD_BITS-1:0] sibling_data,
  output logic                 read_minimum_node_first,
  output logic                 read_minimum_sibling_first,

  input  logic                 write_enable,
  input  logic [LEVELS-1:0]    write_address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 write_minimum_node_first,
  input  logic                 write_minimum_sibling_first,
  input  logic                 write_minimum_select
);

  localparam int NODES        = 1 << LEVEL;
  localparam int ADDRESS_BITS = (LEVEL == 0) ? 1 : LEVEL;
  localparam bit SIBLING_PHASE = 1'(LEVEL % 2);

  logic level_clk;

  tge_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (level_clk)
  );

  // Local phase and clear flag
  // Copies of the control flags keep their fanout within the level.
  logic phase_q;
  logic clear_active_q;

  always_ff @(posedge level_clk) begin
    if (!reset_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  always_ff @(posedge level_clk) begin
    clear_active_q <= clear_next;
  end

  // Read port
  // The path read of an operation and the sibling read of the one before it
  // fall in alternate cycles, so the phase selects the requester. A path read
  // always takes the child that the min-child bit names before the step ahead
  // rewrites it (see the flip below).
  logic                    sibling_turn;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] read_address_q;

  assign sibling_turn = phase_q == SIBLING_PHASE;
  assign read_enable = sibling_turn ? sibling_read_valid : path_read_valid;

  if (LEVEL == 0) begin : g_root_address
    assign read_address = 1'b0;
  end else if (LEVEL == 1) begin : g_first_address
    assign read_address = sibling_turn ? sibling_read_address[0] : path_read_node_first;
  end else begin : g_node_address
    assign read_address = sibling_turn ? sibling_read_address[ADDRESS_BITS-1:0] : {path_read_address[ADDRESS_BITS-1:1], path_read_node_first};
  end

  always_ff @(posedge level_clk) begin
    read_address_q <= read_address;
  end

  // Storage
  // A written min-child bit is the result of the latest compare, so its two
  // values and the compare are registered, and the bit is stored one cycle
  // after its word. In the register files the whole word waits, because the
  // macro writes whole words.
  logic [WORD_BITS-1:0] stored_data;
  logic [WORD_BITS-1:0] path_stored_data;
  logic                 pending_hit;

  if (LEVEL == 0) begin : g_root_hit
    assign pending_hit = write_enable;
  end else begin : g_node_hit
    assign pending_hit = write_enable & (write_address[ADDRESS_BITS-1:0] == read_address_q);
  end

  if (LEVEL < 5) begin : g_flops
    logic [WORD_BITS-2:0]    node_values [NODES];
    logic [NODES-1:0]        node_minimum;
    logic                    minimum_valid_q;
    logic [ADDRESS_BITS-1:0] minimum_address_q;
    logic                    minimum_node_first_q;
    logic                    minimum_sibling_first_q;
    logic                    minimum_select_q;
    logic                    minimum_bit;
    logic [ADDRESS_BITS-1:0] value_address;
    logic                    minimum_hit;

    if (LEVEL == 0) begin : g_root_write
      assign value_address = 1'b0;
    end else begin : g_node_write
      assign value_address = clear_active_q ? clear_address[ADDRESS_BITS-1:0] : write_address[ADDRESS_BITS-1:0];
    end

    always_ff @(posedge level_clk) begin
      if (clear_active_q || write_enable) begin
        node_values[value_address] <= clear_active_q ? '0 : write_data[WORD_BITS-2:0];
      end
    end

    always_ff @(posedge level_clk) begin
      if (!reset_n) begin
        minimum_valid_q <= 1'b0;
      end else begin
        minimum_valid_q <= write_enable & !clear_active_q;
      end
    end

    always_ff @(posedge level_clk) begin
      minimum_address_q <= write_address[ADDRESS_BITS-1:0];
      minimum_node_first_q <= write_minimum_node_first;
      minimum_sibling_first_q <= write_minimum_sibling_first;
      minimum_select_q <= write_minimum_select;
    end

    assign minimum_bit = minimum_select_q ? minimum_node_first_q : minimum_sibling_first_q;

    always_ff @(posedge level_clk) begin
      if (clear_active_q) begin
        node_minimum[value_address] <= 1'b0;
      end else if (minimum_valid_q) begin
        node_minimum[minimum_address_q] <= minimum_bit;
      end
    end

    if (LEVEL == 0) begin : g_root
      assign stored_data = {node_minimum[0], node_values[0]};
    end else begin : g_select
      // A one-hot select keeps the fanout of each select flop to one word
      logic [NODES-1:0] read_select_q;

      always_ff @(posedge level_clk) begin
        for (int i = 0; i < NODES; i++) begin
          read_select_q[i] <= read_address == ADDRESS_BITS'(i);
        end
      end

      always_comb begin
        stored_data = '0;
        for (int i = 0; i < NODES; i++) begin
          stored_data = stored_data | (read_select_q[i] ? {node_minimum[i], node_values[i]} : '0);
        end
      end
    end

    // A sibling read follows the word write by one cycle
    assign minimum_hit = minimum_valid_q & (minimum_address_q == read_address_q);
    assign sibling_data = {minimum_hit ? minimum_bit : stored_data[WORD_BITS-1], stored_data[WORD_BITS-2:0]};
  end else begin : g_regfile
    // Level 5 fills a 46-bit macro. Levels 6 and 7 take 64-bit macros and
    // write the spare bits as zero.
    localparam int MACRO_BITS = (LEVEL == 5) ? 46 : 64;

    logic                    held_valid_q;
    logic [ADDRESS_BITS-1:0] held_address_q;
    logic [WORD_BITS-1:0]    held_data_q;
    logic [WORD_BITS-1:0]    held_data;
    logic                    held_node_first_q;
    logic                    held_sibling_first_q;
    logic                    held_select_q;
    logic                    last_valid_q;
    logic [ADDRESS_BITS-1:0] last_address_q;
    logic [WORD_BITS-1:0]    last_data_q;
    logic                    macro_write_enable;
    logic [ADDRESS_BITS-1:0] macro_write_address;
    logic [WORD_BITS-1:0]    macro_write_data;
    logic [MACRO_BITS-1:0]   macro_read_data;
    logic                    held_hit;
    logic                    last_hit;

    // Held write, then last write
    // The macro returns the old word when a read shares the edge of a write,
    // so each write is kept one more cycle for the read that follows.
    always_ff @(posedge level_clk) begin
      if (!reset_n) begin
        held_valid_q <= 1'b0;
        last_valid_q <= 1'b0;
      end else begin
        held_valid_q <= write_enable;
        last_valid_q <= held_valid_q & !clear_active_q;
      end
    end

    always_ff @(posedge level_clk) begin
      held_address_q <= write_address[ADDRESS_BITS-1:0];
      held_data_q <= write_data;
      held_node_first_q <= write_minimum_node_first;
      held_sibling_first_q <= write_minimum_sibling_first;
      held_select_q <= write_minimum_select;
      last_address_q <= held_address_q;
      last_data_q <= held_data;
    end

    // The held min-child bit is resolved from its two values one cycle late
    if (LEVEL < LEVELS - 1) begin : g_held_minimum
      assign held_data = {held_select_q ? held_node_first_q : held_sibling_first_q, held_data_q[WORD_BITS-2:0]};
    end else begin : g_held_leaf
      assign held_data = held_data_q;
    end

    // A held write that meets the clear is dropped with everything else
    assign macro_write_enable = clear_active_q | held_valid_q;
    assign macro_write_address = clear_active_q ? clear_address[ADDRESS_BITS-1:0] : held_address_q;
    assign macro_write_data = clear_active_q ? '0 : held_data;

    tge_regfile #(
      .DEPTH(NODES),
      .WIDTH(MACRO_BITS)
    ) u_regfile (
      .clk          (level_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (macro_read_data),
      .write_enable (macro_write_enable),
      .write_address(macro_write_address),
      .write_data   (MACRO_BITS'(macro_write_data))
    );

    assign stored_data = macro_read_data[WORD_BITS-1:0];

    // Writes of this level are decided in the cycles that return path reads,
    // so a sibling read meets the held write and a path read the last one.
    assign held_hit = held_valid_q & (held_address_q == read_address_q);
    assign last_hit = last_valid_q & (last_address_q == read_address_q);
    assign sibling_data = held_hit ? held_data : stored_data;
    assign path_stored_data = last_hit ? last_data_q : stored_data;
  end

  if (LEVEL < 5) begin : g_flop_path
    assign path_stored_data = stored_data;
  end

  // Flip
  // When the step ahead moves through the node above and finds the sibling
  // earlier, the min-child bit turns to the sibling in the same cycle as
  // this path read. That sibling is the word this level returned in the
  // cycle before, so it is kept and replaces the read data. The late compare
  // then reaches only a flop, and never a read address.
  logic                 flip_q;
  logic [WORD_BITS-1:0] previous_data_q;

  always_ff @(posedge level_clk) begin
    if (!reset_n) begin
      flip_q <= 1'b0;
    end else begin
      flip_q <= !sibling_turn & path_read_valid & (path_read_node_first ^ path_read_sibling_first) & !path_read_select;
    end
  end

  always_ff @(posedge level_clk) begin
    previous_data_q <= sibling_data;
  end

  // No read is used while clearing, so the pending write bypasses without
  // the clear mux.
  assign path_data = flip_q ? previous_data_q : (pending_hit ? write_data : path_stored_data);

  // Min-child bit of a pending write, for either result of its compare
  if (LEVEL < LEVELS - 1) begin : g_minimum
    assign read_minimum_node_first = flip_q ? previous_data_q[WORD_BITS-1] : (pending_hit ? write_minimum_node_first : path_stored_data[WORD_BITS-1]);
    assign read_minimum_sibling_first = flip_q ? previous_data_q[WORD_BITS-1] : (pending_hit ? write_minimum_sibling_first : path_stored_data[WORD_BITS-1]);
  end else begin : g_no_minimum
    assign read_minimum_node_first = 1'b0;
    assign read_minimum_sibling_first = 1'b0;
  end

endmodule
