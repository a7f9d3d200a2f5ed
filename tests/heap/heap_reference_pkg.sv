// ============================================================================
// heap_reference_pkg.sv : slot-accurate reference queue for the heap bench
// ============================================================================

package heap_reference_pkg;

  localparam longint TIME_MASK   = (64'd1 << 36) - 1;
  localparam longint HALF_RANGE  = 64'd1 << 35;
  localparam longint GATE_LOW    = 64'd1 << 33;
  localparam int     FLIGHT_SLOTS = 6;

  typedef struct {
    int     stream;
    longint key;
    longint ready;
  } queued_t;

  typedef struct {
    longint slot;
    longint key;
  } flight_t;

  // Serial-number order of the 36-bit time, then the stream index
  function automatic bit earlier(longint first_key, int first_stream, longint second_key, int second_stream);
    longint difference;
    difference = (first_key - second_key) & TIME_MASK;
    if (difference == 0) begin
      return first_stream < second_stream;
    end
    return difference >= HALF_RANGE;
  endfunction

  class heap_reference;
    queued_t queue[$];
    flight_t flight[$];
    int      gate_closures;

    function new();
      gate_closures = 0;
    endfunction

    function void clear();
      queue.delete();
      flight.delete();
    endfunction

    // A stream that arrives in a cycle is a candidate two cycles later
    function void enter(int stream, longint key, longint cycle);
      queued_t entry;
      entry.stream = stream;
      entry.key = key & TIME_MASK;
      entry.ready = cycle + 2;
      queue.push_back(entry);
    endfunction

    function int size();
      return queue.size();
    endfunction

    // Decision of the slot whose first cycle is the given one
    function bit decide(longint cycle, bit enable, output int stream, output longint key);
      longint slot;
      int     best;
      slot = cycle / 2;
      best = -1;
      stream = 0;
      key = 0;

      while (flight.size() > 0 && flight[0].slot < slot - FLIGHT_SLOTS) begin
        void'(flight.pop_front());
      end

      foreach (queue[i]) begin
        if (queue[i].ready <= cycle) begin
          if (best < 0) begin
            best = i;
          end else if (earlier(queue[i].key, queue[i].stream, queue[best].key, queue[best].stream)) begin
            best = i;
          end
        end
      end

      if (!enable || best < 0) begin
        return 1'b0;
      end

      foreach (flight[i]) begin
        longint distance;
        distance = (queue[best].key - flight[i].key) & TIME_MASK;
        if (flight[i].slot < slot && distance >= GATE_LOW && distance < HALF_RANGE) begin
          gate_closures++;
          return 1'b0;
        end
      end

      stream = queue[best].stream;
      key = queue[best].key;
      queue.delete(best);
      flight.push_back('{slot: slot, key: key});
      return 1'b1;
    endfunction
  endclass

endpackage
