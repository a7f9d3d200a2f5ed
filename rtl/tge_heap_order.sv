// ============================================================================
// tge_heap_order.sv : queue order of two heap elements
// ============================================================================

module tge_heap_order #(
  parameter int INDEX_BITS   = 8,
  parameter int ELEMENT_BITS = INDEX_BITS + 37
) (
  input  logic [ELEMENT_BITS-1:0] first,
  input  logic [ELEMENT_BITS-1:0] second,
  output logic                    first_earlier
);

  // Element fields
  logic                  first_valid;
  logic                  second_valid;
  logic [INDEX_BITS-1:0] first_stream;
  logic [INDEX_BITS-1:0] second_stream;
  logic [35:0]           first_time;
  logic [35:0]           second_time;

  assign first_valid = first[ELEMENT_BITS-1];
  assign second_valid = second[ELEMENT_BITS-1];
  assign first_stream = first[ELEMENT_BITS-2:36];
  assign second_stream = second[ELEMENT_BITS-2:36];
  assign first_time = first[35:0];
  assign second_time = second[35:0];

  // Serial-number time order, then stream index
  // One magnitude compare of the low 35 time bits and the stream gives the
  // order when the top time bits agree, and its inverse when they differ.
  // This matches the subtraction except at a distance of exactly 2^35, where
  // the serial order is undefined and the pop gate keeps keys apart.
  logic [INDEX_BITS+34:0] first_low;
  logic [INDEX_BITS+34:0] second_low;
  logic                   low_less;
  logic                   time_before;

  assign first_low = {first_time[34:0], first_stream};
  assign second_low = {second_time[34:0], second_stream};
  assign low_less = first_low < second_low;
  assign time_before = low_less ^ first_time[35] ^ second_time[35];

  // An empty element follows every valid one
  assign first_earlier = first_valid & (!second_valid | time_before);

endmodule
