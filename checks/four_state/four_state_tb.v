// ============================================================================
// four_state_tb.v : control outputs known after reset, idle inputs
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  `include "clocks.vh"

  localparam integer RESET_CLK    = 16;
  localparam integer RESET_RING   = 4;
  localparam integer RUN_CYCLES   = 400;

  reg          rst_n         = 1'b0;
  reg          ring_rst_n    = 1'b0;
  reg          desc_ready    = 1'b1;
  reg  [543:0] pbus_in       = 544'd0;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data  = 32'd0;
  reg          scan_en       = 1'b0;
  reg  [15:0]  scan_in       = 16'd0;

  wire         desc_valid;
  wire [103:0] desc_data;
  wire [543:0] pbus_out;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  `include "dut.vh"

  // --------------------------------------------------------------------------
  // Value of word_toggle in reset
  // --------------------------------------------------------------------------
  // word_toggle has no reset by design, and only its edges carry meaning. Its
  // enable comes from ring registers that are still unknown at the first
  // ring_clk edge, so it would hold an X for ever, which no silicon does. It
  // is set to +word_toggle= once those registers have taken their reset.
  integer word_toggle_start;

  initial begin
    if (!$value$plusargs("word_toggle=%d", word_toggle_start)) word_toggle_start = 0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    `include "preset.vh"
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Both resets are low from time zero and each is released on the first
  // falling edge of its own clock after its minimum length.
  localparam integer RESET_TIME = RESET_RING * RING_PERIOD > RESET_CLK * CLK_PERIOD ?
                                  RESET_RING * RING_PERIOD : RESET_CLK * CLK_PERIOD;

  initial begin
    #(RESET_RING * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("RESET ring_rst_n %0t", $time);
  end

  initial begin
    #(RESET_TIME);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RESET rst_n %0t", $time);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Data buses are judged only in cycles where their valid is high.
  integer samples [0:3];
  integer unknown [0:3];
  integer first   [0:3];
  integer index;

  initial begin
    for (index = 0; index < 4; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first[index]   = -1;
    end
  end

  task sample(input integer signal, input known, input judged);
    if (judged) begin
      samples[signal] = samples[signal] + 1;
      if (!known) begin
        unknown[signal] = unknown[signal] + 1;
        if (first[signal] < 0) first[signal] = $time;
      end
    end
  endtask

  task sample_pair(input integer valid_signal, input valid_known, input data_known, input valid_high);
    begin
      sample(valid_signal, valid_known, 1'b1);
      sample(valid_signal + 1, data_known, valid_high);
    end
  endtask

  always @(negedge clk)
    if (rst_n) sample_pair(0, ^desc_valid !== 1'bx, ^desc_data !== 1'bx, desc_valid === 1'b1);

  always @(negedge ring_clk)
    if (ring_rst_n) sample_pair(2, ^ring_out_valid !== 1'bx, ^ring_out_data !== 1'bx, ring_out_valid === 1'b1);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("SIGNAL desc_valid clk %0d %0d %0d", samples[0], unknown[0], first[0]);
    $display("SIGNAL desc_data clk %0d %0d %0d", samples[1], unknown[1], first[1]);
    $display("SIGNAL ring_out_valid ring_clk %0d %0d %0d", samples[2], unknown[2], first[2]);
    $display("SIGNAL ring_out_data ring_clk %0d %0d %0d", samples[3], unknown[3], first[3]);
    $display("FOUR STATE END word_toggle %0d at %0t ps", word_toggle_start, $time);
    $finish;
  end

endmodule
