// ============================================================================
// wicker_tge.sv : traffic model engine top level
// ============================================================================

module wicker_tge #(
  parameter int STREAMS = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         desc_valid,
  output logic [103:0] desc_data,
  input  logic         desc_ready,

  input  logic [543:0] pbus_in,
  output logic [543:0] pbus_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(STREAMS);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  tge_reset_synchronizer u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  tge_reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .rst_n      (ring_side_rst_n)
  );

  tge_reset_synchronizer u_core_reset_in_ring (
    .clk        (ring_clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_ring_n)
  );

  tge_reset_synchronizer u_ring_reset_in_core (
    .clk        (clk),
    .async_rst_n(ring_rst_n),
    .rst_n      (ring_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Through bus
  // --------------------------------------------------------------------------
  tge_pbus u_pbus (
    .clk     (clk),
    .pbus_in (pbus_in),
    .pbus_out(pbus_out)
  );

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic [2:0]            advance;

  logic                  heap_clear_start;
  logic                  heap_clearing;
  logic                  heap_busy;
  logic                  pop_enable;
  logic                  pop_valid;
  logic [INDEX_BITS-1:0] pop_stream;

  logic                  issue_valid;
  logic [1:0]            issue_kind;
  logic [INDEX_BITS-1:0] issue_stream;

  logic                  range_valid;
  logic                  range_active;
  logic [47:0]           range_time;

  logic                  push_valid;
  logic [103:0]          push_data;

  logic                  reinsert_valid;
  logic                  reinsert_load;
  logic [INDEX_BITS-1:0] reinsert_stream;
  logic [35:0]           reinsert_key;

  logic                  event_busy;

  logic                  access_valid;
  logic                  access_write;
  logic [2:0]            access_target;
  logic [7:0]            access_index;
  logic [127:0]          access_write_data;
  logic                  access_done;
  logic [127:0]          access_read_data;

  logic                  control_write_valid;
  logic [31:0]           control_write_data;
  logic                  state_written;
  logic                  access_open;
  logic [7:0]            engine_status;
  logic                  engine_stopped;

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
    .scan_en            (scan_en),
    .control_write_valid(control_write_valid),
    .control_write_data (control_write_data),
    .state_written      (state_written),
    .access_open        (access_open),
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
    .status             (engine_status),
    .stopped            (engine_stopped)
  );

  tge_heap #(
    .STREAMS(STREAMS)
  ) u_heap (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .advance        (advance[0]),
    .scan_en        (scan_en),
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

  tge_event #(
    .STREAMS(STREAMS)
  ) u_event (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .advance          (advance[1]),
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
    .busy             (event_busy),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_target    (access_target),
    .access_index     (access_index),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------
  logic         word_toggle;
  logic [33:0]  word_held;
  logic         readback_valid;
  logic [159:0] readback_words;

  tge_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_side_rst_n),
    .core_ready    (core_rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .word_toggle   (word_toggle),
    .word_held     (word_held),
    .readback_valid(readback_valid),
    .readback_words(readback_words)
  );

  tge_ring_crossing u_crossing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_ready         (ring_rst_core_n),
    .word_toggle        (word_toggle),
    .word_held          (word_held),
    .readback_valid     (readback_valid),
    .readback_words     (readback_words),
    .control_write_valid(control_write_valid),
    .control_write_data (control_write_data),
    .engine_status      (engine_status),
    .engine_stopped     (engine_stopped),
    .state_written      (state_written),
    .access_open        (access_open),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
