// ============================================================================
// tge_ring_host.svh : ring host driver and read-back capture
// ============================================================================

// Included inside a bench module that declares ring_clk, ring_in_valid,
// ring_in_data, ring_out_valid, ring_out_data, the function random_word()
// and the task bench_fail().

typedef struct {
  bit [31:0] word [6];
  int        count;
} ring_packet_t;

// ============================================================================
// Cycle bookkeeping
// ============================================================================

// Words are driven on the falling edge of ring_clk, to keep them clear of
// the rising edge that samples them. A word driven while ring_edge reads n
// is sampled at the edge where a rising-edge process reads n.
longint       ring_edge               = 0;
longint       ring_last_header        = -1000;
bit           ring_last_driven_valid  = 1'b0;
ring_packet_t ring_responses [$];
int           ring_response_hops      = 1;

always @(posedge ring_clk) ring_edge <= ring_edge + 1;

// ============================================================================
// Read-back capture at ring_out
// ============================================================================

bit           capture_previous_valid = 1'b0;
bit           capture_active         = 1'b0;
ring_packet_t capture_packet;

always @(posedge ring_clk) begin
  if (ring_out_valid && !capture_previous_valid) begin
    if (capture_active) ring_responses.push_back(capture_packet);
    capture_active = (ring_out_data[27:24] == 4'h9);
    capture_packet.count = 0;
  end
  else if (!ring_out_valid && capture_active) begin
    ring_responses.push_back(capture_packet);
    capture_active = 1'b0;
  end
  if (ring_out_valid && capture_active) begin
    if (capture_packet.count < 6) capture_packet.word[capture_packet.count] = ring_out_data;
    capture_packet.count++;
    if (capture_packet.count == 6) begin
      ring_responses.push_back(capture_packet);
      capture_active = 1'b0;
    end
  end
  capture_previous_valid = ring_out_valid;
end

// ============================================================================
// Word drivers
// ============================================================================

task automatic ring_idle(int cycles);
  repeat (cycles) begin
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = random_word();
    ring_last_driven_valid = 1'b0;
  end
endtask

// Drives one cycle per entry, with no spacing rules
task automatic ring_drive(bit valid [$], bit [31:0] data [$]);
  bit previous;
  previous = ring_last_driven_valid;
  foreach (valid[c]) begin
    @(negedge ring_clk);
    ring_in_valid = valid[c];
    ring_in_data  = valid[c] ? data[c] : random_word();
    if (valid[c] && !previous && data[c][31:28] == 4'd0) ring_last_header = ring_edge;
    previous = valid[c];
    ring_last_driven_valid = valid[c];
  end
endtask

// Sends one packet after an idle cycle, at least `spacing` cycles after the
// previous header addressed to this engine
task automatic ring_send(bit [31:0] words [$], int spacing = 8);
  @(negedge ring_clk);
  while (ring_last_driven_valid || (ring_edge - ring_last_header) < spacing) begin
    ring_in_valid = 1'b0;
    ring_in_data  = random_word();
    ring_last_driven_valid = 1'b0;
    @(negedge ring_clk);
  end
  foreach (words[w]) begin
    if (w > 0) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = words[w];
    if (w == 0) ring_last_header = ring_edge;
  end
  ring_last_driven_valid = 1'b1;
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data  = random_word();
  ring_last_driven_valid = 1'b0;
endtask

// ============================================================================
// Read-back
// ============================================================================

task automatic ring_readback(input bit [3:0] hop, output bit [31:0] word [6]);
  bit [31:0] packet [$];
  int        waited;
  ring_responses.delete();
  packet.push_back({hop, 4'h9, 8'h00, 16'h0000});
  repeat (5) packet.push_back(random_word());
  ring_send(packet);
  waited = 0;
  while (ring_responses.size() == 0) begin
    @(negedge ring_clk);
    waited++;
    if (waited > 16 + 4 * ring_response_hops) begin
      bench_fail("no read-back packet at ring_out");
      return;
    end
  end
  if (ring_responses[0].count != 6) bench_fail($sformatf("read-back packet of %0d words at ring_out", ring_responses[0].count));
  word = ring_responses[0].word;
  ring_responses.delete();
endtask
