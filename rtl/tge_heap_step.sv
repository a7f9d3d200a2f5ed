// ============================================================================
// tge_heap_step.sv : one level step of a heap operation
// ============================================================================

module tge_heap_step #(
  parameter int STEP         = 0,
  parameter int LEVELS       = 8,
  parameter int INDEX_BITS   = 8,
  parameter int ELEMENT_BITS = INDEX_BITS + 37,
  parameter int DEPTH_BITS   = $clog2(LEVELS)
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    flush,

  input  logic                    enter_moving,
  input  logic                    enter_write,
  input  logic                    enter_insert,
  input  logic [ELEMENT_BITS-1:0] enter_carried,
  input  logic [ELEMENT_BITS-1:0] enter_probe,
  input  logic [ELEMENT_BITS-1:0] enter_passed,
  input  logic                    enter_passed_first,
  input  logic [LEVELS-1:0]       enter_node,
  input  logic [LEVELS-1:0]       enter_child,
  input  logic                    enter_child_node_first,
  input  logic                    enter_child_sibling_first,
  input  logic                    enter_child_select,
  input  logic [LEVELS-2:0]       enter_path,
  input  logic [DEPTH_BITS-1:0]   enter_depth,

  input  logic [ELEMENT_BITS:0]   child_word,
  input  logic                    child_minimum_node_first,
  input  logic                    child_minimum_sibling_first,
  input  logic                    child_writer_node_first,
  input  logic [ELEMENT_BITS:0]   sibling_word,
  input  logic [ELEMENT_BITS:0]   node_word,

  output logic                    next_moving,
  output logic                    next_write,
  output logic                    next_insert,
  output logic [ELEMENT_BITS-1:0] next_carried,
  output logic [ELEMENT_BITS-1:0] next_probe,
  output logic [ELEMENT_BITS-1:0] next_passed,
  output logic                    next_passed_first,
  output logic [ELEMENT_BITS-1:0] next_value,
  output logic [LEVELS-1:0]       next_node,
  output logic [LEVELS-1:0]       next_child,
  output logic                    next_child_node_first,
  output logic                    next_child_sibling_first,
  output logic                    next_child_select,
  output logic [LEVELS-2:0]       next_path,
  output logic [DEPTH_BITS-1:0]   next_depth,

  output logic                    path_read_valid,
  output logic [LEVELS-1:0]       path_read_address,
  output logic                    path_read_node_first,
  output logic                    path_read_sibling_first,
  output logic                    sibling_read_valid,
  output logic [LEVELS-1:0]       sibling_read_address,

  output logic                    write_enable,
  output logic [LEVELS-1:0]       write_address,
  output logic [ELEMENT_BITS:0]   write_data,
  output logic                    write_minimum_node_first,
  output logic                    write_minimum_sibling_first,
  output logic                    node_first,

  output logic                    active
);

  localparam bit HAS_PARENT = STEP > 0;
  localparam bit HAS_CHILD  = STEP < LEVELS - 1;
  localparam bit HAS_GRANDCHILD = STEP < LEVELS - 2;

  // Operation registers
  logic                    moving_q;
  logic                    write_q;
  logic                    insert_q;
  logic [ELEMENT_BITS-1:0] carried_q;
  logic [ELEMENT_BITS-1:0] probe_q;
  logic [ELEMENT_BITS-1:0] passed_q;
  logic                    passed_first_q;
  logic [LEVELS-1:0]       node_q;
  logic [LEVELS-1:0]       child_prefix_q;
  logic                    child_node_first_q;
  logic                    child_sibling_first_q;
  logic                    child_select_q;
  logic [LEVELS-1:0]       child_q;
  logic [LEVELS-2:0]       path_q;
  logic [DEPTH_BITS-1:0]   depth_q;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      moving_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      moving_q <= enter_moving;
      write_q <= enter_write;
    end
  end

  always_ff @(posedge clk) begin
    insert_q <= enter_insert;
    carried_q <= enter_carried;
    probe_q <= enter_probe;
    passed_q <= enter_passed;
    passed_first_q <= enter_passed_first;
    node_q <= enter_node;
    child_prefix_q <= enter_child;
    child_node_first_q <= enter_child_node_first;
    child_sibling_first_q <= enter_child_sibling_first;
    child_select_q <= enter_child_select;
    path_q <= enter_path;
    depth_q <= enter_depth;
  end

  // Child node
  // The last bit of the child index depends on a compare of the previous
  // cycle, so it is resolved here from its two values.
  assign child_q = {child_prefix_q[LEVELS-1:1], child_select_q ? child_node_first_q : child_sibling_first_q};

  // Elements of this step
  // The previous step hands over the child word and its compare unresolved,
  // so that no wide mux hangs on a compare fed by the macros.
  logic [ELEMENT_BITS-1:0] lower;
  logic [ELEMENT_BITS-1:0] upper;
  logic [ELEMENT_BITS-1:0] carried;
  logic [ELEMENT_BITS-1:0] probe;
  logic [ELEMENT_BITS-1:0] value;

  assign lower = passed_first_q ? passed_q : carried_q;
  assign upper = passed_first_q ? carried_q : passed_q;
  assign value = insert_q ? probe_q : lower;
  assign probe = insert_q ? lower : carried_q;
  assign carried = insert_q ? upper : carried_q;

  // Words read for this step
  logic [ELEMENT_BITS-1:0] child_element;
  logic [ELEMENT_BITS-1:0] sibling_element;

  if (HAS_CHILD) begin : g_child
    assign child_element = child_word[ELEMENT_BITS-1:0];
  end else begin : g_leaf
    assign child_element = '0;
  end

  if (HAS_PARENT) begin : g_sibling
    assign sibling_element = sibling_word[ELEMENT_BITS-1:0];
  end else begin : g_root
    assign sibling_element = '0;
  end

  // Compares
  // The three run in parallel so that the rewritten min-child bit is one
  // compare and a mux away from the macro outputs.
  logic child_before_carried;
  logic child_before_sibling;
  logic probe_before_sibling;

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_child_carried (
    .first        (child_element),
    .second       (carried),
    .first_earlier(child_before_carried)
  );

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_child_sibling (
    .first        (child_element),
    .second       (sibling_element),
    .first_earlier(child_before_sibling)
  );

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_probe_sibling (
    .first        (probe),
    .second       (sibling_element),
    .first_earlier(probe_before_sibling)
  );

  // Min-child bit of the parent
  // Both values of the bit are formed early and the compare picks one last.
  logic node_before_sibling;
  logic sibling_bit;
  logic write_bit;

  assign node_before_sibling = (!insert_q && child_before_carried) ? child_before_sibling : probe_before_sibling;
  assign sibling_bit = moving_q ? !node_q[0] : node_q[0];
  assign write_bit = node_before_sibling ? node_q[0] : sibling_bit;

  assign node_first = node_before_sibling;
  assign write_minimum_node_first = node_q[0];
  assign write_minimum_sibling_first = sibling_bit;

  // Parent write
  if (HAS_PARENT) begin : g_write
    assign write_enable = write_q;
    assign write_address = node_q >> 1;
    assign write_data = {write_bit, value};
  end else begin : g_no_write
    assign write_enable = 1'b0;
    assign write_address = '0;
    assign write_data = '0;
  end

  // Next step
  logic                    child_next;
  logic                    select_node_first;
  logic                    select_sibling_first;

  if (HAS_CHILD) begin : g_continue
    assign child_next = insert_q ? (depth_q > DEPTH_BITS'(STEP)) : child_before_carried;
  end else begin : g_stop
    assign child_next = 1'b0;
  end

  if (HAS_GRANDCHILD) begin : g_select
    assign select_node_first = insert_q ? path_q[LEVELS-3-STEP] : child_minimum_node_first;
    assign select_sibling_first = insert_q ? path_q[LEVELS-3-STEP] : child_minimum_sibling_first;
  end else begin : g_no_select
    assign select_node_first = 1'b0;
    assign select_sibling_first = 1'b0;
  end

  assign next_moving = moving_q & child_next;
  assign next_write = moving_q;
  assign next_insert = insert_q;
  assign next_carried = carried;
  assign next_probe = probe;
  assign next_passed = child_element;
  assign next_passed_first = child_before_carried;
  assign next_value = insert_q ? probe : (child_before_carried ? child_element : carried);
  assign next_node = child_q;
  assign next_child = {child_q[LEVELS-2:0], 1'b0};
  assign next_child_node_first = select_node_first;
  assign next_child_sibling_first = select_sibling_first;
  assign next_child_select = child_writer_node_first;
  assign next_path = path_q;
  assign next_depth = depth_q;

  // Reads for the following steps
  assign path_read_valid = moving_q & HAS_GRANDCHILD;
  assign path_read_address = {child_q[LEVELS-2:0], select_node_first};
  assign path_read_node_first = select_node_first;
  assign path_read_sibling_first = select_sibling_first;
  assign sibling_read_valid = moving_q & HAS_CHILD;
  assign sibling_read_address = child_q ^ LEVELS'(1);

  assign active = moving_q | write_q;

  // Heap order checks
  // A parent is written one cycle before its moving child, and its sibling
  // has already landed, so both children are final here.
  logic [ELEMENT_BITS-1:0] previous_element_q;
  logic [ELEMENT_BITS-1:0] node_element;
  logic                    node_before_parent;
  logic                    sibling_before_parent;
  logic                    node_before_sibling_check;
  logic                    children_present;

  always_ff @(posedge clk) begin
    previous_element_q <= node_word[ELEMENT_BITS-1:0];
  end

  assign node_element = !moving_q ? previous_element_q : ((!insert_q && child_before_carried) ? child_element : probe);
  assign children_present = node_element[ELEMENT_BITS-1] | sibling_element[ELEMENT_BITS-1];

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_check_node (
    .first        (node_element),
    .second       (value),
    .first_earlier(node_before_parent)
  );

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_check_sibling (
    .first        (sibling_element),
    .second       (value),
    .first_earlier(sibling_before_parent)
  );

  tge_heap_order #(
    .INDEX_BITS(INDEX_BITS)
  ) u_check_pair (
    .first        (node_element),
    .second       (sibling_element),
    .first_earlier(node_before_sibling_check)
  );

  if (HAS_PARENT) begin : g_checks
    assert property (@(posedge clk) disable iff (!reset_n)
      !(write_q && (node_before_parent || sibling_before_parent)));

    assert property (@(posedge clk) disable iff (!reset_n)
      !(write_q && children_present && (write_bit != (node_before_sibling_check ? node_q[0] : !node_q[0]))));
  end

endmodule
