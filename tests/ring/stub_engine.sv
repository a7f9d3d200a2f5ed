// ============================================================================
// stub_engine.sv : access responder and command log for ring benches
// ============================================================================

module stub_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         control_write_valid,
  input  logic [31:0]  control_write_data,
  input  logic         state_written,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [2:0]   access_target,
  input  logic [7:0]   access_index,
  input  logic [127:0] access_write_data,
  output logic         access_done,
  output logic [127:0] access_read_data
);

  // Contents, read and written by the testbench
  logic [127:0] state_word [256];
  logic [63:0]  table_entry [3][256];
  logic [95:0]  seed [3];

  // Logs
  int          control_writes;
  logic [31:0] control_log [$];
  int          state_writes;
  int          accesses;
  int          errors;
  realtime     last_activity;

  int           wait_cycles;
  logic         busy;
  logic         last_control_valid;
  logic         last_valid;
  logic         last_write;
  logic [2:0]   last_target;
  logic [7:0]   last_index;
  logic [127:0] last_data;

  initial begin
    control_writes = 0;
    state_writes   = 0;
    accesses       = 0;
    errors         = 0;
    last_activity  = 0.0;
    for (int index = 0; index < 256; index++) begin
      state_word[index] = {$urandom, $urandom, $urandom, $urandom};
      for (int number = 0; number < 3; number++) begin
        table_entry[number][index] = {$urandom, $urandom};
      end
    end
    for (int number = 0; number < 3; number++) begin
      seed[number] = {$urandom, $urandom, $urandom};
    end
  end

  // Bits beyond the entry carry junk, which the read-back must not show
  function automatic logic [127:0] read_word(input logic [2:0] target, input logic [7:0] index);
    if (target == 3'd0) begin
      return state_word[index];
    end else if (target <= 3'd3) begin
      return {$urandom, $urandom, table_entry[2'(target - 3'd1)][index]};
    end else begin
      return {$urandom, seed[2'(target - 3'd4)]};
    end
  endfunction

  always @(posedge clk) begin
    last_control_valid <= control_write_valid;
    if (rst_n && control_write_valid) begin
      last_activity = $realtime;
      if (last_control_valid) begin
        errors++;
        $display("%0t ERROR %m: control write longer than one cycle", $time);
      end
      control_writes++;
      control_log.push_back(control_write_data);
    end

    if (rst_n && state_written) begin
      state_writes++;
    end

    // Request fields must hold while the request is open
    last_valid  <= rst_n && access_valid && !access_done;
    last_write  <= access_write;
    last_target <= access_target;
    last_index  <= access_index;
    last_data   <= access_write_data;
    if (rst_n && last_valid && (!access_valid || (access_write != last_write) || (access_target != last_target)
                       || (access_index != last_index) || (access_write_data != last_data))) begin
      errors++;
      $display("%0t ERROR %m: access request changed before done", $time);
    end

    if (!rst_n) begin
      busy        <= 1'b0;
      access_done <= 1'b0;
    end else if (access_done) begin
      access_done <= 1'b0;
      busy        <= 1'b0;
    end else if (access_valid && !busy) begin
      if ((access_target == 3'd7) || ((access_target >= 3'd4) && (access_target - 3'd4 > 3'd2))) begin
        errors++;
        $display("%0t ERROR %m: access to target %0d", $time, access_target);
      end
      busy          <= 1'b1;
      wait_cycles   <= $urandom_range(6);
      last_activity = $realtime;
    end else if (busy && (wait_cycles == 0)) begin
      access_done      <= 1'b1;
      access_read_data <= read_word(access_target, access_index);
      accesses++;
      if ($test$plusargs("verbose")) begin
        $display("%0t %m: access write %0d target %0d index %h", $time, access_write, access_target, access_index);
      end
      if (access_write) begin
        if (access_target == 3'd0) begin
          state_word[access_index] <= access_write_data;
        end else if (access_target <= 3'd3) begin
          table_entry[2'(access_target - 3'd1)][access_index] <= access_write_data[63:0];
        end else begin
          seed[2'(access_target - 3'd4)] <= access_write_data[95:0];
        end
      end
    end else if (busy) begin
      wait_cycles <= wait_cycles - 1;
    end
  end

endmodule
