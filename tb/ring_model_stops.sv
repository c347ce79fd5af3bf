// =============================================================================
// ring_model_stops.sv : the twelve stops outside the segment
// =============================================================================

package ring_model_stops;

  import ring_bench_pkg::*;

  // The model stops always eject the flits addressed to them and never tag a
  // slot, so they follow the tag rules only as passing and filling stops.
  class model_stops;

    localparam int STAGES = 2 * MODEL_STOPS;

    logic [3:0] base = 4'd0;
    bit         inject_enable = 0;
    int         queue_limit = 4;

    // Input and output register of each stop, in the order the lane passes them
    slot_t      east_pipe [STAGES];
    slot_t      west_pipe [STAGES];

    // Injection queues, by model stop and lane. Verilator loses a pop from a
    // queue in an array whose index needs a bounds check, so the array has
    // sixteen rows and is indexed with 4-bit values.
    flit_t      queue [RING_STOPS][2][$];

    // Flits ejected in the last step
    flit_t      ejected [$];
    logic [3:0] ejected_at [$];

    // Flits put on the ring, by model stop
    longint     injected [MODEL_STOPS];

    // Model stop K has ring ID base + 4 + K
    function logic [3:0] id_of(int stop);
      return ring_add(base, SEGMENT_STOPS + stop);
    endfunction

    function slot_t empty_slot();
      slot_t slot;
      slot = '0;
      return slot;
    endfunction

    function void clear();
      for (int stage = 0; stage < STAGES; stage++) begin
        east_pipe[stage] = empty_slot();
        west_pipe[stage] = empty_slot();
      end
      for (int stop = 0; stop < MODEL_STOPS; stop++) begin
        queue[4'(stop)][EAST].delete();
        queue[4'(stop)][WEST].delete();
      end
      ejected.delete();
      ejected_at.delete();
      inject_enable = 0;
    endfunction

    function void clear_counts();
      for (int stop = 0; stop < MODEL_STOPS; stop++) begin
        injected[stop] = 0;
      end
    endfunction

    function int free_entries(int stop, int lane);
      return queue_limit - queue[4'(stop)][1'(lane)].size();
    endfunction

    function void enqueue(int stop, int lane, flit_t flit);
      queue[4'(stop)][1'(lane)].push_back(flit);
    endfunction

    function int queued();
      int count = 0;
      for (int stop = 0; stop < MODEL_STOPS; stop++) begin
        count += queue[4'(stop)][EAST].size() + queue[4'(stop)][WEST].size();
      end
      return count;
    endfunction

    // ===========================================================================
    // One stop, one lane
    // ===========================================================================

    function slot_t decide(int stop, int lane, slot_t arriving);
      slot_t      slot = arriving;
      logic [3:0] id   = id_of(stop);

      // Eject, keeping the tag on the empty slot
      if (slot.valid && slot.flit.dest == id) begin
        ejected.push_back(slot.flit);
        ejected_at.push_back(id);
        slot.valid = 1'b0;
      end

      // Fill an empty slot that no other stop has tagged
      if (!slot.valid && !slot.flit.tag_valid && inject_enable && queue[4'(stop)][1'(lane)].size() > 0) begin
        flit_t head = queue[4'(stop)][1'(lane)].pop_front();
        slot.valid = 1'b1;
        slot.flit  = head;
        injected[stop]++;
      end
      return slot;
    endfunction

    // ===========================================================================
    // One ring cycle
    // ===========================================================================

    // Takes what the segment drives out on each lane and returns what goes
    // back into it.
    function void step(input slot_t from_east_out, input slot_t from_west_out,
                                 output slot_t to_east_in, output slot_t to_west_in);
      slot_t next_east [STAGES];
      slot_t next_west [STAGES];
      ejected.delete();
      ejected_at.delete();

      // Eastbound passes model stops 0 to 11
      next_east[0] = from_east_out;
      for (int place = 0; place < MODEL_STOPS; place++) begin
        next_east[2 * place + 1] = decide(place, EAST, east_pipe[2 * place]);
        if (place < MODEL_STOPS - 1) begin
          next_east[2 * place + 2] = east_pipe[2 * place + 1];
        end
      end

      // Westbound passes model stops 11 to 0
      next_west[0] = from_west_out;
      for (int place = 0; place < MODEL_STOPS; place++) begin
        next_west[2 * place + 1] = decide(MODEL_STOPS - 1 - place, WEST, west_pipe[2 * place]);
        if (place < MODEL_STOPS - 1) begin
          next_west[2 * place + 2] = west_pipe[2 * place + 1];
        end
      end

      east_pipe  = next_east;
      west_pipe  = next_west;
      to_east_in = east_pipe[STAGES - 1];
      to_west_in = west_pipe[STAGES - 1];
    endfunction

    function new();
      clear();
      clear_counts();
    endfunction

  endclass

endpackage
