// ============================================================================
// tb_event.sv : self-checking unit testbench for tge_event
// ============================================================================

`timescale 1ns / 1ps

module tb_event;

  localparam int STREAMS = 256;

  localparam logic [2:0] TARGET_STATE     = 3'd0;
  localparam logic [2:0] TARGET_TABLE     = 3'd1;
  localparam logic [2:0] TARGET_GENERATOR = 3'd4;

  localparam int PUSH_DELAY     = 7;
  localparam int RANGE_DELAY    = 2;
  localparam int REINSERT_DELAY = 11;

  localparam longint unsigned TIME_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         advance = 1'b0;
  logic         scan_en = 1'b0;
  logic         pop_valid = 1'b0;
  logic [7:0]   pop_stream = 8'd0;
  logic         issue_valid = 1'b0;
  logic [1:0]   issue_kind = 2'd0;
  logic [7:0]   issue_stream = 8'd0;
  logic         range_valid;
  logic         range_active;
  logic [47:0]  range_time;
  logic         push_valid;
  logic [103:0] push_data;
  logic         reinsert_valid;
  logic         reinsert_load;
  logic [7:0]   reinsert_stream;
  logic [35:0]  reinsert_key;
  logic         busy;
  logic         access_valid = 1'b0;
  logic         access_write = 1'b0;
  logic [2:0]   access_target = 3'd0;
  logic [7:0]   access_index = 8'd0;
  logic [127:0] access_write_data = '0;
  logic         access_done;
  logic [127:0] access_read_data;

  always #0.5 clk = ~clk;

  tge_event #(
    .STREAMS(STREAMS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .scan_en          (scan_en),
    .pop_valid        (pop_valid),
    .pop_stream       (pop_stream),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_stream     (issue_stream),
    .range_valid      (range_valid),
    .range_active     (range_active),
    .range_time       (range_time),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .reinsert_valid   (reinsert_valid),
    .reinsert_load    (reinsert_load),
    .reinsert_stream  (reinsert_stream),
    .reinsert_key     (reinsert_key),
    .busy             (busy),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_target    (access_target),
    .access_index     (access_index),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // --------------------------------------------------------------------------
  // Reference model state
  // --------------------------------------------------------------------------
  logic [127:0] model_state [STREAMS];
  logic [127:0] model_previous [STREAMS];
  logic [63:0]  model_table [3][256];
  logic [95:0]  model_seed  [3];

  int checks = 0;
  int errors = 0;

  // The last access result must hold through traffic until the next access
  logic         access_active = 1'b0;
  logic         access_seen = 1'b0;
  logic [127:0] last_read_data = '0;

  // Directed cases seen by the model
  int hit_tie = 0;
  int hit_below_tie = 0;
  int hit_gap_saturation = 0;
  int hit_gap_minimum = 0;
  int hit_interpolation_saturation = 0;
  int hit_length_saturation = 0;
  int hit_count_zero = 0;
  int hit_count_one = 0;
  int hit_burst_zero = 0;
  int hit_burst_saturation = 0;
  int hit_time_wrap = 0;
  int hit_sequence_wrap = 0;
  int hit_load_active = 0;
  int hit_load_inactive = 0;
  int hit_range = 0;
  int pops = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic check_equal(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, seen, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference model (Wicker-TGE Interface Specification, sections 5.3 and 6)
  // --------------------------------------------------------------------------
  function automatic logic [95:0] taus_step(input logic [95:0] state);
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] s3;
    s1 = state[31:0];
    s2 = state[63:32];
    s3 = state[95:64];
    s1 = ((s1 & 32'hFFFF_FFFE) << 12) ^ (((s1 << 13) ^ s1) >> 19);
    s2 = ((s2 & 32'hFFFF_FFF8) << 4) ^ (((s2 << 2) ^ s2) >> 25);
    s3 = ((s3 & 32'hFFFF_FFF0) << 17) ^ (((s3 << 3) ^ s3) >> 11);
    return {s3, s2, s1};
  endfunction

  function automatic logic [31:0] draw(input int unit);
    model_seed[unit] = taus_step(model_seed[unit]);
    return model_seed[unit][31:0] ^ model_seed[unit][63:32] ^ model_seed[unit][95:64];
  endfunction

  function automatic logic [4:0] segment_of(input logic [31:0] uniform);
    int zeros;
    int leading;
    zeros = 0;
    while (zeros < 7 && uniform[31 - zeros] == 1'b0) begin
      zeros++;
    end
    if (zeros < 7) begin
      leading = 31 - zeros;
      return {3'(zeros), uniform[leading - 1], uniform[leading - 2]};
    end
    return {3'd7, uniform[24], uniform[23]};
  endfunction

  function automatic logic [15:0] fraction_of(input logic [31:0] uniform);
    int zeros;
    int leading;
    zeros = 0;
    while (zeros < 7 && uniform[31 - zeros] == 1'b0) begin
      zeros++;
    end
    if (zeros < 7) begin
      leading = 31 - zeros;
      return 16'(uniform >> (leading - 18));
    end
    return uniform[22:7];
  endfunction

  function automatic longint unsigned interpolate(input logic [63:0] entry, input logic [15:0] fraction);
    longint unsigned base;
    longint unsigned slope;
    int              shift;
    longint unsigned value;
    base = longint'(entry[31:0]);
    slope = longint'(entry[55:32]);
    shift = int'(entry[60:56]);
    value = base + ((slope * longint'(fraction)) >> shift);
    if (value > 64'hFFFF_FFFF) begin
      hit_interpolation_saturation++;
      value = 64'hFFFF_FFFF;
    end
    return value;
  endfunction

  function automatic longint unsigned lookup(input int table_number, input logic [2:0] profile, input logic [31:0] uniform);
    return interpolate(model_table[table_number][{profile, segment_of(uniform)}], fraction_of(uniform));
  endfunction

  // One POP event: returns the descriptor and the reinsert key, and
  // updates the model's state word and generators.
  function automatic void pop_event(input int stream, output logic [103:0] descriptor, output logic [35:0] key,
                                    output string note);
    logic [127:0]    word;
    logic [47:0]     departure;
    logic [31:0]     sequence_number;
    logic [15:0]     rate;
    logic [15:0]     count;
    logic [15:0]     new_count;
    logic [2:0]      duration_profile;
    logic [31:0]     uniform [3];
    longint unsigned duration;
    longint unsigned length;
    longint unsigned burst;
    longint unsigned product;
    longint unsigned gap;
    longint unsigned next_time;
    logic            last;

    word = model_state[stream];
    departure = word[47:0];
    sequence_number = word[79:48];
    rate = word[95:80];
    count = word[123:108];

    for (int unit = 0; unit < 3; unit++) begin
      uniform[unit] = draw(unit);
    end

    last = (count == 16'd0) || (count == 16'd1);
    if (count == 16'd0) begin
      hit_count_zero++;
    end
    if (count == 16'd1) begin
      hit_count_one++;
    end
    duration_profile = last ? word[101:99] : word[98:96];

    duration = lookup(0, duration_profile, uniform[0]);
    length = lookup(1, word[104:102], uniform[1]);
    burst = lookup(2, word[107:105], uniform[2]);

    if (length > 64'h3FFF) begin
      hit_length_saturation++;
      length = 64'h3FFF;
    end

    if (last) begin
      if (burst == 0) begin
        hit_burst_zero++;
        new_count = 16'd1;
      end else if (burst > 64'd65535) begin
        hit_burst_saturation++;
        new_count = 16'hFFFF;
      end else begin
        new_count = 16'(burst);
      end
    end else begin
      new_count = count - 16'd1;
    end

    product = duration * longint'(rate);
    if (product[15:0] == 16'h8000) begin
      hit_tie++;
    end
    if (product[15:0] == 16'h7FFF) begin
      hit_below_tie++;
    end
    gap = (product + 64'd32768) >> 16;
    if (gap > 64'h4000_0000) begin
      hit_gap_saturation++;
      gap = 64'h4000_0000;
    end
    if (gap < 64'd15) begin
      hit_gap_minimum++;
      gap = 64'd15;
    end

    next_time = longint'(departure) + gap;
    if (next_time > TIME_MASK) begin
      hit_time_wrap++;
    end
    next_time = next_time & TIME_MASK;
    if (sequence_number == 32'hFFFF_FFFF) begin
      hit_sequence_wrap++;
    end

    note = $sformatf("duration %h rate %h gap %0d length %0d", duration, rate, gap, length);
    descriptor = {2'b00, 8'(stream), sequence_number, departure, 14'(length)};
    key = next_time[35:0];

    word[47:0] = next_time[47:0];
    word[79:48] = sequence_number + 32'd1;
    word[123:108] = new_count;
    model_previous[stream] = model_state[stream];
    model_state[stream] = word;
    pops++;
  endfunction

  // --------------------------------------------------------------------------
  // Access port
  // --------------------------------------------------------------------------
  // Driven and sampled on the falling edge, away from the DUT's own edge
  task automatic access(input logic write, input logic [2:0] target, input logic [7:0] index,
                        input logic [127:0] data, output logic [127:0] read_data);
    int wait_cycles;
    @(negedge clk);
    access_active = 1'b1;
    access_valid = 1'b1;
    access_write = write;
    access_target = target;
    access_index = index;
    access_write_data = data;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = $urandom_range(1, 0) == 1;
    access_target = 3'($urandom);
    access_index = 8'($urandom);
    access_write_data = {$urandom, $urandom, $urandom, $urandom};
    wait_cycles = 0;
    while (access_done !== 1'b1) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 8) begin
        fail($sformatf("access to target %0d index %0d not done", target, index));
        break;
      end
    end
    read_data = access_read_data;
    checks++;
    @(negedge clk);
    if (access_done !== 1'b0) begin
      fail("access_done longer than one cycle");
    end
    repeat ($urandom_range(3, 0)) begin
      @(negedge clk);
    end
    check_equal("access_read_data held", access_read_data, read_data);
    last_read_data = read_data;
    access_seen = 1'b1;
    access_active = 1'b0;
  endtask

  task automatic write_state(input int stream, input logic [127:0] word);
    logic [127:0] unused;
    access(1'b1, TARGET_STATE, 8'(stream), word, unused);
    model_state[stream] = word;
  endtask

  task automatic write_table(input int table_number, input int index, input logic [63:0] entry);
    logic [127:0] unused;
    access(1'b1, TARGET_TABLE + 3'(table_number), 8'(index), {64'(~entry), entry}, unused);
    model_table[table_number][index] = entry;
  endtask

  task automatic write_seed(input int unit, input logic [95:0] state);
    logic [127:0] unused;
    access(1'b1, TARGET_GENERATOR + 3'(unit), 8'($urandom), {32'hDEAD_BEEF, state}, unused);
    model_seed[unit] = state;
  endtask

  task automatic check_state(input int stream);
    logic [127:0] word;
    access(1'b0, TARGET_STATE, 8'(stream), '0, word);
    check_equal($sformatf("state %0d", stream), word, model_state[stream]);
  endtask

  task automatic check_table(input int table_number, input int index);
    logic [127:0] word;
    access(1'b0, TARGET_TABLE + 3'(table_number), 8'(index), '0, word);
    check_equal($sformatf("table %0d entry %0d", table_number, index), word, 128'(model_table[table_number][index]));
  endtask

  task automatic check_seed(input int unit);
    logic [127:0] word;
    access(1'b0, TARGET_GENERATOR + 3'(unit), 8'($urandom), '0, word);
    check_equal($sformatf("generator %0d", unit), word, 128'(model_seed[unit]));
  endtask

  task automatic check_all_state();
    for (int stream = 0; stream < STREAMS; stream++) begin
      check_state(stream);
    end
    for (int unit = 0; unit < 3; unit++) begin
      check_seed(unit);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus contents
  // --------------------------------------------------------------------------
  function automatic logic [63:0] table_entry(input logic [2:0] unused, input logic [4:0] shift,
                                              input logic [23:0] slope, input logic [31:0] base);
    return {unused, shift, slope, base};
  endfunction

  function automatic logic [63:0] random_entry();
    return {$urandom, $urandom};
  endfunction

  // Durations in 1/256 ticks
  function automatic logic [63:0] duration_entry(input int profile);
    logic [2:0] unused;
    unused = 3'($urandom);
    case (profile)
      0: return table_entry(unused, 5'($urandom_range(31, 8)), 24'($urandom), $urandom_range(32'h000F_FFFF, 0));
      1: return table_entry(unused, 5'($urandom), 24'd0, {4'd0, 20'($urandom), 8'h80});
      2: return table_entry(unused, 5'd0, 24'hFF_FFFF - 24'($urandom_range(255, 0)), 32'hFFFF_0000 | 32'($urandom_range(16'hFFFF, 0)));
      3: return table_entry(unused, 5'($urandom_range(31, 20)), 24'($urandom), $urandom_range(32'h0000_07FF, 0));
      4: return random_entry();
      5: return table_entry(unused, 5'($urandom), 24'd0, {8'd0, 8'($urandom), 16'h7FFF});
      6: return table_entry(unused, 5'd31, 24'($urandom), 32'h3FFF_0000 + $urandom_range(32'h0002_0000, 0));
      default: return table_entry(unused, 5'($urandom), 24'($urandom), 32'd0);
    endcase
  endfunction

  function automatic logic [63:0] length_entry(input int profile);
    logic [2:0] unused;
    unused = 3'($urandom);
    case (profile)
      0: return random_entry();
      1: return table_entry(unused, 5'($urandom_range(31, 12)), 24'($urandom), $urandom_range(32'h2FFF, 64));
      2: return table_entry(unused, 5'($urandom), 24'($urandom), 32'h4000 + $urandom_range(32'hFFFF, 0));
      3: return table_entry(unused, 5'($urandom), 24'd0, 32'h3FFE + $urandom_range(3, 0));
      4: return table_entry(unused, 5'd0, 24'hFF_FFFF, 32'hFFFF_FF00 + $urandom_range(255, 0));
      default: return table_entry(unused, 5'($urandom_range(31, 16)), 24'($urandom), $urandom_range(32'h3FFF, 0));
    endcase
  endfunction

  function automatic logic [63:0] burst_entry(input int profile);
    logic [2:0] unused;
    unused = 3'($urandom);
    case (profile)
      0: return table_entry(unused, 5'($urandom), 24'd0, 32'd0);
      1: return table_entry(unused, 5'($urandom), 24'd0, 32'd1);
      2: return table_entry(unused, 5'($urandom), 24'd0, 32'h0001_0000);
      3: return table_entry(unused, 5'($urandom), 24'd0, 32'h0000_FFFF);
      4: return table_entry(unused, 5'd0, 24'hFF_FFFF, 32'hFFFF_FFF0);
      5: return table_entry(unused, 5'($urandom_range(31, 20)), 24'($urandom), $urandom_range(5, 0));
      6: return random_entry();
      default: return table_entry(unused, 5'($urandom_range(31, 18)), 24'($urandom), $urandom_range(20, 1));
    endcase
  endfunction

  function automatic logic [127:0] random_state(input int stream);
    logic [127:0] word;
    logic [15:0]  rate;
    logic [15:0]  count;
    logic [47:0]  departure;
    logic [31:0]  sequence_number;
    int           choice;

    choice = $urandom_range(9, 0);
    case (choice)
      0, 1, 2: rate = 16'h0100;
      3:       rate = 16'hFFFF;
      4:       rate = 16'h0001;
      5:       rate = 16'h0000;
      default: rate = 16'($urandom);
    endcase

    choice = $urandom_range(9, 0);
    case (choice)
      0, 1:    count = 16'd0;
      2, 3:    count = 16'd1;
      4:       count = 16'($urandom);
      default: count = 16'($urandom_range(4, 2));
    endcase

    departure = {$urandom, $urandom};
    if ($urandom_range(3, 0) == 0) begin
      departure = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(32'h7FFF_FFFF, 0));
    end
    sequence_number = $urandom;
    if ($urandom_range(3, 0) == 0) begin
      sequence_number = 32'hFFFF_FFFF - 32'($urandom_range(3, 0));
    end

    word[47:0] = departure;
    word[79:48] = sequence_number;
    word[95:80] = rate;
    word[98:96] = 3'($urandom);
    word[101:99] = 3'($urandom);
    word[104:102] = 3'($urandom);
    word[107:105] = 3'($urandom);
    word[123:108] = count;
    word[124] = ($urandom_range(15, 0) != 0) || (stream < 8);
    word[127:125] = 3'($urandom);

    // Streams 0 to 7 hold one corner case each for every pop
    case (stream)
      0: begin
        word[95:80] = 16'h0100;
        word[101:96] = {3'd1, 3'd1};
      end
      1: begin
        word[95:80] = 16'h0001;
        word[101:96] = {3'd5, 3'd5};
      end
      2: begin
        word[95:80] = 16'hFFFF;
        word[101:96] = {3'd2, 3'd2};
      end
      3: word[95:80] = 16'h0000;
      4: begin
        word[47:0] = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(1000, 0));
        word[95:80] = 16'h0100;
        word[101:96] = {3'd3, 3'd3};
      end
      5: begin
        word[107:105] = 3'd0;
        word[123:108] = 16'd0;
      end
      6: begin
        word[107:105] = 3'd2;
        word[123:108] = 16'd1;
      end
      7: word[79:48] = 32'hFFFF_FFFF;
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [95:0] random_seed();
    return {$urandom_range(32'hFFFF_FFFF, 16), $urandom_range(32'hFFFF_FFFF, 8), $urandom_range(32'hFFFF_FFFF, 2)};
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline driver and monitor
  // --------------------------------------------------------------------------
  // One block drives the heap and control inputs and checks every output,
  // counting advancing cycles. Events enter in odd cycles only.
  typedef struct {
    int           cycle;
    logic [103:0] data;
  } push_item_t;

  typedef struct {
    int          cycle;
    logic [7:0]  stream;
    logic [35:0] key;
    logic        load;
    string       note;
  } reinsert_item_t;

  typedef struct {
    int          cycle;
    logic        active;
    logic [47:0] departure;
  } range_item_t;

  push_item_t     push_queue [$];
  reinsert_item_t reinsert_queue [$];
  range_item_t    range_queue [$];
  int             entry_cycles [$];
  int             last_entry [STREAMS];

  int cycle = 0;
  int events_left = 0;
  int stall_percent = 0;
  int idle_percent = 0;
  int load_percent = 0;
  int range_percent = 0;

  function automatic bit stream_free(input int stream, input int entry_cycle);
    return (entry_cycle - last_entry[stream]) >= REINSERT_DELAY + 1;
  endfunction

  always @(posedge clk) begin
    logic         expected_busy;
    int           next_cycle;
    int           stream;
    int           kind;
    logic [103:0] descriptor;
    logic [35:0]  key;
    string        note;

    if (!rst_n) begin
      cycle <= 0;
      pop_valid <= 1'b0;
      issue_valid <= 1'b0;
      push_queue.delete();
      reinsert_queue.delete();
      range_queue.delete();
      entry_cycles.delete();
    end else begin
      while (entry_cycles.size() > 0 && entry_cycles[0] + REINSERT_DELAY < cycle) begin
        void'(entry_cycles.pop_front());
      end
      expected_busy = 1'b0;
      foreach (entry_cycles[index]) begin
        if (entry_cycles[index] <= cycle) begin
          expected_busy = 1'b1;
        end
      end
      if (!access_active && access_seen && access_read_data !== last_read_data) begin
        fail("access_read_data changed without an access");
      end
      checks++;
      if (busy !== expected_busy) begin
        fail($sformatf("busy %b in cycle %0d, expected %b", busy, cycle, expected_busy));
      end

      if (advance) begin
        // Outputs of this cycle
        if (push_valid) begin
          checks++;
          if (push_queue.size() == 0 || push_queue[0].cycle != cycle) begin
            fail($sformatf("unexpected descriptor %h in cycle %0d", push_data, cycle));
          end else begin
            if (push_data !== push_queue[0].data) begin
              fail($sformatf("descriptor %h in cycle %0d, expected %h", push_data, cycle, push_queue[0].data));
            end
            void'(push_queue.pop_front());
          end
        end else if (push_queue.size() > 0 && push_queue[0].cycle == cycle) begin
          fail($sformatf("missing descriptor in cycle %0d", cycle));
          void'(push_queue.pop_front());
        end

        if (reinsert_valid) begin
          checks++;
          if (reinsert_queue.size() == 0 || reinsert_queue[0].cycle != cycle) begin
            fail($sformatf("unexpected reinsert of stream %0d in cycle %0d", reinsert_stream, cycle));
          end else begin
            if (reinsert_stream !== reinsert_queue[0].stream || reinsert_key !== reinsert_queue[0].key || reinsert_load !== reinsert_queue[0].load) begin
              fail($sformatf("reinsert stream %0d key %h load %b in cycle %0d, expected stream %0d key %h load %b (%s)",
                             reinsert_stream, reinsert_key, reinsert_load, cycle,
                             reinsert_queue[0].stream, reinsert_queue[0].key, reinsert_queue[0].load, reinsert_queue[0].note));
            end
            void'(reinsert_queue.pop_front());
          end
        end else if (reinsert_queue.size() > 0 && reinsert_queue[0].cycle == cycle) begin
          fail($sformatf("missing reinsert in cycle %0d", cycle));
          void'(reinsert_queue.pop_front());
        end

        if (range_valid) begin
          checks++;
          if (range_queue.size() == 0 || range_queue[0].cycle != cycle) begin
            fail($sformatf("unexpected range result in cycle %0d", cycle));
          end else begin
            if (range_active !== range_queue[0].active || range_time !== range_queue[0].departure) begin
              fail($sformatf("range active %b time %h in cycle %0d, expected %b %h",
                             range_active, range_time, cycle, range_queue[0].active, range_queue[0].departure));
            end
            void'(range_queue.pop_front());
          end
        end else if (range_queue.size() > 0 && range_queue[0].cycle == cycle) begin
          fail($sformatf("missing range result in cycle %0d", cycle));
          void'(range_queue.pop_front());
        end

        // Inputs of the next cycle
        next_cycle = cycle + 1;
        pop_valid <= 1'b0;
        issue_valid <= 1'b0;
        pop_stream <= 8'($urandom);
        issue_stream <= 8'($urandom);
        issue_kind <= 2'($urandom);
        if (next_cycle % 2 == 1 && events_left > 0 && $urandom_range(99, 0) >= idle_percent) begin
          stream = -1;
          for (int attempt = 0; attempt < 16; attempt++) begin
            int candidate;
            candidate = $urandom_range(STREAMS - 1, 0);
            if (stream_free(candidate, next_cycle)) begin
              stream = candidate;
              break;
            end
          end
          kind = $urandom_range(99, 0);
          if (stream >= 0 && kind < load_percent) begin
            issue_valid <= 1'b1;
            issue_kind <= 2'd1;
            issue_stream <= 8'(stream);
            if (model_state[stream][124]) begin
              hit_load_active++;
              reinsert_queue.push_back('{next_cycle + REINSERT_DELAY, 8'(stream), model_state[stream][35:0], 1'b1, "LOAD"});
            end else begin
              hit_load_inactive++;
            end
          end else if (stream >= 0 && kind < load_percent + range_percent) begin
            issue_valid <= 1'b1;
            issue_kind <= 2'd2;
            issue_stream <= 8'(stream);
            hit_range++;
            range_queue.push_back('{next_cycle + RANGE_DELAY, model_state[stream][124], model_state[stream][47:0]});
          end else if (stream >= 0 && model_state[stream][124]) begin
            pop_valid <= 1'b1;
            pop_stream <= 8'(stream);
            pop_event(stream, descriptor, key, note);
            push_queue.push_back('{next_cycle + PUSH_DELAY, descriptor});
            reinsert_queue.push_back('{next_cycle + REINSERT_DELAY, 8'(stream), key, 1'b0, note});
          end else begin
            stream = -1;
          end
          if (stream >= 0) begin
            last_entry[stream] = next_cycle;
            entry_cycles.push_back(next_cycle);
            events_left <= events_left - 1;
          end
        end
        cycle <= next_cycle;
      end
    end

    advance <= $urandom_range(99, 0) >= stall_percent;
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic run_traffic(input int events, input int stalls, input int idle, input int loads, input int ranges);
    int timeout;
    stall_percent = stalls;
    idle_percent = idle;
    load_percent = loads;
    range_percent = ranges;
    events_left = events;
    timeout = 0;
    while (events_left > 0 || entry_cycles.size() > 0 || push_queue.size() > 0 || reinsert_queue.size() > 0 || range_queue.size() > 0) begin
      @(posedge clk);
      timeout++;
      if (timeout > 200 * events + 1000) begin
        fail("traffic did not drain");
        break;
      end
    end
    repeat (2) begin
      @(negedge clk);
    end
    checks++;
    if (busy !== 1'b0) begin
      fail("busy after drain");
    end
  endtask

  task automatic reset_engine();
    rst_n <= 1'b0;
    repeat (20) begin
      @(posedge clk);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      last_entry[stream] = -100;
    end
    rst_n <= 1'b1;
    repeat (3) begin
      @(posedge clk);
    end
    for (int unit = 0; unit < 3; unit++) begin
      model_seed[unit] = {32'h0000_9ABC + 32'(unit) * 32'h1111, 32'h0000_5678 + 32'(unit) * 32'h1111, 32'h0000_1234 + 32'(unit) * 32'h1111};
    end
  endtask

  task automatic overwrite_checks();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] word;

    // A plain write replaces the old word, so 2 over 1 reads 2, not 3.
    first = {4{32'h5555_3333}};
    second = {4{32'hAAAA_CCCC}} ^ 128'h1;
    for (int index = 0; index < 4; index++) begin
      int stream;
      stream = $urandom_range(STREAMS - 1, 0);
      write_state(stream, first);
      write_state(stream, second);
      access(1'b0, TARGET_STATE, 8'(stream), '0, word);
      check_equal("state overwrite", word, second);
      write_state(stream, 128'd1);
      write_state(stream, 128'd2);
      access(1'b0, TARGET_STATE, 8'(stream), '0, word);
      check_equal("state 2 over 1", word, 128'd2);
    end
    for (int table_number = 0; table_number < 3; table_number++) begin
      int entry;
      entry = $urandom_range(255, 0);
      write_table(table_number, entry, first[63:0]);
      write_table(table_number, entry, second[63:0]);
      access(1'b0, TARGET_TABLE + 3'(table_number), 8'(entry), '0, word);
      check_equal("table overwrite", word, 128'(second[63:0]));
      write_table(table_number, entry, 64'd1);
      write_table(table_number, entry, 64'd2);
      access(1'b0, TARGET_TABLE + 3'(table_number), 8'(entry), '0, word);
      check_equal("table 2 over 1", word, 128'd2);
    end
    for (int unit = 0; unit < 3; unit++) begin
      write_seed(unit, first[95:0]);
      write_seed(unit, second[95:0]);
      check_seed(unit);
    end
  endtask

  task automatic load_contents();
    for (int table_number = 0; table_number < 3; table_number++) begin
      for (int index = 0; index < 256; index++) begin
        case (table_number)
          0:       write_table(0, index, duration_entry(index / 32));
          1:       write_table(1, index, length_entry(index / 32));
          default: write_table(2, index, burst_entry(index / 32));
        endcase
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      write_state(stream, random_state(stream));
    end
    for (int unit = 0; unit < 3; unit++) begin
      write_seed(unit, random_seed());
    end
  endtask

  task automatic check_contents();
    for (int table_number = 0; table_number < 3; table_number++) begin
      for (int index = 0; index < 256; index++) begin
        check_table(table_number, index);
      end
    end
    check_all_state();
  endtask

  task automatic report_case(input string name, input int count);
    $display("  %-32s %8d", name, count);
    checks++;
    if (count == 0) begin
      fail($sformatf("case never exercised: %s", name));
    end
  endtask

  initial begin
    int runs;
    int reset_cycle;
    bit in_flight [STREAMS];

    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 6;
    end
    // Reset values
    stall_percent = 30;
    reset_engine();
    for (int unit = 0; unit < 3; unit++) begin
      check_seed(unit);
    end
    checks++;
    if (busy !== 1'b0 || push_valid !== 1'b0 || reinsert_valid !== 1'b0 || range_valid !== 1'b0) begin
      fail("outputs active after reset");
    end

    // Overwrite and read back, with the engine held and then advancing
    stall_percent = 100;
    overwrite_checks();
    load_contents();
    stall_percent = 0;
    overwrite_checks();
    load_contents();
    stall_percent = 50;
    check_contents();

    // Start events, then traffic with stalls
    run_traffic(400, 20, 10, 50, 50);
    check_all_state();
    for (int run = 0; run < runs; run++) begin
      run_traffic(3000, (run * 15) % 70, (run % 3) * 20, 2, 2);
      check_all_state();
      for (int index = 0; index < 16; index++) begin
        int stream;
        stream = $urandom_range(STREAMS - 1, 0);
        write_state(stream, random_state(stream));
      end
      for (int index = 0; index < 8; index++) begin
        int entry;
        int table_number;
        table_number = $urandom_range(2, 0);
        entry = $urandom_range(255, 0);
        case (table_number)
          0:       write_table(0, entry, duration_entry(entry / 32));
          1:       write_table(1, entry, length_entry(entry / 32));
          default: write_table(2, entry, burst_entry(entry / 32));
        endcase
        check_table(table_number, entry);
      end
      write_seed($urandom_range(2, 0), random_seed());
    end

    // Reset in mid-traffic. A stream in flight keeps either its old or its
    // new state word, and the model takes whichever was written.
    stall_percent = 20;
    idle_percent = 0;
    load_percent = 0;
    range_percent = 0;
    events_left = 1000;
    repeat ($urandom_range(60, 30)) begin
      @(posedge clk);
    end
    reset_cycle = cycle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      in_flight[stream] = reset_cycle - last_entry[stream] <= REINSERT_DELAY + 2;
    end
    events_left = 0;
    reset_engine();
    checks++;
    if (busy !== 1'b0) begin
      fail("busy after reset in traffic");
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (in_flight[stream]) begin
        logic [127:0] word;
        access(1'b0, TARGET_STATE, 8'(stream), '0, word);
        checks++;
        if (word !== model_state[stream] && word !== model_previous[stream]) begin
          fail($sformatf("state %0d after reset %h, expected %h or %h", stream, word, model_state[stream], model_previous[stream]));
        end
        model_state[stream] = word;
      end
    end
    check_all_state();
    run_traffic(1000, 25, 0, 0, 0);
    check_all_state();

    $display("tb_event: %0d POP events, directed cases:", pops);
    report_case("rounding tie", hit_tie);
    report_case("just below tie", hit_below_tie);
    report_case("gap saturation at 2^30", hit_gap_saturation);
    report_case("gap raised to 15", hit_gap_minimum);
    report_case("interpolation saturation", hit_interpolation_saturation);
    report_case("length saturation", hit_length_saturation);
    report_case("burst count 0", hit_count_zero);
    report_case("burst count 1", hit_count_one);
    report_case("burst value 0", hit_burst_zero);
    report_case("burst value over 65535", hit_burst_saturation);
    report_case("48-bit time wrap", hit_time_wrap);
    report_case("sequence wrap", hit_sequence_wrap);
    report_case("LOAD of active stream", hit_load_active);
    report_case("LOAD of inactive stream", hit_load_inactive);
    report_case("RANGE", hit_range);

    $display("tb_event: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $finish;
    end else begin
      $fatal(1, "tb_event failed");
    end
  end

endmodule
