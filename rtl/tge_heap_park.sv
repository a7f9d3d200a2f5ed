// ============================================================================
// tge_heap_park.sv : parking buffer for returning streams
// ============================================================================

// Capacity
// A stream that returns in the decision cycle of slot k was popped in slot
// k - 6, and every pop of a slot that finds the buffer occupied takes one
// entry out (the popped entry, or the oldest one that replaces the root).
// Let j be the last slot after which the buffer was empty. Entries that
// arrive in slots j + 1 to k come from pops in slots j - 5 to k - 6, and every
// pop in slots j + 2 to k removes one, so at most the pops of the seven slots
// j - 5 to j + 1 remain, seven entries. A load parks only when the heap holds
// 255 streams, which leaves one entry for the 256th stream, and loads happen
// with nothing in flight. Arrivals take a free entry before the removal of the
// same edge, and seven entries or fewer leave one of eight free.

module tge_heap_park #(
  parameter int ENTRIES      = 8,
  parameter int INDEX_BITS   = 8,
  parameter int ELEMENT_BITS = INDEX_BITS + 37
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    flush,

  input  logic                    arrival_valid,
  input  logic [ELEMENT_BITS-1:0] arrival_element,
  input  logic                    remove_minimum,
  input  logic                    remove_oldest,

  output logic [ELEMENT_BITS-1:0] minimum_next,
  output logic [ELEMENT_BITS-1:0] minimum_q,
  output logic [ELEMENT_BITS-1:0] oldest_q
);

  // Entries
  logic [ENTRIES-1:0]      valid_q;
  logic [ELEMENT_BITS-2:0] entry_q [ENTRIES];

  // Order matrices, entry i against entry j for i < j
  logic [ENTRIES-1:0] earlier_q [ENTRIES];
  logic [ENTRIES-1:0] older_q [ENTRIES];

  logic [ENTRIES-1:0] minimum_select_q;
  logic [ENTRIES-1:0] oldest_select_q;

  // Free entry
  logic [ENTRIES-1:0] free_select;

  always_comb begin
    free_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_select = '0;
        free_select[i] = 1'b1;
      end
    end
  end

  // Arrival against every entry
  logic [ENTRIES-1:0] arrival_earlier;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_arrival
    tge_heap_order #(
      .INDEX_BITS(INDEX_BITS)
    ) u_order (
      .first        (arrival_element),
      .second       ({1'b1, entry_q[i]}),
      .first_earlier(arrival_earlier[i])
    );
  end

  // Entry update
  logic [ENTRIES-1:0] take;
  logic [ENTRIES-1:0] remove;

  assign take = arrival_valid ? free_select : '0;
  assign remove = (remove_minimum ? minimum_select_q : '0) | (remove_oldest ? oldest_select_q : '0);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= take | (valid_q & ~remove);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (take[i]) begin
        entry_q[i] <= arrival_element[ELEMENT_BITS-2:0];
      end
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i && take[i]) begin
          earlier_q[i][j] <= arrival_earlier[j];
          older_q[i][j] <= 1'b0;
        end else if (j > i && take[j]) begin
          earlier_q[i][j] <= !arrival_earlier[i];
          older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  // Minimum and oldest entry
  logic [ENTRIES-1:0] minimum_select;
  logic [ENTRIES-1:0] oldest_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      minimum_select[i] = valid_q[i];
      oldest_select[i] = valid_q[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          minimum_select[i] = minimum_select[i] & (!valid_q[j] | earlier_q[i][j]);
          oldest_select[i] = oldest_select[i] & (!valid_q[j] | older_q[i][j]);
        end else if (j < i) begin
          minimum_select[i] = minimum_select[i] & (!valid_q[j] | !earlier_q[j][i]);
          oldest_select[i] = oldest_select[i] & (!valid_q[j] | !older_q[j][i]);
        end
      end
    end
  end

  logic [ELEMENT_BITS-1:0] oldest_next;

  always_comb begin
    minimum_next = '0;
    oldest_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      minimum_next = minimum_next | (minimum_select[i] ? {1'b1, entry_q[i]} : '0);
      oldest_next = oldest_next | (oldest_select[i] ? {1'b1, entry_q[i]} : '0);
    end
  end

  // Registered for the decision cycle
  // Entries change only on decision edges, so the value registered in the
  // cycle before a decision is current.
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      minimum_q <= '0;
      oldest_q <= '0;
      minimum_select_q <= '0;
      oldest_select_q <= '0;
    end else begin
      minimum_q <= minimum_next;
      oldest_q <= oldest_next;
      minimum_select_q <= minimum_select;
      oldest_select_q <= oldest_select;
    end
  end

  // Capacity check
  assert property (@(posedge clk) disable iff (!reset_n)
    !(arrival_valid && (&valid_q)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !((remove & ~valid_q) != '0));

endmodule
