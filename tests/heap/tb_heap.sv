// ============================================================================
// tb_heap.sv : self-checking unit testbench of the heap
// ============================================================================

`timescale 1ns / 1ps

module tb_heap;

  import heap_reference_pkg::*;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic        rst_n           = 1'b0;
  logic        advance         = 1'b1;
  logic        scan_en         = 1'b0;
  logic        clear_start     = 1'b0;
  logic        pop_enable      = 1'b0;
  logic        reinsert_valid  = 1'b0;
  logic        reinsert_load   = 1'b0;
  logic [7:0]  reinsert_stream = '0;
  logic [35:0] reinsert_key    = '0;
  logic        clearing;
  logic        busy;
  logic        pop_valid;
  logic [7:0]  pop_stream;

  tge_heap #(
    .STREAMS(256)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .busy           (busy),
    .pop_enable     (pop_enable),
    .pop_valid      (pop_valid),
    .pop_stream     (pop_stream),
    .reinsert_valid (reinsert_valid),
    .reinsert_load  (reinsert_load),
    .reinsert_stream(reinsert_stream),
    .reinsert_key   (reinsert_key)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    int     stream;
    longint key;
  } return_t;

  heap_reference model;
  return_t       returns[longint];
  longint        cycle;
  longint        clear_cycle;
  longint        last_activity;
  longint        insert_cycle;
  int            errors;
  int            pops_seen;
  int            pops_expected;
  int            stall_percent;
  int            loaded;
  int            gap_mode;
  longint        gap_constant;
  bit            expect_pop;
  int            expect_stream;
  string         test_name;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endtask

  function automatic longint gap_for(int stream);
    longint choice;
    if (gap_mode == 1) begin
      return gap_constant;
    end
    if (gap_mode == 2) begin
      return random_range(15, gap_constant);
    end
    choice = random_range(0, 9);
    if (choice < 5) begin
      return random_range(15, 64);
    end
    if (choice < 8) begin
      return random_range(15, 65535);
    end
    return random_range(15, 64'd1 << 30);
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  task automatic check_outputs();
    if (pop_valid !== expect_pop) begin
      report_error($sformatf("pop_valid %b, expected %b (stream %0d)", pop_valid, expect_pop, expect_stream));
    end else if (pop_valid && pop_stream !== 8'(expect_stream)) begin
      report_error($sformatf("pop_stream %0d, expected %0d", pop_stream, expect_stream));
    end
    if (pop_valid === 1'b1) begin
      pops_seen++;
    end

    if (cycle == insert_cycle + 1 && busy !== 1'b1) begin
      report_error("busy low after a load");
    end
    if (cycle > last_activity + 12 && cycle > clear_cycle + 130 && busy !== 1'b0) begin
      report_error("busy high with no operation");
    end
  endtask

  task automatic check_clearing();
    if (cycle >= clear_cycle && cycle < clear_cycle + 128 && clearing !== 1'b1) begin
      report_error("clearing low during the clear");
    end
    if (cycle >= clear_cycle + 130 && clearing !== 1'b0) begin
      report_error("clearing still high");
    end
    if (clearing === 1'b1 && busy !== 1'b1) begin
      report_error("busy low while clearing");
    end
  endtask

  // ==========================================================================
  // One advancing cycle
  // ==========================================================================
  // Inputs are set after the falling edge and held through any stall, and
  // outputs are read before the next change.
  task automatic run_cycle(input bit enable, input bit clear, input bit load, input int load_stream, input longint load_key);
    bit     first_cycle;
    bit     popped;
    int     stream;
    longint key;
    int     stalls;
    bit     held_valid;
    logic [7:0] held_stream;

    first_cycle = (cycle % 2) == 0;
    check_outputs();

    pop_enable = enable;
    clear_start = clear;
    reinsert_valid = 1'b0;
    reinsert_load = 1'b0;
    reinsert_stream = '0;
    reinsert_key = '0;

    if (first_cycle && returns.exists(cycle)) begin
      if (load) begin
        report_error("bench scheduled a load on a return");
      end
      reinsert_valid = 1'b1;
      reinsert_stream = 8'(returns[cycle].stream);
      reinsert_key = 36'(returns[cycle].key);
      model.enter(returns[cycle].stream, returns[cycle].key, cycle);
      returns.delete(cycle);
    end else if (first_cycle && load) begin
      reinsert_valid = 1'b1;
      reinsert_load = 1'b1;
      reinsert_stream = 8'(load_stream);
      reinsert_key = 36'(load_key);
      model.enter(load_stream, load_key, cycle);
      if (loaded < 255) begin
        insert_cycle = cycle;
      end
      loaded++;
      last_activity = cycle;
    end

    if (clear) begin
      clear_cycle = cycle;
    end

    #0.1;
    check_clearing();

    expect_pop = 1'b0;
    if (clear) begin
      model.clear();
      returns.delete();
      loaded = 0;
    end else if (first_cycle) begin
      popped = model.decide(cycle, enable, stream, key);
      if (popped) begin
        expect_pop = 1'b1;
        expect_stream = stream;
        pops_expected++;
        returns[cycle + 12] = '{stream: stream, key: (key + gap_for(stream)) & TIME_MASK};
        last_activity = cycle;
      end
    end

    stalls = 0;
    if (random_range(0, 99) < stall_percent) begin
      stalls = int'(random_range(1, 3));
    end
    held_valid = pop_valid;
    held_stream = pop_stream;
    repeat (stalls) begin
      advance = 1'b0;
      @(negedge clk);
      if (pop_valid !== held_valid || (held_valid && pop_stream !== held_stream)) begin
        report_error("outputs changed during a stall");
      end
    end
    advance = 1'b1;
    @(negedge clk);
    cycle++;
  endtask

  task automatic idle_cycle();
    run_cycle(1'b0, 1'b0, 1'b0, 0, 0);
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================
  task automatic reset_design();
    rst_n = 1'b0;
    advance = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    cycle = 0;
    clear_cycle = 0;
    last_activity = 0;
    insert_cycle = -10;
    loaded = 0;
    expect_pop = 1'b0;
    model.clear();
    returns.delete();
  endtask

  task automatic wait_clear();
    while (cycle < clear_cycle + 131 || clearing !== 1'b0) begin
      idle_cycle();
    end
  endtask

  task automatic clear_queue();
    run_cycle(1'b0, 1'b1, 1'b0, 0, 0);
    wait_clear();
  endtask

  task automatic align_slot();
    if (cycle % 2 != 0) begin
      idle_cycle();
    end
  endtask

  // Loads streams 0 to count - 1 in index order, one per slot at most
  task automatic load_streams(input int count, input longint keys[256], input int idle_percent);
    align_slot();
    for (int stream = 0; stream < count; stream++) begin
      while (random_range(0, 99) < idle_percent) begin
        idle_cycle();
        idle_cycle();
      end
      run_cycle(1'b0, 1'b0, 1'b1, stream, keys[stream]);
      idle_cycle();
    end
  endtask

  task automatic run_slots(input int slots, input int enable_percent);
    bit enable;
    align_slot();
    for (int slot = 0; slot < slots; slot++) begin
      enable = random_range(0, 99) < enable_percent;
      run_cycle(enable, 1'b0, 1'b0, 0, 0);
      run_cycle(enable, 1'b0, 1'b0, 0, 0);
    end
  endtask

  task automatic drain();
    run_slots(16, 0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  longint keys[256];

  task automatic test_start_load(input int count);
    gap_mode = 0;
    stall_percent = 20;
    for (int stream = 0; stream < count; stream++) begin
      keys[stream] = 1000 + random_range(0, 50);
    end
    keys[count - 1] = 0;
    load_streams(count, keys, 0);
    run_slots(600, 100);
  endtask

  task automatic test_backlog();
    int pops_before;
    gap_mode = 1;
    gap_constant = 256;
    stall_percent = 30;
    for (int stream = 0; stream < 256; stream++) begin
      keys[stream] = 0;
    end
    load_streams(256, keys, 0);
    pops_before = pops_expected;
    run_slots(3000, 100);
    if (pops_expected - pops_before != 3000) begin
      report_error($sformatf("backlog popped in %0d of 3000 slots", pops_expected - pops_before));
    end
  endtask

  task automatic test_minimum_gap(input int count);
    int pops_before;
    gap_mode = 1;
    gap_constant = 15;
    stall_percent = 20;
    for (int stream = 0; stream < count; stream++) begin
      keys[stream] = random_range(0, 40);
    end
    load_streams(count, keys, 0);
    pops_before = pops_expected;
    run_slots(1400, 100);
    if (count >= 7 && pops_expected - pops_before != 1400) begin
      report_error($sformatf("%0d streams popped in %0d of 1400 slots", count, pops_expected - pops_before));
    end
    if (count == 2 && pops_expected - pops_before != 400) begin
      report_error($sformatf("2 streams popped %0d times in 1400 slots", pops_expected - pops_before));
    end
  endtask

  task automatic test_gate();
    gap_mode = 1;
    gap_constant = 15;
    stall_percent = 20;
    keys[0] = 0;
    keys[1] = (64'd1 << 33) + 600;
    keys[2] = (64'd1 << 33) + 900;
    load_streams(3, keys, 0);
    run_slots(600, 100);
    if (model.gate_closures < 200) begin
      report_error($sformatf("gate closed in only %0d slots", model.gate_closures));
    end
  endtask

  // The 256th stream parks at load, so the gate closes against a parked key
  task automatic test_gate_park();
    gap_mode = 1;
    gap_constant = 15;
    stall_percent = 20;
    keys[0] = 0;
    for (int stream = 1; stream < 255; stream++) begin
      keys[stream] = (64'd1 << 34) - 1000;
    end
    keys[255] = (64'd1 << 33) + 100;
    load_streams(256, keys, 0);
    run_slots(400, 100);
    if (model.gate_closures < 30) begin
      report_error($sformatf("gate closed in only %0d slots", model.gate_closures));
    end
  endtask

  // Streams close together with short gaps return ahead of times in flight
  task automatic test_early();
    gap_mode = 2;
    gap_constant = 40;
    stall_percent = 20;
    for (int stream = 0; stream < 20; stream++) begin
      keys[stream] = random_range(0, 300);
    end
    load_streams(20, keys, 0);
    run_slots(3000, 100);
  endtask

  task automatic test_random(input int rounds);
    int     count;
    longint base;
    longint spread;
    for (int round = 0; round < rounds; round++) begin
      gap_mode = 0;
      stall_percent = int'(random_range(0, 40));
      count = int'(random_range(1, 256));
      if (random_range(0, 2) == 0) begin
        count = 256;
      end
      base = random_range(0, TIME_MASK);
      spread = (random_range(0, 1) == 0) ? 4096 : (64'd1 << 34) - 1;
      for (int stream = 0; stream < count; stream++) begin
        keys[stream] = (base + random_range(0, spread)) & TIME_MASK;
      end
      load_streams(count, keys, int'(random_range(0, 30)));
      run_slots(int'(random_range(200, 1500)), int'(random_range(60, 100)));
      drain();
      if (random_range(0, 1) == 0) begin
        run_slots(int'(random_range(50, 300)), 100);
        drain();
      end
      if (random_range(0, 1) == 0) begin
        idle_cycle();
      end
      clear_queue();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(next_random());
    model = new();
    errors = 0;
    pops_seen = 0;
    pops_expected = 0;
    stall_percent = 0;
    gap_mode = 0;

    reset_design();
    wait_clear();

    case (test_name)
      "load1":    test_start_load(1);
      "load16":   test_start_load(16);
      "load256":  test_start_load(256);
      "backlog":  test_backlog();
      "mingap2":  test_minimum_gap(2);
      "mingap9":  test_minimum_gap(9);
      "gate":     test_gate();
      "gatepark": test_gate_park();
      "early":    test_early();
      "random":   test_random(4);
      default:    report_error({"unknown test ", test_name});
    endcase

    drain();
    if (pops_seen != pops_expected) begin
      report_error($sformatf("%0d pops seen, %0d expected", pops_seen, pops_expected));
    end
    if (pops_expected == 0) begin
      report_error("no pop checked");
    end

    if (errors == 0) begin
      $display("PASS %s seed %0d: %0d pops in %0d cycles", test_name, seed, pops_expected, cycle);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

endmodule
