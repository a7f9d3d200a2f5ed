// ============================================================================
// tge_ring_crossing.sv : ring word crossing, commands and read-back
// ============================================================================

module tge_ring_crossing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_ready,

  input  logic         word_toggle,
  input  logic [33:0]  word_held,
  output logic         readback_valid,
  output logic [159:0] readback_words,

  output logic         control_write_valid,
  output logic [31:0]  control_write_data,
  input  logic [7:0]   engine_status,
  input  logic         engine_stopped,
  output logic         state_written,
  output logic         access_open,

  output logic         access_valid,
  output logic         access_write,
  output logic [2:0]   access_target,
  output logic [7:0]   access_index,
  output logic [127:0] access_write_data,
  input  logic         access_done,
  input  logic [127:0] access_read_data
);

  import tge_command_pkg::*;

  localparam logic [2:0] TARGET_STATE = 3'd0;
  localparam logic [2:0] TARGET_TABLE = 3'd1;
  localparam logic [2:0] TARGET_SEED  = 3'd4;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_active;
  logic ring_active;

  always_ff @(posedge clk) begin
    core_active <= rst_n;
    ring_active <= ring_ready;
  end

  // --------------------------------------------------------------------------
  // Word crossing
  // --------------------------------------------------------------------------
  // word_held is taken unsynchronized once the synchronized toggle shows an
  // edge, at least two clk periods after it changed and before the next
  // ring_clk edge. Its paths therefore need a max delay of two clk periods,
  // not a clock relation. While either reset is asserted the seen value
  // follows the toggle, so a release never shows an edge.
  logic        toggle_synced;
  logic        toggle_seen;
  logic        execute;
  logic        strobe;
  logic [1:0]  word_type;
  logic [31:0] word;

  tge_synchronizer #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .d  (word_toggle),
    .q  (toggle_synced)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign strobe    = core_active && ring_active && !access_valid && !execute && (toggle_synced != toggle_seen);
  assign word_type = word_held[33:32];
  assign word      = word_held[31:0];

  // --------------------------------------------------------------------------
  // Command assembly
  // --------------------------------------------------------------------------
  // A header discards any partial command, so a short packet is never
  // performed. Data words past the command length are ignored.
  logic [3:0]        command;
  logic [15:0]       address;
  logic [3:0][31:0]  data_words;
  logic [2:0]        data_count;
  logic              pending;

  always_ff @(posedge clk) begin
    if (!core_active || !ring_active) begin
      pending <= 1'b0;
      execute <= 1'b0;
    end else begin
      execute <= 1'b0;

      if (strobe) begin
        case (word_type)
          WORD_HEADER: begin
            command    <= word[27:24];
            address    <= word[15:0];
            data_words <= '0;
            data_count <= '0;
            pending    <= (command_words(word[27:24]) != 3'd1);
            execute    <= (command_words(word[27:24]) == 3'd1);
          end

          WORD_DATA: begin
            if (pending) begin
              if (!data_count[2]) begin
                data_words[data_count[1:0]] <= word;
              end

              data_count <= data_count + 3'd1;

              if ((data_count + 3'd2) == command_words(command)) begin
                pending <= 1'b0;
                execute <= 1'b1;
              end
            end
          end

          WORD_OVERRUN: begin
            pending <= 1'b0;
          end

          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  logic is_status_read;
  logic is_access;
  logic is_read;
  logic target_nop;
  logic access_request;
  logic access_start;
  logic access_drop;
  logic access_finish;
  logic clear_flags;

  assign is_status_read = (command == COMMAND_STATUS_READ);

  assign is_access = (command == COMMAND_SEED_WRITE)
                  || (command == COMMAND_SEED_READ)
                  || (command == COMMAND_TABLE_WRITE)
                  || (command == COMMAND_TABLE_READ)
                  || (command == COMMAND_STATE_WRITE)
                  || (command == COMMAND_STATE_READ);

  assign is_read = (command == COMMAND_SEED_READ)
                || (command == COMMAND_TABLE_READ)
                || (command == COMMAND_STATE_READ);

  // Table 3 and generator 3 do not exist and are taken as NOP
  assign target_nop = (((command == COMMAND_SEED_WRITE) || (command == COMMAND_SEED_READ)) && (address[1:0] == 2'd3))
                   || (((command == COMMAND_TABLE_WRITE) || (command == COMMAND_TABLE_READ)) && (address[9:8] == 2'd3));

  assign access_request = execute && is_access && !target_nop;
  assign access_start   = access_request && engine_stopped;
  assign access_drop    = access_request && !engine_stopped;
  assign access_finish  = access_valid && access_done;

  // From its start until a state write has reached the stale mark, an access
  // keeps the sequencer in STOPPED.
  assign access_open = access_start || access_valid || state_written;

  assign control_write_valid = execute && (command == COMMAND_CONTROL_WRITE);
  assign control_write_data  = data_words[0];
  assign clear_flags         = control_write_valid && data_words[0][8];

  // --------------------------------------------------------------------------
  // Access port
  // --------------------------------------------------------------------------
  // The request is held until access_done. Its fields come straight from the
  // assembly registers, which take no word while the access is open.
  always_ff @(posedge clk) begin
    if (!core_active) begin
      access_valid  <= 1'b0;
      state_written <= 1'b0;
    end else begin
      if (access_start) begin
        access_valid <= 1'b1;
      end else if (access_finish) begin
        access_valid <= 1'b0;
      end

      state_written <= access_finish && (command == COMMAND_STATE_WRITE);
    end
  end

  always_comb begin
    case (command)
      COMMAND_TABLE_WRITE,
      COMMAND_TABLE_READ  : access_target = TARGET_TABLE + {1'b0, address[9:8]};
      COMMAND_SEED_WRITE,
      COMMAND_SEED_READ   : access_target = TARGET_SEED + {1'b0, address[1:0]};
      default             : access_target = TARGET_STATE;
    endcase
  end

  assign access_write      = (command == COMMAND_SEED_WRITE)
                          || (command == COMMAND_TABLE_WRITE)
                          || (command == COMMAND_STATE_WRITE);
  assign access_index      = address[7:0];
  assign access_write_data = data_words;

  // --------------------------------------------------------------------------
  // Sticky flags
  // --------------------------------------------------------------------------
  logic access_dropped;
  logic overrun;

  always_ff @(posedge clk) begin
    if (!core_active) begin
      access_dropped <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      if (clear_flags) begin
        access_dropped <= 1'b0;
        overrun        <= 1'b0;
      end

      if (access_drop) begin
        access_dropped <= 1'b1;
      end

      if (strobe && (word_type == WORD_OVERRUN)) begin
        overrun <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back register
  // --------------------------------------------------------------------------
  logic [31:0]      status_word;
  logic [127:0]     read_mask;
  logic [3:0]       tag_command;
  logic [15:0]      tag_address;
  logic [3:0][31:0] readback_data;

  assign status_word = {21'd0, overrun, access_dropped, engine_status[7], 2'b00, engine_status[5:0]};

  always_comb begin
    case (command)
      COMMAND_SEED_READ  : read_mask = {32'd0, {96{1'b1}}};
      COMMAND_TABLE_READ : read_mask = {64'd0, {64{1'b1}}};
      default            : read_mask = {128{1'b1}};
    endcase
  end

  // Every read that is taken clears the valid bit, also one that is dropped
  always_ff @(posedge clk) begin
    if (!core_active) begin
      readback_valid <= 1'b0;
    end else if (execute && is_status_read) begin
      readback_valid <= 1'b1;
    end else if (execute && is_read && !target_nop) begin
      readback_valid <= 1'b0;
    end else if (access_finish && !access_write) begin
      readback_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && is_status_read) begin
      tag_command   <= command;
      tag_address   <= address;
      readback_data <= {96'd0, status_word};
    end else if (access_finish && !access_write) begin
      tag_command   <= command;
      tag_address   <= address;
      readback_data <= access_read_data & read_mask;
    end
  end

  assign readback_words = {readback_data, readback_valid, 3'b000, tag_command, 8'd0, tag_address};

endmodule
