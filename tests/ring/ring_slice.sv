// ============================================================================
// ring_slice.sv : one engine's ring, crossing and stub, wired as the top
// ============================================================================

module ring_slice (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic [7:0]  engine_status,
  input  logic        engine_stopped
);

  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  tge_reset_synchronizer u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  tge_reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .rst_n      (ring_side_rst_n)
  );

  tge_reset_synchronizer u_core_reset_in_ring (
    .clk        (ring_clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_ring_n)
  );

  tge_reset_synchronizer u_ring_reset_in_core (
    .clk        (clk),
    .async_rst_n(ring_rst_n),
    .rst_n      (ring_rst_core_n)
  );

  logic         word_toggle;
  logic [33:0]  word_held;
  logic         readback_valid;
  logic [159:0] readback_words;
  logic         control_write_valid;
  logic [31:0]  control_write_data;
  logic         state_written;
  logic         access_open;
  logic         access_valid;
  logic         access_write;
  logic [2:0]   access_target;
  logic [7:0]   access_index;
  logic [127:0] access_write_data;
  logic         access_done;
  logic [127:0] access_read_data;

  tge_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_side_rst_n),
    .core_ready    (core_rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .word_toggle   (word_toggle),
    .word_held     (word_held),
    .readback_valid(readback_valid),
    .readback_words(readback_words)
  );

  tge_ring_crossing u_crossing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_ready         (ring_rst_core_n),
    .word_toggle        (word_toggle),
    .word_held          (word_held),
    .readback_valid     (readback_valid),
    .readback_words     (readback_words),
    .control_write_valid(control_write_valid),
    .control_write_data (control_write_data),
    .engine_status      (engine_status),
    .engine_stopped     (engine_stopped),
    .state_written      (state_written),
    .access_open        (access_open),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  stub_engine u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .control_write_valid(control_write_valid),
    .control_write_data (control_write_data),
    .state_written      (state_written),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  // --------------------------------------------------------------------------
  // Crossing timing
  // --------------------------------------------------------------------------
  // A capture less than two clk periods after the last toggle belongs to an
  // earlier toggle, so its word was replaced before it was taken.
  realtime toggle_time;
  realtime latency;
  realtime latency_max;
  realtime clk_period;
  int      captures;
  int      errors;

  initial begin
    toggle_time = 0.0;
    latency_max = 0.0;
    captures    = 0;
    errors      = 0;
    if (!$value$plusargs("clk_period=%f", clk_period)) begin
      clk_period = 0.943;
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.take_header || u_ring.overrun || u_ring.body) begin
      toggle_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (u_crossing.strobe) begin
      latency = $realtime - toggle_time;
      captures++;
      if (latency < 1.9 * clk_period) begin
        errors++;
        $display("%0t ERROR %m: word captured %0.3f ns after its toggle", $time, latency);
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
  end

endmodule
