// ============================================================================
// tge_tests.svh : bench runs, one per +test name
// ============================================================================

// ============================================================================
// Settings by run
// ============================================================================

// Fast ring runs keep ring_clk near its bound of four clk periods. The
// fraction keeps the two clocks drifting against each other.
function automatic void select_test_settings();
  ring_period_ns = 4.1 * period_ns;
  case (test_name)
    "workload":           begin ring_period_ns = 10.0; watchdog_ns = 100000.0; end
    "stalls":             begin watchdog_ns = 60000.0;  end
    "ring_commands":      begin watchdog_ns = 60000.0;  end
    "start_stop_access":  begin watchdog_ns = 450000.0; end
    "start_order_range":  begin watchdog_ns = 130000.0; end
    "heap_stress":        begin watchdog_ns = 140000.0; end
    "min_gap_saturated":  begin watchdog_ns = 150000.0; end
    "event_arithmetic":   begin watchdog_ns = 130000.0; end
    "reset_in_traffic":   begin ring_period_ns = 10.0; watchdog_ns = 90000.0; end
    "reset_crossing":     begin watchdog_ns = 150000.0; end
    "start_race":         begin watchdog_ns = 150000.0; end
    "range_and_cut":      begin ring_period_ns = 10.0; watchdog_ns = 100000.0; end
    "access_resume":      begin watchdog_ns = 400000.0; end
    default:              begin end
  endcase
endfunction

