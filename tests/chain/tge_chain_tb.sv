// ============================================================================
// tge_chain_tb.sv : three engines chained on the configuration ring
// ============================================================================

`timescale 1ns / 1ps

module tge_chain_tb;

  localparam int ENGINES = 3;

  // ==========================================================================
  // Clocks, resets and host ring
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  real period_ns      = 0.943;
  real ring_period_ns = 3.866;
  bit  finished       = 1'b0;

  // Links: link[0] is the host, link[k + 1] leaves engine k
  logic        link_valid [ENGINES + 1];
  logic [31:0] link_data  [ENGINES + 1];

  assign link_valid[0]  = ring_in_valid;
  assign link_data[0]   = ring_in_data;
  assign ring_out_valid = link_valid[ENGINES];
  assign ring_out_data  = link_data[ENGINES];

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic         desc_valid;
    logic [103:0] desc_data;
    logic [543:0] pbus_out;
    logic [15:0]  scan_out;

    wicker_tge engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .desc_valid     (desc_valid),
      .desc_data      (desc_data),
      .desc_ready     (1'b1),
      .pbus_in        ('0),
      .pbus_out       (pbus_out),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (link_valid[k]),
      .ring_in_data   (link_data[k]),
      .ring_out_valid (link_valid[k + 1]),
      .ring_out_data  (link_data[k + 1]),
      .scan_en        (1'b0),
      .scan_in        (16'h0000),
      .scan_out       (scan_out)
    );
  end

  // ==========================================================================
  // Stimulus randomness and failure
  // ==========================================================================

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  task automatic bench_fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (at %0t)", message, $realtime);
      $finish;
    end
  endtask

  `include "tge_ring_host.svh"

  // ==========================================================================
  // Header check on every link
  // ==========================================================================

  // Each header sent by the host must pass link k with its hop count
  // decremented k times, modulo 16, and the rest of the word unchanged
  bit [31:0] sent_headers [$];
  int        headers_seen [ENGINES + 1];
  bit        link_previous [ENGINES + 1];

  always @(posedge ring_clk) begin
    for (int k = 0; k <= ENGINES; k++) begin
      if (link_valid[k] && !link_previous[k]) begin
        bit [31:0] expected;
        if (headers_seen[k] >= sent_headers.size()) begin
          bench_fail($sformatf("header %h on link %0d was never sent", link_data[k], k));
        end
        else begin
          expected = sent_headers[headers_seen[k]];
          expected[31:28] = expected[31:28] - 4'(k);
          if (link_data[k] !== expected) bench_fail($sformatf("header %h on link %0d, expected %h", link_data[k], k, expected));
        end
        headers_seen[k]++;
      end
      link_previous[k] = link_valid[k];
    end
  end

  // ==========================================================================
  // Host commands
  // ==========================================================================

  task automatic send(bit [3:0] hop, bit [3:0] command, bit [15:0] address, bit [31:0] data [$] = {});
    bit [31:0] packet [$];
    bit [31:0] header;
    header = {hop, command, 8'(random_word()), address};
    sent_headers.push_back(header);
    packet = data;
    packet.push_front(header);
    ring_send(packet);
  endtask

  task automatic read_back(input bit [3:0] hop, output bit [31:0] word [6]);
    sent_headers.push_back({hop, 4'h9, 8'h00, 16'h0000});
    ring_readback(hop, word);
  endtask

  function automatic bit [63:0] entry_value(int engine);
    return {32'hC0DE_0000 + 32'(engine), 32'h0000_5A00 + 32'(engine)};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run();
    bit [31:0] word [6];
    bit [31:0] placeholder [$];

    #(50.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    ring_idle(12);

    // One table entry in each engine, written through its hop count
    for (int k = 0; k < ENGINES; k++) begin
      send(4'(k), 4'h5, 16'h0121, {entry_value(k)[31:0], entry_value(k)[63:32]});
    end

    // Each engine returns its own entry and its own tag
    for (int k = 0; k < ENGINES; k++) begin
      send(4'(k), 4'h6, 16'h0121);
      read_back(4'(k), word);
      if (word[0][31:28] !== 4'(k - ENGINES)) bench_fail($sformatf("read-back header hop %0d from engine %0d", word[0][31:28], k));
      if (word[1] !== 32'h8600_0121) bench_fail($sformatf("tag %h from engine %0d", word[1], k));
      if ({word[3], word[2]} !== entry_value(k)) bench_fail($sformatf("entry %h from engine %0d", {word[3], word[2]}, k));
      if (word[4] !== 0 || word[5] !== 0) bench_fail("unused read-back words not zero");
    end

    // Status of the last engine, addressed two hops down
    send(4'(ENGINES - 1), 4'h2, 16'h0042);
    read_back(4'(ENGINES - 1), word);
    if (word[1] !== 32'h8200_0042 || word[2] !== 32'h0000_000C) bench_fail($sformatf("status %h with tag %h", word[2], word[1]));

    // Hop counts past the chain reach no engine, and a read-back is
    // returned with its placeholders untouched
    send(4'(ENGINES), 4'h1, 16'h0000, {32'h0000_0001});
    send(4'hF, 4'h1, 16'h0000, {32'h0000_0001});
    ring_responses.delete();
    placeholder.push_back({4'hF, 4'h9, 8'h00, 16'h0000});
    for (int w = 1; w < 6; w++) placeholder.push_back(random_word());
    sent_headers.push_back(placeholder[0]);
    ring_send(placeholder);
    ring_idle(4 * ENGINES + 4);
    if (ring_responses.size() != 1) bench_fail("read-back addressed past the chain not seen at ring_out");
    else for (int w = 1; w < 6; w++) if (ring_responses[0].word[w] !== placeholder[w]) bench_fail("placeholder changed past the chain");

    // No engine started
    for (int k = 0; k < ENGINES; k++) begin
      send(4'(k), 4'h2, 16'h0000);
      read_back(4'(k), word);
      if (word[2][0] !== 1'b0) bench_fail($sformatf("engine %0d took a command addressed past the chain", k));
    end

    ring_idle(8);
    for (int k = 0; k <= ENGINES; k++) begin
      if (headers_seen[k] != sent_headers.size()) bench_fail($sformatf("link %0d passed %0d of %0d headers", k, headers_seen[k], sent_headers.size()));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 4.1 * period_ns;
    ring_response_hops = ENGINES;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      forever begin
        #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(40000.0);
        bench_fail("watchdog");
      end
      begin
        run();
        if (!finished) begin
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
      end
    join_none
  end

endmodule
