// ============================================================================
// stub_heap.sv : slot-level queue standing in for the heap
// ============================================================================

module stub_heap #(
  parameter int STREAMS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        clear_start,
  output logic        clearing,
  output logic        busy,

  input  logic        pop_enable,
  output logic        pop_valid,
  output logic [7:0]  pop_stream,

  input  logic        reinsert_valid,
  input  logic        reinsert_load,
  input  logic [7:0]  reinsert_stream,
  input  logic [35:0] reinsert_key
);

  localparam int CLEAR_CYCLES  = 128;
  localparam int INSERT_CYCLES = 3;

  logic        rst_q;
  logic        phase;
  int          clear_count;
  logic        queued        [STREAMS];
  logic [35:0] key           [STREAMS];
  logic        insert_valid  [INSERT_CYCLES];
  logic [7:0]  insert_stream [INSERT_CYCLES];
  logic [35:0] insert_key    [INSERT_CYCLES];
  logic        inserting;
  int          pops;
  int          loads;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The first two insert stages are left out of busy, so that the hand-over
  // from the event pipeline can show idle cycles.
  always_comb begin
    inserting = 1'b0;
    for (int stage = 2; stage < INSERT_CYCLES; stage++) begin
      inserting = inserting || insert_valid[stage];
    end
  end

  assign clearing = (clear_count != 0);
  assign busy     = clearing || inserting || pop_valid;

  // Earliest key, then lowest index
  function automatic int earliest();
    int best;
    best = -1;
    for (int index = 0; index < STREAMS; index++) begin
      if (queued[index]) begin
        if ((best < 0) || (key[index] < key[best])) begin
          best = index;
        end
      end
    end
    return best;
  endfunction

  function automatic int queue_size();
    int size;
    size = 0;
    for (int index = 0; index < STREAMS; index++) begin
      if (queued[index]) begin
        size++;
      end
    end
    return size;
  endfunction

  always @(posedge clk) begin
    if (!rst_q || !rst_n) begin
      phase       <= 1'b0;
      clear_count <= CLEAR_CYCLES;
      pop_valid   <= 1'b0;
      pops        <= 0;
      loads       <= 0;
      for (int stage = 0; stage < INSERT_CYCLES; stage++) begin
        insert_valid[stage] <= 1'b0;
      end
      for (int index = 0; index < STREAMS; index++) begin
        queued[index] <= 1'b0;
      end
    end else if (advance) begin
      int best;

      phase <= !phase;
      best  = earliest();

      if (clear_start) begin
        if (busy) begin
          $error("heap stub: clear started while busy");
        end
        clear_count <= CLEAR_CYCLES;
        for (int index = 0; index < STREAMS; index++) begin
          queued[index] <= 1'b0;
        end
      end else if (clearing) begin
        clear_count <= clear_count - 1;
      end

      // Pop in the phase-0 cycle, shown in the phase-1 cycle
      pop_valid <= 1'b0;
      if (!phase && pop_enable && !clearing && (best >= 0)) begin
        pop_valid    <= 1'b1;
        pop_stream   <= 8'(best);
        queued[best] <= 1'b0;
        pops         <= pops + 1;
      end

      if (reinsert_valid && clearing) begin
        $error("heap stub: reinsertion while clearing");
      end

      if (reinsert_valid && reinsert_load) begin
        loads <= loads + 1;
      end

      insert_valid[0]  <= reinsert_valid;
      insert_stream[0] <= reinsert_stream;
      insert_key[0]    <= reinsert_key;
      for (int stage = 1; stage < INSERT_CYCLES; stage++) begin
        insert_valid[stage]  <= insert_valid[stage-1];
        insert_stream[stage] <= insert_stream[stage-1];
        insert_key[stage]    <= insert_key[stage-1];
      end

      if (insert_valid[INSERT_CYCLES-1]) begin
        if (queued[insert_stream[INSERT_CYCLES-1]]) begin
          $error("heap stub: stream %0d inserted twice", insert_stream[INSERT_CYCLES-1]);
        end
        queued[insert_stream[INSERT_CYCLES-1]] <= 1'b1;
        key[insert_stream[INSERT_CYCLES-1]]    <= insert_key[INSERT_CYCLES-1];
      end
    end
  end

endmodule
