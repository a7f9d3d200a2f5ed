// ============================================================================
// tb_ring.sv : ring and crossing bench, two engines in a chain
// ============================================================================

`timescale 1ns/1fs

module tb_ring;

  localparam logic [3:0] NOP           = 4'h0;
  localparam logic [3:0] CONTROL_WRITE = 4'h1;
  localparam logic [3:0] STATUS_READ   = 4'h2;
  localparam logic [3:0] SEED_WRITE    = 4'h3;
  localparam logic [3:0] SEED_READ     = 4'h4;
  localparam logic [3:0] TABLE_WRITE   = 4'h5;
  localparam logic [3:0] TABLE_READ    = 4'h6;
  localparam logic [3:0] STATE_WRITE   = 4'h7;
  localparam logic [3:0] STATE_READ    = 4'h8;
  localparam logic [3:0] READBACK      = 4'h9;

  localparam int CORE_RESET = 0;
  localparam int RING_RESET = 1;
  localparam int BOTH_RESET = 2;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  realtime clk_period;
  realtime ring_period;
  realtime ring_offset;
  logic    clk      = 1'b0;
  logic    ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("clk_period=%f", clk_period)) begin
      clk_period = 0.943;
    end
    if (!$value$plusargs("ring_period=%f", ring_period)) begin
      ring_period = 10.0;
    end
    if (!$value$plusargs("ring_offset=%f", ring_offset)) begin
      ring_offset = 0.3;
    end
  end

  initial begin
    #(2.0);
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(2.0);
    #(ring_offset);
    forever begin
      #(ring_period / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Two engines in a chain
  // --------------------------------------------------------------------------
  logic        rst_n      [2];
  logic        ring_rst_n [2];
  logic [7:0]  status     [2];
  logic        stopped    [2];
  logic        host_valid;
  logic [31:0] host_data;
  logic        middle_valid;
  logic [31:0] middle_data;
  logic        return_valid;
  logic [31:0] return_data;

  ring_slice u_a (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n[0]),
    .ring_rst_n    (ring_rst_n[0]),
    .ring_in_valid (host_valid),
    .ring_in_data  (host_data),
    .ring_out_valid(middle_valid),
    .ring_out_data (middle_data),
    .engine_status (status[0]),
    .engine_stopped(stopped[0])
  );

  ring_slice u_b (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n[1]),
    .ring_rst_n    (ring_rst_n[1]),
    .ring_in_valid (middle_valid),
    .ring_in_data  (middle_data),
    .ring_out_valid(return_valid),
    .ring_out_data (return_data),
    .engine_status (status[1]),
    .engine_stopped(stopped[1])
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int   errors;
  logic verbose;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Returned packets
  // --------------------------------------------------------------------------
  logic        compare;
  logic [31:0] expected_words   [$];
  int          expected_lengths [$];
  logic [31:0] received         [$];
  int          packets_checked;
  int          middle_words;

  always @(posedge ring_clk) begin
    if (middle_valid) begin
      middle_words++;
    end

    if (return_valid) begin
      received.push_back(return_data);
    end else if (received.size() != 0) begin
      if (compare) begin
        if (expected_lengths.size() == 0) begin
          fail($sformatf("unexpected packet of %0d words, header %h", received.size(), received[0]));
        end else begin
          int length;
          length = expected_lengths.pop_front();
          if (length != received.size()) begin
            fail($sformatf("packet of %0d words, expected %0d, header %h", received.size(), length, received[0]));
          end
          for (int index = 0; index < length; index++) begin
            logic [31:0] word;
            word = expected_words.pop_front();
            if ((index < received.size()) && (received[index] != word)) begin
              fail($sformatf("word %0d is %h, expected %h", index, received[index], word));
            end
          end
          packets_checked++;
        end
      end
      received.delete();
    end
  end

  function automatic void expect_packet(input logic [31:0] words [$]);
    expected_lengths.push_back(words.size());
    foreach (words[index]) begin
      expected_words.push_back(words[index]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------
  task automatic drive(input logic valid, input logic [31:0] data);
    @(posedge ring_clk);
    #(0.1);
    host_valid = valid;
    host_data  = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, $urandom);
    end
  endtask

  task automatic send(input logic [31:0] words [$]);
    foreach (words[index]) begin
      drive(1'b1, words[index]);
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] hop, input logic [3:0] code, input logic [15:0] address);
    return {hop, code, 8'hA5, address};
  endfunction

  function automatic int command_words(input logic [3:0] code);
    case (code)
      CONTROL_WRITE : return 2;
      SEED_WRITE    : return 4;
      TABLE_WRITE   : return 3;
      STATE_WRITE   : return 5;
      READBACK      : return 6;
      default       : return 1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Engine model
  // --------------------------------------------------------------------------
  logic         model_valid    [2];
  logic [3:0]   model_command  [2];
  logic [15:0]  model_address  [2];
  logic [127:0] model_data     [2];
  logic         model_dropped  [2];
  logic         model_overrun  [2];
  int           model_controls [2];
  int           model_accesses [2];
  int           model_states   [2];

  function automatic logic [31:0] readback_word(input int engine, input int index);
    if (!model_valid[engine]) begin
      return 32'd0;
    end else if (index == 1) begin
      return {1'b1, 3'b000, model_command[engine], 8'd0, model_address[engine]};
    end else begin
      return model_data[engine][32*(index-2) +: 32];
    end
  endfunction

  function automatic logic [31:0] status_word(input int engine);
    return {21'd0, model_overrun[engine], model_dropped[engine], status[engine][7], 2'b00, status[engine][5:0]};
  endfunction

  function automatic int control_writes(input int engine);
    return (engine == 0) ? u_a.u_engine.control_writes : u_b.u_engine.control_writes;
  endfunction

  function automatic logic [31:0] last_control(input int engine);
    return (engine == 0) ? u_a.u_engine.control_log[$] : u_b.u_engine.control_log[$];
  endfunction

  function automatic int accesses(input int engine);
    return (engine == 0) ? u_a.u_engine.accesses : u_b.u_engine.accesses;
  endfunction

  function automatic int state_writes(input int engine);
    return (engine == 0) ? u_a.u_engine.state_writes : u_b.u_engine.state_writes;
  endfunction

  function automatic logic [127:0] memory_word(input int engine, input logic [3:0] code, input logic [15:0] address);
    logic [127:0] word;
    if ((code == SEED_WRITE) || (code == SEED_READ)) begin
      word = (engine == 0) ? {32'd0, u_a.u_engine.seed[address[1:0]]} : {32'd0, u_b.u_engine.seed[address[1:0]]};
    end else if ((code == TABLE_WRITE) || (code == TABLE_READ)) begin
      word = (engine == 0) ? {64'd0, u_a.u_engine.table_entry[address[9:8]][address[7:0]]}
                           : {64'd0, u_b.u_engine.table_entry[address[9:8]][address[7:0]]};
    end else begin
      word = (engine == 0) ? u_a.u_engine.state_word[address[7:0]] : u_b.u_engine.state_word[address[7:0]];
    end
    return word;
  endfunction

  task automatic check_counts(input string name);
    for (int engine = 0; engine < 2; engine++) begin
      if (control_writes(engine) != model_controls[engine]) begin
        fail($sformatf("%s: engine %0d has %0d control writes, expected %0d", name, engine, control_writes(engine), model_controls[engine]));
        model_controls[engine] = control_writes(engine);
      end
      if (accesses(engine) != model_accesses[engine]) begin
        fail($sformatf("%s: engine %0d has %0d accesses, expected %0d", name, engine, accesses(engine), model_accesses[engine]));
        model_accesses[engine] = accesses(engine);
      end
      if (state_writes(engine) != model_states[engine]) begin
        fail($sformatf("%s: engine %0d has %0d state writes, expected %0d", name, engine, state_writes(engine), model_states[engine]));
        model_states[engine] = state_writes(engine);
      end
    end
  endtask

  // The packet as it returns through both hops
  function automatic void expect_return(input logic [31:0] words [$], input int taker, input logic substitute);
    logic [31:0] returned [$];
    returned = words;
    returned[0][31:28] = words[0][31:28] - 4'd2;
    if (substitute && (words[0][27:24] == READBACK)) begin
      for (int index = 1; (index < returned.size()) && (index <= 5); index++) begin
        returned[index] = readback_word(taker, index);
      end
    end
    expect_packet(returned);
  endfunction

  // One command with normal spacing. Hop 0 is engine A, hop 1 engine B.
  task automatic command(input logic [3:0] hop, input logic [3:0] code, input logic [15:0] address,
                         input int data_count = -1, input int extra = 0, input string name = "");
    logic [31:0]  words [$];
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] written;
    int           engine;
    int           needed;
    logic         complete;
    logic         target_nop;
    logic         is_access;
    logic         is_read;

    engine = (hop < 2) ? int'(hop) : -1;
    needed = command_words(code) - 1;
    if (data_count < 0) begin
      data_count = needed;
    end
    complete = (data_count >= needed);

    words.push_back(header(hop, code, address));
    written = '0;
    for (int index = 0; index < data_count + extra; index++) begin
      logic [31:0] word;
      word = $urandom;
      if ((code == CONTROL_WRITE) && (index == 0)) begin
        word[8] = 1'b0;
      end
      words.push_back(word);
      if (index < 4) begin
        written[32*index +: 32] = word;
      end
    end

    if (engine >= 0) begin
      old_word = memory_word(engine, code, address);
    end

    if (verbose) begin
      $display("%0t %s: hop %0d code %h address %h", $time, name, hop, code, address);
    end
    expect_return(words, engine, engine >= 0);
    send(words);
    idle(14);

    if ((engine < 0) || !complete) begin
      check_counts({name, " not taken"});
      return;
    end

    target_nop = (((code == SEED_WRITE) || (code == SEED_READ)) && (address[1:0] == 2'd3))
              || (((code == TABLE_WRITE) || (code == TABLE_READ)) && (address[9:8] == 2'd3));
    is_access  = (code >= SEED_WRITE) && (code <= STATE_READ) && !target_nop;
    is_read    = (code == SEED_READ) || (code == TABLE_READ) || (code == STATE_READ);
    new_word      = memory_word(engine, code, address);

    if (code == CONTROL_WRITE) begin
      model_controls[engine]++;
      check_counts(name);
      if (last_control(engine) != words[1]) begin
        fail($sformatf("%s: control data %h, expected %h", name, last_control(engine), words[1]));
      end
      return;
    end

    if (code == STATUS_READ) begin
      model_valid[engine]   = 1'b1;
      model_command[engine] = code;
      model_address[engine] = address;
      model_data[engine]    = {96'd0, status_word(engine)};
    end

    if (is_access && !stopped[engine]) begin
      model_dropped[engine] = 1'b1;
      if (is_read) begin
        model_valid[engine] = 1'b0;
      end
      if (new_word != old_word) begin
        fail({name, ": dropped write changed the memory"});
      end
    end else if (is_access) begin
      model_accesses[engine]++;
      if (code == STATE_WRITE) begin
        model_states[engine]++;
      end
      if (is_read) begin
        model_valid[engine]   = 1'b1;
        model_command[engine] = code;
        model_address[engine] = address;
        model_data[engine]    = new_word;
      end else begin
        logic [127:0] mask;
        mask = (code == SEED_WRITE) ? {32'd0, {96{1'b1}}} : (code == TABLE_WRITE) ? {64'd0, {64{1'b1}}} : {128{1'b1}};
        if (new_word != (written & mask)) begin
          fail($sformatf("%s: memory holds %h, expected %h", name, new_word, written & mask));
        end
      end
    end

    check_counts(name);
  endtask

  task automatic readback(input int engine, input string name);
    command(4'(engine), READBACK, 16'h0000, -1, 0, name);
  endtask

  task automatic status_check(input int engine, input string name);
    command(4'(engine), STATUS_READ, 16'h0000, -1, 0, name);
    readback(engine, name);
  endtask

  task automatic clear_flags(input int engine);
    logic [31:0] words [$];
    words.push_back(header(4'(engine), CONTROL_WRITE, 16'h0000));
    words.push_back(32'h0000_0100);
    expect_return(words, engine, 1'b1);
    send(words);
    idle(14);
    model_controls[engine]++;
    model_dropped[engine] = 1'b0;
    model_overrun[engine] = 1'b0;
    check_counts("clear flags");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  realtime core_minimum;
  realtime ring_minimum;

  task automatic release_core(input int engine);
    @(posedge clk);
    #(0.05);
    rst_n[engine] = 1'b1;
  endtask

  task automatic release_ring(input int engine);
    @(posedge ring_clk);
    #(0.1);
    ring_rst_n[engine] = 1'b1;
  endtask

  task automatic core_reset(input int engine);
    rst_n[engine] = 1'b0;
    #(core_minimum);
    release_core(engine);
  endtask

  task automatic ring_reset(input int engine);
    ring_rst_n[engine] = 1'b0;
    #(ring_minimum);
    release_ring(engine);
  endtask

  task automatic model_core_reset(input int engine);
    model_valid[engine]   = 1'b0;
    model_dropped[engine] = 1'b0;
    model_overrun[engine] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset in each cycle of a word crossing
  // --------------------------------------------------------------------------
  // The reset lands at a set time from the toggle of the command's last word.
  // The command may be performed once or not at all, never twice or in part.
  task automatic crossing_trial(input int kind, input realtime offset, input logic [3:0] code);
    logic [31:0]  words [$];
    logic [31:0]  check_word;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] written;
    logic [7:0]   stream;
    int           controls;
    int           accesses_before;
    int           states_before;
    int           length;
    realtime      start;
    realtime      stagger;
    realtime      released;
    int           stagger_steps;

    stream          = 8'($urandom);
    controls        = control_writes(0);
    accesses_before = accesses(0);
    states_before   = state_writes(0);
    old_word          = u_a.u_engine.state_word[stream];

    words.push_back(header(4'd0, code, {8'd0, stream}));
    written = '0;
    for (int index = 0; index < command_words(code) - 1; index++) begin
      logic [31:0] word;
      word = $urandom;
      word[8] = 1'b0;
      words.push_back(word);
      written[32*index +: 32] = word;
    end
    length = words.size();

    // Last word toggles two ring edges new_word it is driven
    @(posedge ring_clk);
    start   = $realtime;
    stagger_steps = $urandom_range(8);
    stagger       = (stagger_steps - 4) * clk_period / 2.0;
    fork
      begin
        send(words);
        idle(1);
      end
      begin
        #(realtime'(length + 1) * ring_period + offset);
        if ((kind == CORE_RESET) || (kind == BOTH_RESET)) begin
          fork
            core_reset(0);
          join_none
        end
        if (kind == BOTH_RESET) begin
          #(stagger + clk_period * 2.0);
        end
        if ((kind == RING_RESET) || (kind == BOTH_RESET)) begin
          ring_reset(0);
        end
        wait (rst_n[0] && ring_rst_n[0]);
        released = $realtime;
      end
    join
    idle(6);

    // Nothing may be performed once the resets are released
    if (u_a.u_engine.last_activity > released) begin
      fail($sformatf("trial %0d at %0.3f: command performed after the reset", kind, offset));
    end

    // One command right new_word, which must be performed exactly once
    check_word       = $urandom;
    check_word[8]    = 1'b0;
    send('{header(4'd0, CONTROL_WRITE, 16'h0000), check_word});
    idle(14);

    new_word = u_a.u_engine.state_word[stream];
    if (code == CONTROL_WRITE) begin
      if (control_writes(0) - controls == 2) begin
        if (u_a.u_engine.control_log[$-1] != words[1]) begin
          fail($sformatf("trial %0d at %0.3f: control write performed in part", kind, offset));
        end
      end else if (control_writes(0) - controls != 1) begin
        fail($sformatf("trial %0d at %0.3f: %0d control writes", kind, offset, control_writes(0) - controls));
      end
    end else begin
      if (control_writes(0) - controls != 1) begin
        fail($sformatf("trial %0d at %0.3f: %0d control writes", kind, offset, control_writes(0) - controls));
      end
      if ((code == STATE_READ) && (new_word != old_word)) begin
        fail($sformatf("trial %0d at %0.3f: state read changed the word", kind, offset));
      end
      if ((accesses(0) - accesses_before > 1) || (state_writes(0) - states_before > 1)) begin
        fail($sformatf("trial %0d at %0.3f: state write performed twice", kind, offset));
      end
      if ((new_word != old_word) && (new_word != written)) begin
        fail($sformatf("trial %0d at %0.3f: state word written in part", kind, offset));
      end
    end
    if (last_control(0) != check_word) begin
      fail($sformatf("trial %0d at %0.3f: command after the reset not performed", kind, offset));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int      count;
  int      trials;
  realtime offset;

  initial begin
    errors          = 0;
    compare         = 1'b0;
    packets_checked = 0;
    middle_words    = 0;
    host_valid      = 1'b0;
    host_data       = '0;
    for (int engine = 0; engine < 2; engine++) begin
      rst_n[engine]          = 1'b0;
      ring_rst_n[engine]     = 1'b0;
      status[engine]         = (engine == 0) ? 8'b1010_1101 : 8'b0001_0010;
      stopped[engine]        = 1'b1;
      model_controls[engine] = 0;
      model_accesses[engine] = 0;
      model_states[engine]   = 0;
      model_core_reset(engine);
    end

    // Each reset gets a falling edge, so that the synchronizers start from it
    #(0.5);
    for (int engine = 0; engine < 2; engine++) begin
      rst_n[engine]      = 1'b1;
      ring_rst_n[engine] = 1'b1;
    end
    #(0.5);
    for (int engine = 0; engine < 2; engine++) begin
      rst_n[engine]      = 1'b0;
      ring_rst_n[engine] = 1'b0;
    end
    core_minimum = (4.0 * ring_period > 16.0 * clk_period) ? 4.0 * ring_period : 16.0 * clk_period;
    ring_minimum = 4.0 * ring_period;
    $display("clk %0.4f ns, ring_clk %0.4f ns, offset %0.3f ns, resets %0.3f and %0.3f ns",
             clk_period, ring_period, ring_offset, core_minimum, ring_minimum);

    #(core_minimum);
    for (int engine = 0; engine < 2; engine++) begin
      release_core(engine);
      release_ring(engine);
    end
    idle(6);
    compare = 1'b1;

    // Pulses from the random state before the first clock edge are ignored
    for (int engine = 0; engine < 2; engine++) begin
      model_controls[engine] = control_writes(engine);
      model_accesses[engine] = accesses(engine);
      model_states[engine]   = state_writes(engine);
    end

    // ------------------------------------------------------------------------
    // Every command on each engine
    // ------------------------------------------------------------------------
    for (int engine = 0; engine < 2; engine++) begin
      logic [3:0] hop;
      hop = 4'(engine);

      status_check(engine, "status after reset");
      command(hop, CONTROL_WRITE, 16'h0000, -1, 0, "control write");
      command(hop, NOP, 16'h1234, -1, 0, "nop");
      for (int number = 0; number < 4; number++) begin
        command(hop, SEED_WRITE, 16'(number), -1, 0, "seed write");
        command(hop, SEED_READ, 16'(number), -1, 0, "seed read");
        readback(engine, "seed read-back");
      end
      for (int number = 0; number < 4; number++) begin
        logic [15:0] address;
        address = {6'd0, 2'(number), 8'($urandom)};
        command(hop, TABLE_WRITE, address, -1, 0, "table write");
        command(hop, TABLE_READ, address, -1, 0, "table read");
        readback(engine, "table read-back");
        command(hop, TABLE_READ, {6'd0, 2'(number), 8'($urandom)}, -1, 0, "table read other");
        readback(engine, "table read-back other");
      end
      for (int number = 0; number < 3; number++) begin
        logic [15:0] address;
        address = 16'($urandom);
        command(hop, STATE_WRITE, address, -1, 0, "state write");
        command(hop, STATE_READ, address, -1, 0, "state read");
        readback(engine, "state read-back");
      end
      for (int code = 10; code < 16; code++) begin
        command(hop, 4'(code), 16'($urandom), -1, 0, "unknown code");
      end
      readback(engine, "read-back after unknown codes");
      status_check(engine, "status");
    end

    // Hop counts that address neither engine, and the wrap
    for (int hop = 2; hop < 16; hop++) begin
      command(4'(hop), CONTROL_WRITE, 16'h0000, -1, 0, "hop beyond the chain");
      command(4'(hop), READBACK, 16'h0000, -1, 0, "read-back beyond the chain");
    end

    // ------------------------------------------------------------------------
    // Accesses while not stopped
    // ------------------------------------------------------------------------
    stopped[0] = 1'b0;
    command(4'd0, STATE_READ, 16'h0011, -1, 0, "state read while running");
    readback(0, "read-back after a dropped read");
    command(4'd0, STATE_WRITE, 16'h0012, -1, 0, "state write while running");
    command(4'd0, TABLE_WRITE, 16'h0112, -1, 0, "table write while running");
    command(4'd0, SEED_READ, 16'h0001, -1, 0, "seed read while running");
    command(4'd0, SEED_READ, 16'h0003, -1, 0, "generator 3 while running");
    command(4'd0, CONTROL_WRITE, 16'h0000, -1, 0, "control write while running");
    status_check(0, "access_dropped flag");
    status_check(1, "other engine flags");
    clear_flags(0);
    status_check(0, "flags cleared");
    stopped[0] = 1'b1;

    // ------------------------------------------------------------------------
    // Overrun, and the tag of a read dropped by it
    // ------------------------------------------------------------------------
    for (int gap = 7; gap <= 8; gap++) begin
      logic [31:0] first [$];
      logic [31:0] second [$];
      logic [15:0] address_first;
      logic [15:0] address_second;
      first.delete();
      second.delete();
      address_first  = 16'($urandom_range(255));
      address_second = address_first ^ 16'h0055;
      first.push_back(header(4'd0, STATE_READ, address_first));
      second.push_back(header(4'd0, STATE_READ, address_second));
      expect_return(first, 0, 1'b1);
      expect_return(second, 0, 1'b1);
      if (verbose) begin
        $display("%0t overrun pair %0d: %h then %h", $time, gap, address_first, address_second);
      end
      send(first);
      idle(gap - 1);
      send(second);
      idle(14);
      model_accesses[0] += (gap == 8) ? 2 : 1;
      model_valid[0]   = 1'b1;
      model_command[0] = STATE_READ;
      model_address[0] = (gap == 8) ? address_second : address_first;
      model_data[0]    = memory_word(0, STATE_READ, model_address[0]);
      if (gap == 7) begin
        model_overrun[0] = 1'b1;
      end
      check_counts("overrun pair");
      readback(0, "read-back after an overrun pair");
    end
    status_check(0, "overrun flag");

    // A read-back that comes too soon is dropped and passes unchanged
    begin
      logic [31:0] first [$];
      logic [31:0] second [$];
      first.push_back(header(4'd0, STATUS_READ, 16'h0042));
      second = '{header(4'd0, READBACK, 16'h0000), 32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444, 32'h5555_5555};
      expect_return(first, 0, 1'b1);
      expect_return(second, 0, 1'b0);
      send(first);
      idle(3);
      send(second);
      idle(14);
      model_valid[0]   = 1'b1;
      model_command[0] = STATUS_READ;
      model_address[0] = 16'h0042;
      model_data[0]    = {96'd0, status_word(0)};
      model_overrun[0] = 1'b1;
      check_counts("early read-back");
      readback(0, "read-back after an early one");
    end
    clear_flags(0);

    // ------------------------------------------------------------------------
    // Short packets and extra words
    // ------------------------------------------------------------------------
    command(4'd0, STATE_WRITE, 16'h0021, 3, 0, "short state write");
    command(4'd0, CONTROL_WRITE, 16'h0000, 0, 0, "control write without data");
    command(4'd1, SEED_WRITE, 16'h0002, 2, 0, "short seed write");
    command(4'd0, READBACK, 16'h0000, 2, 0, "short read-back");
    command(4'd0, TABLE_WRITE, 16'h0233, -1, 4, "table write with extra words");
    command(4'd0, TABLE_READ, 16'h0233, -1, 0, "table read after extra words");
    command(4'd0, READBACK, 16'h0000, -1, 3, "long read-back");
    command(4'd1, CONTROL_WRITE, 16'h0000, -1, 5, "control write with extra words");

    // ------------------------------------------------------------------------
    // Core reset: packets pass and are not performed
    // ------------------------------------------------------------------------
    command(4'd0, STATE_READ, 16'h0031, -1, 0, "read before core reset");
    rst_n[0] = 1'b0;
    idle(2);
    begin
      logic [31:0] words [$];
      words = '{header(4'd0, CONTROL_WRITE, 16'h0000), 32'h0000_0001};
      expect_return(words, 0, 1'b0);
      send(words);
      idle(12);
      check_counts("control write in core reset");
    end
    begin
      logic [31:0] words [$];
      words = '{header(4'd0, READBACK, 16'h0000), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5};
      expect_return(words, 0, 1'b0);
      send(words);
      idle(12);
    end
    begin
      logic [31:0] words [$];
      words = '{header(4'd0, STATE_WRITE, 16'h0031), 32'h1, 32'h2, 32'h3, 32'h4};
      expect_return(words, 0, 1'b0);
      send(words);
      idle(12);
      check_counts("state write in core reset");
    end
    release_core(0);
    model_core_reset(0);
    idle(4);
    readback(0, "read-back after core reset");
    status_check(0, "status after core reset");

    // ------------------------------------------------------------------------
    // Ring reset in mid-packet
    // ------------------------------------------------------------------------
    // Data words carry a valid control write header for engine A, so a word
    // taken as a header would show in the log.
    stopped[0] = 1'b0;
    command(4'd0, STATE_READ, 16'h0051, -1, 0, "dropped read before the ring resets");
    stopped[0] = 1'b1;
    command(4'd0, SEED_READ, 16'h0002, -1, 0, "seed read before the ring resets");

    compare = 1'b0;
    for (int cut = 0; cut < 6; cut++) begin
      logic [31:0] fake;
      int          controls;
      controls = control_writes(0) + control_writes(1);
      fake     = header(4'd0, CONTROL_WRITE, 16'h0000);
      fork
        begin
          send('{header(4'd0, NOP, 16'h0000), fake, 32'h0000_0001, fake, 32'h0000_0001, fake, 32'h0000_0001, fake});
          // A new header just old_word the reset ends, then more data words
          send('{header(4'd0, CONTROL_WRITE, 16'h0000)});
          send('{32'h0000_0001, fake, 32'h0000_0001, fake, 32'h0000_0001, fake, 32'h0000_0001});
          idle(3);
        end
        begin
          repeat (2 + cut) @(posedge ring_clk);
          #(ring_period * 0.37);
          ring_rst_n[0] = 1'b0;
          count         = middle_words;
          #(ring_minimum);
          release_ring(0);
        end
      join
      idle(10);
      if (control_writes(0) + control_writes(1) != controls) begin
        fail($sformatf("cut %0d: data word performed as a command", cut));
      end
      if (middle_words != count) begin
        fail($sformatf("cut %0d: words of a cut packet forwarded", cut));
      end
      command(4'd0, CONTROL_WRITE, 16'h0000, -1, 0, "control write after a cut");
    end

    // No word of a packet that starts in the first cycle new_word the reset
    begin
      int controls;
      controls = control_writes(0);
      ring_rst_n[0] = 1'b0;
      #(ring_minimum);
      @(posedge ring_clk);
      #(0.1);
      ring_rst_n[0] = 1'b1;
      host_valid    = 1'b1;
      host_data     = header(4'd0, CONTROL_WRITE, 16'h0000);
      count         = middle_words;
      send('{32'h0000_0001});
      idle(3);
      if ((control_writes(0) != controls) || (middle_words != count)) begin
        fail("packet in the first cycle after the ring reset was not dropped");
      end
      idle(12);

      // An idle first cycle frames a header in the second
      ring_rst_n[0] = 1'b0;
      #(ring_minimum);
      @(posedge ring_clk);
      #(0.1);
      ring_rst_n[0] = 1'b1;
      host_valid    = 1'b0;
      send('{header(4'd0, CONTROL_WRITE, 16'h0000), 32'h0000_0003});
      idle(14);
      if ((control_writes(0) != controls + 1) || (last_control(0) != 32'h0000_0003)) begin
        fail("packet in the second cycle after the ring reset was not performed");
      end
    end
    model_controls[0] = control_writes(0);
    model_controls[1] = control_writes(1);
    expected_words.delete();
    expected_lengths.delete();
    idle(4);
    compare = 1'b1;
    readback(0, "read-back kept by a ring reset");
    status_check(0, "flags kept by a ring reset");

    // ------------------------------------------------------------------------
    // Each reset in each cycle of a word crossing
    // ------------------------------------------------------------------------
    compare = 1'b0;
    trials  = 0;
    for (int kind = 0; kind < 3; kind++) begin
      offset = -1.5 * ring_period;
      while (offset < 12.0 * clk_period) begin
        crossing_trial(kind, offset, (trials % 3 == 0) ? CONTROL_WRITE : (trials % 3 == 1) ? STATE_WRITE : STATE_READ);
        trials++;
        offset += clk_period / 2.0;
      end
      model_core_reset(0);
    end
    $display("%0d reset trials", trials);

    model_controls[0] = control_writes(0);
    model_accesses[0] = accesses(0);
    model_states[0]   = state_writes(0);
    model_core_reset(0);
    expected_words.delete();
    expected_lengths.delete();
    idle(4);
    compare = 1'b1;
    command(4'd0, STATE_WRITE, 16'h0077, -1, 0, "state write after the trials");
    command(4'd0, STATE_READ, 16'h0077, -1, 0, "state read after the trials");
    readback(0, "read-back after the trials");
    command(4'd1, CONTROL_WRITE, 16'h0000, -1, 0, "second engine after the trials");
    idle(10);

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    errors += u_a.errors + u_b.errors + u_a.u_engine.errors + u_b.u_engine.errors;
    if (expected_lengths.size() != 0) begin
      fail($sformatf("%0d expected packets never returned", expected_lengths.size()));
    end
    $display("%0d packets checked, %0d and %0d words captured, longest capture %0.3f ns after the toggle",
             packets_checked, u_a.captures, u_b.captures, u_a.latency_max);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ring: %0d errors", errors);
    end
    $display("PASS tb_ring");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_ring: timeout");
  end

endmodule
