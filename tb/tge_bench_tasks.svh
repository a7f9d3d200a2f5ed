// ============================================================================
// tge_bench_tasks.svh : host commands, configuration and engine control
// ============================================================================

// ============================================================================
// Host commands
// ============================================================================

task automatic phase(string text);
  $display("%t  %s", $realtime, text);
endtask

function automatic bit [31:0] header(bit [3:0] command, bit [15:0] address, bit [3:0] hop_count = 4'd0);
  return make_header(hop_count, command, address, 8'(random_word()));
endfunction

task automatic host_command(bit [3:0] command, bit [15:0] address, bit [31:0] data [$] = {});
  bit [31:0] packet [$];
  packet = data;
  packet.push_front(header(command, address));
  ring_send(packet);
endtask

task automatic host_command_hop(bit [3:0] command, bit [15:0] address, bit [31:0] data [$], bit [3:0] hop_count);
  bit [31:0] packet [$];
  packet = data;
  packet.push_front(header(command, address, hop_count));
  ring_send(packet);
endtask

bit [31:0] packet_words [6];

task automatic host_readback(output bit [31:0] tag, output bit [31:0] data [4]);
  bit [31:0] word [6];
  ring_readback(4'd0, word);
  tag = word[1];
  for (int w = 0; w < 4; w++) data[w] = word[w + 2];
endtask

// The ring monitor compares every returned word with the model
task automatic host_read(input bit [3:0] command, input bit [15:0] address, output bit [31:0] data [4]);
  bit [31:0] tag;
  host_command(command, address);
  host_readback(tag, data);
  if (model.readback_valid && tag[31] !== 1'b1) bench_fail($sformatf("read-back of command %0h is not valid", command));
endtask

task automatic read_status(output bit [31:0] status);
  bit [31:0] data [4];
  host_read(CMD_STATUS_READ, 16'(random_word()), data);
  status = data[0];
endtask

task automatic read_state(input int stream, output bit [127:0] word);
  bit [31:0] data [4];
  host_read(CMD_STATE_READ, 16'(stream), data);
  word = {data[3], data[2], data[1], data[0]};
endtask

task automatic read_table(input int table_number, input int entry, output bit [63:0] value);
  bit [31:0] data [4];
  host_read(CMD_TABLE_READ, {6'd0, 2'(table_number), 8'(entry)}, data);
  value = {data[1], data[0]};
endtask

task automatic read_seed(input int number, output bit [95:0] value);
  bit [31:0] data [4];
  host_read(CMD_SEED_READ, 16'(number), data);
  value = {data[2], data[1], data[0]};
endtask

task automatic write_state(int stream, bit [127:0] word);
  host_command(CMD_STATE_WRITE, 16'(stream), {word[31:0], word[63:32], word[95:64], word[127:96]});
endtask

task automatic write_table(int table_number, int entry, bit [63:0] value);
  host_command(CMD_TABLE_WRITE, {6'd0, 2'(table_number), 8'(entry)}, {value[31:0], value[63:32]});
endtask

task automatic write_seed(int number, bit [31:0] s1, bit [31:0] s2, bit [31:0] s3);
  host_command(CMD_SEED_WRITE, 16'(number), {s1, s2, s3});
endtask

task automatic write_control(bit run, bit clear = 1'b0);
  host_command(CMD_CONTROL_WRITE, 16'(random_word()), {{23'd0, clear, 7'd0, run}});
endtask

// ============================================================================
// Status checks
// ============================================================================

task automatic expect_status_bit(int bit_index, bit value, string what);
  bit [31:0] status;
  read_status(status);
  if (status[bit_index] !== value) bench_fail($sformatf("status bit %0d (%s) is %b, expected %b", bit_index, what, status[bit_index], value));
endtask

task automatic wait_running();
  bit [31:0] status;
  for (int poll = 0; poll < 400; poll++) begin
    read_status(status);
    if (status[STATUS_RUNNING]) begin
      model.confirm_running();
      return;
    end
  end
  bench_fail("engine never reported running");
endtask

longint last_valid_cycle = 0;
always @(posedge clk) if (desc_valid === 1'b1) last_valid_cycle <= clk_cycle;

// Descriptors already popped may still drain after the report
task automatic wait_stopped();
  bit [31:0] status;
  for (int poll = 0; poll < 400; poll++) begin
    read_status(status);
    if (status[STATUS_STOPPED] && !status[STATUS_STARTING] && !status[STATUS_RUN]) begin
      while (clk_cycle - last_valid_cycle < 48) @(posedge clk);
      model.confirm_stopped();
      return;
    end
  end
  bench_fail("engine never reported stopped");
endtask

task automatic start_engine(bit expect_refused = 1'b0);
  write_control(1'b1);
  if (model.mode == MODE_REFUSING) begin
    if (!expect_refused) bench_fail("model refuses a start that the test expects to run");
    wait_stopped();
  end
  else begin
    if (expect_refused) bench_fail("model accepts a start that the test expects to be refused");
    wait_running();
  end
endtask

task automatic stop_engine();
  write_control(1'b0);
  wait_stopped();
endtask

task automatic wait_descriptors(longint count);
  longint target;
  target = descriptors + count;
  while (descriptors < target) @(posedge clk);
endtask

// ============================================================================
// Resets
// ============================================================================

// Waits for the post-reset heap clear and for the ring side to see rst_n
// The first packet after rst_n carries run and clear in its address bits, so
// that a stale word left in the crossing would show as a start. The
// read-back register must then still read zero.
task automatic wait_core_released();
  bit [31:0] tag;
  bit [31:0] data [4];
  repeat (160) @(posedge clk);
  while (core_state != 1) @(posedge ring_clk);
  host_command(CMD_NOP, 16'h0101);
  host_readback(tag, data);
  if (tag !== 0 || data[0] !== 0) bench_fail("read-back after rst_n is not zero");
endtask

// Leaves a data word shaped like a start command and then a read header in
// the crossing before a reset. Neither may be performed again after it.
task automatic prime_crossing();
  bit [31:0] status;
  host_command(CMD_CONTROL_WRITE, 16'h0000, {32'h0100_0101});
  read_status(status);
  host_command(CMD_STATUS_READ, 16'h0101);
  ring_idle(8);
endtask

task automatic wait_core_settled();
  bit [31:0] status;
  wait_core_released();
  for (int poll = 0; poll < 100; poll++) begin
    read_status(status);
    if (status[STATUS_STOPPED] && !status[STATUS_CLEARING]) begin
      model.confirm_settled();
      return;
    end
  end
  bench_fail("engine never settled after rst_n");
endtask

// Asserts rst_n at once. Streams in flight may or may not have written their
// state, so every state word is unknown until resynchronised.
task automatic assert_core_reset();
  reset_snapshot = model.clone();
  if (model.mode != MODE_STOPPED) model.states_known = 1'b0;
  model.core_reset();
  hop.core_reset();
  rst_n = 1'b0;
endtask

task automatic release_core_reset();
  @(negedge clk);
  rst_n = 1'b1;
endtask

task automatic assert_ring_reset();
  ring_rst_n = 1'b0;
endtask

task automatic release_ring_reset();
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
endtask

// Minimum rst_n low time: four ring_clk and sixteen clk cycles
function automatic real core_reset_minimum_ns();
  real four_ring;
  real sixteen_clk;
  four_ring   = 4.0 * ring_period_ns;
  sixteen_clk = 16.0 * period_ns;
  return (four_ring > sixteen_clk) ? four_ring : sixteen_clk;
endfunction

// The resets fall just after time zero, so that their edges reach every
// asynchronous reset whatever the initial state
task automatic power_on(real hold_ns = 50.0);
  #(0.05);
  assert_core_reset();
  ring_rst_n = 1'b0;
  #(hold_ns);
  release_ring_reset();
  release_core_reset();
  ring_idle(4);
  wait_core_settled();
endtask

// Reads every active stream after a core reset in traffic and finds the
// number of further pops that the state store reflects
task automatic resynchronise_states();
  bit [127:0] observed [int];
  bit [127:0] word;
  int extra;
  for (int i = 0; i < STREAMS; i++) begin
    if (is_active(reset_snapshot.state[i])) begin
      read_state(i, word);
      observed[i] = word;
    end
  end
  extra = model.resynchronise(reset_snapshot, observed, 48);
  if (extra < 0) bench_fail("state words after rst_n match no pop count of the model");
  $display("state store after rst_n reflects %0d pops beyond the delivered descriptors", extra);
endtask

// ============================================================================
// Configuration
// ============================================================================

typedef enum int {
  DURATION_SHORT,
  DURATION_LONG,
  LENGTH_MIX,
  LENGTH_JUMBO,
  BURST_SHORT,
  BURST_LONG,
  ENTRY_RANDOM,
  ENTRY_SCALED,
  ENTRY_CONSTANT
} profile_kind_e;

// Segments rise with the leading-zero count, as an inverse distribution does.
// ENTRY_SCALED values lie near 2^constant with random bits throughout the
// slope product.
function automatic bit [63:0] profile_entry(profile_kind_e kind, int segment, bit [31:0] constant = 0);
  bit [2:0] unused;
  int       shift;
  unused = 3'(random_word());
  shift  = 40 - int'(constant) + int'(random_range(0, 4)) - 2;
  if (shift < 0) shift = 0;
  if (shift > 31) shift = 31;
  case (kind)
    DURATION_SHORT: return make_entry(32'((15 + 10 * segment) * 256 + random_range(0, 255)), 24'(random_range(0, 65535)), 5'd16, unused);
    DURATION_LONG:  return make_entry(32'((500 + 3000 * segment) * 256 + random_range(0, 65535)), 24'(random_word()), 5'd12, unused);
    LENGTH_MIX:     return make_entry(32'((segment % 4 == 0) ? 64 : (segment % 4 == 1) ? 576 : (segment % 4 == 2) ? 1500 : 128 + 40 * segment),
                                      24'(random_range(0, 65535)), 5'd20, unused);
    LENGTH_JUMBO:   return make_entry(32'(9000 + 300 * segment), 24'(random_range(0, 1 << 20)), 5'd16, unused);
    BURST_SHORT:    return make_entry(32'(random_range(0, 8)), 24'(random_range(0, 1 << 18)), 5'd16, unused);
    BURST_LONG:     return make_entry(32'(random_range(1, 200)), 24'(random_word()), 5'd16, unused);
    ENTRY_RANDOM:   return {random_word(), random_word()};
    ENTRY_SCALED:   return make_entry(random_word() >> (33 - constant), 24'(random_word()), 5'(shift), unused);
    default:        return make_entry(constant, 24'd0, 5'(random_word()), unused);
  endcase
endfunction

task automatic load_profile(int table_number, int profile, profile_kind_e kind, bit [31:0] constant = 0);
  for (int segment = 0; segment < 32; segment++) begin
    write_table(table_number, profile * 32 + segment, profile_entry(kind, segment, constant));
  end
endtask

// Tausworthe components need s1 >= 2, s2 >= 8 and s3 >= 16
task automatic load_random_seeds();
  for (int g = 0; g < TABLES; g++) begin
    write_seed(g, random_word() | 32'h2, random_word() | 32'h8, random_word() | 32'h10);
  end
endtask

bit [127:0] stream_config [STREAMS];

function automatic bit [127:0] inactive_state();
  return {3'(random_word()), 1'b0, 28'(random_word()), random_word(), random_word(), random_word()};
endfunction

function automatic bit [127:0] random_stream(bit [47:0] time_base, longint unsigned time_spread, int gap_profiles, int off_profiles,
                                             int length_profiles, int burst_profiles, bit [15:0] rate_low = 16'h0040,
                                             bit [15:0] rate_high = 16'h0400);
  return make_state(time_base + 48'(random_range(0, time_spread)), random_word(), 16'(random_range(rate_low, rate_high)),
                    3'(random_range(0, gap_profiles - 1)), 3'(random_range(0, off_profiles - 1)),
                    3'(random_range(0, length_profiles - 1)), 3'(random_range(0, burst_profiles - 1)),
                    16'(random_range(0, 12)), 1'b1, 3'(random_word()));
endfunction

task automatic load_states();
  for (int i = 0; i < STREAMS; i++) write_state(i, stream_config[i]);
endtask

task automatic set_inactive_from(int first);
  for (int i = first; i < STREAMS; i++) stream_config[i] = inactive_state();
endtask

// ============================================================================
// Restarts settled by replay
// ============================================================================

// desc_ready pulses
int ready_pulse_period = 0;
int ready_pulse_phase  = 0;

always @(posedge clk) begin
  if (ready_pulse_period > 0) begin
    ready_mode        = (ready_pulse_phase == 0) ? READY_HIGH : READY_LOW;
    ready_pulse_phase = (ready_pulse_phase + 1) % ready_pulse_period;
  end
end

// Pops that can lie between the opening of a window and the stop: output
// register and FIFO, the events ahead of their push, the slot that sees
// run = 0 and the stop packet's wait for the ring
int restart_stop_limit = 24;

task automatic open_restart_window(output tge_engine_model snapshot);
  snapshot = model.clone();
  held_descriptors.delete();
  descriptors_held = 1'b1;
endtask

// Status polls that leave the model's mode alone
task automatic poll_stopped(output bit [31:0] status);
  for (int poll = 0; poll < 400; poll++) begin
    read_status(status);
    if (status[STATUS_STOPPED] && !status[STATUS_STARTING] && !status[STATUS_RUN]) begin
      while (clk_cycle - last_valid_cycle < 48) @(posedge clk);
      return;
    end
  end
  bench_fail("engine never reported stopped after a restart");
endtask

task automatic poll_running(output bit [31:0] status);
  for (int poll = 0; poll < 400; poll++) begin
    read_status(status);
    if (status[STATUS_RUNNING]) return;
  end
  bench_fail("engine never reported running after a restart");
endtask

// Stream whose time and sequence a descriptor carries in place of its own
function automatic string borrowed_fields(tge_engine_model engine, bit [31:0] access [$], bit [103:0] data);
  if (access.size() == 5 && access[0][27:24] == CMD_STATE_WRITE && {access[2][15:0], access[1]} == data[61:14] &&
      {access[3][15:0], access[2][31:16]} == data[93:62]) begin
    return $sformatf(", the time and sequence written to stream %0d", access[0][7:0]);
  end
  for (int i = 0; i < STREAMS; i++) begin
    if (i != int'(data[103:94]) && engine.state[i][79:0] == data[93:14]) return $sformatf(", the time and sequence of stream %0d", i);
  end
  return "";
endfunction

// The engine stopped behind some of the held descriptors and started again,
// with the open access performed at the stop or dropped. Every stop point is
// tried on a copy of the model from the window's opening, and the latest that
// gives all held descriptors is adopted. Where the stop changes no order,
// earlier points give the same descriptors and stores. With may_skip_start
// a refusal may also have cleared the start.
task automatic settle_restart(input tge_engine_model snapshot, input bit [31:0] access [$], input bit performed,
                              input bit may_skip_start, output int stop_point);
  tge_engine_model continuing;
  tge_engine_model candidate;
  tge_engine_model chosen;
  tge_descriptor_t expected;
  string           mismatch;
  string           given;
  int              furthest;
  bit              matched;
  bit              popped;

  continuing = snapshot.clone();
  furthest   = -1;
  mismatch   = "no stop point tried";
  stop_point = -1;

  // Stop points
  for (int stop = 0; stop <= held_descriptors.size() && stop <= restart_stop_limit; stop++) begin
    for (int skip = 0; skip <= int'(may_skip_start) && stop_point != stop; skip++) begin
      candidate = continuing.clone();
      candidate.confirm_stopped();
      if (performed && access.size() > 0) candidate.perform(access);
      if (skip == 0) candidate.start();
      matched = 1'b1;
      for (int i = stop; i < held_descriptors.size() && matched; i++) begin
        popped = candidate.next_descriptor(expected);
        if (!popped || held_descriptors[i] !== pack_descriptor(expected)) begin
          matched = 1'b0;
          if (i >= furthest) begin
            furthest = i;
            given    = popped ? describe(expected) : "no pop";
            mismatch = $sformatf("held descriptor %0d of %0d is %s%s, model gives %s after a stop behind %0d of them", i + 1,
                                 held_descriptors.size(), describe(unpack_descriptor(held_descriptors[i])),
                                 borrowed_fields(candidate, access, held_descriptors[i]), given, stop);
          end
        end
      end
      if (matched) begin
        chosen     = candidate;
        stop_point = stop;
      end
    end
    if (stop == held_descriptors.size()) break;
    if (!continuing.next_descriptor(expected)) break;
    if (held_descriptors[stop] !== pack_descriptor(expected)) begin
      if (stop > furthest) begin
        furthest = stop;
        mismatch = $sformatf("held descriptor %0d of %0d is %s%s before any stop, model gives %s", stop + 1, held_descriptors.size(),
                             describe(unpack_descriptor(held_descriptors[stop])), borrowed_fields(continuing, access, held_descriptors[stop]),
                             describe(expected));
      end
      break;
    end
  end
  if (stop_point < 0) begin
    bench_fail(mismatch);
    return;
  end

  // Adoption
  model.adopt_engine(chosen);
  model.confirm_stopped();
  model.run        = 1'b0;
  descriptors_held = 1'b0;
  held_descriptors.delete();
endtask
