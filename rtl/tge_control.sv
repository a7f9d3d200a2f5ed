// ============================================================================
// tge_control.sv : run control, start sequence and engine status
// ============================================================================

module tge_control #(
  parameter int STREAMS = 256
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       scan_en,

  input  logic                       control_write_valid,
  input  logic [31:0]                control_write_data,
  input  logic                       state_written,
  input  logic                       access_open,

  output logic                       heap_clear_start,
  input  logic                       heap_clearing,
  input  logic                       heap_busy,
  input  logic                       event_busy,
  output logic                       pop_enable,

  output logic                       issue_valid,
  output logic [1:0]                 issue_kind,
  output logic [$clog2(STREAMS)-1:0] issue_stream,

  input  logic                       range_valid,
  input  logic                       range_active,
  input  logic [47:0]                range_time,

  output logic [7:0]                 status,
  output logic                       stopped
);

  localparam int                    INDEX_BITS   = $clog2(STREAMS);
  localparam logic [INDEX_BITS-1:0] LAST_STREAM  = INDEX_BITS'(STREAMS - 1);
  localparam logic [1:0]            KIND_LOAD    = 2'd1;
  localparam logic [1:0]            KIND_RANGE   = 2'd2;
  localparam logic [2:0]            QUIET_CYCLES = 3'd4;

  typedef enum logic [3:0] {
    STOPPED,
    CLEAR_RISE,
    CLEAR_FALL,
    RANGE_ISSUE,
    RANGE_WAIT,
    LOAD_ISSUE,
    SETTLE,
    RESUME,
    RUNNING,
    DRAIN
  } state_t;

  state_t state;
  logic   phase;
  logic   run;
  logic   range_refused;
  logic   stale;
  logic   clear_needed;
  logic   range_done;
  logic   range_refused_now;
  logic   quiet_done;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Sequencer clock
  // --------------------------------------------------------------------------
  // The sequencer counts advancing cycles only, so that it stays in step with
  // the heap and the event pipeline. The gate stays open in reset because the
  // sequencer resets synchronously.
  logic gate_enable;
  logic sequence_clk;

  assign gate_enable = advance || !rst_q;

  tge_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer events seen by the ungated registers
  // --------------------------------------------------------------------------
  logic clear_request;
  logic clear_issue;
  logic range_begin;
  logic refuse;
  logic load_done;

  // A ring access that started while the engine was stopped holds the
  // sequencer in STOPPED until it is complete and a state write has marked the
  // queue stale, so that no start meets it on a macro.
  logic stopped_free;

  assign stopped_free  = (state == STOPPED) && !access_open;
  assign clear_request = stopped_free && run && stale && !heap_clearing && clear_needed;

  // Each event is qualified by advance, so it lasts exactly one clk cycle
  assign clear_issue = advance && clear_request;
  assign refuse      = advance && (state == RANGE_WAIT) && range_done && range_refused_now;
  assign load_done   = advance && (state == SETTLE) && quiet_done;

  assign range_begin = (stopped_free && run && stale && !heap_clearing && !clear_needed)
                    || ((state == CLEAR_FALL) && !heap_clearing);

  // --------------------------------------------------------------------------
  // Control register and queue state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      run           <= 1'b0;
      range_refused <= 1'b0;
    end else begin
      if (control_write_valid) begin
        run <= control_write_data[0];
      end

      if (control_write_valid && control_write_data[8]) begin
        range_refused <= 1'b0;
      end

      if (refuse) begin
        run           <= 1'b0;
        range_refused <= 1'b1;
      end
    end
  end

  // The heap clears itself after rst_n, so only a state write calls for
  // another clear.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stale        <= 1'b1;
      clear_needed <= 1'b0;
    end else if (state_written) begin
      stale        <= 1'b1;
      clear_needed <= 1'b1;
    end else begin
      if (clear_issue) begin
        clear_needed <= 1'b0;
      end

      if (load_done) begin
        stale <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start and stop sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge sequence_clk) begin
    if (!rst_q) begin
      state            <= STOPPED;
      phase            <= 1'b0;
      heap_clear_start <= 1'b0;
      pop_enable       <= 1'b0;
      issue_valid      <= 1'b0;
      issue_kind       <= KIND_RANGE;
      issue_stream     <= '0;
    end else begin
      phase            <= !phase;
      heap_clear_start <= 1'b0;

      case (state)
        STOPPED: begin
          if (access_open) begin
            state <= STOPPED;
          end else if (run && !stale) begin
            state <= RESUME;
          end else if (run && heap_clearing) begin
            state <= CLEAR_FALL;
          end else if (clear_request) begin
            heap_clear_start <= 1'b1;
            state            <= CLEAR_RISE;
          end
        end

        CLEAR_RISE: begin
          if (heap_clearing) begin
            state <= CLEAR_FALL;
          end
        end

        CLEAR_FALL: begin
          if (!heap_clearing) begin
            state <= RANGE_ISSUE;
          end
        end

        RANGE_WAIT: begin
          if (range_done && range_refused_now) begin
            state <= DRAIN;
          end else if (range_done) begin
            state        <= LOAD_ISSUE;
            issue_kind   <= KIND_LOAD;
            issue_stream <= '0;
          end
        end

        // One event per slot, shown in the phase-1 cycle
        RANGE_ISSUE,
        LOAD_ISSUE: begin
          if (issue_valid) begin
            issue_valid  <= 1'b0;
            issue_stream <= issue_stream + 1'b1;
            if ((issue_stream == LAST_STREAM) && (state == RANGE_ISSUE)) begin
              state <= RANGE_WAIT;
            end else if (issue_stream == LAST_STREAM) begin
              state <= SETTLE;
            end
          end else if (!phase) begin
            issue_valid <= 1'b1;
          end
        end

        SETTLE: begin
          if (quiet_done && run) begin
            state <= RESUME;
          end else if (quiet_done) begin
            state <= STOPPED;
          end
        end

        // A state write that raced the start sends it back for a reload
        RESUME: begin
          if (!run || stale) begin
            state <= STOPPED;
          end else if (phase) begin
            pop_enable <= 1'b1;
            state      <= RUNNING;
          end
        end

        RUNNING: begin
          if (!run && phase) begin
            pop_enable <= 1'b0;
            state      <= DRAIN;
          end
        end

        DRAIN: begin
          if (quiet_done) begin
            state <= STOPPED;
          end
        end

        default: begin
          state <= STOPPED;
        end
      endcase

      if (range_begin) begin
        state        <= RANGE_ISSUE;
        issue_kind   <= KIND_RANGE;
        issue_stream <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quiet window
  // --------------------------------------------------------------------------
  // A pop shows busy in the event pipeline and an event in the heap only a
  // cycle or two after it leaves the other unit. Both busy flags must stay low
  // for four advancing cycles before the queue counts as settled.
  logic [2:0] quiet;

  assign quiet_done = (quiet == QUIET_CYCLES);

  always_ff @(posedge sequence_clk) begin
    if (!rst_q) begin
      quiet <= '0;
    end else if ((state != SETTLE) && (state != DRAIN)) begin
      quiet <= '0;
    end else if (event_busy || heap_busy) begin
      quiet <= '0;
    end else if (!quiet_done) begin
      quiet <= quiet + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Time range check
  // --------------------------------------------------------------------------
  // Offsets are taken from the first active stream. An offset outside 35 bits
  // already refuses, so the minimum and maximum need only 35 bits.
  logic [INDEX_BITS-1:0] result_count;
  logic                  have_reference;
  logic [47:0]           reference_time;
  logic [47:0]           offset_base;
  logic [47:0]           offset_full;
  logic                  offset_valid;
  logic                  offset_last;
  logic                  offset_wide;
  logic [34:0]           offset;
  logic [34:0]           offset_min;
  logic [34:0]           offset_max;
  logic                  range_wide;
  logic [35:0]           spread;

  assign offset_base = have_reference ? reference_time : range_time;
  assign offset_full = range_time - offset_base;

  always_ff @(posedge sequence_clk) begin
    if (!rst_q) begin
      offset_valid <= 1'b0;
      offset_last  <= 1'b0;
      range_done   <= 1'b0;
    end else if (range_begin) begin
      result_count   <= '0;
      have_reference <= 1'b0;
      offset_valid   <= 1'b0;
      offset_last    <= 1'b0;
      offset_min     <= '0;
      offset_max     <= '0;
      range_wide     <= 1'b0;
      range_done     <= 1'b0;
    end else begin
      offset_valid <= range_valid && range_active;
      offset_last  <= range_valid && (result_count == LAST_STREAM);

      if (range_valid) begin
        result_count <= result_count + 1'b1;
        offset       <= offset_full[34:0];
        offset_wide  <= !((&offset_full[47:34]) || !(|offset_full[47:34]));
      end

      if (range_valid && range_active && !have_reference) begin
        have_reference <= 1'b1;
        reference_time <= range_time;
      end

      if (offset_valid) begin
        if (offset_wide) begin
          range_wide <= 1'b1;
        end

        if ($signed(offset) < $signed(offset_min)) begin
          offset_min <= offset;
        end

        if ($signed(offset) > $signed(offset_max)) begin
          offset_max <= offset;
        end
      end

      if (offset_last) begin
        range_done <= 1'b1;
      end
    end
  end

  assign spread            = {offset_max[34], offset_max} - {offset_min[34], offset_min};
  assign range_refused_now = range_wide || (spread[35:34] != 2'b00);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic starting;

  assign starting = (state == CLEAR_RISE)
                 || (state == CLEAR_FALL)
                 || (state == RANGE_ISSUE)
                 || (state == RANGE_WAIT)
                 || (state == LOAD_ISSUE)
                 || (state == SETTLE)
                 || (state == RESUME);

  assign stopped = (state == STOPPED);
  assign status  = {range_refused, 1'b0, starting, heap_clearing, stale, stopped, pop_enable, run};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  issue_in_phase_one : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_q)
    !issue_valid || (phase && !pop_enable)
  );

endmodule
