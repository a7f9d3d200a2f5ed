// ============================================================================
// wicker_tge_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module wicker_tge_tb;
  import tge_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         desc_valid;
  logic [103:0] desc_data;
  logic         desc_ready     = 1'b0;
  logic [543:0] pbus_in        = '0;
  logic [543:0] pbus_out;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  wicker_tge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .pbus_in        (pbus_in),
    .pbus_out       (pbus_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name      = "";
  real     period_ns      = 0.943;
  real     ring_period_ns = 10.0;
  longint  seed           = 1;
  real     watchdog_ns    = 200000.0;
  bit      finished       = 1'b0;

  // ==========================================================================
  // Failure and stimulus randomness
  // ==========================================================================

  // The bench keeps its own generator, so that stimulus does not depend on
  // the simulator's seeding of $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    longint unsigned mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic bit [31:0] random_word();
    return random64() >> 32;
  endfunction

  // Uniform in [low, high]
  function automatic longint unsigned random_range(longint unsigned low, longint unsigned high);
    return low + (random64() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic bench_fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (at %0t, test %s)", message, $realtime, test_name);
      $finish;
    end
  endtask

  `include "tge_ring_host.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clk();
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    real high_ns;
    high_ns = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    #(0.313);
    forever begin
      #(ring_period_ns - high_ns) ring_clk = 1'b1;
      #(high_ns) ring_clk = 1'b0;
    end
  endtask

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  tge_engine_model   model;
  tge_ring_hop_model hop;
  tge_engine_model   reset_snapshot;

  initial begin
    model = new();
    hop   = new(model);
  end

  // ==========================================================================
  // Through bus
  // ==========================================================================

  logic [543:0] pbus_history [2];
  int           pbus_valid_cycles = 0;

  always @(posedge clk) begin
    if (pbus_valid_cycles >= 2 && pbus_out !== pbus_history[1]) begin
      bench_fail($sformatf("pbus_out differs from pbus_in two cycles earlier (bits %h)", pbus_out ^ pbus_history[1]));
    end
    pbus_history[1] <= pbus_history[0];
    pbus_history[0] <= pbus_in;
    if (pbus_valid_cycles < 2) pbus_valid_cycles <= pbus_valid_cycles + 1;
  end

  // Inputs change on the falling edge of clk, clear of the sampling edge
  always @(negedge clk) begin
    logic [543:0] value;
    for (int w = 0; w < 17; w++) value[32 * w +: 32] = random_word();
    pbus_in <= value;
  end

  // Scan inputs are ignored while scan_en is low
  always @(negedge clk) scan_in <= 16'(random_word());

  // ==========================================================================
  // Descriptor ready
  // ==========================================================================

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_PULSE_HIGH,
    READY_PULSE_LOW,
    READY_PATTERN
  } ready_mode_e;

  ready_mode_e ready_mode    = READY_HIGH;
  int          ready_percent = 50;
  int          ready_hold    = 0;
  bit [7:0]    ready_pattern = 8'b0000_0011;
  int          ready_pattern_length = 3;
  int          ready_pattern_index  = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: desc_ready <= 1'b1;
      READY_LOW: desc_ready <= 1'b0;
      READY_RANDOM: desc_ready <= random_percent(ready_percent);
      READY_PULSE_HIGH: begin
        if (ready_hold > 0) begin
          desc_ready <= 1'b0;
          ready_hold <= ready_hold - 1;
        end
        else begin
          desc_ready <= 1'b1;
          ready_hold <= int'(random_range(1, 12));
        end
      end
      READY_PULSE_LOW: begin
        if (ready_hold > 0) begin
          desc_ready <= 1'b1;
          ready_hold <= ready_hold - 1;
        end
        else begin
          desc_ready <= 1'b0;
          ready_hold <= int'(random_range(1, 12));
        end
      end
      READY_PATTERN: begin
        desc_ready <= ready_pattern[ready_pattern_index];
        ready_pattern_index <= (ready_pattern_index + 1 >= ready_pattern_length) ? 0 : ready_pattern_index + 1;
      end
    endcase
  end

  // ==========================================================================
  // Descriptor monitor
  // ==========================================================================

  longint          descriptors        = 0;
  longint          ready_low_cycle    = 0;
  longint          previous_cycle     = -1;
  longint          previous_slot      = 0;
  int              previous_epoch     = -1;
  bit              hold_pending       = 1'b0;
  logic [103:0]    hold_data;
  bit              reset_seen         = 1'b0;
  tge_descriptor_t last_expected;
  int              descriptor_stream [$];
  longint          cadence_checks     = 0;
  longint          ring_words_checked = 0;

  // Descriptors held for a replay
  bit              descriptors_held   = 1'b0;
  bit [103:0]      held_descriptors [$];

  // Window for the throughput figure
  longint          window_start       = -1;
  longint          window_length      = 0;
  longint          window_count       = 0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst_n && desc_valid !== 1'b0) bench_fail("desc_valid high while rst_n is low");

    if (hold_pending && !reset_seen) begin
      if (desc_valid !== 1'b1) bench_fail("desc_valid fell without a transfer");
      else if (desc_data !== hold_data) bench_fail("desc_data changed while desc_valid was high and desc_ready low");
    end
    reset_seen = !rst_n;

    if (!desc_ready) ready_low_cycle = clk_cycle;

    if (rst_n && desc_valid === 1'b1 && desc_ready) handle_descriptor(desc_data);

    hold_pending = rst_n && desc_valid === 1'b1 && !desc_ready;
    hold_data    = desc_data;
  end

  always @(negedge clk) begin
    if (!rst_n && desc_valid !== 1'b0) bench_fail("desc_valid high while rst_n is low");
  end

  function automatic string describe(tge_descriptor_t descriptor);
    return $sformatf("stream %0d sequence %0d time %0d length %0d", descriptor.stream, descriptor.sequence_number,
                     descriptor.departure, descriptor.length);
  endfunction

  function automatic tge_descriptor_t unpack_descriptor(bit [103:0] data);
    tge_descriptor_t descriptor;
    descriptor.stream          = data[103:94];
    descriptor.sequence_number = data[93:62];
    descriptor.departure       = data[61:14];
    descriptor.length          = data[13:0];
    descriptor.slot            = 0;
    return descriptor;
  endfunction

  task automatic handle_descriptor(bit [103:0] data);
    tge_descriptor_t expected;
    descriptors++;
    if (window_start >= 0 && clk_cycle >= window_start && clk_cycle < window_start + window_length) window_count++;
    descriptor_stream.push_back(int'(data[103:94]));
    if (descriptors_held) begin
      held_descriptors.push_back(data);
      return;
    end

    if (!model.next_descriptor(expected)) begin
      bench_fail($sformatf("descriptor %0d (%s) where the model has no pop", descriptors, describe(unpack_descriptor(data))));
      return;
    end
    if (data !== pack_descriptor(expected)) begin
      bench_fail($sformatf("descriptor %0d is %s, model gives %s", descriptors, describe(unpack_descriptor(data)), describe(expected)));
      return;
    end

    // With desc_ready high long enough, output cycles follow the model slots
    if (previous_epoch == model.starts && previous_cycle - ready_low_cycle > 64) begin
      cadence_checks++;
      if (clk_cycle - previous_cycle != 2 * (expected.slot - previous_slot)) begin
        bench_fail($sformatf("descriptor %0d came %0d cycles after the previous one, model slots give %0d",
                             descriptors, clk_cycle - previous_cycle, 2 * (expected.slot - previous_slot)));
      end
    end
    previous_cycle = clk_cycle;
    previous_slot  = expected.slot;
    previous_epoch = model.starts;
    last_expected  = expected;
  endtask

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // core_state for the hop model: 0 while rst_n is low, 1 once the ring side
  // has surely seen it released, 2 in between. A packet addressed while the
  // core is in reset is never performed, however late the ring side sees it.
  int          core_state       = 0;
  int          rst_high_edges   = 0;
  bit          ring_reset_flag  = 1'b1;
  bit          expected_valid [2];
  bit [31:0]   expected_data  [2];
  bit [31:0]   expected_mask  [2];

  always @(negedge ring_rst_n) ring_reset_flag = 1'b1;

  always @(posedge ring_clk) begin
    bit        ring_reset;
    bit        valid;
    bit [31:0] data;
    bit [31:0] mask;

    rst_high_edges = rst_n ? rst_high_edges + 1 : 0;
    core_state = !rst_n ? 0 : (rst_high_edges >= 6) ? 1 : 2;

    ring_reset = ring_reset_flag || !ring_rst_n;
    ring_reset_flag = 1'b0;

    if (ring_reset) begin
      if (ring_out_valid !== 1'b0) bench_fail("ring_out_valid high while ring_rst_n is low");
      expected_valid[0] = 1'b0;
      expected_valid[1] = 1'b0;
    end
    else begin
      if (ring_out_valid !== expected_valid[1]) begin
        bench_fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, expected_valid[1]));
      end
      else if (expected_valid[1] && ((ring_out_data ^ expected_data[1]) & expected_mask[1]) != 0) begin
        bench_fail($sformatf("ring_out_data is %h, expected %h (mask %h)", ring_out_data, expected_data[1], expected_mask[1]));
      end
      if (expected_valid[1]) ring_words_checked++;
    end

    hop.step(ring_reset, ring_in_valid, ring_in_data, core_state, valid, data, mask);
    expected_valid[1] = expected_valid[0];
    expected_data[1]  = expected_data[0];
    expected_mask[1]  = expected_mask[0];
    expected_valid[0] = valid;
    expected_data[0]  = data;
    expected_mask[0]  = mask;

    if (model.violation != "") bench_fail({"host sequencing: ", model.violation});
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid !== 1'b0) bench_fail("ring_out_valid high while ring_rst_n is low");
  end

  // ==========================================================================
  // Bench tasks and tests
  // ==========================================================================

  `include "tge_bench_tasks.svh"
  `include "tge_tests.svh"

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    select_test_settings();
    $display("test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns", test_name, seed, period_ns, ring_period_ns);
    fork
      run_clk();
      run_ring_clk();
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog after %.0f ns", watchdog_ns));
      end
      begin
        run_test();
        repeat (4) @(posedge clk);
        if (!finished) begin
          finished = 1'b1;
          $display("checked %0d descriptors (%0d of them for slot timing) and %0d ring words", descriptors, cadence_checks,
                   ring_words_checked);
          $display("BENCH PASS");
          $finish;
        end
      end
    join_none
  end

endmodule
