// ============================================================================
// tge_model.sv : reference model of the traffic engine
// ============================================================================

package tge_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAMS      = 256;
  localparam int TABLES       = 3;
  localparam int ENTRIES      = 256;
  localparam int RETURN_SLOTS = 7;
  localparam int HEADER_SPACE = 8;

  localparam bit [3:0] CMD_NOP           = 4'h0;
  localparam bit [3:0] CMD_CONTROL_WRITE = 4'h1;
  localparam bit [3:0] CMD_STATUS_READ   = 4'h2;
  localparam bit [3:0] CMD_SEED_WRITE    = 4'h3;
  localparam bit [3:0] CMD_SEED_READ     = 4'h4;
  localparam bit [3:0] CMD_TABLE_WRITE   = 4'h5;
  localparam bit [3:0] CMD_TABLE_READ    = 4'h6;
  localparam bit [3:0] CMD_STATE_WRITE   = 4'h7;
  localparam bit [3:0] CMD_STATE_READ    = 4'h8;
  localparam bit [3:0] CMD_READBACK      = 4'h9;

  localparam int STATUS_RUN            = 0;
  localparam int STATUS_RUNNING        = 1;
  localparam int STATUS_STOPPED        = 2;
  localparam int STATUS_STALE          = 3;
  localparam int STATUS_CLEARING       = 4;
  localparam int STATUS_STARTING       = 5;
  localparam int STATUS_RANGE_REFUSED  = 8;
  localparam int STATUS_ACCESS_DROPPED = 9;
  localparam int STATUS_OVERRUN        = 10;

  localparam longint unsigned GAP_MAX    = 64'd1 << 30;
  localparam longint unsigned GAP_MIN    = 64'd15;
  localparam longint unsigned RANGE_SPAN = 64'd1 << 34;

  // Engine mode as the host knows it. Only STOPPED allows table, seed and
  // state accesses. RESTARTING is a stop or a refusal that run = 1 met
  // before stopped was reported, so the engine starts again once stopped.
  typedef enum int {
    MODE_STOPPED,
    MODE_STARTING,
    MODE_RUNNING,
    MODE_STOPPING,
    MODE_REFUSING,
    MODE_RESTARTING
  } tge_mode_e;

  typedef struct {
    int unsigned     stream;
    bit [31:0]       sequence_number;
    bit [47:0]       departure;
    bit [13:0]       length;
    longint          slot;
  } tge_descriptor_t;

  typedef struct {
    int unsigned     stream;
    bit [35:0]       popped_key;
    longint          return_slot;
  } tge_flight_t;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic int command_words(bit [3:0] command);
    case (command)
      CMD_CONTROL_WRITE: return 2;
      CMD_SEED_WRITE:    return 4;
      CMD_TABLE_WRITE:   return 3;
      CMD_STATE_WRITE:   return 5;
      CMD_READBACK:      return 6;
      default:           return 1;
    endcase
  endfunction

  function automatic bit [31:0] make_header(bit [3:0] hop, bit [3:0] command, bit [15:0] address, bit [7:0] reserved = 8'h00);
    return {hop, command, reserved, address};
  endfunction

  function automatic bit [103:0] pack_descriptor(tge_descriptor_t descriptor);
    return {10'(descriptor.stream), descriptor.sequence_number, descriptor.departure, descriptor.length};
  endfunction

  function automatic bit [127:0] make_state(bit [47:0] departure, bit [31:0] sequence_number, bit [15:0] rate,
                                            bit [2:0] gap_profile, bit [2:0] off_profile, bit [2:0] length_profile,
                                            bit [2:0] burst_profile, bit [15:0] count, bit active, bit [2:0] unused = 3'b000);
    return {unused, active, count, burst_profile, length_profile, off_profile, gap_profile, rate, sequence_number, departure};
  endfunction

  function automatic bit [63:0] make_entry(bit [31:0] base, bit [23:0] slope, bit [4:0] shift, bit [2:0] unused = 3'b000);
    return {unused, shift, slope, base};
  endfunction

  function automatic bit is_active(bit [127:0] state);
    return state[124];
  endfunction

  // ==========================================================================
  // Next-event arithmetic
  // ==========================================================================

  // Uniform decode
  function automatic void decode_uniform(input bit [31:0] uniform, output bit [4:0] segment, output bit [15:0] fraction);
    int zeros;
    int leading;
    bit [1:0] pair;
    zeros = 0;
    while (zeros < 7 && !uniform[31 - zeros]) zeros++;
    if (zeros < 7) begin
      leading  = 31 - zeros;
      pair     = {uniform[leading - 1], uniform[leading - 2]};
      fraction = uniform[leading - 3 -: 16];
    end
    else begin
      pair     = uniform[24:23];
      fraction = uniform[22:7];
    end
    segment = {3'(zeros), pair};
  endfunction

  // Segment interpolation
  function automatic bit [31:0] interpolate(bit [63:0] entry, bit [15:0] fraction);
    bit [39:0] product;
    bit [40:0] sum;
    product = 40'(entry[55:32]) * 40'(fraction);
    product = product >> entry[60:56];
    sum     = 41'(entry[31:0]) + 41'(product);
    if (sum > 41'h0_FFFF_FFFF) return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  // Duration scaling
  function automatic bit [31:0] scale_gap(bit [31:0] duration, bit [15:0] rate);
    bit [48:0] product;
    bit [32:0] gap;
    product = 49'(duration) * 49'(rate) + 49'h8000;
    gap     = 33'(product >> 16);
    if (gap > 33'(GAP_MAX)) gap = 33'(GAP_MAX);
    if (gap < 33'(GAP_MIN)) gap = 33'(GAP_MIN);
    return gap[31:0];
  endfunction

  // Burst count limits
  function automatic bit [15:0] limit_count(bit [31:0] burst);
    if (burst == 0) return 16'd1;
    if (burst > 32'd65535) return 16'hFFFF;
    return burst[15:0];
  endfunction

  // Queue order: serial-number comparison of 36-bit keys, then index
  function automatic bit key_earlier(bit [35:0] key_a, int unsigned index_a, bit [35:0] key_b, int unsigned index_b);
    bit [35:0] difference;
    if (key_a == key_b) return index_a < index_b;
    difference = key_a - key_b;
    return difference[35];
  endfunction

  // Pop gate: a key 2^33 or more after a popped time closes the slot
  function automatic bit gate_closes(bit [35:0] key, bit [35:0] popped_key);
    bit [35:0] difference;
    difference = key - popped_key;
    return difference >= (36'd1 << 33) && difference < (36'd1 << 35);
  endfunction

  // ==========================================================================
  // Uniform generator
  // ==========================================================================

  class tge_generator;
    bit [31:0] s1;
    bit [31:0] s2;
    bit [31:0] s3;

    function new(int number = 0);
      set_default(number);
    endfunction

    function void set_default(int number);
      s1 = 32'h0000_1234 + 32'(number) * 32'h1111;
      s2 = 32'h0000_5678 + 32'(number) * 32'h1111;
      s3 = 32'h0000_9ABC + 32'(number) * 32'h1111;
    endfunction

    function bit [31:0] draw();
      s1 = ((s1 & 32'hFFFF_FFFE) << 12) ^ (((s1 << 13) ^ s1) >> 19);
      s2 = ((s2 & 32'hFFFF_FFF8) << 4) ^ (((s2 << 2) ^ s2) >> 25);
      s3 = ((s3 & 32'hFFFF_FFF0) << 17) ^ (((s3 << 3) ^ s3) >> 11);
      return s1 ^ s2 ^ s3;
    endfunction
  endclass

  // ==========================================================================
  // Engine
  // ==========================================================================

  class tge_engine_model;

    // Stores. The macros are not reset, so the host must write every word
    // before it is read or used.
    bit [127:0]   state [STREAMS];
    bit [63:0]    table_entry [TABLES][ENTRIES];
    bit           state_written [STREAMS];
    bit           entry_written [TABLES][ENTRIES];
    tge_generator generator [TABLES];
    bit           states_known;

    // Control and status
    bit           run;
    bit           stale;
    bit           range_refused;
    bit           access_dropped;
    bit           overrun;
    tge_mode_e    mode;
    bit           settled;

    // Queue
    bit           queued [STREAMS];
    tge_flight_t  flight [$];
    longint       slot;
    longint       pops;
    int           starts;
    int           segment_hits [TABLES][32];

    // Read-back register, with a mask of the bits that can be predicted
    bit           readback_valid;
    bit [3:0]     readback_command;
    bit [15:0]    readback_address;
    bit [31:0]    readback_data [4];
    bit [31:0]    readback_mask [4];

    // First host sequencing error, empty when none
    string        violation;

    // Access awaiting its outcome
    bit           access_unsettled;
    bit           unsettled_read;
    bit [31:0]    unsettled_packet [$];

    function new();
      foreach (generator[g]) generator[g] = new(g);
      foreach (state[i]) state[i] = '0;
      foreach (table_entry[t, e]) table_entry[t][e] = '0;
      foreach (state_written[i]) state_written[i] = 1'b0;
      foreach (entry_written[t, e]) entry_written[t][e] = 1'b0;
      states_known = 1'b1;
      violation    = "";
      starts       = 0;
      foreach (segment_hits[g, s]) segment_hits[g][s] = 0;
      core_reset();
      settled = 1'b1;
    endfunction

    function tge_engine_model clone();
      tge_engine_model copy;
      copy = new();
      copy.state          = state;
      copy.table_entry    = table_entry;
      copy.state_written  = state_written;
      copy.entry_written  = entry_written;
      foreach (generator[g]) begin
        copy.generator[g].s1 = generator[g].s1;
        copy.generator[g].s2 = generator[g].s2;
        copy.generator[g].s3 = generator[g].s3;
      end
      copy.states_known     = states_known;
      copy.run              = run;
      copy.stale            = stale;
      copy.range_refused    = range_refused;
      copy.access_dropped   = access_dropped;
      copy.overrun          = overrun;
      copy.mode             = mode;
      copy.settled          = settled;
      copy.queued           = queued;
      copy.flight           = flight;
      copy.slot             = slot;
      copy.pops             = pops;
      copy.starts           = starts;
      copy.segment_hits     = segment_hits;
      copy.access_unsettled = access_unsettled;
      copy.unsettled_read   = unsettled_read;
      copy.unsettled_packet = unsettled_packet;
      copy.readback_valid   = readback_valid;
      copy.readback_command = readback_command;
      copy.readback_address = readback_address;
      copy.readback_data    = readback_data;
      copy.readback_mask    = readback_mask;
      copy.violation        = violation;
      return copy;
    endfunction

    function void note_violation(string text);
      if (violation == "") violation = text;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Tables and state words are kept
    function void core_reset();
      foreach (generator[g]) generator[g].set_default(g);
      run            = 1'b0;
      stale          = 1'b1;
      range_refused  = 1'b0;
      access_dropped = 1'b0;
      overrun        = 1'b0;
      mode           = MODE_STOPPED;
      settled        = 1'b0;
      foreach (queued[i]) queued[i] = 1'b0;
      flight.delete();
      slot           = 0;
      pops           = 0;
      access_unsettled = 1'b0;
      unsettled_read   = 1'b0;
      unsettled_packet.delete();
      readback_valid = 1'b0;
      readback_command = '0;
      readback_address = '0;
      foreach (readback_data[w]) readback_data[w] = '0;
      foreach (readback_mask[w]) readback_mask[w] = '1;
    endfunction

    // ------------------------------------------------------------------------
    // Host confirmations from the status word
    // ------------------------------------------------------------------------

    function void confirm_settled();
      settled = 1'b1;
    endfunction

    function void confirm_running();
      if (mode != MODE_STARTING) note_violation("running confirmed outside a start");
      mode = MODE_RUNNING;
    endfunction

    // Every stream in flight has returned
    function void confirm_stopped();
      foreach (flight[f]) queued[flight[f].stream] = 1'b1;
      flight.delete();
      mode    = MODE_STOPPED;
      settled = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    // Offsets are signed 48-bit differences from the first active stream
    function bit range_ok();
      bit        found;
      bit [47:0] first;
      longint    offset;
      longint    lowest;
      longint    highest;
      found = 1'b0;
      lowest = 0;
      highest = 0;
      for (int i = 0; i < STREAMS; i++) begin
        if (is_active(state[i])) begin
          if (!found) begin
            found = 1'b1;
            first = state[i][47:0];
          end
          offset = longint'(signed'(48'(state[i][47:0] - first)));
          if (offset < lowest) lowest = offset;
          if (offset > highest) highest = offset;
        end
      end
      return (highest - lowest) < longint'(RANGE_SPAN);
    endfunction

    function void start();
      starts++;
      run = 1'b1;
      slot = 0;
      flight.delete();
      if (stale) begin
        if (!states_known) note_violation("start with unknown state words");
        foreach (state_written[i]) if (!state_written[i]) note_violation($sformatf("start before state word %0d was written", i));
        foreach (queued[i]) queued[i] = 1'b0;
        if (!range_ok()) begin
          run           = 1'b0;
          range_refused = 1'b1;
          mode          = MODE_REFUSING;
          return;
        end
        for (int i = 0; i < STREAMS; i++) queued[i] = is_active(state[i]);
        stale = 1'b0;
      end
      mode = MODE_STARTING;
    endfunction

    // ------------------------------------------------------------------------
    // Next event of one stream
    // ------------------------------------------------------------------------

    function tge_descriptor_t advance_stream(int unsigned stream);
      tge_descriptor_t descriptor;
      bit [31:0] uniform [TABLES];
      bit [4:0]  segment [TABLES];
      bit [15:0] fraction [TABLES];
      bit [127:0] word;
      bit [15:0] count;
      bit        last;
      bit [2:0]  duration_profile;
      bit [31:0] duration;
      bit [31:0] length;
      bit [31:0] burst;
      bit [31:0] gap;

      word = state[stream];
      for (int g = 0; g < TABLES; g++) begin
        uniform[g] = generator[g].draw();
        decode_uniform(uniform[g], segment[g], fraction[g]);
        segment_hits[g][segment[g]]++;
      end

      count = word[123:108];
      last  = count <= 1;
      duration_profile = last ? word[101:99] : word[98:96];
      if (!entry_written[0][{duration_profile, segment[0]}] || !entry_written[1][{word[104:102], segment[1]}] ||
          !entry_written[2][{word[107:105], segment[2]}]) begin
        note_violation($sformatf("stream %0d reached a table entry that was never written", stream));
      end
      duration = interpolate(table_entry[0][{duration_profile, segment[0]}], fraction[0]);
      length   = interpolate(table_entry[1][{word[104:102], segment[1]}], fraction[1]);
      burst    = interpolate(table_entry[2][{word[107:105], segment[2]}], fraction[2]);

      descriptor.stream          = stream;
      descriptor.sequence_number = word[79:48];
      descriptor.departure       = word[47:0];
      descriptor.length          = (length > 32'h3FFF) ? 14'h3FFF : length[13:0];
      descriptor.slot            = slot;

      count = last ? limit_count(burst) : count - 16'd1;
      gap   = scale_gap(duration, word[95:80]);

      word[47:0]    = word[47:0] + 48'(gap);
      word[79:48]   = word[79:48] + 32'd1;
      word[123:108] = count;
      state[stream] = word;
      return descriptor;
    endfunction

    // ------------------------------------------------------------------------
    // Slot loop
    // ------------------------------------------------------------------------

    // One slot: returns streams due back, then pops the earliest key unless
    // pops are held or the gate is closed. Returns 1 on a pop.
    function bit step_slot(output tge_descriptor_t descriptor, input bit allow_pop = 1'b1);
      int best;
      bit open;
      for (int f = flight.size() - 1; f >= 0; f--) begin
        if (flight[f].return_slot <= slot) begin
          queued[flight[f].stream] = 1'b1;
          flight.delete(f);
        end
      end

      best = -1;
      for (int i = 0; i < STREAMS; i++) begin
        if (queued[i]) begin
          if (best < 0 || key_earlier(state[i][35:0], i, state[best][35:0], best)) best = i;
        end
      end

      open = allow_pop && best >= 0;
      foreach (flight[f]) begin
        if (open && gate_closes(state[best][35:0], flight[f].popped_key)) open = 1'b0;
      end

      if (open) begin
        tge_flight_t entry;
        queued[best]      = 1'b0;
        entry.stream      = best;
        entry.popped_key  = state[best][35:0];
        entry.return_slot = slot + longint'(RETURN_SLOTS);
        descriptor        = advance_stream(best);
        flight.push_back(entry);
        pops++;
      end
      slot++;
      return open;
    endfunction

    function bit queue_empty();
      foreach (queued[i]) if (queued[i]) return 1'b0;
      return flight.size() == 0;
    endfunction

    // Advances slot by slot until the next pop. Returns 0 when nothing is
    // queued or in flight.
    function bit next_descriptor(output tge_descriptor_t descriptor);
      if (!(mode inside {MODE_STARTING, MODE_RUNNING, MODE_STOPPING})) return 1'b0;
      forever begin
        if (queue_empty()) return 1'b0;
        if (step_slot(descriptor)) return 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Status word
    // ------------------------------------------------------------------------

    function void status_word(output bit [31:0] value, output bit [31:0] mask);
      bit running;
      bit stopped;
      value = '0;
      mask  = '1;
      value[STATUS_RUN]            = run;
      value[STATUS_STALE]          = stale;
      value[STATUS_RANGE_REFUSED]  = range_refused;
      value[STATUS_ACCESS_DROPPED] = access_dropped;
      value[STATUS_OVERRUN]        = overrun;
      running = (mode == MODE_RUNNING);
      stopped = (mode == MODE_STOPPED);
      value[STATUS_RUNNING] = running;
      value[STATUS_STOPPED] = stopped;
      case (mode)
        MODE_STOPPED: begin
          if (!settled) begin
            mask[STATUS_STOPPED]  = 1'b0;
            mask[STATUS_CLEARING] = 1'b0;
          end
        end
        MODE_STARTING: begin
          mask[STATUS_RUNNING]  = 1'b0;
          mask[STATUS_STOPPED]  = 1'b0;
          mask[STATUS_STALE]    = 1'b0;
          mask[STATUS_CLEARING] = 1'b0;
          mask[STATUS_STARTING] = 1'b0;
        end
        MODE_RUNNING: begin
        end
        MODE_STOPPING: begin
          mask[STATUS_RUNNING]  = 1'b0;
          mask[STATUS_STOPPED]  = 1'b0;
          mask[STATUS_STALE]    = 1'b0;
          mask[STATUS_CLEARING] = 1'b0;
          mask[STATUS_STARTING] = 1'b0;
        end
        MODE_REFUSING: begin
          mask[STATUS_RUN]           = 1'b0;
          mask[STATUS_STOPPED]       = 1'b0;
          mask[STATUS_CLEARING]      = 1'b0;
          mask[STATUS_STARTING]      = 1'b0;
          mask[STATUS_RANGE_REFUSED] = 1'b0;
        end
        MODE_RESTARTING: begin
          mask[STATUS_RUN]           = 1'b0;
          mask[STATUS_RUNNING]       = 1'b0;
          mask[STATUS_STOPPED]       = 1'b0;
          mask[STATUS_STALE]         = 1'b0;
          mask[STATUS_CLEARING]      = 1'b0;
          mask[STATUS_STARTING]      = 1'b0;
          mask[STATUS_RANGE_REFUSED] = 1'b0;
        end
      endcase
      if (access_unsettled) mask[STATUS_ACCESS_DROPPED] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Ring commands
    // ------------------------------------------------------------------------

    function void clear_readback(bit [3:0] command, bit [15:0] address);
      readback_valid   = 1'b0;
      readback_command = command;
      readback_address = address;
      foreach (readback_data[w]) readback_data[w] = '0;
      foreach (readback_mask[w]) readback_mask[w] = '1;
      unsettled_read = 1'b0;
    endfunction

    // Words 1 to 4 of the read-back payload: tag and data, with masks
    function void readback_words(output bit [31:0] word [5], output bit [31:0] mask [5]);
      if (!readback_valid) begin
        foreach (word[w]) word[w] = '0;
        foreach (mask[w]) mask[w] = '1;
        return;
      end
      word[0] = {1'b1, 3'b000, readback_command, 8'h00, readback_address};
      mask[0] = '1;
      for (int w = 0; w < 4; w++) begin
        word[w + 1] = readback_data[w];
        mask[w + 1] = readback_mask[w];
      end
      if (unsettled_read) foreach (mask[w]) mask[w] = '0;
    endfunction

    // While RESTARTING, the engine is stopped for a cycle or a few, and an
    // access that meets them is performed. Its outcome stays open until the
    // host has read it, with every read-back bit unknown after a read.
    function bit access_allowed(bit [31:0] word [$]);
      if (mode == MODE_STOPPED) return 1'b1;
      if (mode == MODE_REFUSING) note_violation("access while a start is being refused");
      if (mode == MODE_RESTARTING) begin
        if (access_unsettled) note_violation("second access before the first one's outcome was read");
        access_unsettled = 1'b1;
        unsettled_packet = word;
        unsettled_read   = word[0][27:24] inside {CMD_SEED_READ, CMD_TABLE_READ, CMD_STATE_READ};
        if (unsettled_read) readback_valid = 1'b1;
        return 1'b0;
      end
      access_dropped = 1'b1;
      return 1'b0;
    endfunction

    // Outcome read by the host
    function void settle_access(bit performed);
      tge_mode_e held_mode;
      if (!access_unsettled) return;
      access_unsettled = 1'b0;
      if (performed) begin
        held_mode = mode;
        mode      = MODE_STOPPED;
        perform(unsettled_packet);
        mode      = held_mode;
      end
      else begin
        access_dropped = 1'b1;
        if (unsettled_read) clear_readback(unsettled_packet[0][27:24], unsettled_packet[0][15:0]);
      end
      unsettled_read = 1'b0;
      unsettled_packet.delete();
    endfunction

    // Queue, stores and generators from a replayed copy
    function void adopt_engine(tge_engine_model other);
      state         = other.state;
      state_written = other.state_written;
      table_entry   = other.table_entry;
      entry_written = other.entry_written;
      foreach (generator[g]) begin
        generator[g].s1 = other.generator[g].s1;
        generator[g].s2 = other.generator[g].s2;
        generator[g].s3 = other.generator[g].s3;
      end
      states_known  = other.states_known;
      stale         = other.stale;
      range_refused = other.range_refused;
      queued        = other.queued;
      flight        = other.flight;
      slot          = other.slot;
      pops          = other.pops;
      starts        = other.starts;
      segment_hits  = other.segment_hits;
      if (other.violation != "") note_violation(other.violation);
    endfunction

    // Performs one complete packet taken by this engine
    function void perform(bit [31:0] word [$]);
      bit [3:0]  command;
      bit [15:0] address;
      bit [1:0]  number;
      bit [31:0] value;
      bit [31:0] mask;
      command = word[0][27:24];
      address = word[0][15:0];
      case (command)

        CMD_CONTROL_WRITE: begin
          if (word[1][8]) begin
            range_refused  = 1'b0;
            access_dropped = 1'b0;
            overrun        = 1'b0;
          end
          if (word[1][0]) begin
            if (mode == MODE_STOPPED) start();
            else if (mode == MODE_STOPPING || mode == MODE_REFUSING) begin
              run  = 1'b1;
              mode = MODE_RESTARTING;
            end
          end
          else begin
            run = 1'b0;
            if (mode == MODE_STARTING || mode == MODE_RUNNING) mode = MODE_STOPPING;
          end
        end

        CMD_STATUS_READ: begin
          clear_readback(command, address);
          status_word(value, mask);
          readback_valid   = 1'b1;
          readback_data[0] = value;
          readback_mask[0] = mask;
        end

        CMD_SEED_WRITE: begin
          number = address[1:0];
          if (number != 2'd3 && access_allowed(word)) begin
            generator[number].s1 = word[1];
            generator[number].s2 = word[2];
            generator[number].s3 = word[3];
          end
        end

        CMD_SEED_READ: begin
          number = address[1:0];
          if (number != 2'd3) begin
            clear_readback(command, address);
            if (access_allowed(word)) begin
              readback_valid   = 1'b1;
              readback_data[0] = generator[number].s1;
              readback_data[1] = generator[number].s2;
              readback_data[2] = generator[number].s3;
            end
          end
        end

        CMD_TABLE_WRITE: begin
          if (address[9:8] != 2'd3 && access_allowed(word)) begin
            table_entry[address[9:8]][address[7:0]]   = {word[2], word[1]};
            entry_written[address[9:8]][address[7:0]] = 1'b1;
          end
        end

        CMD_TABLE_READ: begin
          if (address[9:8] != 2'd3) begin
            clear_readback(command, address);
            if (access_allowed(word)) begin
              if (!entry_written[address[9:8]][address[7:0]]) note_violation("read of a table entry that was never written");
              readback_valid   = 1'b1;
              readback_data[0] = table_entry[address[9:8]][address[7:0]][31:0];
              readback_data[1] = table_entry[address[9:8]][address[7:0]][63:32];
            end
          end
        end

        CMD_STATE_WRITE: begin
          if (access_allowed(word)) begin
            state[address[7:0]]         = {word[4], word[3], word[2], word[1]};
            state_written[address[7:0]] = 1'b1;
            stale = 1'b1;
          end
        end

        CMD_STATE_READ: begin
          clear_readback(command, address);
          if (access_allowed(word)) begin
            if (!state_written[address[7:0]]) note_violation("read of a state word that was never written");
            readback_valid = 1'b1;
            for (int w = 0; w < 4; w++) begin
              readback_data[w] = state[address[7:0]][32 * w +: 32];
              if (!states_known) readback_mask[w] = '0;
            end
          end
        end

        default: begin
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Resynchronisation after a core reset in traffic
    // ------------------------------------------------------------------------

    // The state store after a core reset equals the state after some number
    // of further pops of the copy taken when the reset was asserted. Returns
    // that number, or -1 if no such number up to the limit exists.
    function int resynchronise(tge_engine_model snapshot, bit [127:0] observed [int], int limit);
      tge_descriptor_t unused;
      for (int extra = 0; extra <= limit; extra++) begin
        bit match;
        match = 1'b1;
        foreach (observed[i]) begin
          if (snapshot.state[i] != observed[i]) match = 1'b0;
        end
        if (match) begin
          state        = snapshot.state;
          states_known = 1'b1;
          return extra;
        end
        if (!snapshot.next_descriptor(unused)) return -1;
      end
      return -1;
    endfunction

  endclass

  // ==========================================================================
  // Ring hop
  // ==========================================================================

  // Framing of one engine's hop, one call per ring_clk cycle. The expected
  // output word is the one seen two cycles later at ring_out.
  class tge_ring_hop_model;
    tge_engine_model engine;

    bit         wait_idle;
    bit         previous_valid;
    bit         packet_taken;
    bit [3:0]   packet_command;
    int         packet_needed;
    bit [31:0]  packet_word [$];
    longint     cycle;
    longint     last_taken;
    bit [31:0]  readback_word [5];
    bit [31:0]  readback_mask [5];
    int         taken_packets;

    function new(tge_engine_model engine_model);
      engine = engine_model;
      cycle  = 0;
      reset();
    endfunction

    function void reset();
      wait_idle      = 1'b1;
      previous_valid = 1'b0;
      packet_taken   = 1'b0;
      packet_word.delete();
      last_taken     = -1000;
    endfunction

    // A core reset discards the command being assembled
    function void core_reset();
      packet_taken = 1'b0;
    endfunction

    // core_state: 0 core in reset, 1 core released, 2 not determined
    function void step(input bit ring_reset, input bit in_valid, input bit [31:0] in_data, input int core_state,
                       output bit out_valid, output bit [31:0] out_data, output bit [31:0] out_mask);
      int index;
      cycle++;
      out_valid = 1'b0;
      out_data  = '0;
      out_mask  = '0;

      if (ring_reset) begin
        reset();
        return;
      end

      if (wait_idle) begin
        if (!in_valid) wait_idle = 1'b0;
        return;
      end

      if (!in_valid) begin
        previous_valid = 1'b0;
        packet_taken   = 1'b0;
        packet_word.delete();
        return;
      end

      out_valid = 1'b1;
      out_mask  = '1;

      // Header
      if (!previous_valid) begin
        previous_valid = 1'b1;
        out_data       = {in_data[31:28] - 4'd1, in_data[27:0]};
        packet_word.delete();
        packet_word.push_back(in_data);
        packet_command = in_data[27:24];
        packet_needed  = command_words(packet_command);
        packet_taken   = 1'b0;
        if (in_data[31:28] == 4'd0) begin
          if (core_state == 2) engine.note_violation("packet addressed while the core reset is not settled");
          if (core_state == 1) begin
            if (cycle - last_taken < longint'(HEADER_SPACE)) begin
              engine.overrun = 1'b1;
            end
            else begin
              packet_taken = 1'b1;
              last_taken   = cycle;
              taken_packets++;
              if (packet_command == CMD_READBACK) engine.readback_words(readback_word, readback_mask);
              if (packet_needed == 1) engine.perform(packet_word);
            end
          end
        end
        return;
      end

      // Data word
      packet_word.push_back(in_data);
      index    = packet_word.size() - 1;
      out_data = in_data;
      if (packet_taken && packet_command == CMD_READBACK && index <= 5) begin
        out_data = readback_word[index - 1];
        out_mask = readback_mask[index - 1];
      end
      if (packet_taken && index + 1 == packet_needed && packet_command != CMD_READBACK) engine.perform(packet_word);
    endfunction
  endclass

endpackage
