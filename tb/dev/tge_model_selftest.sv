// ============================================================================
// tge_model_selftest.sv : known-answer checks of the reference model
// ============================================================================

module tge_model_selftest;
  import tge_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string what, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      $display("ERROR %s: got %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Generators
  // ==========================================================================

  task automatic check_generators();
    tge_generator generator;
    bit [31:0] value;
    generator = new(0);
    expect_equal("generator 0 draw 1", generator.draw(), 32'h3446_2741);
    expect_equal("generator 0 draw 2", generator.draw(), 32'h3541_3925);
    expect_equal("generator 0 draw 3", generator.draw(), 32'hD5B4_E501);
    for (int i = 3; i < 1000; i++) value = generator.draw();
    expect_equal("generator 0 draw 1000", value, 32'h590B_688A);
    expect_equal("generator 0 state", {generator.s1, generator.s2, generator.s3}, {32'h55BD_F567, 32'hC27A_0D56, 32'hCECC_90BB});
    generator = new(1);
    expect_equal("generator 1 draw 1", generator.draw(), 32'h55B2_38B3);
    generator = new(2);
    expect_equal("generator 2 draw 1", generator.draw(), 32'h7AE2_E9FA);
  endtask

  // ==========================================================================
  // Decode, interpolation and gap
  // ==========================================================================

  task automatic check_decode(bit [31:0] uniform, bit [4:0] segment, bit [15:0] fraction);
    bit [4:0]  actual_segment;
    bit [15:0] actual_fraction;
    decode_uniform(uniform, actual_segment, actual_fraction);
    expect_equal($sformatf("decode %h", uniform), {actual_segment, actual_fraction}, {segment, fraction});
  endtask

  task automatic check_arithmetic();
    check_decode(32'hFFFF_FFFF, 5'd3, 16'hFFFF);
    check_decode(32'h8000_0000, 5'd0, 16'h0000);
    check_decode(32'h5A5A_5A5A, 5'd5, 16'd42405);
    check_decode(32'h01FF_FFFF, 5'd31, 16'hFFFF);
    check_decode(32'h0000_0001, 5'd28, 16'h0000);
    check_decode(32'h02AB_CDEF, 5'd25, 16'd22427);
    check_decode(32'h0123_4567, 5'd30, 16'd18058);

    expect_equal("interpolate plain", interpolate(make_entry(32'd100, 24'd3, 5'd1), 16'd7), 32'd110);
    expect_equal("interpolate saturated", interpolate(make_entry(32'hFFFF_0000, 24'hFF_FFFF, 5'd0), 16'hFFFF), 32'hFFFF_FFFF);
    expect_equal("interpolate exact top", interpolate(make_entry(32'hFFFF_FFFE, 24'd1, 5'd0), 16'd1), 32'hFFFF_FFFF);
    expect_equal("interpolate shift 31", interpolate(make_entry(32'd5, 24'hFF_FFFF, 5'd31), 16'hFFFF), 32'd5 + 32'd511);

    expect_equal("gap tie up", scale_gap(32'd3968, 16'h0100), 32'd16);
    expect_equal("gap below tie", scale_gap(32'd3967, 16'h0100), 32'd15);
    expect_equal("gap half rate tie", scale_gap(32'd8448, 16'h0080), 32'd17);
    expect_equal("gap zero rate", scale_gap(32'hFFFF_FFFF, 16'h0000), 32'd15);
    expect_equal("gap at limit", scale_gap(32'h8000_0000, 16'h8000), 32'h4000_0000);
    expect_equal("gap over limit", scale_gap(32'h8000_0001, 16'h8000), 32'h4000_0000);
    expect_equal("gap just under limit", scale_gap(32'h7FFF_FFFE, 16'h8000), 32'h3FFF_FFFF);

    expect_equal("count 0", limit_count(32'd0), 16'd1);
    expect_equal("count 1", limit_count(32'd1), 16'd1);
    expect_equal("count 65536", limit_count(32'd65536), 16'd65535);

    expect_equal("key earlier across wrap", key_earlier(36'hF_FFFF_FFF0, 5, 36'h0_0000_0010, 1), 1);
    expect_equal("key tie by index", key_earlier(36'd7, 2, 36'd7, 3), 1);
    expect_equal("gate at 2^33", gate_closes(36'd1 << 33, 36'd0), 1);
    expect_equal("gate below 2^33", gate_closes((36'd1 << 33) - 1, 36'd0), 0);
  endtask

  // ==========================================================================
  // Queue
  // ==========================================================================

  function automatic tge_engine_model constant_gap_engine(bit [31:0] duration, bit [15:0] rate);
    tge_engine_model engine;
    engine = new();
    engine.confirm_settled();
    for (int t = 0; t < TABLES; t++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        engine.table_entry[t][e]   = make_entry(duration, 24'd0, 5'd0);
        engine.entry_written[t][e] = 1'b1;
      end
    end
    foreach (engine.state_written[i]) engine.state_written[i] = 1'b1;
    return engine;
  endfunction

  task automatic check_queue();
    tge_engine_model engine;
    tge_descriptor_t descriptor;
    longint expected_slot [6];
    int expected_stream [6];
    bit [47:0] expected_time [6];

    // Two streams at the minimum gap
    engine = constant_gap_engine(32'd1000, 16'd0);
    engine.state[0] = make_state(48'd0, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.state[1] = make_state(48'd100, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.start();
    expected_stream = '{0, 1, 0, 1, 0, 1};
    expected_time   = '{48'd0, 48'd100, 48'd15, 48'd115, 48'd30, 48'd130};
    expected_slot   = '{0, 1, 7, 8, 14, 15};
    for (int k = 0; k < 6; k++) begin
      void'(engine.next_descriptor(descriptor));
      expect_equal($sformatf("two streams pop %0d", k), {descriptor.stream, descriptor.departure, 64'(descriptor.slot)},
                   {32'(expected_stream[k]), expected_time[k], 64'(expected_slot[k])});
    end

    // Pop gate holds a key 2^33 ahead until the early stream returns
    engine = constant_gap_engine(32'd1000, 16'd0);
    engine.state[0] = make_state(48'd0, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.state[1] = make_state(48'd1 << 33, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.start();
    expected_stream = '{0, 0, 1, 0, 1, 0};
    expected_time   = '{48'd0, 48'd15, 48'd1 << 33, 48'd30, (48'd1 << 33) + 15, 48'd45};
    expected_slot   = '{0, 7, 8, 14, 15, 21};
    for (int k = 0; k < 6; k++) begin
      void'(engine.next_descriptor(descriptor));
      expect_equal($sformatf("gate pop %0d", k), {descriptor.stream, descriptor.departure, 64'(descriptor.slot)},
                   {32'(expected_stream[k]), expected_time[k], 64'(expected_slot[k])});
    end

    // Range check relative to the first active stream
    engine = constant_gap_engine(32'd1000, 16'd0);
    engine.state[3] = make_state(48'd5 << 34, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.state[9] = make_state((48'd4 << 34) + 1, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.start();
    expect_equal("range inside", {engine.run, engine.range_refused}, 2'b10);
    engine = constant_gap_engine(32'd1000, 16'd0);
    engine.state[3] = make_state(48'd5 << 34, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.state[9] = make_state(48'd4 << 34, 32'd0, 16'd0, 0, 0, 0, 0, 16'd5, 1'b1);
    engine.start();
    expect_equal("range refused", {engine.run, engine.range_refused}, 2'b01);

    // Burst handling and draws: 9 streams, backlogged for two rounds
    engine = constant_gap_engine(32'd256 * 20, 16'h0100);
    for (int i = 0; i < 9; i++) engine.state[i] = make_state(48'd0, 32'd0, 16'h0100, 0, 0, 0, 0, 16'd0, 1'b1);
    engine.start();
    for (int k = 0; k < 9; k++) begin
      void'(engine.next_descriptor(descriptor));
      expect_equal($sformatf("nine streams pop %0d", k), {descriptor.stream, 64'(descriptor.slot)}, {32'(k), 64'(k)});
    end
    void'(engine.next_descriptor(descriptor));
    expect_equal("nine streams return", {descriptor.stream, descriptor.departure, 64'(descriptor.slot)}, {32'd0, 48'd20, 64'd9});
    if (engine.violation != "") begin
      $display("ERROR model violation: %s", engine.violation);
      errors++;
    end
  endtask

  // ==========================================================================
  // Ring hop
  // ==========================================================================

  task automatic check_ring();
    tge_engine_model   engine;
    tge_ring_hop_model hop;
    bit [31:0] packet [$];
    bit        valid;
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] response [$];

    engine = new();
    engine.confirm_settled();
    engine.states_known = 1'b1;
    hop = new(engine);

    // First word after the reset is dropped, the idle arms the framing
    hop.step(1'b1, 1'b0, '0, 1, valid, data, mask);
    hop.step(1'b0, 1'b1, make_header(0, CMD_CONTROL_WRITE, 0), 1, valid, data, mask);
    expect_equal("first word dropped", valid, 0);
    hop.step(1'b0, 1'b1, 32'h1, 1, valid, data, mask);
    hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    expect_equal("no start from dropped packet", engine.run, 0);

    // Table write, read and read-back
    packet = '{make_header(0, CMD_TABLE_WRITE, 16'h0105), 32'hCAFE_0001, 32'h1234_5678};
    foreach (packet[w]) hop.step(1'b0, 1'b1, packet[w], 1, valid, data, mask);
    for (int i = 0; i < 5; i++) hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    expect_equal("table written", engine.table_entry[1][5], 64'h1234_5678_CAFE_0001);
    hop.step(1'b0, 1'b1, make_header(0, CMD_TABLE_READ, 16'h0105), 1, valid, data, mask);
    for (int i = 0; i < 7; i++) hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    packet = '{make_header(0, CMD_READBACK, 0), 0, 0, 0, 0, 0};
    foreach (packet[w]) begin
      hop.step(1'b0, 1'b1, packet[w], 1, valid, data, mask);
      response.push_back(data);
    end
    expect_equal("readback header hop", response[0][31:28], 4'hF);
    expect_equal("readback tag", response[1], 32'h8600_0105);
    expect_equal("readback data", {response[2], response[3], response[4], response[5]}, {32'hCAFE_0001, 32'h1234_5678, 64'd0});

    // A header seven cycles after a taken one is an overrun
    hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    hop.step(1'b0, 1'b1, make_header(0, CMD_STATUS_READ, 0), 1, valid, data, mask);
    for (int i = 0; i < 6; i++) hop.step(1'b0, 1'b0, '0, 1, valid, data, mask);
    hop.step(1'b0, 1'b1, make_header(0, CMD_STATE_READ, 0), 1, valid, data, mask);
    expect_equal("overrun", {engine.overrun, engine.readback_command}, {1'b1, CMD_STATUS_READ});
  endtask

  initial begin
    check_generators();
    check_arithmetic();
    check_queue();
    check_ring();
    if (errors == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