task automatic run_test();
  case (test_name)
    "workload":           test_workload();
    "stalls":             test_stalls();
    "ring_commands":      test_ring_commands();
    "start_stop_access":  begin test_start_stop_access(); test_access_resume(1'b0); end
    "start_order_range":  test_start_order_range();
    "heap_stress":        test_heap_stress();
    "min_gap_saturated":  test_min_gap_saturated();
    "event_arithmetic":   test_event_arithmetic();
    "reset_in_traffic":   test_reset_in_traffic();
    "reset_crossing":     test_reset_crossing();
    "start_race":         test_start_race();
    "range_and_cut":      test_range_and_cut();
    "access_resume":      test_access_resume(1'b1);
    default:              bench_fail($sformatf("unknown test '%s'", test_name));
  endcase
endtask

// ============================================================================
// Shared set-ups
// ============================================================================

// One profile of each kind that ordinary traffic uses
task automatic load_standard_profiles();
  load_profile(0, 0, DURATION_SHORT);
  load_profile(0, 1, DURATION_LONG);
  load_profile(1, 0, LENGTH_MIX);
  load_profile(2, 0, BURST_SHORT);
endtask

task automatic configure_standard(int active);
  for (int i = 0; i < active; i++) stream_config[i] = random_stream(48'(random_range(0, 1 << 20)), 1 << 16, 1, 2, 1, 1);
  set_inactive_from(active);
  load_random_seeds();
  load_standard_profiles();
  load_states();
endtask

// Compares the generators and the most recently popped streams with the
// model after a stop. Burst counts show at the ports only this way.
task automatic check_stores(int streams_to_read);
  bit [95:0]  seed_value;
  bit [127:0] state_value;
  bit         done [STREAMS];
  int         count;
  for (int g = 0; g < TABLES; g++) read_seed(g, seed_value);
  foreach (done[i]) done[i] = 1'b0;
  count = 0;
  for (int k = descriptor_stream.size() - 1; k >= 0 && count < streams_to_read; k--) begin
    if (!done[descriptor_stream[k]]) begin
      done[descriptor_stream[k]] = 1'b1;
      read_state(descriptor_stream[k], state_value);
      count++;
    end
  end
endtask

// ============================================================================
// workload
// ============================================================================

task automatic test_workload();
  real rate;
  ready_mode = READY_HIGH;

  phase("reset with both clocks running");
  power_on(400.0);

  phase("configuration");
  load_random_seeds();
  load_profile(0, 0, DURATION_SHORT);
  load_profile(0, 1, DURATION_SHORT);
  load_profile(0, 2, DURATION_LONG);
  load_profile(0, 3, DURATION_LONG);
  load_profile(1, 0, LENGTH_MIX);
  load_profile(1, 1, LENGTH_JUMBO);
  load_profile(2, 0, BURST_SHORT);
  load_profile(2, 1, BURST_LONG);
  for (int i = 0; i < STREAMS; i++) begin
    stream_config[i] = random_stream(48'(random_range(0, 1 << 24)), 1 << 20, 2, 4, 2, 2);
    stream_config[i][101:99] = 3'(random_range(2, 3));
  end
  load_states();

  phase("sustained traffic");
  start_engine();
  while (descriptors == 0) @(posedge clk);
  window_length = 20000;
  window_start  = clk_cycle + 1000;
  while (clk_cycle < window_start + window_length + 4) @(posedge clk);
  rate = real'(window_count) / (real'(window_length) * period_ns) * 1000.0;
  $display("measured %0d descriptors in %0d cycles", window_count, window_length);
  $display("FIGURE mdesc_per_s %.1f", rate);

  stop_engine();
  check_stores(4);
endtask

// ============================================================================
// stalls
// ============================================================================

task automatic stall_phase(ready_mode_e mode, int cycles, int percent = 50);
  ready_mode    = mode;
  ready_percent = percent;
  repeat (cycles) @(posedge clk);
endtask

task automatic stall_pattern(bit [7:0] pattern, int length, int cycles);
  ready_pattern        = pattern;
  ready_pattern_length = length;
  stall_phase(READY_PATTERN, cycles);
endtask

task automatic test_stalls();
  bit [31:0] status;
  power_on();
  configure_standard(STREAMS);
  ready_mode = READY_RANDOM;
  start_engine();

  phase("random desc_ready and single-cycle pulses");
  stall_phase(READY_RANDOM, 2500, 50);
  stall_phase(READY_PULSE_HIGH, 2500);
  stall_phase(READY_PULSE_LOW, 2500);

  phase("ready 1, 1, 0 and 0, 1, 1");
  stall_pattern(8'b011, 3, 1500);
  stall_pattern(8'b110, 3, 1500);
  stall_pattern(8'b01, 2, 1000);

  phase("long stalls with ring traffic while held");
  for (int k = 0; k < 3; k++) begin
    ready_mode = READY_LOW;
    repeat (300) @(posedge clk);
    read_status(status);
    if (!status[STATUS_RUNNING]) bench_fail("engine not running during a stall");
    stall_phase(READY_HIGH, 200);
  end

  phase("sparse and dense desc_ready");
  stall_phase(READY_RANDOM, 2500, 20);
  stall_phase(READY_RANDOM, 1500, 90);

  phase("stop while stalling");
  ready_mode    = READY_RANDOM;
  ready_percent = 30;
  stop_engine();
  check_stores(8);

  phase("resume, stop and reload with desc_ready low");
  ready_mode = READY_LOW;
  start_engine();
  repeat (200) @(posedge clk);
  stall_phase(READY_PULSE_HIGH, 600);
  ready_mode = READY_LOW;
  repeat (100) @(posedge clk);
  write_control(1'b0);
  repeat (100) @(posedge clk);
  ready_mode = READY_RANDOM;
  wait_stopped();
  for (int k = 0; k < 8; k++) begin
    int         i;
    bit [127:0] word;
    i = int'(random_range(0, STREAMS - 1));
    word = model.state[i];
    word[47:0] = model.state[int'(random_range(0, STREAMS - 1))][47:0] + 48'(random_range(0, 1 << 12));
    write_state(i, word);
  end
  ready_mode = READY_LOW;
  start_engine();
  repeat (300) @(posedge clk);
  stall_phase(READY_PATTERN, 800);
  stall_phase(READY_RANDOM, 1500, 50);
  stop_engine();
  check_stores(8);
endtask

// ============================================================================
// ring_commands
// ============================================================================

task automatic test_ring_commands();
  bit [31:0]  tag;
  bit [31:0]  data [4];
  bit [31:0]  status;
  bit [63:0]  entry;
  bit [127:0] word;
  bit [95:0]  seed_value;
  bit [31:0]  packet [$];
  bit         valid [$];
  bit [31:0]  words [$];
  int         entries [6];

  power_on();

  phase("status and seeds after rst_n");
  read_status(status);
  if (status !== 32'h0000_000C) bench_fail($sformatf("status after rst_n is %h", status));
  for (int g = 0; g < TABLES; g++) begin
    read_seed(g, seed_value);
    if (seed_value !== {32'h9ABC + 32'h1111 * g, 32'h5678 + 32'h1111 * g, 32'h1234 + 32'h1111 * g}) bench_fail("default seed");
  end

  phase("NOP and unused codes leave the read-back register alone");
  read_status(status);
  host_command(CMD_NOP, 16'(random_word()), {random_word(), random_word()});
  for (int code = 10; code < 16; code++) begin
    packet.delete();
    repeat (int'(random_range(0, 5))) packet.push_back(random_word());
    host_command(4'(code), 16'(random_word()), packet);
  end
  host_readback(tag, data);
  if (tag[31] !== 1'b1 || tag[27:24] !== CMD_STATUS_READ) bench_fail("read-back lost after NOP and unused codes");

  phase("stores for a short run later on");
  configure_standard(12);

  phase("seeds written and read");
  for (int g = 0; g < TABLES; g++) begin
    write_seed(g, random_word() | 2, random_word() | 8, random_word() | 16);
    read_seed(g, seed_value);
  end
  write_seed(3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  for (int g = 0; g < TABLES; g++) read_seed(g, seed_value);
  host_command(CMD_SEED_READ, 16'd3);
  host_readback(tag, data);

  phase("table entries overwritten and read back, neighbours untouched");
  for (int t = 0; t < TABLES; t++) begin
    entries = '{0, 1, 127, 128, 254, 255};
    foreach (entries[k]) begin
      write_table(t, entries[k], 64'hFFFF_FFFF_FFFF_FFFF);
      read_table(t, entries[k], entry);
      write_table(t, entries[k], 64'h0000_0000_0000_0000);
      read_table(t, entries[k], entry);
      write_table(t, entries[k], {random_word(), random_word()});
      read_table(t, entries[k], entry);
    end
    for (int k = 0; k < 6; k++) read_table(t, int'(random_range(0, 31)), entry);
  end
  write_table(3, 5, 64'h1234_5678_9ABC_DEF0);
  for (int t = 0; t < TABLES; t++) read_table(t, 5, entry);

  phase("restore the profile entries touched above");
  load_standard_profiles();

  phase("state words overwritten and read back");
  for (int i = 200; i < 204; i++) begin
    write_state(i, {3'b111, 1'b0, {124{1'b1}}});
    read_state(i, word);
    write_state(i, '0);
    read_state(i, word);
    write_state(i, inactive_state());
    read_state(i, word);
  end
  read_state(199, word);
  read_state(204, word);

  phase("a short run leaves the queue loaded");
  start_engine();
  wait_descriptors(50);
  stop_engine();
  expect_status_bit(STATUS_STALE, 1'b0, "stale");

  phase("short packets are discarded");
  host_command(CMD_CONTROL_WRITE, 16'd0);
  host_command(CMD_SEED_WRITE, 16'd1, {random_word()});
  host_command(CMD_SEED_WRITE, 16'd1, {random_word(), random_word()});
  host_command(CMD_TABLE_WRITE, 16'h0003, {random_word()});
  host_command(CMD_STATE_WRITE, 16'd2, {random_word()});
  host_command(CMD_STATE_WRITE, 16'd2, {random_word(), random_word()});
  host_command(CMD_STATE_WRITE, 16'd2, {random_word(), random_word(), random_word()});
  read_seed(1, seed_value);
  read_table(0, 3, entry);
  read_state(2, word);
  expect_status_bit(STATUS_STALE, 1'b0, "stale after short state writes");
  expect_status_bit(STATUS_RUN, 1'b0, "run after a short control write");

  phase("words beyond the command length are forwarded and ignored");
  host_command(CMD_TABLE_WRITE, 16'h0104, {random_word(), random_word(), 32'h0100_0000, 32'h0000_0001, random_word()});
  read_table(1, 4, entry);
  host_command(CMD_STATUS_READ, 16'h5A5A, {32'h0100_0000, 32'h0000_0001});
  host_readback(tag, data);
  packet = {header(CMD_READBACK, 0), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  ring_send(packet);
  expect_status_bit(STATUS_RUN, 1'b0, "run after extra words");

  phase("other hop counts are forwarded decremented and not taken");
  for (int h = 1; h < 16; h++) begin
    host_command_hop(CMD_TABLE_WRITE, 16'h0206, {random_word(), random_word()}, 4'(h));
    host_command_hop(CMD_CONTROL_WRITE, 16'h0000, {32'h0000_0001}, 4'(h));
  end
  read_table(2, 6, entry);
  read_status(status);
  ring_readback(4'd7, packet_words);
  read_status(status);

  // Overrun: a header two cycles after a taken one is dropped, one
  // addressed elsewhere is ignored, and one ten cycles after is taken
  phase("overrun");
  ring_idle(10);
  valid = {1, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  words = {header(CMD_STATUS_READ, 16'h0011),
           0,
           header(CMD_TABLE_WRITE, 16'h0007), random_word(), random_word(),
           0,
           header(CMD_STATE_WRITE, 16'd9, 4'd3), random_word(), random_word(),
           0,
           header(CMD_TABLE_READ, 16'h0107),
           0, 0, 0, 0, 0, 0, 0, 0, 0};
  ring_drive(valid, words);
  host_readback(tag, data);
  if (tag[27:24] !== CMD_TABLE_READ || tag[15:0] !== 16'h0107) bench_fail("header ten cycles after a taken one was not taken");
  read_table(0, 7, entry);
  expect_status_bit(STATUS_OVERRUN, 1'b1, "overrun");
  write_control(1'b0, 1'b1);
  read_status(status);
  if (status[10:8] !== 3'b000) bench_fail("sticky flags not cleared");

  phase("a header seven cycles after a taken one is dropped");
  ring_idle(10);
  valid = {1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
  words = {header(CMD_STATUS_READ, 16'h0022), 0, 0, 0, 0, 0, 0, header(CMD_TABLE_READ, 16'h0008), 0, 0, 0, 0, 0, 0, 0, 0};
  ring_drive(valid, words);
  host_readback(tag, data);
  if (tag !== {1'b1, 3'b000, CMD_STATUS_READ, 8'h00, 16'h0022}) bench_fail("header seven cycles after a taken one was not dropped");
  expect_status_bit(STATUS_OVERRUN, 1'b1, "overrun");
  write_control(1'b0, 1'b1);

  phase("a read dropped as an overrun keeps the earlier read-back and its tag");
  ring_idle(10);
  valid = {1, 0, 1, 0, 0, 0, 0, 0, 0, 0};
  words = {header(CMD_TABLE_READ, 16'h0010), 0, header(CMD_TABLE_READ, 16'h0020), 0, 0, 0, 0, 0, 0, 0};
  ring_drive(valid, words);
  host_readback(tag, data);
  if (tag !== {1'b1, 3'b000, CMD_TABLE_READ, 8'h00, 16'h0010}) bench_fail($sformatf("tag %h after a dropped read", tag));

  phase("a read dropped while running clears the read-back");
  start_engine();
  host_command(CMD_TABLE_READ, 16'h0020);
  host_readback(tag, data);
  if (tag !== 0) bench_fail("read-back valid after a read dropped while running");
  stop_engine();
  expect_status_bit(STATUS_ACCESS_DROPPED, 1'b1, "access_dropped");
endtask

// ============================================================================
// start_stop_access
// ============================================================================

task automatic test_start_stop_access();
  bit [31:0]  tag;
  bit [31:0]  data [4];
  bit [31:0]  status;
  bit [127:0] word;
  longint     count;

  power_on();
  configure_standard(32);
  ready_mode    = READY_RANDOM;
  ready_percent = 70;
  start_engine();
  wait_descriptors(200);

  phase("every access while running is dropped");
  write_seed(0, 32'h1000_0002, 32'h1000_0008, 32'h1000_0010);
  host_command(CMD_SEED_READ, 16'd1);
  host_readback(tag, data);
  write_table(0, 3, {random_word(), random_word()});
  host_command(CMD_TABLE_READ, 16'h0003);
  host_readback(tag, data);
  write_state(4, stream_config[4] ^ 128'hFFFF);
  host_command(CMD_STATE_READ, 16'd4);
  host_readback(tag, data);
  if (tag !== 0) bench_fail("read-back valid after reads while running");
  expect_status_bit(STATUS_ACCESS_DROPPED, 1'b1, "access_dropped");

  phase("a second run bit changes nothing, clear works while running");
  write_control(1'b1, 1'b1);
  read_status(status);
  wait_descriptors(100);

  phase("state read while running, then a stop as the next command");
  host_command(CMD_STATE_READ, 16'd5);
  write_control(1'b0);
  wait_stopped();
  expect_status_bit(STATUS_ACCESS_DROPPED, 1'b1, "access_dropped after the read");
  check_stores(6);
  read_state(4, word);

  phase("restart with no write between");
  start_engine();
  wait_descriptors(300);
  stop_engine();

  phase("restart after table and seed writes, queue not stale");
  write_table(0, 1 * 32 + 3, profile_entry(DURATION_LONG, 3));
  write_seed(2, random_word() | 2, random_word() | 8, random_word() | 16);
  expect_status_bit(STATUS_STALE, 1'b0, "stale");
  start_engine();
  wait_descriptors(300);
  stop_engine();

  phase("restart after a state write, queue reloaded");
  word = model.state[3];
  word[47:0]  = model.state[7][47:0] + 48'd5000;
  word[95:80] = 16'h0200;
  write_state(3, word);
  expect_status_bit(STATUS_STALE, 1'b1, "stale");
  start_engine();
  wait_descriptors(300);

  phase("stalled: a state read is dropped and the next command stops the engine");
  ready_mode = READY_LOW;
  repeat (200) @(posedge clk);
  count = descriptors;
  host_command(CMD_STATE_READ, 16'd6);
  write_control(1'b0);
  host_readback(tag, data);
  if (tag !== 0) bench_fail("read-back valid after a read dropped while stalled");
  read_status(status);
  if (status[STATUS_RUN] || status[STATUS_STOPPED]) bench_fail($sformatf("status %h while stalled after a stop", status));
  write_state(6, stream_config[6] ^ 128'hFF00);
  if (descriptors != count) bench_fail("descriptor transferred with desc_ready low");
  ready_mode = READY_HIGH;
  wait_stopped();
  read_state(6, word);
  expect_status_bit(STATUS_ACCESS_DROPPED, 1'b1, "access_dropped");
  write_control(1'b0, 1'b1);

  phase("resume after the stalled stop");
  ready_mode = READY_PULSE_LOW;
  start_engine();
  wait_descriptors(300);
  stop_engine();
  check_stores(6);
endtask

// ============================================================================
// start_order_range
// ============================================================================

task automatic test_start_order_range();
  bit [47:0]  base;
  longint     count;
  longint     first_slot;
  bit [127:0] word;

  power_on();
  ready_mode = READY_HIGH;
  load_random_seeds();

  phase("gap of 256 ticks at rate 1.0, short gaps, and saturated gaps");
  load_profile(0, 0, ENTRY_CONSTANT, 32'd256 * 256);
  load_profile(0, 1, DURATION_SHORT);
  load_profile(0, 2, ENTRY_CONSTANT, 32'hFFFF_FFFF);
  load_profile(1, 0, LENGTH_MIX);
  load_profile(2, 0, BURST_SHORT);

  phase("a spread of 2^34 is refused, with the earliest stream not the first");
  base = 48'h9_8765_4321 + 48'(random_range(0, 1 << 20));
  stream_config[0]   = make_state(base + (48'd1 << 34), 0, 16'hFFFF, 2, 2, 0, 0, 0, 1'b1);
  stream_config[50]  = make_state(base, 0, 16'hFFFF, 2, 2, 0, 0, 0, 1'b1);
  stream_config[100] = make_state(base + 5, 0, 16'hFFFF, 2, 2, 0, 0, 0, 1'b1);
  stream_config[255] = make_state(base + 1000, 0, 16'h0100, 1, 1, 0, 0, 0, 1'b1);
  for (int i = 1; i < 255; i++) if (i != 50 && i != 100) stream_config[i] = inactive_state();
  load_states();
  count = descriptors;
  start_engine(1'b1);
  expect_status_bit(STATUS_RANGE_REFUSED, 1'b1, "range_refused");
  expect_status_bit(STATUS_STALE, 1'b1, "stale after a refusal");
  if (descriptors != count) bench_fail("descriptor after a refused start");
  write_control(1'b0, 1'b1);

  phase("just inside is accepted, and the pop gate holds the far stream");
  write_state(0, make_state(base + (48'd1 << 34) - 1, 0, 16'hFFFF, 2, 2, 0, 0, 0, 1'b1));
  start_engine();
  wait_descriptors(400);
  stop_engine();
  expect_status_bit(STATUS_RANGE_REFUSED, 1'b0, "range_refused after an accepted start");

  phase("earliest time on the last-loaded stream, 16 streams");
  base = 48'(random_word());
  for (int i = 0; i < 16; i++) begin
    stream_config[i] = make_state(base + 1000, random_word(), 16'h0100, 1, 1, 0, 0, 16'(random_range(0, 5)), 1'b1);
    write_state(i, stream_config[i]);
  end
  stream_config[15][47:0] = base;
  write_state(15, stream_config[15]);
  for (int i = 16; i < 256; i++) if (is_active(model.state[i])) write_state(i, inactive_state());
  count = descriptors;
  start_engine();
  while (descriptors <= count) @(posedge clk);
  if (descriptor_stream[count] != 15) bench_fail($sformatf("first descriptor from stream %0d, not the earliest stream 15", descriptor_stream[count]));
  wait_descriptors(150);
  stop_engine();

  // Earliest time on the last-loaded stream, 256 streams, stopped while
  // the start is loading
  phase("earliest time on the last-loaded stream, 256 streams");
  for (int i = 0; i < STREAMS; i++) begin
    stream_config[i] = make_state(base + 1000 + 48'(random_range(0, 300)), random_word(), 16'(random_range(16'h0080, 16'h0300)),
                                  1, 1, 0, 0, 16'(random_range(0, 5)), 1'b1);
  end
  stream_config[255][47:0] = base;
  load_states();
  count = descriptors;
  write_control(1'b1);
  write_control(1'b0);
  wait_stopped();
  if (descriptors != count) bench_fail("descriptor after a stop during the start");
  expect_status_bit(STATUS_STALE, 1'b0, "stale after a stop during the start");
  count = descriptors;
  start_engine();
  while (descriptors <= count) @(posedge clk);
  if (descriptor_stream[count] != 255) bench_fail($sformatf("first descriptor from stream %0d, not the earliest stream 255", descriptor_stream[count]));
  wait_descriptors(700);
  stop_engine();

  phase("earliest keys on the last eight loaded streams, in mixed order");
  for (int round = 0; round < 3; round++) begin
    base = model.state[0][47:0] + 48'd100000;
    for (int i = 0; i < STREAMS; i++) begin
      if (i >= 248) word = make_state(base + 48'(random_range(0, 3) * 15), random_word(), 16'(random_range(0, 16'h0100)), 1, 1, 0, 0, 16'd0, 1'b1);
      else word = make_state(base + 48'd5000 + 48'(random_range(0, 4000)), random_word(), 16'h0100, 1, 1, 0, 0, 16'(random_range(0, 5)), 1'b1);
      write_state(i, word);
    end
    ready_mode = (round == 1) ? READY_RANDOM : READY_HIGH;
    count = descriptors;
    start_engine();
    while (descriptors <= count + 8) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (descriptor_stream[count + k] < 248) bench_fail($sformatf("descriptor %0d after the start is from stream %0d", k, descriptor_stream[count + k]));
    end
    wait_descriptors(300);
    stop_engine();
  end
  ready_mode = READY_HIGH;

  phase("256 streams at time 0 and a constant gap of 256 ticks fill every slot");
  for (int i = 0; i < STREAMS; i++) stream_config[i] = make_state(48'd0, random_word(), 16'h0100, 0, 0, 0, 0, 16'(random_range(0, 9)), 1'b1);
  load_states();
  start_engine();
  wait_descriptors(1);
  first_slot = last_expected.slot;
  count      = descriptors;
  wait_descriptors(1600);
  if (last_expected.slot - first_slot != descriptors - count) bench_fail("model left a slot empty with a backlogged queue");
  stop_engine();
endtask

// ============================================================================
// heap_stress
// ============================================================================

task automatic test_heap_stress();
  bit [47:0]       base;
  bit [127:0]      word;
  longint unsigned spread;
  bit              chosen [STREAMS];
  int              counts [6];

  power_on();
  ready_mode = READY_HIGH;
  load_random_seeds();
  load_profile(0, 0, DURATION_SHORT);
  load_profile(0, 1, ENTRY_CONSTANT, 32'd0);
  load_profile(0, 2, DURATION_LONG);
  load_profile(1, 0, LENGTH_MIX);
  load_profile(2, 0, BURST_SHORT);
  load_profile(2, 1, BURST_LONG);

  phase("keys just below the 2^36 wrap, with many ties");
  base = (48'd1 << 36) - 48'd4096;
  for (int i = 0; i < STREAMS; i++) begin
    spread = random_percent(30) ? 63 : 4095;
    stream_config[i] = random_stream(base, spread, 3, 3, 1, 2, 16'h0000, 16'h0300);
    if (random_percent(10)) stream_config[i][95:80] = 16'h0000;
  end
  load_states();
  start_engine();
  wait_descriptors(5000);
  stop_engine();

  phase("new random keys for a quarter of the streams, queue reloaded");
  for (int k = 0; k < 64; k++) begin
    int i;
    i = int'(random_range(0, STREAMS - 1));
    word = model.state[i];
    word[47:0]  = model.state[int'(random_range(0, STREAMS - 1))][47:0] + 48'(random_range(0, 1 << 14));
    word[95:80] = 16'(random_range(0, 16'h0400));
    write_state(i, word);
  end
  start_engine();
  wait_descriptors(2000);
  stop_engine();

  // Random subsets, from fewer streams than the pipeline holds up to a full
  // heap, with fresh keys and every other subset under random stalls
  counts = '{8, 9, 12, 40, 130, 255};
  foreach (counts[c]) begin
    phase($sformatf("%0d streams at random indices", counts[c]));
    base = model.state[0][47:0];
    foreach (chosen[i]) chosen[i] = 1'b0;
    for (int k = 0; k < counts[c]; k++) begin
      int i;
      do i = int'(random_range(0, STREAMS - 1)); while (chosen[i]);
      chosen[i] = 1'b1;
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (chosen[i]) begin
        spread = random_percent(30) ? 15 : 1 << int'(random_range(4, 14));
        word = random_stream(base, spread, 3, 3, 1, 2, 16'h0000, 16'h0200);
        if (random_percent(20)) word[95:80] = 16'h0000;
        write_state(i, word);
      end
      else if (is_active(model.state[i])) begin
        write_state(i, inactive_state());
      end
    end
    ready_mode    = (c % 2 == 0) ? READY_HIGH : READY_RANDOM;
    ready_percent = 60;
    start_engine();
    wait_descriptors(1200);
    stop_engine();
    check_stores(12);
  end
endtask

// ============================================================================
// min_gap_saturated
// ============================================================================

task automatic test_min_gap_saturated();
  bit [47:0] base;
  longint    gated;

  power_on();
  ready_mode = READY_HIGH;
  load_random_seeds();
  load_profile(0, 0, ENTRY_CONSTANT, 32'd0);
  load_profile(0, 1, ENTRY_CONSTANT, 32'hFFFF_FFFF);
  load_profile(1, 0, LENGTH_MIX);
  load_profile(2, 0, BURST_SHORT);

  phase("two streams at the minimum gap");
  stream_config[0] = make_state(48'd0, 0, 16'h0100, 0, 0, 0, 0, 0, 1'b1);
  stream_config[1] = make_state(48'd100, 0, 16'h0100, 0, 0, 0, 0, 0, 1'b1);
  set_inactive_from(2);
  load_states();
  start_engine();
  wait_descriptors(300);
  stop_engine();

  phase("nine streams at the minimum gap");
  for (int i = 0; i < 9; i++) begin
    stream_config[i] = make_state(model.state[0][47:0] + 48'(random_range(0, 40)), random_word(), 16'(random_word()), 0, 0, 0, 0,
                                  16'(random_range(0, 3)), 1'b1);
    write_state(i, stream_config[i]);
  end
  start_engine();
  wait_descriptors(600);
  stop_engine();

  // Six fast streams and 250 saturated ones. The saturated streams start
  // just under 2^33 ahead, so the pop gate closes after their first round.
  phase("six fast streams and 250 saturated ones");
  base = 48'(random_word());
  for (int i = 0; i < STREAMS; i++) begin
    if (i < 6) stream_config[i] = make_state(base + 48'(random_range(0, 100)), random_word(), 16'h0100, 0, 0, 0, 0, 0, 1'b1);
    else stream_config[i] = make_state(base + (48'd8 << 30) - (48'd1 << 21) + 48'(random_range(0, 1 << 20)), random_word(), 16'hFFFF, 1, 1, 0, 0,
                                       16'(random_range(0, 3)), 1'b1);
  end
  load_states();
  start_engine();
  gated = model.slot - model.pops;
  wait_descriptors(9000);
  gated = (model.slot - model.pops) - gated;
  $display("pop gate closed in %0d slots", gated);
  if (gated < 500) bench_fail("saturated run did not close the pop gate");
  stop_engine();

  // Fast streams with jittered gaps of 15 to about 60 ticks return out of
  // key order. Among 256 streams they are the earliest keys whenever they
  // are queued, so every stop leaves them all waiting for the resume.
  load_profile(0, 2, ENTRY_SCALED, 13);
  for (int fast = 7; fast <= 8; fast++) begin
    phase($sformatf("%0d fast streams among 256, stopped and resumed", fast));
    base = model.state[0][47:0];
    for (int i = 0; i < STREAMS; i++) begin
      if (i < fast) stream_config[i] = make_state(base + 48'(random_range(0, 3) * 7), random_word(), 16'h0100, 2, 2, 0, 0,
                                                  16'(random_range(0, 3)), 1'b1);
      else stream_config[i] = make_state(base + (48'd1 << 24) + 48'(random_range(0, 1 << 20)), random_word(), 16'hFFFF, 1, 1, 0, 0,
                                         16'(random_range(0, 3)), 1'b1);
    end
    load_states();
    for (int cycle = 0; cycle < 6; cycle++) begin
      ready_mode = (cycle % 3 == 2) ? READY_RANDOM : READY_HIGH;
      start_engine();
      wait_descriptors(longint'(random_range(60, 200)));
      repeat (int'(random_range(0, 13))) @(posedge clk);
      stop_engine();
    end
  end

  // Fewer streams than the pipeline holds, with jittered gaps
  set_inactive_from(8);
  for (int i = 8; i < STREAMS; i++) write_state(i, stream_config[i]);
  for (int count = 3; count <= 8; count++) begin
    phase($sformatf("%0d streams alone with jittered gaps", count));
    base = model.state[0][47:0];
    for (int i = 0; i < 8; i++) begin
      if (i < count) write_state(i, make_state(base + 48'(random_range(0, 40)), random_word(), 16'(random_range(16'h0080, 16'h0180)), 2, 2,
                                               0, 0, 16'(random_range(0, 3)), 1'b1));
      else write_state(i, inactive_state());
    end
    start_engine();
    wait_descriptors(250);
    stop_engine();
  end
endtask

// ============================================================================
// event_arithmetic
// ============================================================================

task automatic test_event_arithmetic();
  bit [47:0]  base;
  bit [127:0] word;
  int         missing;
  int         wrapped;
  bit [15:0]  rates [7];

  power_on();
  ready_mode = READY_HIGH;
  load_random_seeds();

  phase("durations: random, ties, the 2^30 limit, below 15 ticks, saturated sum");
  load_profile(0, 0, ENTRY_RANDOM);
  load_profile(0, 1, ENTRY_CONSTANT, 32'd3968);
  load_profile(0, 2, ENTRY_CONSTANT, 32'd8448);
  load_profile(0, 3, ENTRY_CONSTANT, 32'h8000_0000);
  load_profile(0, 4, ENTRY_CONSTANT, 32'h8000_0001);
  load_profile(0, 5, ENTRY_CONSTANT, 32'd100);
  for (int segment = 0; segment < 32; segment++) write_table(0, 6 * 32 + segment, make_entry(32'hFFFF_0000 + 32'(segment), 24'hFF_FFFF, 5'(segment % 3)));
  load_profile(0, 7, DURATION_SHORT);

  phase("lengths: random, the 14-bit limit and just over it, mixed");
  load_profile(1, 0, ENTRY_RANDOM);
  load_profile(1, 1, ENTRY_CONSTANT, 32'h3FFF);
  load_profile(1, 2, ENTRY_CONSTANT, 32'h4000);
  load_profile(1, 3, LENGTH_MIX);

  phase("bursts: 0, 1, 65,536, 65,535, random, short");
  load_profile(2, 0, ENTRY_CONSTANT, 32'd0);
  load_profile(2, 1, ENTRY_CONSTANT, 32'd1);
  load_profile(2, 2, ENTRY_CONSTANT, 32'd65536);
  load_profile(2, 3, ENTRY_CONSTANT, 32'd65535);
  load_profile(2, 4, ENTRY_RANDOM);
  load_profile(2, 5, BURST_SHORT);

  phase("times near the 2^48 wrap");
  base = 48'hFFFF_FFFF_FFFF - 48'd30000 - 48'(random_range(0, 1 << 10));
  stream_config[0] = make_state(base, 32'hFFFF_FFF0, 16'h0100, 1, 1, 3, 5, 16'd0, 1'b1);
  stream_config[1] = make_state(base + 1, random_word(), 16'h0080, 2, 2, 0, 3, 16'd1, 1'b1);
  stream_config[2] = make_state(base + 2, random_word(), 16'h8000, 3, 3, 1, 0, 16'd2, 1'b1);
  stream_config[3] = make_state(base + 3, random_word(), 16'h8000, 4, 4, 2, 1, 16'hFFFF, 1'b1);
  stream_config[4] = make_state(base + 4, random_word(), 16'h0100, 5, 5, 3, 2, 16'd0, 1'b1);
  stream_config[5] = make_state(base + 5, random_word(), 16'h0000, 0, 0, 0, 0, 16'd3, 1'b1);
  stream_config[6] = make_state(base + 6, random_word(), 16'hFFFF, 6, 6, 0, 4, 16'd1, 1'b1);
  stream_config[7] = make_state(base + 7, random_word(), 16'h0100, 1, 5, 1, 1, 16'd5, 1'b1);
  rates = '{16'h0000, 16'h0001, 16'h0080, 16'h0100, 16'h8000, 16'hFFFF, 16'h0000};
  for (int i = 8; i < 64; i++) begin
    rates[6] = 16'(random_word());
    stream_config[i] = make_state(base + 48'(random_range(0, 1 << 12)), random_word(), rates[random_range(0, 6)],
                                  3'(random_range(0, 7)), 3'(random_range(0, 7)), 3'(random_range(0, 3)), 3'(random_range(0, 5)),
                                  random_percent(20) ? 16'hFFFF : 16'(random_range(0, 3)), 1'b1, 3'(random_word()));
  end
  set_inactive_from(64);
  load_states();

  start_engine();
  wait_descriptors(4500);
  stop_engine();

  phase("every segment of every generator was decoded");
  missing = 0;
  for (int g = 0; g < TABLES; g++) for (int s = 0; s < 32; s++) if (model.segment_hits[g][s] == 0) missing++;
  if (missing > 0) bench_fail($sformatf("%0d generator segments never drawn", missing));

  phase("some streams passed the 2^48 wrap");
  wrapped = 0;
  for (int i = 0; i < 64; i++) if (model.state[i][47:0] < stream_config[i][47:0]) wrapped++;
  $display("%0d streams passed the 2^48 wrap", wrapped);
  if (wrapped == 0) bench_fail("no stream passed the 2^48 wrap");
  check_stores(64);

  // Gap profile p holds durations near 2^(18 + 2p). Each stream takes a rate
  // that puts its product near 2^e, in a band of e narrow enough that every
  // stream keeps being popped, so that each partial product of the scaling
  // is used below the 2^30 limit. Lengths and bursts stay under theirs.
  phase("durations and rates of every magnitude");
  for (int profile = 0; profile < 8; profile++) begin
    load_profile(0, profile, ENTRY_SCALED, 18 + 2 * profile);
  end
  load_profile(1, 0, ENTRY_SCALED, 13);
  load_profile(1, 1, ENTRY_SCALED, 9);
  load_profile(2, 4, ENTRY_SCALED, 15);
  load_profile(2, 5, ENTRY_SCALED, 6);
  for (int band = 0; band < 2; band++) begin
    base = model.state[0][47:0];
    for (int i = 0; i < 64; i++) begin
      int exponent;
      int profile;
      int rate_exponent;
      exponent      = (band == 0) ? int'(random_range(30, 36)) : int'(random_range(41, 45));
      profile       = int'(random_range((exponent > 34) ? (exponent - 33) / 2 : 0, (exponent - 19) / 2 > 7 ? 7 : (exponent - 19) / 2));
      rate_exponent = exponent - (18 + 2 * profile);
      if (rate_exponent > 16) rate_exponent = 16;
      word = make_state(base + 48'(random_range(0, 1 << 16)), random_word(),
                        (16'(random_word()) | 16'h8000) >> (16 - rate_exponent),
                        3'(profile), 3'(profile), 3'(random_range(0, 1)), 3'(random_range(4, 5)), 16'(random_range(0, 3)), 1'b1,
                        3'(random_word()));
      write_state(i, word);
    end
    start_engine();
    wait_descriptors(2000);
    stop_engine();
    check_stores(64);
  end
endtask

// ============================================================================
// reset_in_traffic
// ============================================================================

// Resynchronises after a core reset in traffic and restarts
task automatic recover_from_core_reset();
  bit [31:0] status;
  bit [95:0] seed_value;
  wait_core_settled();
  read_status(status);
  if (status !== 32'h0000_000C) bench_fail($sformatf("status after rst_n is %h", status));
  for (int g = 0; g < TABLES; g++) read_seed(g, seed_value);
  resynchronise_states();
  start_engine();
  wait_descriptors(150);
endtask

task automatic test_reset_in_traffic();
  bit [31:0] status;
  bit [31:0] tag;
  bit [31:0] data [4];
  bit        valid [$];
  bit [31:0] words [$];

  power_on();
  configure_standard(16);
  ready_mode    = READY_RANDOM;
  ready_percent = 60;
  start_engine();
  wait_descriptors(100);

  phase("ring reset alone, cutting a stop after its header");
  ring_idle(10);
  @(negedge ring_clk);
  ring_in_valid = 1'b1;
  ring_in_data  = header(CMD_CONTROL_WRITE, 16'h0000);
  ring_last_header = ring_edge;
  @(negedge ring_clk);
  ring_in_data  = 32'h0000_0000;
  #(ring_period_ns * 0.2);
  assert_ring_reset();
  ring_in_valid = 1'b0;
  repeat (4) @(posedge ring_clk);
  release_ring_reset();
  ring_idle(6);
  wait_descriptors(100);
  read_status(status);
  if (!status[STATUS_RUNNING]) bench_fail("engine stopped by a packet cut by the ring reset");

  // A packet in the first cycle after the ring reset is dropped, the next
  // one after an idle cycle is taken
  phase("packet in the first cycle after a ring reset");
  ring_idle(10);
  #(ring_period_ns * 0.3);
  assert_ring_reset();
  repeat (4) @(posedge ring_clk);
  valid = {1, 1, 1, 1, 1, 0, 1};
  words = {header(CMD_CONTROL_WRITE, 16'h0000), 32'h0, random_word(), random_word(), random_word(), 0, header(CMD_STATUS_READ, 16'h00AA)};
  fork
    ring_drive(valid, words);
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  join
  ring_idle(8);
  host_readback(tag, data);
  if (tag !== {1'b1, 3'b000, CMD_STATUS_READ, 8'h00, 16'h00AA}) bench_fail($sformatf("tag %h after the first packet after a ring reset", tag));
  if (!data[0][STATUS_RUNNING]) bench_fail("engine stopped by a packet in the first cycle after a ring reset");
  wait_descriptors(100);

  phase("core reset alone during a stall, with packets passing while it is low");
  prime_crossing();
  ready_mode = READY_LOW;
  repeat (120) @(posedge clk);
  #(period_ns * 0.3);
  assert_core_reset();
  #(0.001);
  if (desc_valid !== 1'b0) bench_fail("desc_valid high just after rst_n fell");
  while (core_state != 0) @(posedge ring_clk);
  host_command_hop(CMD_TABLE_WRITE, 16'h0001, {random_word(), random_word()}, 4'd2);
  host_command(CMD_CONTROL_WRITE, 16'h0000, {32'h0000_0001});
  ring_readback(4'd0, packet_words);
  ready_mode = READY_HIGH;
  repeat (2) @(posedge clk);
  release_core_reset();
  recover_from_core_reset();

  phase("core reset alone with desc_ready high");
  wait_descriptors(200);
  prime_crossing();
  #(period_ns * 0.7);
  assert_core_reset();
  #(core_reset_minimum_ns());
  release_core_reset();
  recover_from_core_reset();
  stop_engine();
endtask

// ============================================================================
// reset_crossing
// ============================================================================

// Applies rst_n, ring_rst_n or both at their minimum length. The later
// release is the one that ends the pair.
task automatic minimum_resets(int kind);
  real ring_low;
  real core_low;
  ring_low = 4.0 * ring_period_ns;
  core_low = core_reset_minimum_ns();
  case (kind)
    0: begin
      assert_core_reset();
      #(core_low);
      release_core_reset();
    end
    1: begin
      assert_ring_reset();
      #(ring_low);
      release_ring_reset();
    end
    default: begin
      fork
        begin
          #(random_range(0, 2000) / 1000.0);
          assert_core_reset();
          #(core_low);
          release_core_reset();
        end
        begin
          #(random_range(0, 2000) / 1000.0);
          assert_ring_reset();
          #(ring_low);
          release_ring_reset();
        end
      join
    end
  endcase
endtask

task automatic test_reset_crossing();
  bit [31:0]  status;
  bit [127:0] word;
  bit [127:0] old_word;
  bit [127:0] new_word;
  bit [31:0]  packet [$];
  bit         valid [$];
  bit [31:0]  words [$];
  realtime    drive_time;
  realtime    last_word_time;
  realtime    reset_time;
  longint     header_edge;
  int         kind;
  int         kinds [12];
  int         steps;

  power_on();
  configure_standard(40);

  phase("minimum-length resets from random states in traffic");
  kinds = '{0, 1, 2, 0, 2, 1, 0, 2, 0, 0, 2, 0};
  foreach (kinds[iteration]) begin
    kind          = kinds[iteration];
    ready_mode    = (iteration % 2 == 0) ? READY_HIGH : READY_RANDOM;
    ready_percent = int'(random_range(20, 100));
    start_engine();
    wait_descriptors(longint'(random_range(20, 200)));
    prime_crossing();
    repeat (int'(random_range(0, 40))) @(posedge clk);
    #(random_range(0, 900) / 1000.0 * period_ns);
    minimum_resets(kind);
    ring_idle(4);
    if (kind == 1) begin
      wait_descriptors(100);
      stop_engine();
    end
    else begin
      ready_mode = READY_HIGH;
      wait_core_settled();
      resynchronise_states();
      start_engine();
      wait_descriptors(100);
      stop_engine();
    end
  end

  phase("each reset asserted in each clk cycle of a state write crossing");
  steps = int'(7.0 * ring_period_ns / period_ns);
  for (kind = 0; kind < 3; kind++) begin
    for (int step = 0; step < steps; step++) begin
      old_word = model.state[200];
      new_word = ~old_word;
      new_word[127:96] = (old_word[127:96] == 32'h0100_0101) ? 32'h0200_0202 : 32'h0100_0101;
      new_word[124] = 1'b0;
      ring_idle(10);
      fork
        begin
          packet = {header(CMD_STATE_WRITE, 16'd200), new_word[31:0], new_word[63:32], new_word[95:64], new_word[127:96]};
          ring_send(packet);
        end
        begin
          @(negedge ring_clk);
          header_edge    = ring_edge;
          drive_time     = $realtime;
          last_word_time = drive_time + 4.5 * ring_period_ns;
          reset_time     = drive_time + (step + 0.37) * period_ns;
          #((step + 0.37) * period_ns);
          minimum_resets(kind);
        end
      join
      if (ring_last_header != header_edge) bench_fail("state write not sent at the planned edge");
      ring_idle(4);
      if (kind != 1) wait_core_settled();
      model.states_known = 1'b0;
      read_state(200, word);
      model.states_known = 1'b1;
      if (word !== old_word && (word !== new_word || reset_time < last_word_time)) begin
        bench_fail($sformatf("state after a reset (kind %0d, step %0d) in a write is %h, old %h, new %h", kind, step, word, old_word, new_word));
      end
      model.state[200] = word;
    end
  end

  // A ring reset that ends just after a header passed, or with the header in
  // the first cycle after it. The data words are themselves start commands,
  // which must not be taken.
  phase("ring reset ending just after a header");
  for (int offset = 1; offset <= 4; offset++) begin
    ring_idle(10);
    #(ring_period_ns * 0.3);
    assert_ring_reset();
    valid.delete();
    words.delete();
    repeat (5 - offset) begin
      valid.push_back(1'b0);
      words.push_back(0);
    end
    valid = {valid, 1, 1, 1, 1, 1, 1, 1, 0};
    words = {words, header(CMD_STATE_WRITE, 16'd17), 32'h0100_0000, 32'h0000_0101, 32'h0100_0000, 32'h0000_0101, 32'h0100_0000,
             32'h0000_0101, 0};
    fork
      ring_drive(valid, words);
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(10);
    read_status(status);
    if (status[STATUS_RUN]) bench_fail("data word after a ring reset taken as a start");
    read_state(17, word);
  end
endtask

// ============================================================================
// start_race
// ============================================================================

// The release follows a ring_clk edge by a chosen number of clk cycles. A
// start written during the clear after rst_n keeps to the clear, so this
// places the whole start against later ring commands to one clk cycle.
task automatic reset_stopped_engine(int shift);
  assert_core_reset();
  #(core_reset_minimum_ns());
  @(negedge ring_clk);
  repeat (shift) @(negedge clk);
  release_core_reset();
  while (core_state != 1) @(posedge ring_clk);
endtask

task automatic start_then_stop(input int gap, input int shift, output longint pops);
  longint count;
  reset_stopped_engine(shift);
  count = descriptors;
  write_control(1'b1);
  ring_send({header(CMD_CONTROL_WRITE, 16'(random_word())), 32'h0000_0000}, gap);
  wait_stopped();
  pops = descriptors - count;
  expect_status_bit(STATUS_STALE, 1'b0, "stale after a stop during the start");
endtask

task automatic test_start_race();
  bit [31:0] status;
  longint    pops;
  int        low;
  int        high;
  int        middle;
  int        stopped_early;
  int        stopped_late;
  int        polls;

  power_on();
  ready_mode = READY_HIGH;
  configure_standard(24);

  // The last STATE_WRITE must complete before rst_n. The reset empties the
  // crossing, and the word of stream 255 would keep its power-up value.
  ring_idle(8);

  phase("start written while the heap clears after rst_n");
  reset_stopped_engine(0);
  write_control(1'b1);
  read_status(status);
  if (status !== 32'h0000_0039) bench_fail($sformatf("status %h during the clear after a start, expected 00000039", status));
  wait_running();
  wait_descriptors(300);
  stop_engine();

  // The clear after rst_n is the only one a start needs until a STATE_WRITE.
  // The model leaves clearing open during a start, so the polls check it.
  phase("start written after the heap cleared itself after rst_n");
  reset_stopped_engine(0);
  wait_core_settled();
  write_control(1'b1);
  polls = 0;
  do begin
    read_status(status);
    if (polls == 0 && status !== 32'h0000_0029) bench_fail($sformatf("status %h early in a start after the clear, expected 00000029", status));
    if (status[STATUS_CLEARING]) bench_fail($sformatf("status %h shows the heap clearing in a start after the clear after rst_n", status));
    polls++;
  end while (!status[STATUS_RUNNING] && polls < 400);
  if (!status[STATUS_RUNNING]) bench_fail("engine never reported running");
  model.confirm_running();
  wait_descriptors(300);
  stop_engine();

  // Pops begin about 1,170 clk cycles after rst_n. The search finds the
  // latest stop that still leaves the start without a pop, and the sweep
  // then moves that stop across the first pop one clk cycle at a time.
  phase("stop written as the start after rst_n ends");
  low  = 200;
  high = 360;
  start_then_stop(low, 0, pops);
  if (pops != 0) bench_fail($sformatf("%0d descriptors after a stop early in the start", pops));
  start_then_stop(high, 0, pops);
  if (pops == 0) bench_fail("no descriptor before a stop long after the start");
  while (high - low > 1) begin
    middle = (low + high) / 2;
    start_then_stop(middle, 0, pops);
    if (pops == 0) low = middle;
    else high = middle;
  end
  $display("latest stop without a pop %0d ring cycles after the start", low);

  stopped_early = 0;
  stopped_late  = 0;
  for (int shift = 0; shift < 10; shift++) begin
    for (int gap = low; gap <= low + 1; gap++) begin
      start_then_stop(gap, shift, pops);
      if (pops == 0) stopped_early++;
      else stopped_late++;
    end
  end
  $display("%0d stops without a pop and %0d after the first pop", stopped_early, stopped_late);
  if (stopped_early == 0 || stopped_late == 0) bench_fail("the sweep did not cross the first pop");

  phase("resume the queue left by the last stop");
  start_engine();
  wait_descriptors(300);
  stop_engine();
endtask

// ============================================================================
// range_and_cut
// ============================================================================

// Stream 3 is the first active stream, so its time is the reference
task automatic range_case(bit [47:0] reference, bit [47:0] other, bit refused);
  longint count;
  write_state(3, make_state(reference, random_word(), 16'h0100, 0, 0, 0, 0, 16'(random_range(0, 5)), 1'b1));
  write_state(200, make_state(other, random_word(), 16'h0100, 0, 0, 0, 0, 16'(random_range(0, 5)), 1'b1));
  count = descriptors;
  start_engine(refused);
  expect_status_bit(STATUS_RANGE_REFUSED, refused, "range_refused");
  if (refused) begin
    expect_status_bit(STATUS_STALE, 1'b1, "stale after a refusal");
    if (descriptors != count) bench_fail("descriptor after a refused start");
    write_control(1'b0, 1'b1);
  end
  else begin
    wait_descriptors(40);
    stop_engine();
  end
endtask

task automatic test_range_and_cut();
  bit [47:0]  base;
  bit [127:0] old_word;
  bit [127:0] new_word;
  bit [127:0] word;
  bit [95:0]  seed_value;

  power_on();
  ready_mode = READY_HIGH;
  load_random_seeds();
  load_standard_profiles();
  set_inactive_from(0);
  load_states();

  phase("offsets beyond 35 bits from the first active stream");
  base = 48'(random64());
  range_case(base, base + (48'd1 << 35) + 48'(random_range(0, 1 << 20)), 1'b1);
  range_case(base, base - (48'd1 << 35) - 48'(random_range(0, 1 << 20)), 1'b1);
  range_case(base, base + (48'd1 << 47), 1'b1);
  range_case(base, base - (48'd1 << 40), 1'b1);

  phase("spreads inside 2^34, across the 2^48 wrap and below the reference");
  range_case(48'hFFFF_FFFF_FFFF - 48'd1000 - 48'(random_range(0, 1 << 10)), 48'd500, 1'b0);
  range_case(base, base - (48'd1 << 34) + 48'd1, 1'b0);

  // The ring side takes a header one ring_clk edge after sampling it, so a
  // reset from 1.6 cycles after the drive cuts a taken packet, and an
  // earlier one refuses the header. The last words of a cut READBACK reach
  // the crossing after the release. Its placeholders are zero and the
  // read-back is left invalid, so its words return as zero either way.
  phase("packets cut by a minimum rst_n");
  for (int step = 0; step < 9; step++) begin
    old_word = model.state[17];
    new_word = ~old_word;
    new_word[124] = 1'b0;
    if (step % 3 == 2) begin
      assert_core_reset();
      #(core_reset_minimum_ns());
      release_core_reset();
      wait_core_released();
    end
    ring_idle(10);
    fork
      begin
        case (step % 3)
          0: ring_send({header(CMD_STATE_WRITE, 16'd17), new_word[31:0], new_word[63:32], new_word[95:64], new_word[127:96]});
          1: ring_send({header(CMD_SEED_WRITE, 16'(step % 4)), random_word() | 32'h2, random_word() | 32'h8, random_word() | 32'h10});
          default: ring_send({header(CMD_READBACK, 16'h0000), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
        endcase
      end
      begin
        @(negedge ring_clk);
        #((1.2 + 0.1 * step) * ring_period_ns);
        assert_core_reset();
        #(core_reset_minimum_ns());
        release_core_reset();
      end
    join
    ring_idle(4);
    wait_core_settled();
    read_state(17, word);
    if (word !== old_word) bench_fail($sformatf("state word 17 changed by a write cut by rst_n (step %0d)", step));
    for (int g = 0; g < TABLES; g++) begin
      read_seed(g, seed_value);
      if (seed_value !== {32'h9ABC + 32'h1111 * g, 32'h5678 + 32'h1111 * g, 32'h1234 + 32'h1111 * g}) begin
        bench_fail($sformatf("generator %0d is not at its reset seed after a cut write (step %0d)", g, step));
      end
    end
  end

  phase("start after the cut writes");
  start_engine();
  wait_descriptors(100);
  stop_engine();
endtask

// ============================================================================
// access_resume
// ============================================================================

typedef enum int {
  RACE_STATE_READ,
  RACE_STATE_WRITE,
  RACE_TABLE_WRITE
} race_access_e;

// clk cycles from the ring edge after an access's last word to its execute
int race_arrival_cycles = 4;
int race_segment        = 0;

function automatic string race_name(race_access_e kind);
  case (kind)
    RACE_STATE_READ:  return "STATE_READ of stream 202";
    RACE_STATE_WRITE: return "STATE_WRITE of stream 43";
    default:          return "TABLE_WRITE of a length segment";
  endcase
endfunction

function automatic string outcome_name(bit performed);
  if (performed) return "performed";
  return "dropped";
endfunction

function automatic bit [47:0] earliest_active_time();
  bit        found;
  bit [47:0] earliest;
  found = 1'b0;
  for (int i = 0; i < STREAMS; i++) begin
    if (is_active(model.state[i]) && (!found || key_earlier(model.state[i][35:0], i, earliest[35:0], 0))) begin
      found    = 1'b1;
      earliest = model.state[i][47:0];
    end
  end
  return earliest;
endfunction

// Access packets
task automatic race_packet(input race_access_e kind, output bit [31:0] packet [$]);
  bit [127:0] word;
  bit [63:0]  entry;
  case (kind)
    RACE_STATE_READ: begin
      packet = {header(CMD_STATE_READ, 16'd202)};
    end
    RACE_STATE_WRITE: begin
      word = make_state(earliest_active_time() - 48'(random_range(1, 64)), random_word(), 16'(random_range(16'h0040, 16'h0400)), 0,
                        3'(random_range(0, 1)), 0, 0, 16'(random_range(0, 12)), 1'b1, 3'(random_word()));
      packet = {header(CMD_STATE_WRITE, 16'd43), word[31:0], word[63:32], word[95:64], word[127:96]};
    end
    default: begin
      race_segment = int'(random_range(0, 3));
      entry        = make_entry(32'(random_range(64, 9000)), 24'(random_range(0, 65535)), 5'd20, 3'(random_word()));
      packet       = {header(CMD_TABLE_WRITE, {6'd0, 2'd1, 8'(race_segment)}), entry[31:0], entry[63:32]};
    end
  endcase
endtask

// The pulses restart at the stop's header and desc_ready falls hold_after
// cycles later, so the stop has made the same progress in every race of a
// sweep and completes a fixed number of cycles after desc_ready rises again,
// lead cycles before the access reaches the crossing.
task automatic race_ready(longint first_header, int words, int lead, int hold_after);
  realtime arrival;
  do @(posedge ring_clk); while (ring_last_header == first_header);
  arrival = $realtime + (16 + words) * ring_period_ns + race_arrival_cycles * period_ns;
  @(posedge clk);
  ready_pulse_phase = 0;
  for (int cycle = 0; $realtime + (lead + 1) * period_ns < arrival; cycle++) begin
    if (cycle == hold_after) begin
      ready_pulse_period = 0;
      ready_mode         = READY_LOW;
    end
    @(posedge clk);
  end
  ready_pulse_period = 0;
  ready_mode         = READY_HIGH;
endtask

// Stop, start and access, 8 ring cycles apart
task automatic stop_restart_race(input race_access_e kind, input int lead, input int hold_after, output bit performed,
                                 output int stop_point);
  tge_engine_model snapshot;
  bit [31:0]       packet [$];
  bit [31:0]       tag;
  bit [31:0]       data [4];
  bit [31:0]       status;
  bit [127:0]      word;
  bit [63:0]       entry;
  bit              written;
  longint          first_header;

  // Race
  race_packet(kind, packet);
  open_restart_window(snapshot);
  first_header = ring_last_header;
  fork
    begin
      write_control(1'b0);
      write_control(1'b1, 1'b1);
      ring_send(packet);
    end
    race_ready(first_header, packet.size(), lead, hold_after);
  join

  // Outcome from the tag or access_dropped
  if (kind == RACE_STATE_READ) begin
    host_readback(tag, data);
    performed = tag[31];
    word      = {data[3], data[2], data[1], data[0]};
    if (performed && (tag !== {1'b1, 3'b000, CMD_STATE_READ, 8'h00, 16'd202} || word !== model.state[202])) begin
      bench_fail($sformatf("read-back of a performed state read is tag %h word %h, stream 202 holds %h", tag, word, model.state[202]));
    end
    if (!performed && (tag !== 0 || word !== 0)) bench_fail($sformatf("read-back of a dropped state read is tag %h word %h", tag, word));
    model.settle_access(performed);
    read_status(status);
  end
  else begin
    read_status(status);
    performed = !status[STATUS_ACCESS_DROPPED];
    model.settle_access(performed);
  end
  if (status[STATUS_STALE] !== (performed && kind == RACE_STATE_WRITE)) begin
    bench_fail($sformatf("stale is %b after a %s %s", status[STATUS_STALE], outcome_name(performed), race_name(kind)));
  end

  // Traffic after the restart
  poll_running(status);
  while (held_descriptors.size() < restart_stop_limit + 40) @(posedge clk);
  write_control(1'b0);
  poll_stopped(status);

  // Replay, with the written word first after a reload
  written = 1'b0;
  foreach (held_descriptors[i]) begin
    if (held_descriptors[i][103:94] == 10'd43 && held_descriptors[i][93:14] == {packet[3][15:0], packet[2], packet[1]}) written = 1'b1;
  end
  settle_restart(snapshot, packet, performed, 1'b0, stop_point);
  if (kind == RACE_STATE_WRITE && written !== performed) begin
    if (written) bench_fail("the word written to stream 43 reached a descriptor after a dropped write");
    else bench_fail("the word written to stream 43 never reached a descriptor after a performed write");
  end

  // Stores
  case (kind)
    RACE_STATE_WRITE: read_state(43, word);
    RACE_TABLE_WRITE: read_table(1, race_segment, entry);
    default:          read_state(202, word);
  endcase
  check_stores(2);

  // Next race
  ready_pulse_period = 16;
  start_engine();
  wait_descriptors(4);
endtask

// A start refused for its range, a second start gap ring cycles after the
// first and an access 8 cycles after that. The core reset places the refusal
// against the ring to one clk cycle, as in start_race.
task automatic refusal_restart_race(input int gap, input int shift, input bit write, output bit performed,
                                    output longint stopped_after);
  tge_engine_model snapshot;
  bit [31:0]       packet [$];
  bit [31:0]       tag;
  bit [31:0]       data [4];
  bit [31:0]       status;
  bit [127:0]      word;
  longint          start_cycle;
  int              stop_point;

  word = inactive_state();
  if (write) packet = {header(CMD_STATE_WRITE, 16'd202), word[31:0], word[63:32], word[95:64], word[127:96]};
  else packet = {header(CMD_STATE_READ, 16'd202)};

  // Race
  reset_stopped_engine(shift);
  write_control(1'b1);
  start_cycle = clk_cycle;
  open_restart_window(snapshot);
  ring_send({header(CMD_CONTROL_WRITE, 16'(random_word())), 32'h0000_0001}, gap);
  ring_send(packet);

  // Outcome from the tag or access_dropped
  if (!write) begin
    host_readback(tag, data);
    performed = tag[31];
    word      = {data[3], data[2], data[1], data[0]};
    if (performed && (tag !== {1'b1, 3'b000, CMD_STATE_READ, 8'h00, 16'd202} || word !== model.state[202])) begin
      bench_fail($sformatf("read-back of a performed state read is tag %h word %h, stream 202 holds %h", tag, word, model.state[202]));
    end
    if (!performed && (tag !== 0 || word !== 0)) bench_fail($sformatf("read-back of a dropped state read is tag %h word %h", tag, word));
    model.settle_access(performed);
  end
  poll_stopped(status);
  stopped_after = clk_cycle - start_cycle;
  if (write) begin
    performed = !status[STATUS_ACCESS_DROPPED];
    model.settle_access(performed);
  end
  if (!status[STATUS_RANGE_REFUSED] || !status[STATUS_STALE]) bench_fail($sformatf("status %h after a refused restart", status));

  // Replay and stores
  settle_restart(snapshot, packet, performed, 1'b1, stop_point);
  read_state(202, word);
endtask

// Also run after start_stop_access, from its stopped engine, without a reset
task automatic test_access_resume(bit from_reset);
  race_access_e kinds [3];
  bit           performed;
  int           performed_count;
  int           races;
  int           restarts;
  int           stop_point;
  int           stop_low;
  int           stop_high;
  int           low;
  int           high;
  int           middle;
  longint       stopped_after;
  longint       plain_stop;
  string        leads;
  bit [127:0]   word;

  if (from_reset) power_on();
  configure_standard(40);
  ready_pulse_period = 16;
  start_engine();
  wait_descriptors(8);

  // The access meets the cycle in which the stop completes at one lead. A
  // sweep that misses it is repeated with the hold one pulse later.
  kinds = '{RACE_STATE_READ, RACE_STATE_WRITE, RACE_TABLE_WRITE};
  foreach (kinds[k]) begin
    phase($sformatf("%s after run = 0 and run = 1, desc_ready released 0 to 40 cycles ahead", race_name(kinds[k])));
    performed_count = 0;
    races           = 0;
    stop_low        = restart_stop_limit;
    stop_high       = 0;
    leads           = "";
    for (int pass = 0; pass < 3 && performed_count == 0; pass++) begin
      for (int lead = 0; lead <= 40; lead++) begin
        stop_restart_race(kinds[k], lead, 24 + 16 * pass, performed, stop_point);
        races++;
        if (stop_point < stop_low) stop_low = stop_point;
        if (stop_point > stop_high) stop_high = stop_point;
        if (performed) begin
          performed_count++;
          leads = {leads, $sformatf(" %0d", lead)};
        end
      end
    end
    $display("%0d races: performed at lead%s, the others dropped; stops behind %0d to %0d held descriptors", races, leads,
             stop_low, stop_high);
    if (performed_count == 0) bench_fail($sformatf("no %s met the stop", race_name(kinds[k])));
  end

  phase("refused start: stream 0 beyond 2^34 of the others");
  ready_pulse_period = 0;
  ready_mode         = READY_HIGH;
  stop_engine();
  word = model.state[0];
  word[47:0] = earliest_active_time() + (48'd1 << 34) + 48'(random_range(0, 1 << 12));
  write_state(0, word);
  ring_idle(8);

  // Latest second start that the refusal clears, which a restart's later
  // report of stopped tells apart
  phase("second start against the refusal");
  refusal_restart_race(8, 0, 1'b0, performed, plain_stop);
  low  = 8;
  high = 400;
  while (high - low > 1) begin
    middle = (low + high) / 2;
    refusal_restart_race(middle, 0, 1'b0, performed, stopped_after);
    if (stopped_after < plain_stop + 300) low = middle;
    else high = middle;
  end
  $display("latest second start cleared by the refusal %0d ring cycles after the first", low);

  // Second starts across the refusal's drain
  restarts        = 0;
  performed_count = 0;
  races           = 0;
  for (int gap = low - 7; gap <= low + 3; gap++) begin
    for (int shift = 0; shift < 5; shift++) begin
      refusal_restart_race(gap, shift, shift % 2 == 1, performed, stopped_after);
      races++;
      if (stopped_after >= plain_stop + 300) restarts++;
      if (performed) performed_count++;
    end
  end
  $display("%0d second starts: %0d restarted the range pass; %0d accesses performed, %0d dropped", races, restarts,
           performed_count, races - performed_count);
  if (restarts == 0 || restarts == races) bench_fail("the second starts did not cross the refusal");
  if (performed_count == 0 || performed_count == races) bench_fail("the accesses did not cross the stop after the refusal");

  phase("resume traffic with the range restored");
  word[47:0] = earliest_active_time() + 48'(random_range(0, 1 << 12));
  write_state(0, word);
  start_engine();
  wait_descriptors(200);
  stop_engine();
  check_stores(8);
endtask
