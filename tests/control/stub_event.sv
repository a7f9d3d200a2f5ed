// ============================================================================
// stub_event.sv : cycle-level event pipeline stand-in
// ============================================================================

module stub_event #(
  parameter int STREAMS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         pop_valid,
  input  logic [7:0]   pop_stream,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic [7:0]   issue_stream,

  output logic         range_valid,
  output logic         range_active,
  output logic [47:0]  range_time,

  output logic         push_valid,
  output logic [103:0] push_data,

  output logic         reinsert_valid,
  output logic         reinsert_load,
  output logic [7:0]   reinsert_stream,
  output logic [35:0]  reinsert_key,

  output logic         busy
);

  localparam int LAST_CYCLE   = 12;
  localparam int RANGE_CYCLE  = 4;
  localparam int PUSH_CYCLE   = 7;

  localparam logic [1:0] KIND_POP   = 2'd0;
  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_RANGE = 2'd2;

  // Stream state, written by the testbench
  logic        state_active   [STREAMS];
  logic [47:0] state_time     [STREAMS];
  logic [31:0] state_sequence [STREAMS];
  logic [15:0] state_gap      [STREAMS];

  // Stage k holds the event in its cycle k
  logic        stage_valid  [LAST_CYCLE+1];
  logic [1:0]  stage_kind   [LAST_CYCLE+1];
  logic [7:0]  stage_stream [LAST_CYCLE+1];

  logic rst_q;
  logic phase;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_comb begin
    stage_valid[1]  = pop_valid || issue_valid;
    stage_kind[1]   = pop_valid ? KIND_POP : issue_kind;
    stage_stream[1] = pop_valid ? pop_stream : issue_stream;
  end

  // Busy starts only in cycle 4, so that a lone pop shows idle cycles
  always_comb begin
    busy = 1'b0;
    for (int stage = 4; stage <= LAST_CYCLE; stage++) begin
      busy = busy || stage_valid[stage];
    end
  end

  always @(posedge clk) begin
    if (!rst_q || !rst_n) begin
      phase <= 1'b0;
      for (int stage = 2; stage <= LAST_CYCLE; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      phase <= !phase;

      if (pop_valid && issue_valid) begin
        $error("event stub: pop and issue in one cycle");
      end

      if ((pop_valid || issue_valid) && !phase) begin
        $error("event stub: event entered in a phase-0 cycle");
      end

      for (int stage = 2; stage <= LAST_CYCLE; stage++) begin
        stage_valid[stage]  <= stage_valid[stage-1];
        stage_kind[stage]   <= stage_kind[stage-1];
        stage_stream[stage] <= stage_stream[stage-1];
      end

      // State write-back of a popped stream
      if (stage_valid[LAST_CYCLE] && (stage_kind[LAST_CYCLE] == KIND_POP)) begin
        state_time[stage_stream[LAST_CYCLE]]     <= state_time[stage_stream[LAST_CYCLE]] + 48'(state_gap[stage_stream[LAST_CYCLE]]);
        state_sequence[stage_stream[LAST_CYCLE]] <= state_sequence[stage_stream[LAST_CYCLE]] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [7:0]  range_stream;
  logic [7:0]  push_stream;
  logic [7:0]  last_stream;
  logic [47:0] next_time;

  assign range_stream = stage_stream[RANGE_CYCLE];
  assign range_valid  = stage_valid[RANGE_CYCLE] && (stage_kind[RANGE_CYCLE] == KIND_RANGE);
  assign range_active = state_active[range_stream];
  assign range_time   = state_time[range_stream];

  assign push_stream = stage_stream[PUSH_CYCLE];
  assign push_valid  = stage_valid[PUSH_CYCLE] && (stage_kind[PUSH_CYCLE] == KIND_POP);
  assign push_data   = {2'b00, push_stream, state_sequence[push_stream], state_time[push_stream], 14'(push_stream) + 14'd64};

  assign last_stream     = stage_stream[LAST_CYCLE];
  assign next_time       = state_time[last_stream] + 48'(state_gap[last_stream]);
  assign reinsert_stream = last_stream;
  assign reinsert_load   = (stage_kind[LAST_CYCLE] == KIND_LOAD);
  assign reinsert_key    = reinsert_load ? state_time[last_stream][35:0] : next_time[35:0];
  assign reinsert_valid  = stage_valid[LAST_CYCLE]
                        && ((stage_kind[LAST_CYCLE] == KIND_POP) || ((stage_kind[LAST_CYCLE] == KIND_LOAD) && state_active[last_stream]));

endmodule
