// ============================================================================
// tge_output.sv : descriptor FIFO, output register and engine advance
// ============================================================================

module tge_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic [103:0] push_data,

  output logic         desc_valid,
  output logic [103:0] desc_data,
  input  logic         desc_ready,

  output logic [2:0]   advance
);

  localparam int DEPTH = 8;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Descriptor FIFO
  // --------------------------------------------------------------------------
  logic [103:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         output_valid;
  logic [103:0] output_data;
  logic         advance_fifo;
  logic         push;
  logic         load;
  logic         pop;

  assign push = push_valid && advance_fifo;
  assign load = !output_valid || desc_ready;
  assign pop  = load && (count != 4'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The live desc_ready decides the load, so a refused descriptor is never
  // passed over and an accepted one is never offered again.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= (count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      output_data <= entry[read_pointer];
    end
  end

  // Forced low as soon as the reset synchronizer asserts
  assign desc_valid = output_valid && rst_n;
  assign desc_data  = output_data;

  // --------------------------------------------------------------------------
  // Advance
  // --------------------------------------------------------------------------
  // Advance is registered, so the count seen in cycle t decides cycle t+1.
  // Pushes come only in phase-1 cycles, never in two consecutive advancing
  // cycles, so a push in cycle t+1 means none in t and count(t+1) <= count(t)
  // even without a pop. Room for that push needs only count(t) <= 7, and
  // advance falls only while all 8 entries are full. The count already holds
  // the pops of the live desc_ready, so no registered copy of it is needed.
  // With desc_ready held high the count never exceeds 1.
  logic advance_next;

  assign advance_next = (count != 4'(DEPTH));

  // Each copy drives its own clock gates, so synthesis must not merge them.
  // They reset to 1 so that the gated registers of every unit see the reset.
  logic advance_heap;
  logic advance_event;
  logic advance_control;

  (* keep *)
  always_ff @(posedge clk) begin
    advance_heap <= advance_next || !rst_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_event <= advance_next || !rst_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_control <= advance_next || !rst_q;
  end

  always_ff @(posedge clk) begin
    advance_fifo <= advance_next || !rst_q;
  end

  assign advance = {advance_control, advance_event, advance_heap};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  fifo_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_q)
    !(push && !pop && (count == 4'(DEPTH)))
  );

endmodule
