// ============================================================================
// tb_control.sv : control and output unit bench with stub engine
// ============================================================================

`timescale 1ns/1ps

module tb_control;

  localparam int          STREAMS         = 256;
  localparam logic [47:0] SPAN            = 48'h4_0000_0000;
  localparam int          STATUS_RUN      = 0;
  localparam int          STATUS_RUNNING  = 1;
  localparam int          STATUS_STOPPED  = 2;
  localparam int          STATUS_STALE    = 3;
  localparam int          STATUS_CLEARING = 4;
  localparam int          STATUS_STARTING = 5;
  localparam int          STATUS_REFUSED  = 7;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk;
  logic rst_n;
  logic core_rst_n;

  // The reset falls before the first clock edge
  initial begin
    clk   = 1'b0;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #1.5;
    forever begin
      #0.4715;
      clk = !clk;
    end
  end

  tge_reset_synchronizer u_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Design and stubs
  // --------------------------------------------------------------------------
  logic [2:0]   advance;
  logic         desc_valid;
  logic [103:0] desc_data;
  logic         desc_ready;
  logic         control_write_valid;
  logic [31:0]  control_write_data;
  logic         state_written;
  logic         heap_clear_start;
  logic         heap_clearing;
  logic         heap_busy;
  logic         event_busy;
  logic         pop_enable;
  logic         pop_valid;
  logic [7:0]   pop_stream;
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic [7:0]   issue_stream;
  logic         range_valid;
  logic         range_active;
  logic [47:0]  range_time;
  logic         push_valid;
  logic [103:0] push_data;
  logic         reinsert_valid;
  logic         reinsert_load;
  logic [7:0]   reinsert_stream;
  logic [35:0]  reinsert_key;
  logic [7:0]   status;
  logic         stopped;

  tge_output u_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .push_valid(push_valid),
    .push_data (push_data),
    .desc_valid(desc_valid),
    .desc_data (desc_data),
    .desc_ready(desc_ready),
    .advance   (advance)
  );

  tge_control #(
    .STREAMS(STREAMS)
  ) u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .advance            (advance[2]),
    .scan_en            (1'b0),
    .control_write_valid(control_write_valid),
    .control_write_data (control_write_data),
    .state_written      (state_written),
    .access_open        (1'b0),
    .heap_clear_start   (heap_clear_start),
    .heap_clearing      (heap_clearing),
    .heap_busy          (heap_busy),
    .event_busy         (event_busy),
    .pop_enable         (pop_enable),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_stream       (issue_stream),
    .range_valid        (range_valid),
    .range_active       (range_active),
    .range_time         (range_time),
    .status             (status),
    .stopped            (stopped)
  );

  stub_heap #(
    .STREAMS(STREAMS)
  ) u_heap (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .advance        (advance[0]),
    .clear_start    (heap_clear_start),
    .clearing       (heap_clearing),
    .busy           (heap_busy),
    .pop_enable     (pop_enable),
    .pop_valid      (pop_valid),
    .pop_stream     (pop_stream),
    .reinsert_valid (reinsert_valid),
    .reinsert_load  (reinsert_load),
    .reinsert_stream(reinsert_stream),
    .reinsert_key   (reinsert_key)
  );

  stub_event #(
    .STREAMS(STREAMS)
  ) u_event (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .advance        (advance[1]),
    .pop_valid      (pop_valid),
    .pop_stream     (pop_stream),
    .issue_valid    (issue_valid),
    .issue_kind     (issue_kind),
    .issue_stream   (issue_stream),
    .range_valid    (range_valid),
    .range_active   (range_active),
    .range_time     (range_time),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .reinsert_valid (reinsert_valid),
    .reinsert_load  (reinsert_load),
    .reinsert_stream(reinsert_stream),
    .reinsert_key   (reinsert_key),
    .busy           (event_busy)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int           errors;
  logic         checking;
  logic         ready_high;
  logic [103:0] expected [$];
  int           pushed;
  int           delivered;
  int           stall_cycles;
  int           clear_pulses;
  int           range_issues;
  int           load_issues;
  int           next_issue;
  logic [1:0]   next_kind;
  logic         last_pop_enable;
  logic         last_stopped;
  logic         held_valid;
  logic [103:0] held_data;
  int           pops_while_stopped;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (!checking) begin
      expected.delete();
      last_pop_enable <= 1'b0;
      last_stopped    <= 1'b1;
      held_valid      <= 1'b0;
      next_issue      <= 0;
      next_kind       <= 2'd2;
    end else begin
      // Descriptor scoreboard
      if (push_valid && advance[1]) begin
        expected.push_back(push_data);
        pushed++;
      end

      if (desc_valid && desc_ready) begin
        if (expected.size() == 0) begin
          fail("descriptor sent that was never pushed");
        end else begin
          if (desc_data != expected[0]) begin
            fail($sformatf("descriptor %h, expected %h", desc_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        delivered++;
      end

      if (held_valid && (!desc_valid || (desc_data != held_data))) begin
        fail("descriptor changed or withdrawn without a transfer");
      end
      held_valid <= desc_valid && !desc_ready;
      held_data  <= desc_data;

      // Stall accounting
      if (advance != 3'b111) begin
        stall_cycles++;
        if (ready_high) begin
          fail("engine held with desc_ready high");
        end
      end

      if ((advance != 3'b000) && (advance != 3'b111)) begin
        fail("advance copies differ");
      end

      // Phase alignment across units
      if (u_control.phase != u_heap.phase) begin
        fail("control phase differs from the heap phase");
      end

      // Issued events
      if (issue_valid && advance[2]) begin
        if (pop_enable) begin
          fail("event issued while pops are enabled");
        end
        // A refused start ends after its range events
        if ((issue_kind != next_kind) && !((next_issue == 0) && (issue_kind == 2'd2))) begin
          fail($sformatf("issue kind %0d, expected %0d", issue_kind, next_kind));
        end
        if (int'(issue_stream) != next_issue) begin
          fail($sformatf("issued stream %0d, expected %0d", issue_stream, next_issue));
        end
        if (issue_kind == 2'd2) begin
          range_issues++;
        end else begin
          load_issues++;
        end
        if (issue_stream == 8'(STREAMS - 1)) begin
          next_issue <= 0;
          next_kind  <= (issue_kind == 2'd2) ? 2'd1 : 2'd2;
        end else begin
          next_issue <= next_issue + 1;
          next_kind  <= issue_kind;
        end
      end

      if (heap_clear_start && advance[2]) begin
        clear_pulses++;
      end

      // Pop enable moves only at a slot boundary
      if (pop_enable != last_pop_enable) begin
        if (u_heap.phase != 1'b0) begin
          fail("pop_enable changed inside a slot");
        end
      end
      last_pop_enable <= pop_enable;

      if (pop_enable && !last_pop_enable) begin
        if (u_heap.queue_size() != active_count()) begin
          fail($sformatf("pops enabled with %0d of %0d streams queued", u_heap.queue_size(), active_count()));
        end
        if (event_busy || heap_busy) begin
          fail("pops enabled while the load is in flight");
        end
      end

      // Stopped means nothing in flight
      if (stopped && (event_busy || heap_busy) && !heap_clearing) begin
        fail("stopped reported with an event in flight");
      end
      if (stopped && pop_valid) begin
        pops_while_stopped++;
      end
      last_stopped <= stopped;

      if (stopped != status[STATUS_STOPPED]) begin
        fail("stopped output differs from the status bit");
      end
    end
  end

  function automatic int active_count();
    int count;
    count = 0;
    for (int index = 0; index < STREAMS; index++) begin
      if (u_event.state_active[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_control(input logic [31:0] data);
    @(negedge clk);
    control_write_valid = 1'b1;
    control_write_data  = data;
    @(negedge clk);
    control_write_valid = 1'b0;
  endtask

  task automatic mark_stale();
    @(negedge clk);
    state_written = 1'b1;
    @(negedge clk);
    state_written = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    int count;
    count = 0;
    while ((status[bit_index] !== value) && (count < limit)) begin
      @(negedge clk);
      count++;
    end
    if (status[bit_index] !== value) begin
      fail($sformatf("timeout waiting for %s", what));
    end
  endtask

  // Ready patterns: 0 high, 1 random half, 2 mostly low, 3 single pulses, 4 low
  int ready_mode;
  int pulse_gap;

  always @(negedge clk) begin
    case (ready_mode)
      0       : desc_ready = 1'b1;
      1       : desc_ready = ($urandom_range(1) == 1);
      2       : desc_ready = ($urandom_range(9) == 0);
      3       : desc_ready = ($urandom_range(pulse_gap) == 0) && !desc_ready;
      default : desc_ready = 1'b0;
    endcase
  end

  task automatic set_ready(input int mode);
    ready_mode = mode;
    ready_high = 1'b0;
    if (mode == 0) begin
      repeat (4) @(negedge clk);
      ready_high = 1'b1;
    end
  endtask

  task automatic drain_output();
    int count;
    set_ready(0);
    count = 0;
    while (((expected.size() != 0) || desc_valid) && (count < 10000)) begin
      @(negedge clk);
      count++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d descriptors never delivered", expected.size()));
    end
  endtask

  task automatic load_streams(input int active);
    for (int index = 0; index < STREAMS; index++) begin
      u_event.state_active[index]   = (index < active) || (index == STREAMS - 1);
      u_event.state_time[index]     = 48'(1000 + 7 * index);
      u_event.state_sequence[index] = 32'(index) << 16;
      u_event.state_gap[index]      = 16'(15 + (index % 23));
    end
  endtask

  // One start that must be refused or accepted, from a stopped engine
  task automatic start_and_expect(input logic accept, input string name);
    int loads_before;
    int ranges_before;
    int clears_before;
    loads_before  = load_issues;
    ranges_before = range_issues;
    clears_before = clear_pulses;
    mark_stale();
    write_control(32'h1);
    if (accept) begin
      wait_status(STATUS_RUNNING, 1'b1, 4000, {name, ": running"});
      if (load_issues - loads_before != STREAMS) begin
        fail({name, ": load events missing"});
      end
    end else begin
      wait_status(STATUS_REFUSED, 1'b1, 4000, {name, ": refusal"});
      wait_status(STATUS_STOPPED, 1'b1, 100, {name, ": stopped after refusal"});
      cycles(40);
      if (load_issues != loads_before) begin
        fail({name, ": load issued after a refusal"});
      end
      if (status[STATUS_RUN] || !status[STATUS_STALE] || status[STATUS_RUNNING]) begin
        fail({name, ": status after refusal"});
      end
      write_control(32'h100);
      cycles(2);
      if (status[STATUS_REFUSED]) begin
        fail({name, ": refusal flag not cleared"});
      end
    end
    if (range_issues - ranges_before != STREAMS) begin
      fail({name, ": range events missing"});
    end
    if (clear_pulses - clears_before != 1) begin
      fail({name, ": heap clear not started exactly once"});
    end
  endtask

  task automatic stop_engine(input string name);
    write_control(32'h0);
    wait_status(STATUS_STOPPED, 1'b1, 20000, {name, ": stopped"});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int count;
  int pops_before;
  int delivered_before;
  int stall_before;
  int window;

  initial begin
    errors              = 0;
    checking            = 1'b0;
    ready_high          = 1'b0;
    ready_mode          = 4;
    pulse_gap           = 3;
    pushed              = 0;
    delivered           = 0;
    stall_cycles        = 0;
    clear_pulses        = 0;
    range_issues        = 0;
    load_issues         = 0;
    pops_while_stopped  = 0;
    control_write_valid = 1'b0;
    control_write_data  = '0;
    state_written       = 1'b0;
    load_streams(40);

    cycles(20);
    rst_n = 1'b1;
    cycles(4);
    checking = 1'b1;

    // After reset
    if (!status[STATUS_STOPPED] || !status[STATUS_STALE] || status[STATUS_RUN] || desc_valid) begin
      fail("status after reset");
    end
    if (!status[STATUS_CLEARING]) begin
      fail("heap not clearing after reset");
    end

    // First start, written during the clear after reset
    write_control(32'h1);
    cycles(4);
    if (!status[STATUS_STARTING] || status[STATUS_STOPPED]) begin
      fail("start not under way");
    end
    while (heap_clearing) begin
      if (issue_valid) begin
        fail("event issued during the heap clear");
      end
      @(negedge clk);
    end
    wait_status(STATUS_RUNNING, 1'b1, 4000, "first start");
    if ((range_issues != STREAMS) || (load_issues != STREAMS) || (clear_pulses != 0)) begin
      fail($sformatf("first start issued %0d range, %0d load, %0d clears", range_issues, load_issues, clear_pulses));
    end
    if (status[STATUS_STALE] || status[STATUS_STARTING]) begin
      fail("status after the first start");
    end

    // Backlogged with ready high
    set_ready(0);
    cycles(20);
    delivered_before = delivered;
    cycles(2000);
    $display("ready high: %0d descriptors in 2000 cycles", delivered - delivered_before);
    if (delivered - delivered_before < 999) begin
      fail("less than one descriptor per slot with ready high");
    end

    // Random ready patterns
    for (int mode = 1; mode <= 3; mode++) begin
      stall_before = stall_cycles;
      set_ready(mode);
      cycles(6000);
      $display("ready mode %0d: %0d stall cycles, %0d delivered", mode, stall_cycles - stall_before, delivered);
      if ((mode >= 2) && (stall_cycles == stall_before)) begin
        fail("no stall seen with a mostly low ready");
      end
    end
    pulse_gap = 1;
    set_ready(3);
    cycles(4000);

    // Stop in mid-traffic under random ready
    set_ready(1);
    pops_before = u_heap.pops;
    stop_engine("stop under random ready");
    cycles(50);
    if (u_heap.pops - pops_before > 2) begin
      fail("too many pops after the stop");
    end
    drain_output();
    if (!stopped) begin
      fail("not stopped after drain");
    end

    // Stop while stalled: the report waits for the stall to end
    write_control(32'h1);
    wait_status(STATUS_RUNNING, 1'b1, 100, "restart before the stall");
    set_ready(4);
    count = 0;
    while ((advance == 3'b111) && (count < 1000)) begin
      @(negedge clk);
      count++;
    end
    if (advance == 3'b111) begin
      fail("no stall with ready low");
    end
    write_control(32'h0);
    cycles(200);
    if (stopped) begin
      fail("stopped reported during a stall with events in flight");
    end
    set_ready(1);
    wait_status(STATUS_STOPPED, 1'b1, 4000, "stopped after the stall");
    drain_output();

    // Restart, not stale: no reload
    count = range_issues + load_issues;
    write_control(32'h1);
    window = 0;
    while (!pop_enable && (window < 50)) begin
      @(negedge clk);
      window++;
    end
    if (!pop_enable || (range_issues + load_issues != count)) begin
      fail("resume without reload failed");
    end
    $display("resume took %0d cycles", window);
    set_ready(1);
    cycles(3000);
    stop_engine("stop before reload");
    drain_output();

    // State write marks the queue stale; the next start clears and reloads
    start_and_expect(1'b1, "reload");
    set_ready(2);
    cycles(3000);
    stop_engine("stop after reload");
    drain_output();

    // Time range: spread of 2^34 is refused, 2^34 - 1 accepted
    for (int index = 0; index < STREAMS; index++) begin
      u_event.state_active[index] = 1'b0;
      u_event.state_time[index]   = 48'hFFFF_0000_0000;
    end
    u_event.state_active[3]  = 1'b1;
    u_event.state_time[3]    = 48'd5000;
    u_event.state_active[9]  = 1'b1;
    u_event.state_time[9]    = 48'd4000;
    u_event.state_active[200] = 1'b1;
    u_event.state_time[200]   = 48'd4000 + SPAN;
    start_and_expect(1'b0, "spread 2^34 below the first");

    u_event.state_time[200] = 48'd4000 + SPAN - 48'd1;
    start_and_expect(1'b1, "spread 2^34 - 1");
    stop_engine("stop after spread 2^34 - 1");
    drain_output();

    // Across the 48-bit wrap, relative to the first active stream
    u_event.state_time[3]   = 48'hFFFF_FFFF_FC18;
    u_event.state_time[9]   = 48'hFFFF_FFFF_FC18;
    u_event.state_time[200] = SPAN - 48'd1001;
    start_and_expect(1'b1, "wrap, spread 2^34 - 1");
    stop_engine("stop after wrap");
    drain_output();

    u_event.state_time[200] = SPAN - 48'd1000;
    start_and_expect(1'b0, "wrap, spread 2^34");

    u_event.state_time[200] = 48'h8000_0000_0000;
    start_and_expect(1'b0, "far beyond 35 bits");

    // Run cleared during the start: the load completes, no pop follows
    load_streams(60);
    pops_before = u_heap.pops;
    count       = load_issues;
    mark_stale();
    write_control(32'h1);
    while (range_issues % STREAMS < 10) begin
      @(negedge clk);
    end
    write_control(32'h0);
    wait_status(STATUS_STOPPED, 1'b1, 4000, "stop after an interrupted start");
    if (load_issues - count != STREAMS) begin
      fail("interrupted start did not complete its load");
    end
    if ((u_heap.pops != pops_before) || status[STATUS_STALE]) begin
      fail("interrupted start popped or stayed stale");
    end
    if (u_heap.queue_size() != active_count()) begin
      fail("interrupted start left the queue incomplete");
    end

    // Resume from that load
    write_control(32'h1);
    set_ready(1);
    cycles(5000);
    stop_engine("final stop");
    drain_output();

    if (pops_while_stopped != 0) begin
      fail("pops while stopped");
    end

    $display("pushed %0d, delivered %0d, stall cycles %0d", pushed, delivered, stall_cycles);
    if (pushed != delivered) begin
      fail("descriptors lost or duplicated");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_control: %0d errors", errors);
    end
    $display("PASS tb_control");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_control: timeout");
  end

endmodule
