// ============================================================================
// tge_event.sv : next-event pipeline
// ============================================================================

module tge_event #(
  parameter  int STREAMS    = 256,
  localparam int INDEX_BITS = $clog2(STREAMS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  scan_en,

  input  logic                  pop_valid,
  input  logic [INDEX_BITS-1:0] pop_stream,
  input  logic                  issue_valid,
  input  logic [1:0]            issue_kind,
  input  logic [INDEX_BITS-1:0] issue_stream,

  output logic                  range_valid,
  output logic                  range_active,
  output logic [47:0]           range_time,

  output logic                  push_valid,
  output logic [103:0]          push_data,

  output logic                  reinsert_valid,
  output logic                  reinsert_load,
  output logic [INDEX_BITS-1:0] reinsert_stream,
  output logic [35:0]           reinsert_key,

  output logic                  busy,

  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [2:0]            access_target,
  input  logic [7:0]            access_index,
  input  logic [127:0]          access_write_data,
  output logic                  access_done,
  output logic [127:0]          access_read_data
);

  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_RANGE = 2'd2;

  localparam logic [2:0] TARGET_STATE     = 3'd0;
  localparam logic [2:0] TARGET_TABLE     = 3'd1;
  localparam logic [2:0] TARGET_GENERATOR = 3'd4;

  localparam int STATE_ACTIVE_BIT = 124;
  localparam int KEPT_ACTIVE_BIT  = 28;

  localparam int PUSH_CYCLE         = 8;
  localparam int REINSERT_CYCLE     = 12;
  localparam int MAX_REINSERT_CYCLE = 15;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                  entry_valid;
  logic                  entry_load;
  logic                  entry_range;
  logic [INDEX_BITS-1:0] entry_stream;

  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;
  logic valid_s7;
  logic valid_s8;
  logic valid_s9;
  logic valid_s10;
  logic valid_s11;

  logic pop_s2;
  logic pop_s3;
  logic pop_s4;
  logic pop_s5;
  logic pop_s6;
  logic pop_s7;
  logic pop_s8;
  logic pop_s9;
  logic pop_s10;
  logic pop_s11;
  logic pop_s12;

  logic load_s2;
  logic load_s3;
  logic load_s4;
  logic load_s5;
  logic load_s6;
  logic load_s7;
  logic load_s8;
  logic load_s9;
  logic load_s10;
  logic load_s11;
  logic load_s12;

  logic range_s2;
  logic range_s3;
  logic occupied;

  logic [INDEX_BITS-1:0] stream_s2;
  logic [INDEX_BITS-1:0] stream_s3;
  logic [INDEX_BITS-1:0] stream_s4;
  logic [INDEX_BITS-1:0] stream_s5;
  logic [INDEX_BITS-1:0] stream_s6;
  logic [INDEX_BITS-1:0] stream_s7;
  logic [INDEX_BITS-1:0] stream_s8;
  logic [INDEX_BITS-1:0] stream_s9;
  logic [INDEX_BITS-1:0] stream_s10;
  logic [INDEX_BITS-1:0] stream_s11;
  logic [INDEX_BITS-1:0] stream_s12;

  // Time, sequence number and the fields that the event keeps. The kept
  // word is {spare, active, burst, length, off and gap profiles, rate}.
  logic [47:0] time_s3;
  logic [47:0] time_s4;
  logic [47:0] time_s5;
  logic [47:0] time_s6;
  logic [47:0] time_s7;
  logic [47:0] time_s8;
  logic [47:0] time_s9;
  logic [47:0] time_s10;
  logic [19:0] low_time_s11;
  logic        low_carry_s11;
  logic [27:0] high_time_s11;
  logic [10:0] high_gap_s11;

  logic [31:0] sequence_s3;
  logic [31:0] sequence_s4;
  logic [31:0] sequence_s5;
  logic [31:0] sequence_s6;
  logic [31:0] sequence_s7;
  logic [31:0] sequence_s8;
  logic [31:0] next_sequence_s9;
  logic [31:0] next_sequence_s10;
  logic [31:0] next_sequence_s11;

  logic [31:0] kept_s3;
  logic [31:0] kept_s4;
  logic [31:0] kept_s5;
  logic [31:0] kept_s6;
  logic [31:0] kept_s7;
  logic [31:0] kept_s8;
  logic [31:0] kept_s9;
  logic [31:0] kept_s10;
  logic [31:0] kept_s11;

  // Burst count
  logic [15:0] count_s3;
  logic [15:0] count_next_s4;
  logic [15:0] count_next_s5;
  logic [15:0] count_next_s6;
  logic [15:0] count_next_s7;
  logic [15:0] count_s8;
  logic [15:0] count_s9;
  logic [15:0] count_s10;
  logic [15:0] count_s11;
  logic        last_s4;
  logic        last_s5;
  logic        last_s6;
  logic        last_s7;

  // Table lookups
  logic [15:0] duration_fraction_s4;
  logic [15:0] length_fraction_s4;
  logic [15:0] burst_fraction_s4;

  // Descriptor and gap
  logic [13:0]  length_s8;
  logic [31:0]  duration_s8;
  logic [127:0] write_word_s12;
  logic [INDEX_BITS-1:0] reinsert_stream_s12;
  logic [35:0]  reinsert_key_s12;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic clock_flags;
  logic clock_s2;
  logic clock_s3;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;
  logic clock_s9;
  logic clock_s10;
  logic clock_s11;
  logic clock_s12;

  tge_clock_gate u_gate_flags (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(scan_en),
    .gated_clk  (clock_flags)
  );

  tge_clock_gate u_gate_s2 (
    .clk        (clk),
    .enable     (advance & entry_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_s2)
  );

  tge_clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (advance & valid_s2),
    .test_enable(scan_en),
    .gated_clk  (clock_s3)
  );

  tge_clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (advance & (pop_s3 | load_s3)),
    .test_enable(scan_en),
    .gated_clk  (clock_s4)
  );

  tge_clock_gate u_gate_s5 (
    .clk        (clk),
    .enable     (advance & (pop_s4 | load_s4)),
    .test_enable(scan_en),
    .gated_clk  (clock_s5)
  );

  tge_clock_gate u_gate_s6 (
    .clk        (clk),
    .enable     (advance & (pop_s5 | load_s5)),
    .test_enable(scan_en),
    .gated_clk  (clock_s6)
  );

  tge_clock_gate u_gate_s7 (
    .clk        (clk),
    .enable     (advance & (pop_s6 | load_s6)),
    .test_enable(scan_en),
    .gated_clk  (clock_s7)
  );

  tge_clock_gate u_gate_s8 (
    .clk        (clk),
    .enable     (advance & (pop_s7 | load_s7)),
    .test_enable(scan_en),
    .gated_clk  (clock_s8)
  );

  tge_clock_gate u_gate_s9 (
    .clk        (clk),
    .enable     (advance & (pop_s8 | load_s8)),
    .test_enable(scan_en),
    .gated_clk  (clock_s9)
  );

  tge_clock_gate u_gate_s10 (
    .clk        (clk),
    .enable     (advance & (pop_s9 | load_s9)),
    .test_enable(scan_en),
    .gated_clk  (clock_s10)
  );

  tge_clock_gate u_gate_s11 (
    .clk        (clk),
    .enable     (advance & (pop_s10 | load_s10)),
    .test_enable(scan_en),
    .gated_clk  (clock_s11)
  );

  tge_clock_gate u_gate_s12 (
    .clk        (clk),
    .enable     (advance & (pop_s11 | load_s11)),
    .test_enable(scan_en),
    .gated_clk  (clock_s12)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  logic       access_state;
  logic [2:0] access_table;
  logic [2:0] access_seed;

  assign access_state = access_valid && (access_target == TARGET_STATE);

  for (genvar unit = 0; unit < 3; unit++) begin : g_access_decode
    assign access_table[unit] = access_valid && (access_target == TARGET_TABLE + 3'(unit));
    assign access_seed[unit] = access_valid && access_write && (access_target == TARGET_GENERATOR + 3'(unit));
  end

  // --------------------------------------------------------------------------
  // Stage 1: entry and state read
  // --------------------------------------------------------------------------
  logic         clock_state;
  logic         state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic [127:0] state_write_data;
  logic [127:0] state_read_data;

  assign entry_load = issue_valid && (issue_kind == KIND_LOAD);
  assign entry_range = issue_valid && (issue_kind == KIND_RANGE);
  assign entry_valid = pop_valid | entry_load | entry_range;
  assign entry_stream = pop_valid ? pop_stream : issue_stream;

  // Reads come in odd cycles and the POP write in cycle 12, so the two
  // never meet on the single port.
  assign state_write = pop_s12;
  assign state_enable = access_state | entry_valid | state_write;

  always_comb begin
    if (access_state) begin
      state_address = access_index;
    end else if (state_write) begin
      state_address = 8'(stream_s12);
    end else begin
      state_address = 8'(entry_stream);
    end
  end

  assign state_write_data = access_state ? access_write_data : write_word_s12;

  tge_clock_gate u_gate_state (
    .clk        (clk),
    .enable     (access_state | (advance & (entry_valid | state_write))),
    .test_enable(scan_en),
    .gated_clk  (clock_state)
  );

  tge_sram #(
    .DEPTH(256),
    .WIDTH(128)
  ) u_state (
    .clk         (clock_state),
    .enable      (state_enable),
    .write_enable(access_state ? access_write : state_write),
    .address     (state_address),
    .write_data  (state_write_data),
    .read_data   (state_read_data)
  );

  always_ff @(posedge clock_s2) begin
    stream_s2 <= entry_stream;
  end

  // --------------------------------------------------------------------------
  // Event flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clock_flags) begin
    if (reset) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
      valid_s9 <= 1'b0;
      valid_s10 <= 1'b0;
      valid_s11 <= 1'b0;
      pop_s2 <= 1'b0;
      pop_s3 <= 1'b0;
      pop_s4 <= 1'b0;
      pop_s5 <= 1'b0;
      pop_s6 <= 1'b0;
      pop_s7 <= 1'b0;
      pop_s8 <= 1'b0;
      pop_s9 <= 1'b0;
      pop_s10 <= 1'b0;
      pop_s11 <= 1'b0;
      pop_s12 <= 1'b0;
      load_s2 <= 1'b0;
      load_s3 <= 1'b0;
      load_s4 <= 1'b0;
      load_s5 <= 1'b0;
      load_s6 <= 1'b0;
      load_s7 <= 1'b0;
      load_s8 <= 1'b0;
      load_s9 <= 1'b0;
      load_s10 <= 1'b0;
      load_s11 <= 1'b0;
      load_s12 <= 1'b0;
      range_s2 <= 1'b0;
      range_s3 <= 1'b0;
      occupied <= 1'b0;
    end else begin
      valid_s2 <= entry_valid;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
      valid_s9 <= valid_s8;
      valid_s10 <= valid_s9;
      valid_s11 <= valid_s10;
      pop_s2 <= pop_valid;
      pop_s3 <= pop_s2;
      pop_s4 <= pop_s3;
      pop_s5 <= pop_s4;
      pop_s6 <= pop_s5;
      pop_s7 <= pop_s6;
      pop_s8 <= pop_s7;
      pop_s9 <= pop_s8;
      pop_s10 <= pop_s9;
      pop_s11 <= pop_s10;
      pop_s12 <= pop_s11;
      load_s2 <= entry_load;
      load_s3 <= load_s2 & state_read_data[STATE_ACTIVE_BIT];
      load_s4 <= load_s3;
      load_s5 <= load_s4;
      load_s6 <= load_s5;
      load_s7 <= load_s6;
      load_s8 <= load_s7;
      load_s9 <= load_s8;
      load_s10 <= load_s9;
      load_s11 <= load_s10;
      load_s12 <= load_s11;
      range_s2 <= entry_range;
      range_s3 <= range_s2;
      occupied <= entry_valid | valid_s2 | valid_s3 | valid_s4 | valid_s5 | valid_s6 | valid_s7 | valid_s8 | valid_s9 | valid_s10 | valid_s11;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: state word registered
  // --------------------------------------------------------------------------
  always_ff @(posedge clock_s3) begin
    stream_s3 <= stream_s2;
    time_s3 <= state_read_data[47:0];
    sequence_s3 <= state_read_data[79:48];
    count_s3 <= state_read_data[123:108];
    kept_s3 <= {state_read_data[127:124], state_read_data[107:80]};
  end

  assign range_valid = range_s3;
  assign range_active = kept_s3[KEPT_ACTIVE_BIT];
  assign range_time = time_s3;

  // --------------------------------------------------------------------------
  // Stage 3: draw, decode, table addresses
  // --------------------------------------------------------------------------
  logic        last;
  logic [2:0]  duration_profile;
  logic [2:0]  length_profile;
  logic [2:0]  burst_profile;
  logic [2:0][95:0] seed_state;
  logic [2:0][31:0] uniform;
  logic [2:0][4:0]  segment;
  logic [2:0][15:0] fraction;
  logic [2:0][7:0]  table_address;

  assign last = (count_s3[15:1] == 15'd0);
  assign duration_profile = last ? kept_s3[21:19] : kept_s3[18:16];
  assign length_profile = kept_s3[24:22];
  assign burst_profile = kept_s3[27:25];

  tge_taus #(
    .SEED1(32'h0000_1234),
    .SEED2(32'h0000_5678),
    .SEED3(32'h0000_9ABC)
  ) u_taus0 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .step      (advance & pop_s2),
    .load      (access_seed[0]),
    .load_state(access_write_data[95:0]),
    .state     (seed_state[0]),
    .uniform   (uniform[0])
  );

  tge_taus #(
    .SEED1(32'h0000_2345),
    .SEED2(32'h0000_6789),
    .SEED3(32'h0000_ABCD)
  ) u_taus1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .step      (advance & pop_s2),
    .load      (access_seed[1]),
    .load_state(access_write_data[95:0]),
    .state     (seed_state[1]),
    .uniform   (uniform[1])
  );

  tge_taus #(
    .SEED1(32'h0000_3456),
    .SEED2(32'h0000_789A),
    .SEED3(32'h0000_BCDE)
  ) u_taus2 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .step      (advance & pop_s2),
    .load      (access_seed[2]),
    .load_state(access_write_data[95:0]),
    .state     (seed_state[2]),
    .uniform   (uniform[2])
  );

  for (genvar unit = 0; unit < 3; unit++) begin : g_decode
    tge_uniform_decode u_decode (
      .uniform (uniform[unit]),
      .segment (segment[unit]),
      .fraction(fraction[unit])
    );
  end

  assign table_address[0] = {duration_profile, segment[0]};
  assign table_address[1] = {length_profile, segment[1]};
  assign table_address[2] = {burst_profile, segment[2]};

  always_ff @(posedge clock_s4) begin
    stream_s4 <= stream_s3;
    time_s4 <= time_s3;
    sequence_s4 <= sequence_s3;
    kept_s4 <= kept_s3;
    count_next_s4 <= count_s3 - 16'd1;
    last_s4 <= last;
    duration_fraction_s4 <= fraction[0];
    length_fraction_s4 <= fraction[1];
    burst_fraction_s4 <= fraction[2];
  end

  // --------------------------------------------------------------------------
  // Stage 4: table reads
  // --------------------------------------------------------------------------
  logic [2:0]       clock_table;
  logic [2:0][63:0] table_read_data;

  for (genvar unit = 0; unit < 3; unit++) begin : g_table
    tge_clock_gate u_gate (
      .clk        (clk),
      .enable     (access_table[unit] | (advance & pop_s3)),
      .test_enable(scan_en),
      .gated_clk  (clock_table[unit])
    );

    tge_sram #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_table (
      .clk         (clock_table[unit]),
      .enable      (access_table[unit] | pop_s3),
      .write_enable(access_table[unit] & access_write),
      .address     (access_table[unit] ? access_index : table_address[unit]),
      .write_data  (access_write_data[63:0]),
      .read_data   (table_read_data[unit])
    );
  end

  always_ff @(posedge clock_s5) begin
    stream_s5 <= stream_s4;
    time_s5 <= time_s4;
    sequence_s5 <= sequence_s4;
    kept_s5 <= kept_s4;
    count_next_s5 <= count_next_s4;
    last_s5 <= last_s4;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 7: interpolation
  // --------------------------------------------------------------------------
  logic [31:0] duration_value;
  logic [13:0] length_value;
  logic [15:0] burst_value;
  logic        burst_zero;

  tge_interpolator #(
    .VALUE_BITS(32)
  ) u_duration (
    .clock_s5(clock_s5),
    .clock_s6(clock_s6),
    .clock_s7(clock_s7),
    .entry   (table_read_data[0]),
    .fraction(duration_fraction_s4),
    .value   (duration_value),
    .is_zero ()
  );

  tge_interpolator #(
    .VALUE_BITS(14)
  ) u_length (
    .clock_s5(clock_s5),
    .clock_s6(clock_s6),
    .clock_s7(clock_s7),
    .entry   (table_read_data[1]),
    .fraction(length_fraction_s4),
    .value   (length_value),
    .is_zero ()
  );

  tge_interpolator #(
    .VALUE_BITS(16)
  ) u_burst (
    .clock_s5(clock_s5),
    .clock_s6(clock_s6),
    .clock_s7(clock_s7),
    .entry   (table_read_data[2]),
    .fraction(burst_fraction_s4),
    .value   (burst_value),
    .is_zero (burst_zero)
  );

  always_ff @(posedge clock_s6) begin
    stream_s6 <= stream_s5;
    time_s6 <= time_s5;
    sequence_s6 <= sequence_s5;
    kept_s6 <= kept_s5;
    count_next_s6 <= count_next_s5;
    last_s6 <= last_s5;
  end

  always_ff @(posedge clock_s7) begin
    stream_s7 <= stream_s6;
    time_s7 <= time_s6;
    sequence_s7 <= sequence_s6;
    kept_s7 <= kept_s6;
    count_next_s7 <= count_next_s6;
    last_s7 <= last_s6;
  end

  // --------------------------------------------------------------------------
  // Stage 7: descriptor and new count
  // --------------------------------------------------------------------------
  logic [15:0] burst_count;

  assign burst_count = burst_zero ? 16'd1 : burst_value;

  always_ff @(posedge clock_s8) begin
    stream_s8 <= stream_s7;
    time_s8 <= time_s7;
    sequence_s8 <= sequence_s7;
    kept_s8 <= kept_s7;
    count_s8 <= last_s7 ? burst_count : count_next_s7;
    length_s8 <= length_value;
    duration_s8 <= duration_value;
  end

  assign push_valid = pop_s8;
  assign push_data = {10'(stream_s8), sequence_s8, time_s8, length_s8};

  // --------------------------------------------------------------------------
  // Stages 8 to 10: gap
  // --------------------------------------------------------------------------
  logic [30:0] gap;

  tge_gap_scaler u_gap (
    .clock_s9 (clock_s9),
    .clock_s10(clock_s10),
    .duration (duration_s8),
    .rate     (kept_s8[15:0]),
    .pop      (pop_s9),
    .gap      (gap)
  );

  always_ff @(posedge clock_s9) begin
    stream_s9 <= stream_s8;
    time_s9 <= time_s8;
    next_sequence_s9 <= sequence_s8 + 32'd1;
    kept_s9 <= kept_s8;
    count_s9 <= count_s8;
  end

  always_ff @(posedge clock_s10) begin
    stream_s10 <= stream_s9;
    time_s10 <= time_s9;
    next_sequence_s10 <= next_sequence_s9;
    kept_s10 <= kept_s9;
    count_s10 <= count_s9;
  end

  // --------------------------------------------------------------------------
  // Stages 10 and 11: new time
  // --------------------------------------------------------------------------
  // The 48-bit add is split at bit 20 so that the gap limits and the low
  // half share stage 10. A LOAD event has a zero gap and keeps its time.
  logic [19:0] low_time;
  logic [20:0] low_carries;
  logic [28:0] high_time;

  tge_adder #(
    .WIDTH(20)
  ) u_low_time (
    .a        (time_s10[19:0]),
    .b        (gap[19:0]),
    .sum      (low_time),
    .carries  (low_carries)
  );

  always_ff @(posedge clock_s11) begin
    stream_s11 <= stream_s10;
    low_time_s11 <= low_time;
    low_carry_s11 <= low_carries[20];
    high_time_s11 <= time_s10[47:20];
    high_gap_s11 <= gap[30:20];
    next_sequence_s11 <= next_sequence_s10;
    kept_s11 <= kept_s10;
    count_s11 <= count_s10;
  end

  // The carry from stage 10 enters through an extra low column that always
  // propagates.
  tge_adder #(
    .WIDTH(29)
  ) u_high_time (
    .a        ({high_time_s11, 1'b1}),
    .b        ({17'd0, high_gap_s11, low_carry_s11}),
    .sum      (high_time),
    .carries  ()
  );

  always_ff @(posedge clock_s12) begin
    stream_s12 <= stream_s11;
    write_word_s12 <= {kept_s11[31:28], count_s11, kept_s11[27:0], next_sequence_s11, high_time[28:1], low_time_s11};
  end

  // A copy of the stream and key for the heap, on a gate of its own so that
  // synthesis keeps it apart from the state word. It is placed beside the
  // parking buffer, whose order compares take it in the same cycle.
  logic clock_reinsert;

  tge_clock_gate u_gate_reinsert (
    .clk        (clk),
    .enable     (advance & (pop_s11 | load_s11)),
    .test_enable(scan_en),
    .gated_clk  (clock_reinsert)
  );

  always_ff @(posedge clock_reinsert) begin
    reinsert_stream_s12 <= stream_s11;
    reinsert_key_s12 <= {high_time[16:1], low_time_s11};
  end

  // --------------------------------------------------------------------------
  // Stage 12: state write and reinsertion
  // --------------------------------------------------------------------------
  assign reinsert_valid = pop_s12 | load_s12;
  assign reinsert_load = load_s12;
  assign reinsert_stream = reinsert_stream_s12;
  assign reinsert_key = reinsert_key_s12;

  // An event in cycle 1 is still at the inputs. The later cycles are
  // collected in a register to keep the output path short.
  assign busy = pop_valid | issue_valid | occupied;

  // --------------------------------------------------------------------------
  // Access port
  // --------------------------------------------------------------------------
  logic         access_pending;
  logic [2:0]   access_target_q;
  logic         clock_access;
  logic [127:0] access_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_pending <= access_valid;
      access_done <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_target_q <= access_target;
    end
  end

  always_comb begin
    case (access_target_q)
      3'd0:    access_word = state_read_data;
      3'd1:    access_word = 128'(table_read_data[0]);
      3'd2:    access_word = 128'(table_read_data[1]);
      3'd3:    access_word = 128'(table_read_data[2]);
      3'd4:    access_word = 128'(seed_state[0]);
      3'd5:    access_word = 128'(seed_state[1]);
      3'd6:    access_word = 128'(seed_state[2]);
      default: access_word = 128'd0;
    endcase
  end

  tge_clock_gate u_gate_access (
    .clk        (clk),
    .enable     (access_pending),
    .test_enable(scan_en),
    .gated_clk  (clock_access)
  );

  always_ff @(posedge clock_access) begin
    access_read_data <= access_word;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checked on the flag clock, which ticks once per advancing cycle. The
  // implications are written as plain expressions so that every simulator
  // of the project parses them.
  ap_single_entry: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !(pop_valid && issue_valid));

  ap_entry_per_slot: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !entry_valid || !$past(entry_valid));

  ap_push_every_pop: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !$past(pop_valid, PUSH_CYCLE - 1) || (push_valid && stream_s8 == $past(pop_stream, PUSH_CYCLE - 1)));

  ap_push_pop_only: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !push_valid || $past(pop_valid, PUSH_CYCLE - 1));

  // With the two checks above, a POP event reinserts in cycle 12.
  ap_reinsert_latency: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !$past(push_valid, REINSERT_CYCLE - PUSH_CYCLE) || (reinsert_valid && !reinsert_load && reinsert_stream == $past(stream_s8, REINSERT_CYCLE - PUSH_CYCLE)));

  ap_reinsert_source: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !reinsert_valid || reinsert_load || $past(push_valid, REINSERT_CYCLE - PUSH_CYCLE));

  ap_latency_bound: assert property (@(posedge clock_flags) disable iff (!rst_n)
    REINSERT_CYCLE <= MAX_REINSERT_CYCLE);

  ap_write_even: assert property (@(posedge clock_flags) disable iff (!rst_n)
    !state_write || (!entry_valid && $past(push_valid, REINSERT_CYCLE - PUSH_CYCLE)));

  ap_access_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !access_valid || !busy);

endmodule
