// ============================================================================
// tge_heap_gate.sv : pop gate against the popped times in flight
// ============================================================================

module tge_heap_gate #(
  parameter int SLOTS = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,

  input  logic        slot_edge,
  input  logic        pop,
  input  logic [35:0] popped_time,

  input  logic [35:0] root_time,
  input  logic [35:0] park_time_next,
  output logic        root_closed,
  output logic        park_closed_q
);

  // Popped times of the last six slots
  logic [SLOTS-1:0] flight_valid_q;
  logic [35:0]      flight_time_q [SLOTS];

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      flight_valid_q <= '0;
    end else if (slot_edge) begin
      flight_valid_q <= {flight_valid_q[SLOTS-2:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_edge) begin
      flight_time_q[0] <= popped_time;
      for (int i = 1; i < SLOTS; i++) begin
        flight_time_q[i] <= flight_time_q[i-1];
      end
    end
  end

  // Closed when a key lies 2^33 to 2^35 ticks after a popped time
  logic [SLOTS-1:0] root_window;
  logic [SLOTS-1:0] park_window;

  for (genvar i = 0; i < SLOTS; i++) begin : g_window
    logic [35:0] root_distance;
    logic [35:0] park_distance;

    assign root_distance = root_time - flight_time_q[i];
    assign park_distance = park_time_next - flight_time_q[i];
    assign root_window[i] = flight_valid_q[i] & !root_distance[35] & (root_distance[34] | root_distance[33]);
    assign park_window[i] = flight_valid_q[i] & !park_distance[35] & (park_distance[34] | park_distance[33]);
  end

  assign root_closed = |root_window;

  // The park minimum is known a cycle before the decision
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      park_closed_q <= 1'b0;
    end else begin
      park_closed_q <= |park_window;
    end
  end

endmodule
