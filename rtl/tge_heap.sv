// ============================================================================
// tge_heap.sv : pipelined heap, parking buffer and pop gate
// ============================================================================

module tge_heap #(
  parameter int STREAMS = 256
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          advance,
  input  logic                          scan_en,

  input  logic                          clear_start,
  output logic                          clearing,
  output logic                          busy,

  input  logic                          pop_enable,
  output logic                          pop_valid,
  output logic [$clog2(STREAMS)-1:0]    pop_stream,

  input  logic                          reinsert_valid,
  input  logic                          reinsert_load,
  input  logic [$clog2(STREAMS)-1:0]    reinsert_stream,
  input  logic [35:0]                   reinsert_key
);

  localparam int INDEX_BITS   = $clog2(STREAMS);
  localparam int LEVELS       = INDEX_BITS;
  localparam int ELEMENT_BITS = INDEX_BITS + 37;
  localparam int WORD_BITS    = ELEMENT_BITS + 1;
  localparam int DEPTH_BITS   = $clog2(LEVELS);

  // ==========================================================================
  // Reset, clock and phase
  // ==========================================================================
  logic reset_n_q;
  logic control_clk;
  logic phase_q;
  logic decision_cycle;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  tge_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n_q) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign decision_cycle = !phase_q;

  // ==========================================================================
  // Clear
  // ==========================================================================
  logic              clear_active_q;
  logic              clear_next;
  logic [LEVELS-2:0] clear_count_q;
  logic              flush;

  assign clear_next = !reset_n_q | clear_start | (clear_active_q & !(&clear_count_q));

  always_ff @(posedge control_clk) begin
    clear_active_q <= clear_next;
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n_q || clear_start) begin
      clear_count_q <= '0;
    end else if (clear_active_q) begin
      clear_count_q <= clear_count_q + 1'b1;
    end
  end

  assign flush = clear_start;
  assign clearing = clear_active_q | clear_start;

  // ==========================================================================
  // Fill position for loads
  // ==========================================================================
  // Loads follow a clear, so the heap is complete and the next free node in
  // level order is the load count.
  logic [DEPTH_BITS:0] fill_level_q;
  logic [LEVELS-2:0]   fill_index_q;
  logic                heap_full;
  logic [LEVELS-2:0]   fill_path;
  logic [LEVELS-2:0]   fill_last;

  assign heap_full = fill_level_q == (DEPTH_BITS + 1)'(LEVELS);
  assign fill_path = fill_index_q << ((DEPTH_BITS + 1)'(LEVELS - 1) - fill_level_q);
  assign fill_last = (LEVELS - 1)'((1 << fill_level_q) - 1);

  // ==========================================================================
  // Arrivals
  // ==========================================================================
  logic                    arrival;
  logic                    start_insert;
  logic                    park_arrival;
  logic [ELEMENT_BITS-1:0] arrival_element;

  assign arrival = decision_cycle & reinsert_valid;
  assign start_insert = arrival & reinsert_load & !heap_full;
  assign park_arrival = arrival & (!reinsert_load | heap_full);
  assign arrival_element = {1'b1, reinsert_stream, reinsert_key};

  always_ff @(posedge control_clk) begin
    if (!reset_n_q || flush) begin
      fill_level_q <= '0;
      fill_index_q <= '0;
    end else if (start_insert) begin
      if (fill_index_q == fill_last) begin
        fill_level_q <= fill_level_q + 1'b1;
        fill_index_q <= '0;
      end else begin
        fill_index_q <= fill_index_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Levels and steps
  // ==========================================================================
  logic [WORD_BITS-1:0] level_path_data             [LEVELS];
  logic [WORD_BITS-1:0] level_sibling_data          [LEVELS];
  logic                 level_path_valid            [LEVELS];
  logic [LEVELS-1:0]    level_path_address          [LEVELS];
  logic                 level_path_node_first       [LEVELS];
  logic                 level_path_sibling_first    [LEVELS];
  logic                 level_sibling_valid         [LEVELS];
  logic [LEVELS-1:0]    level_sibling_address       [LEVELS];
  logic                 level_write_enable          [LEVELS];
  logic [LEVELS-1:0]    level_write_address         [LEVELS];
  logic [WORD_BITS-1:0] level_write_data            [LEVELS];
  logic                 level_write_node_first      [LEVELS];
  logic                 level_write_sibling_first   [LEVELS];
  logic                 level_minimum_node_first    [LEVELS];
  logic                 level_minimum_sibling_first [LEVELS];

  // Step inputs, index 0 from the decision, index l + 1 from step l
  logic                    enter_moving              [LEVELS+1];
  logic                    enter_write               [LEVELS+1];
  logic                    enter_insert              [LEVELS+1];
  logic [ELEMENT_BITS-1:0] enter_carried             [LEVELS+1];
  logic [ELEMENT_BITS-1:0] enter_probe               [LEVELS+1];
  logic [ELEMENT_BITS-1:0] enter_passed              [LEVELS+1];
  logic                    enter_passed_first        [LEVELS+1];
  logic [LEVELS-1:0]       enter_node                [LEVELS+1];
  logic [LEVELS-1:0]       enter_child               [LEVELS+1];
  logic                    enter_child_node_first    [LEVELS+1];
  logic                    enter_child_sibling_first [LEVELS+1];
  logic                    enter_child_select        [LEVELS+1];
  logic [LEVELS-2:0]       enter_path                [LEVELS+1];
  logic [DEPTH_BITS-1:0]   enter_depth               [LEVELS+1];
  logic [LEVELS-1:0]       step_active;
  logic [ELEMENT_BITS-1:0] step_value                [LEVELS];

  // Step outputs to the levels
  logic                 step_path_valid          [LEVELS];
  logic [LEVELS-1:0]    step_path_address        [LEVELS];
  logic                 step_path_node_first     [LEVELS];
  logic                 step_path_sibling_first  [LEVELS];
  logic                 step_sibling_valid       [LEVELS];
  logic [LEVELS-1:0]    step_sibling_address     [LEVELS];
  logic                 step_write_enable        [LEVELS];
  logic [LEVELS-1:0]    step_write_address       [LEVELS];
  logic [WORD_BITS-1:0] step_write_data          [LEVELS];
  logic                 step_write_node_first    [LEVELS];
  logic                 step_write_sibling_first [LEVELS];
  logic                 step_node_first          [LEVELS];

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int LEVEL_WORD_BITS = (l == LEVELS - 1) ? ELEMENT_BITS : WORD_BITS;

    logic [LEVEL_WORD_BITS-1:0] path_data;
    logic [LEVEL_WORD_BITS-1:0] sibling_data;

    tge_heap_level #(
      .LEVEL    (l),
      .LEVELS   (LEVELS),
      .WORD_BITS(LEVEL_WORD_BITS)
    ) u_level (
      .clk                        (clk),
      .reset_n                    (reset_n_q),
      .advance                    (advance),
      .scan_en                    (scan_en),
      .clear_next                 (clear_next),
      .clear_address              (clear_count_q),
      .path_read_valid            (level_path_valid[l]),
      .path_read_address          (level_path_address[l]),
      .path_read_node_first       (level_path_node_first[l]),
      .path_read_sibling_first    (level_path_sibling_first[l]),
      .path_read_select           (step_node_first[l]),
      .sibling_read_valid         (level_sibling_valid[l]),
      .sibling_read_address       (level_sibling_address[l]),
      .path_data                  (path_data),
      .sibling_data               (sibling_data),
      .read_minimum_node_first    (level_minimum_node_first[l]),
      .read_minimum_sibling_first (level_minimum_sibling_first[l]),
      .write_enable               (level_write_enable[l]),
      .write_address              (level_write_address[l]),
      .write_data                 (level_write_data[l][LEVEL_WORD_BITS-1:0]),
      .write_minimum_node_first   (level_write_node_first[l]),
      .write_minimum_sibling_first(level_write_sibling_first[l]),
      .write_minimum_select       (step_node_first[(l + 1) % LEVELS])
    );

    assign level_path_data[l] = WORD_BITS'(path_data);
    assign level_sibling_data[l] = WORD_BITS'(sibling_data);

    tge_heap_step #(
      .STEP      (l),
      .LEVELS    (LEVELS),
      .INDEX_BITS(INDEX_BITS)
    ) u_step (
      .clk                        (control_clk),
      .reset_n                    (reset_n_q),
      .flush                      (flush),
      .enter_moving               (enter_moving[l]),
      .enter_write                (enter_write[l]),
      .enter_insert               (enter_insert[l]),
      .enter_carried              (enter_carried[l]),
      .enter_probe                (enter_probe[l]),
      .enter_passed               (enter_passed[l]),
      .enter_passed_first         (enter_passed_first[l]),
      .enter_node                 (enter_node[l]),
      .enter_child                (enter_child[l]),
      .enter_child_node_first     (enter_child_node_first[l]),
      .enter_child_sibling_first  (enter_child_sibling_first[l]),
      .enter_child_select         (enter_child_select[l]),
      .enter_path                 (enter_path[l]),
      .enter_depth                (enter_depth[l]),
      .child_word                 (level_path_data[(l + 1) % LEVELS]),
      .child_minimum_node_first   (level_minimum_node_first[(l + 1) % LEVELS]),
      .child_minimum_sibling_first(level_minimum_sibling_first[(l + 1) % LEVELS]),
      .child_writer_node_first    (step_node_first[(l + 2) % LEVELS]),
      .sibling_word               (level_sibling_data[l]),
      .node_word                  (level_path_data[l]),
      .next_moving                (enter_moving[l+1]),
      .next_write                 (enter_write[l+1]),
      .next_insert                (enter_insert[l+1]),
      .next_carried               (enter_carried[l+1]),
      .next_probe                 (enter_probe[l+1]),
      .next_passed                (enter_passed[l+1]),
      .next_passed_first          (enter_passed_first[l+1]),
      .next_value                 (step_value[l]),
      .next_node                  (enter_node[l+1]),
      .next_child                 (enter_child[l+1]),
      .next_child_node_first      (enter_child_node_first[l+1]),
      .next_child_sibling_first   (enter_child_sibling_first[l+1]),
      .next_child_select          (enter_child_select[l+1]),
      .next_path                  (enter_path[l+1]),
      .next_depth                 (enter_depth[l+1]),
      .path_read_valid            (step_path_valid[l]),
      .path_read_address          (step_path_address[l]),
      .path_read_node_first       (step_path_node_first[l]),
      .path_read_sibling_first    (step_path_sibling_first[l]),
      .sibling_read_valid         (step_sibling_valid[l]),
      .sibling_read_address       (step_sibling_address[l]),
      .write_enable               (step_write_enable[l]),
      .write_address              (step_write_address[l]),
      .write_data                 (step_write_data[l]),
      .write_minimum_node_first   (step_write_node_first[l]),
      .write_minimum_sibling_first(step_write_sibling_first[l]),
      .node_first                 (step_node_first[l]),
      .active                     (step_active[l])
    );
  end

  // Leaf write, one step after the last level
  logic                    leaf_write_q;
  logic [ELEMENT_BITS-1:0] leaf_value_q;
  logic [LEVELS-1:0]       leaf_node_q;

  always_ff @(posedge control_clk) begin
    if (!reset_n_q || flush) begin
      leaf_write_q <= 1'b0;
    end else begin
      leaf_write_q <= enter_write[LEVELS];
    end
  end

  always_ff @(posedge control_clk) begin
    leaf_value_q <= step_value[LEVELS-1];
    leaf_node_q <= enter_node[LEVELS];
  end

  // ==========================================================================
  // Pop decision (stage 0)
  // ==========================================================================
  logic [ELEMENT_BITS-1:0] root_element;
  logic [ELEMENT_BITS-1:0] park_minimum;
  logic [ELEMENT_BITS-1:0] park_minimum_next;
  logic [ELEMENT_BITS-1:0] park_oldest;
  logic                    root_first;
  logic                    root_closed;
  logic                    park_closed;
  logic                    earliest_valid;
  logic                    gate_closed;
  logic                    pop_s0;
  logic [INDEX_BITS-1:0]   pop_stream_s0;
  logic [35:0]             popped_time_s0;
  logic                    start_replace;

  // The decision takes a pending root write from its own register, so that
  // no mux of step 1 stands in front of the root compares.
  logic [ELEMENT_BITS-1:0] root_value_q;

  always_ff @(posedge control_clk) begin
    root_value_q <= step_value[0];
  end

  assign root_element = step_write_enable[1] ? root_value_q : level_sibling_data[0][ELEMENT_BITS-1:0];

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_root_park (
    .first        (root_element),
    .second       (park_minimum),
    .first_earlier(root_first)
  );

  assign earliest_valid = root_first | park_minimum[ELEMENT_BITS-1];
  assign gate_closed = root_first ? root_closed : park_closed;
  assign pop_s0 = decision_cycle & pop_enable & !clearing & earliest_valid & !gate_closed;
  assign pop_stream_s0 = root_first ? root_element[ELEMENT_BITS-2:36] : park_minimum[ELEMENT_BITS-2:36];
  assign popped_time_s0 = root_first ? root_element[35:0] : park_minimum[35:0];
  assign start_replace = pop_s0 & root_first;

  tge_heap_park #(
    .INDEX_BITS(INDEX_BITS)
  ) u_park (
    .clk            (control_clk),
    .reset_n        (reset_n_q),
    .flush          (flush),
    .arrival_valid  (park_arrival),
    .arrival_element(arrival_element),
    .remove_minimum (pop_s0 & !root_first),
    .remove_oldest  (start_replace & park_oldest[ELEMENT_BITS-1]),
    .minimum_next   (park_minimum_next),
    .minimum_q      (park_minimum),
    .oldest_q       (park_oldest)
  );

  tge_heap_gate u_gate (
    .clk           (control_clk),
    .reset_n       (reset_n_q),
    .flush         (flush),
    .slot_edge     (decision_cycle),
    .pop           (pop_s0),
    .popped_time   (popped_time_s0),
    .root_time     (root_element[35:0]),
    .park_time_next(park_minimum_next[35:0]),
    .root_closed   (root_closed),
    .park_closed_q (park_closed)
  );

  // ==========================================================================
  // Operation start
  // ==========================================================================
  // A load first orders itself against the root in its arrival cycle, so the
  // root is current for a decision two cycles later. Step 0 resolves the
  // order into the root value and the carried element.
  logic root_before_arrival;
  logic root_select_node_first;
  logic root_select_sibling_first;

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_root_arrival (
    .first        (root_element),
    .second       (arrival_element),
    .first_earlier(root_before_arrival)
  );

  assign root_select_node_first = start_insert ? fill_path[LEVELS-2] : level_minimum_node_first[0];
  assign root_select_sibling_first = start_insert ? fill_path[LEVELS-2] : level_minimum_sibling_first[0];

  assign enter_moving[0] = start_replace | start_insert;
  assign enter_write[0] = 1'b0;
  assign enter_insert[0] = start_insert;
  assign enter_carried[0] = start_insert ? arrival_element : park_oldest;
  assign enter_probe[0] = enter_carried[0];
  assign enter_passed[0] = root_element;
  assign enter_passed_first[0] = root_before_arrival;
  assign enter_node[0] = '0;
  assign enter_child[0] = '0;
  assign enter_child_node_first[0] = root_select_node_first;
  assign enter_child_sibling_first[0] = root_select_sibling_first;
  assign enter_child_select[0] = step_node_first[1];
  assign enter_path[0] = fill_path;
  assign enter_depth[0] = fill_level_q[DEPTH_BITS-1:0];

  // ==========================================================================
  // Level ports
  // ==========================================================================
  // Level l takes its path read from step l - 2, its sibling read from step
  // l - 1 and its write from step l + 1.
  for (genvar l = 0; l < LEVELS; l++) begin : g_ports
    if (l == 0) begin : g_root
      assign level_path_valid[l] = 1'b1;
      assign level_path_address[l] = '0;
      assign level_path_node_first[l] = 1'b0;
      assign level_path_sibling_first[l] = 1'b0;
      assign level_sibling_valid[l] = 1'b0;
      assign level_sibling_address[l] = '0;
    end else if (l == 1) begin : g_first
      assign level_path_valid[l] = 1'b1;
      assign level_path_address[l] = LEVELS'(root_select_node_first);
      assign level_path_node_first[l] = root_select_node_first;
      assign level_path_sibling_first[l] = root_select_sibling_first;
      assign level_sibling_valid[l] = step_sibling_valid[l-1];
      assign level_sibling_address[l] = step_sibling_address[l-1];
    end else begin : g_inner
      assign level_path_valid[l] = step_path_valid[l-2];
      assign level_path_address[l] = step_path_address[l-2];
      assign level_path_node_first[l] = step_path_node_first[l-2];
      assign level_path_sibling_first[l] = step_path_sibling_first[l-2];
      assign level_sibling_valid[l] = step_sibling_valid[l-1];
      assign level_sibling_address[l] = step_sibling_address[l-1];
    end

    if (l == LEVELS - 1) begin : g_leaf
      assign level_write_enable[l] = leaf_write_q;
      assign level_write_address[l] = leaf_node_q >> 1;
      assign level_write_data[l] = WORD_BITS'(leaf_value_q);
      assign level_write_node_first[l] = 1'b0;
      assign level_write_sibling_first[l] = 1'b0;
    end else begin : g_parent
      assign level_write_enable[l] = step_write_enable[l+1];
      assign level_write_address[l] = step_write_address[l+1];
      assign level_write_data[l] = step_write_data[l+1];
      assign level_write_node_first[l] = step_write_node_first[l+1];
      assign level_write_sibling_first[l] = step_write_sibling_first[l+1];
    end
  end

  // ==========================================================================
  // Outputs (stage 1)
  // ==========================================================================
  logic                  pop_valid_s1;
  logic [INDEX_BITS-1:0] pop_stream_s1;

  always_ff @(posedge control_clk) begin
    if (!reset_n_q || flush) begin
      pop_valid_s1 <= 1'b0;
    end else begin
      pop_valid_s1 <= pop_s0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (pop_s0) begin
      pop_stream_s1 <= pop_stream_s0;
    end
  end

  assign pop_valid = pop_valid_s1;
  assign pop_stream = pop_stream_s1;
  assign busy = clearing | (|step_active) | leaf_write_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge control_clk) disable iff (!rst_n)
    !(pop_valid_s1 && !phase_q));

  assert property (@(posedge control_clk) disable iff (!rst_n)
    !(reinsert_valid && phase_q));

  assert property (@(posedge control_clk) disable iff (!rst_n)
    !(start_insert && pop_enable));

endmodule
