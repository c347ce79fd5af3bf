// =============================================================================
// ring_reference.sv : transaction-level reference model and scoreboard
// =============================================================================

package ring_reference;

  import ring_bench_pkg::*;

  class reference_model;

    // ===========================================================================
    // Packets in flight
    // ===========================================================================

    logic [3:0]  base = 4'd0;
    int unsigned next_uid = 1;

    packet_t     packets [int unsigned];

    // Accepted and not yet delivered, in the order the source took them
    int unsigned pending [RING_STOPS][RING_STOPS][$];

    // Numbering at model sources and the order expected at model destinations
    int          source_seq   [RING_STOPS][RING_STOPS];
    int          receive_seq  [RING_STOPS][RING_STOPS];
    int unsigned receive_half [RING_STOPS][RING_STOPS];

    // Packets each segment stop took lately, for the agent reset
    int unsigned recent [SEGMENT_STOPS][$];

    // Packets discarded by agent resets, by destination since the last one
    int          dropped_since_reset [SEGMENT_STOPS];
    int          dropped_total = 0;
    int          egress_drop_limit = 8;
    longint      agent_reset_at = -1;
    int          ingress_drop_limit = 3;

    // ===========================================================================
    // Register model
    // ===========================================================================

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic [31:0] stop_enable  = 32'd0;
    logic [31:0] stop_id      = 32'd0;
    logic [31:0] lap_limit    = 32'd3;
    logic [31:0] tag_wait     = 32'd64;
    logic [31:0] admit_floor  = 32'd17;
    logic [31:0] credit_limit = 32'd64;

    // Counters as the bench sees the events
    longint unsigned counter [SEGMENT_STOPS][6];

    // Passes at the destination with a lap at or above LAP_LIMIT, the most
    // reservations that can have been taken
    longint unsigned reservation_chances [SEGMENT_STOPS];

    // ===========================================================================
    // Ring port rules
    // ===========================================================================

    int          tag_outstanding [SEGMENT_STOPS][2];
    int          split_packets = 0;
    int          max_lap_seen  = 0;

    // Fate of the flit that entered each lane in the cycle before
    int unsigned last_entry_uid  [2];
    int          last_entry_half [2];
    bit          last_entry_eject[2];

    // Fate at the first arrival at the destination (0 none yet, 1 ejected, 2
    // passed)
    bit          track_fates = 0;
    int          first_fate [int unsigned];

    // Cycle of the last new flit from each segment stop, for throttle checks
    longint      last_injection [SEGMENT_STOPS];

    // Last cycle at which a packet of each segment stop and lane left the
    // injection queue for certain, for the tag check
    longint      queue_left [SEGMENT_STOPS][2];

    // A tag is seen where the segment hands the slot on, at most this many
    // cycles after the stop set it, and its queue head may be gone by then
    localparam int TAG_GRACE = 16;

    // Cycle in which each segment stop last filled a slot of a lane, in the
    // count of arrival cycles, and the lowest TAG_WAIT lately in force
    longint      last_fill [SEGMENT_STOPS][2];
    logic [31:0] tag_wait_before = 32'd64;
    longint      tag_wait_changed = -1;

    // Arrivals at segment destinations, kept while a directed test asks
    bit          log_arrivals = 0;
    arrival_t    arrivals [int unsigned][2][$];

    // ===========================================================================
    // Reset and configuration
    // ===========================================================================

    // Packets that an agent still offers survive, since the agent offers them again
    function void clear();
      int unsigned uid;
      if (packets.first(uid)) begin
        do begin
          if (packets[uid].accepted) begin
            packets.delete(uid);
          end
        end while (packets.next(uid));
      end
      first_fate.delete();
      arrivals.delete();
      for (int source = 0; source < RING_STOPS; source++) begin
        for (int dest = 0; dest < RING_STOPS; dest++) begin
          pending[source][dest].delete();
          source_seq[source][dest]   = 0;
          receive_seq[source][dest]  = 0;
          receive_half[source][dest] = 0;
        end
      end
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        recent[stop].delete();
        dropped_since_reset[stop] = 0;
        last_injection[stop] = -1;
        queue_left[stop][EAST] = -1;
        queue_left[stop][WEST] = -1;
        last_fill[stop][EAST]  = -1;
        last_fill[stop][WEST]  = -1;
        reservation_chances[stop] = 0;
        for (int kind = 0; kind < 6; kind++) begin
          counter[stop][kind] = 0;
        end
        tag_outstanding[stop][EAST] = 0;
        tag_outstanding[stop][WEST] = 0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        last_entry_uid[lane]   = 0;
        last_entry_half[lane]  = 0;
        last_entry_eject[lane] = 0;
      end
      stop_enable  = 32'd0;
      stop_id      = 32'd0;
      lap_limit    = 32'd3;
      tag_wait     = 32'd64;
      tag_wait_before  = 32'd64;
      tag_wait_changed = -1;
      admit_floor  = 32'd17;
      credit_limit = 32'd64;
    endfunction

    function void set_base(logic [3:0] first_id);
      base = first_id;
    endfunction

    // Segment stop of a ring ID, or -1 for a stop outside the segment
    function int segment_index(logic [3:0] id);
      int offset = (int'(id) - int'(base) + RING_STOPS) % RING_STOPS;
      return (offset < SEGMENT_STOPS) ? offset : -1;
    endfunction

    function logic [3:0] segment_id(int stop);
      return ring_add(base, stop);
    endfunction

    // Order in which a lane passes the segment's stops
    function int position(int lane, int stop);
      return (lane == EAST) ? stop : SEGMENT_STOPS - 1 - stop;
    endfunction

    function string describe(int unsigned uid);
      if (!packets.exists(uid)) begin
        return $sformatf("packet %0d (unknown)", uid);
      end
      return $sformatf("packet %0d from %0d to %0d", uid, packets[uid].source, packets[uid].dest);
    endfunction

    // ===========================================================================
    // Packet creation and acceptance
    // ===========================================================================

    function int unsigned create(logic [3:0] source, logic [3:0] dest, bit parity_error);
      packet_t     packet;
      int unsigned uid = next_uid;
      next_uid++;
      packet.uid    = uid;
      packet.source = source;
      packet.dest   = dest;
      for (int half = 0; half < 2; half++) begin
        logic [255:0] part = random256();
        part[31:0]  = uid;
        part[35:32] = source;
        part[39:36] = dest;
        part[40]    = 1'(half);
        packet.data[256*half +: 256] = part;
      end
      packet.parity = parity_of(packet.data);
      packet.parity_error = parity_error;
      if (parity_error) begin
        int unsigned wrong = random_below(64);
        packet.parity[wrong] = !packet.parity[wrong];
      end
      packet.seq          = -1;
      packet.accepted     = 0;
      packet.drop_ingress = 0;
      packet.drop_egress  = 0;
      packet.accept_cycle = -1;
      packet.half_seen    = 0;
      packets[uid] = packet;
      return uid;
    endfunction

    // A model source numbers its packets as it takes them
    function void accept(int unsigned uid);
      logic [3:0] source = packets[uid].source;
      logic [3:0] dest   = packets[uid].dest;
      int         stop   = segment_index(source);
      packets[uid].accepted     = 1;
      packets[uid].accept_cycle = now_cycle;
      pending[source][dest].push_back(uid);
      if (stop < 0) begin
        packets[uid].seq = source_seq[source][dest];
        source_seq[source][dest] = (source_seq[source][dest] + 1) % SEQ_MODULO;
      end else begin
        counter[stop][PACKETS_IN]++;
        if (packets[uid].parity_error) begin
          counter[stop][PARITY_ERRORS]++;
        end
        recent[stop].push_back(uid);
        if (recent[stop].size() > ingress_drop_limit) begin
          void'(recent[stop].pop_front());
        end
      end
    endfunction

    function flit_t flit_of(int unsigned uid, int half);
      flit_t flit;
      flit.zero   = '0;
      flit.tagger = '0;
      flit.tag_valid = 1'b0;
      flit.lap    = '0;
      flit.half   = 1'(half);
      flit.seq    = 7'(packets[uid].seq);
      flit.source = packets[uid].source;
      flit.dest   = packets[uid].dest;
      flit.parity = packets[uid].parity[32*half +: 32];
      flit.data   = packets[uid].data[256*half +: 256];
      return flit;
    endfunction

    // ===========================================================================
    // Agent reset
    // ===========================================================================

    function bit may_drop(int unsigned uid);
      return packets[uid].drop_ingress || packets[uid].drop_egress;
    endfunction

    // Packets not yet split at a source, and packets in or on their way to an
    // egress FIFO, may be discarded. Both are marked here. A later sighting on
    // the ring, or the delivery of a later packet, shows which were kept.
    function void agent_reset();
      agent_reset_at = now_cycle;
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        foreach (recent[stop][index]) begin
          if (packets.exists(recent[stop][index]) && packets[recent[stop][index]].half_seen == 0) begin
            packets[recent[stop][index]].drop_ingress = 1;
          end
        end
        recent[stop].delete();
        dropped_since_reset[stop] = 0;
        for (int source = 0; source < RING_STOPS; source++) begin
          foreach (pending[source][segment_id(stop)][index]) begin
            packets[pending[source][segment_id(stop)][index]].drop_egress = 1;
          end
        end
      end
    endfunction

    // A flit seen on the ring after an agent reset was neither in an ingress
    // buffer nor released to an egress FIFO
    function void seen_on_ring(int unsigned uid);
      if (packets.exists(uid)) begin
        packets[uid].drop_ingress = 0;
        packets[uid].drop_egress  = 0;
      end
    endfunction

    // A packet of a segment stop that is delivered, discarded or seen whole
    // on the ring no longer holds a queue head
    function void left_queue(int unsigned uid);
      int stop = segment_index(packets[uid].source);
      if (stop >= 0) begin
        queue_left[stop][lane_of(packets[uid].source, packets[uid].dest)] = now_cycle;
      end
    endfunction

    // A change of TAG_WAIT reaches the stops a few cycles after the model,
    // so the lower of the two values holds for a while
    function int tag_wait_low();
      if (tag_wait_changed >= 0 && now_cycle - tag_wait_changed < 400 && tag_wait_before < tag_wait) begin
        return int'(tag_wait_before);
      end
      return int'(tag_wait);
    endfunction

    // A stop may tag only while a packet of its own can wait at the head of
    // its queue for that lane
    function bit may_tag(int stop, int lane);
      logic [3:0] source = segment_id(stop);
      for (int dest = 0; dest < RING_STOPS; dest++) begin
        if (lane_of(source, 4'(dest)) != lane) begin
          continue;
        end
        foreach (pending[source][dest][index]) begin
          if (packets[pending[source][dest][index]].half_seen != 3) begin
            return 1;
          end
        end
      end
      return now_cycle - queue_left[stop][lane] <= TAG_GRACE;
    endfunction

    // Remove the packets ahead of position in the list of source to dest.
    // Each must have been open to discard by an agent reset.
    function void drop_ahead(logic [3:0] source, logic [3:0] dest, int count);
      for (int index = 0; index < count; index++) begin
        int unsigned uid = pending[source][dest].pop_front();
        int          stop = segment_index(dest);
        left_queue(uid);
        if (!may_drop(uid)) begin
          fail($sformatf("%s was lost or overtaken (accepted in cycle %0d)", describe(uid),
                         packets[uid].accept_cycle));
        end else begin
          dropped_total++;
          if (stop >= 0) begin
            dropped_since_reset[stop]++;
            if (dropped_since_reset[stop] > egress_drop_limit) begin
              fail($sformatf("stop %0d discarded more than %0d packets at one agent reset",
                             stop, egress_drop_limit));
            end
          end
        end
        packets.delete(uid);
      end
    endfunction

    // ===========================================================================
    // Content checks
    // ===========================================================================

    function bit check_content(flit_t flit, string where);
      int unsigned uid  = flit.data[31:0];
      int          half = int'(flit.half);
      if (!packets.exists(uid)) begin
        fail($sformatf("%s: flit of unknown or delivered packet %0d (source %0d, dest %0d, seq %0d)",
                       where, uid, flit.source, flit.dest, flit.seq));
        return 0;
      end
      if (!packets[uid].accepted) begin
        fail($sformatf("%s: flit of %s that was never accepted", where, describe(uid)));
        return 0;
      end
      if (flit.data !== packets[uid].data[256*half +: 256] ||
          flit.parity !== packets[uid].parity[32*half +: 32] ||
          flit.source !== packets[uid].source || flit.dest !== packets[uid].dest ||
          flit.half !== packets[uid].data[256*half + 40]) begin
        fail($sformatf("%s: flit of %s half %0d differs from what the agent sent", where,
                       describe(uid), half));
        return 0;
      end
      if (flit.zero !== '0) begin
        fail($sformatf("%s: zero field of %s is %h", where, describe(uid), flit.zero));
      end
      if (packets[uid].seq < 0) begin
        packets[uid].seq = int'(flit.seq);
      end else if (int'(flit.seq) != packets[uid].seq) begin
        fail($sformatf("%s: %s half %0d carries seq %0d, its other sightings %0d", where,
                       describe(uid), half, flit.seq, packets[uid].seq));
      end
      if (int'(flit.lap) > max_lap_seen) begin
        max_lap_seen = int'(flit.lap);
      end
      return 1;
    endfunction

    // ===========================================================================
    // Delivery to a segment agent
    // ===========================================================================

    function void deliver(int stop, logic [3:0] source, logic [511:0] data, logic [63:0] parity);
      int unsigned uid  = data[31:0];
      logic [3:0]  dest = segment_id(stop);
      int          place = -1;
      if (!packets.exists(uid) || !packets[uid].accepted) begin
        fail($sformatf("stop %0d delivered an unknown or repeated packet %0d from %0d", stop, uid, source));
        return;
      end
      if (packets[uid].dest != dest || packets[uid].source != source) begin
        fail($sformatf("stop %0d delivered %s with source %0d", stop, describe(uid), source));
        return;
      end
      if (data !== packets[uid].data || parity !== packets[uid].parity) begin
        fail($sformatf("stop %0d delivered %s with other data or parity", stop, describe(uid)));
      end
      foreach (pending[source][dest][index]) begin
        if (pending[source][dest][index] == uid) begin
          place = index;
          break;
        end
      end
      if (place < 0) begin
        fail($sformatf("stop %0d delivered %s, which is not outstanding", stop, describe(uid)));
        return;
      end
      drop_ahead(source, dest, place);
      void'(pending[source][dest].pop_front());
      left_queue(uid);
      packets.delete(uid);
      // Discards at the egress are the oldest packets of each source
      foreach (pending[source][dest][index]) begin
        packets[pending[source][dest][index]].drop_egress = 0;
      end
      counter[stop][PACKETS_OUT]++;
    endfunction

    // ===========================================================================
    // Arrival at a model stop
    // ===========================================================================

    // Model stops eject whatever reaches them, so their flits arrive from each
    // source in order, half 0 and half 1 of one packet and then the next.
    function void receive(logic [3:0] dest, flit_t flit);
      int unsigned uid    = flit.data[31:0];
      logic [3:0]  source = flit.source;
      string       where  = $sformatf("model stop %0d", dest);
      if (!check_content(flit, where)) begin
        return;
      end
      if (flit.dest != dest) begin
        fail($sformatf("%s ejected %s", where, describe(uid)));
        return;
      end
      if (flit.half == 1'b0) begin
        int place = -1;
        if (receive_half[dest][source] != 0) begin
          fail($sformatf("%s: half 0 of %s arrived while half 1 of packet %0d was due", where,
                         describe(uid), receive_half[dest][source]));
        end
        if (int'(flit.seq) != receive_seq[dest][source]) begin
          fail($sformatf("%s: %s carries seq %0d, expected %0d", where, describe(uid), flit.seq,
                         receive_seq[dest][source]));
        end
        foreach (pending[source][dest][index]) begin
          if (pending[source][dest][index] == uid) begin
            place = index;
            break;
          end
        end
        if (place < 0) begin
          fail($sformatf("%s: %s is not outstanding", where, describe(uid)));
          return;
        end
        drop_ahead(source, dest, place);
        receive_half[dest][source] = uid;
      end else begin
        if (receive_half[dest][source] != uid) begin
          fail($sformatf("%s: half 1 of %s arrived without its half 0", where, describe(uid)));
          return;
        end
        receive_half[dest][source] = 0;
        receive_seq[dest][source]  = (int'(flit.seq) + 1) % SEQ_MODULO;
        void'(pending[source][dest].pop_front());
        packets.delete(uid);
      end
    endfunction

    // ===========================================================================
    // Segment ring ports
    // ===========================================================================

    // Check the slot that leaves the segment on a lane against the slot that
    // entered the same lane SEGMENT_DELAY samples before.
    function void check_slot(int lane, slot_t entry, bit entry_in_reset, slot_t leaving);
      string       where     = $sformatf("%s output", lane_name(lane));
      flit_t       in_flit   = entry.flit;
      flit_t       out_flit  = leaving.flit;
      int unsigned in_uid    = in_flit.data[31:0];
      int unsigned out_uid   = out_flit.data[31:0];
      bit          same      = 0;
      int          eject_at  = -1;
      int          tag_stop  = -1;
      bit          kept_full = 0;

      // Slots driven during the ring reset are discarded
      if (entry_in_reset) begin
        if (leaving.valid || out_flit.tag_valid) begin
          fail($sformatf("%s: a slot driven during the ring reset came out (valid %0d, tagged %0d)",
                         where, leaving.valid, out_flit.tag_valid));
        end
        last_entry_uid[lane] = 0;
        return;
      end

      same = entry.valid && leaving.valid && in_uid == out_uid && in_flit.half == out_flit.half;
      if (entry.valid && now_cycle - SEGMENT_DELAY >= agent_reset_at) begin
        seen_on_ring(in_uid);
      end
      if (leaving.valid) begin
        seen_on_ring(out_uid);
      end

      // The flit that came in
      if (entry.valid) begin
        int dest_stop = segment_index(in_flit.dest);
        bit ejected   = !same;
        if (same) begin
          int lap = (dest_stop >= 0) ? lap_after_pass(int'(in_flit.lap)) : int'(in_flit.lap);
          if (check_content(out_flit, where)) begin
            if (int'(out_flit.lap) != lap) begin
              fail($sformatf("%s: %s half %0d left with lap %0d, came in with %0d", where,
                             describe(out_uid), out_flit.half, out_flit.lap, in_flit.lap));
            end
          end
          if (dest_stop >= 0) begin
            counter[dest_stop][DEFLECTIONS]++;
            if (int'(out_flit.lap) >= int'(lap_limit[3:0])) begin
              reservation_chances[dest_stop]++;
            end
          end
        end else if (dest_stop < 0) begin
          fail($sformatf("%s: %s half %0d for a stop outside the segment vanished", where,
                         describe(in_uid), in_flit.half));
        end else begin
          eject_at = position(lane, dest_stop);
        end
        if (dest_stop >= 0 && packets.exists(in_uid)) begin
          log_arrival(in_uid, int'(in_flit.half), position(lane, dest_stop), ejected);
          if (track_fates && !first_fate.exists(in_uid)) begin
            first_fate[in_uid]      = ejected ? 1 : 2;
          end
          // A packet whose first half was ejected should not lose its second half
          if (in_flit.half == 1'b1 && last_entry_uid[lane] == in_uid && last_entry_half[lane] == 0 &&
              last_entry_eject[lane] && !ejected) begin
            split_packets++;
            if (track_fates) begin
              note($sformatf("%s: %s lost its second half at stop %0d", where, describe(in_uid), dest_stop));
            end
          end
        end
        last_entry_uid[lane]   = in_uid;
        last_entry_half[lane]  = int'(in_flit.half);
        last_entry_eject[lane] = ejected;
      end else begin
        last_entry_uid[lane] = 0;
      end

      // A flit that a segment stop put into the slot
      if (leaving.valid && !same) begin
        int source_stop = segment_index(out_flit.source);
        int dest_stop   = segment_index(out_flit.dest);
        if (source_stop < 0) begin
          fail($sformatf("%s: %s half %0d appeared without coming in", where, describe(out_uid),
                         out_flit.half));
        end else if (check_content(out_flit, where)) begin
          int place = position(lane, source_stop);
          int lap   = (dest_stop >= 0 && position(lane, dest_stop) > place) ? 1 : 0;
          if (lane_of(out_flit.source, out_flit.dest) != lane) begin
            fail($sformatf("%s: %s took the longer way", where, describe(out_uid)));
          end
          if (int'(out_flit.lap) != lap) begin
            fail($sformatf("%s: %s injected at stop %0d left with lap %0d, expected %0d", where,
                           describe(out_uid), source_stop, out_flit.lap, lap));
          end
          if ((packets[out_uid].half_seen & (1 << out_flit.half)) != 0) begin
            fail($sformatf("%s: %s half %0d was injected twice", where, describe(out_uid), out_flit.half));
          end
          packets[out_uid].half_seen |= 1 << out_flit.half;
          if (packets[out_uid].half_seen == 3) begin
            left_queue(out_uid);
          end
          if (lap == 1) begin
            log_arrival(out_uid, int'(out_flit.half), position(lane, dest_stop), 0);
            counter[dest_stop][DEFLECTIONS]++;
            if (int'(lap_limit[3:0]) <= 1) begin
              reservation_chances[dest_stop]++;
            end
          end
          if (entry.valid && eject_at < 0) begin
            fail($sformatf("%s: stop %0d overwrote a passing flit", where, source_stop));
          end
          if (eject_at > place) begin
            fail($sformatf("%s: stop %0d filled a slot before its flit was ejected", where, source_stop));
          end
          if (entry.flit.tag_valid) begin
            int tagger = segment_index(entry.flit.tagger);
            if (tagger < 0 || position(lane, tagger) > place) begin
              fail($sformatf("%s: stop %0d filled a slot tagged by stop ID %0d", where, source_stop,
                             entry.flit.tagger));
            end
          end
          last_injection[source_stop] = now_cycle - 1 - 2 * (SEGMENT_STOPS - 1 - place);
          last_fill[source_stop][lane] = now_cycle - SEGMENT_DELAY + 2 * place;
        end
      end

      // Tags
      if (entry.flit.tag_valid) begin
        tag_stop = segment_index(entry.flit.tagger);
        if (tag_stop < 0) begin
          if (!out_flit.tag_valid || out_flit.tagger != entry.flit.tagger) begin
            fail($sformatf("%s: the tag of stop ID %0d was lost", where, entry.flit.tagger));
          end
        end else begin
          // A full slot reaching its tagger may keep the tag
          kept_full = entry.valid && !(eject_at >= 0 && eject_at < position(lane, tag_stop));
          if (out_flit.tag_valid && out_flit.tagger == entry.flit.tagger) begin
            if (!kept_full) begin
              fail($sformatf("%s: stop %0d did not clear its own tag", where, tag_stop));
            end
          end else begin
            tag_outstanding[tag_stop][lane] = 0;
          end
        end
      end
      if (out_flit.tag_valid && !(entry.flit.tag_valid && entry.flit.tagger == out_flit.tagger)) begin
        int tagger = segment_index(out_flit.tagger);
        if (tagger < 0) begin
          fail($sformatf("%s: a tag of stop ID %0d appeared in the segment", where, out_flit.tagger));
        end else begin
          counter[tagger][TAGS]++;
          if (!may_tag(tagger, lane)) begin
            fail($sformatf("%s: stop %0d tagged a slot with no packet waiting in its queue", where, tagger));
          end
          // The queue head behind the last fill must wait out TAG_WAIT again
          if (last_fill[tagger][lane] >= 0) begin
            longint tagged_at = now_cycle - SEGMENT_DELAY + 2 * position(lane, tagger);
            if (tagged_at - last_fill[tagger][lane] <= longint'(tag_wait_low())) begin
              fail($sformatf("%s: stop %0d tagged a slot %0d cycles after it last filled one, TAG_WAIT %0d",
                             where, tagger, tagged_at - last_fill[tagger][lane], tag_wait_low()));
            end
          end
          if (tag_outstanding[tagger][lane] != 0) begin
            fail($sformatf("%s: stop %0d tagged a second slot with one outstanding", where, tagger));
          end
          tag_outstanding[tagger][lane] = 1;
        end
      end
    endfunction

    // ===========================================================================
    // Arrivals
    // ===========================================================================

    // A slot in the input register at the given place along its lane leaves
    // the segment SEGMENT_DELAY - 2 * place samples later
    function void log_arrival(int unsigned uid, int half, int place, bit ejected);
      arrival_t arrival;
      if (!log_arrivals) begin
        return;
      end
      arrival.cycle   = now_cycle - SEGMENT_DELAY + 2 * place;
      arrival.ejected = ejected;
      arrivals[uid][half].push_back(arrival);
    endfunction

    function int arrival_count(int unsigned uid, int half);
      return arrivals.exists(uid) ? arrivals[uid][half].size() : 0;
    endfunction

    function arrival_t arrival_of(int unsigned uid, int half, int index);
      return arrivals[uid][half][index];
    endfunction

    // ===========================================================================
    // Registers
    // ===========================================================================

    // Register kinds
    localparam int REG_NONE        = 0;
    localparam int REG_ENABLE      = 1;
    localparam int REG_ID          = 2;
    localparam int REG_LAP         = 3;
    localparam int REG_TAG_WAIT    = 4;
    localparam int REG_FLOOR       = 5;
    localparam int REG_CREDIT      = 6;
    localparam int REG_THROTTLE    = 7;
    localparam int REG_CREDIT_USED = 8;
    localparam int REG_COUNTER     = 9;

    function int decode(logic [11:0] address, output int stop, output int kind);
      logic [11:0] word = {address[11:2], 2'b00};
      stop = 0;
      kind = 0;
      case (word)
        12'h000: return REG_ENABLE;
        12'h004: return REG_ID;
        12'h008: return REG_LAP;
        12'h00C: return REG_TAG_WAIT;
        12'h010: return REG_FLOOR;
        12'h014: return REG_CREDIT;
        12'h018: return REG_THROTTLE;
        12'h020, 12'h024, 12'h028, 12'h02C: begin
          stop = int'(word[3:2]);
          return REG_CREDIT_USED;
        end
        default: begin
          if (word >= 12'h100 && word < 12'h180 && word[4:2] < 3'd6) begin
            stop = int'(word[6:5]);
            kind = int'(word[4:2]);
            return REG_COUNTER;
          end
          return REG_NONE;
        end
      endcase
    endfunction

    function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value = old;
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          value[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      return value;
    endfunction

    function logic [31:0] clamp(logic [31:0] value, int low, int high);
      if (int'(value) < low) begin
        return 32'(low);
      end
      if (int'(value) > high) begin
        return 32'(high);
      end
      return value;
    endfunction

    // Expected response of a write, with the model brought up to date
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int stop;
      int kind;
      case (decode(address, stop, kind))
        REG_ENABLE:   stop_enable  = merge(stop_enable, data, strobe) & 32'h0000_000F;
        REG_ID:       stop_id      = merge(stop_id, data, strobe) & 32'h0000_FFFF;
        REG_LAP:      lap_limit    = clamp(merge(lap_limit, data, strobe) & 32'h0000_000F, 1, 15);
        REG_TAG_WAIT: begin
          tag_wait_before  = tag_wait_low();
          tag_wait_changed = now_cycle;
          tag_wait         = clamp(merge(tag_wait, data, strobe) & 32'h0000_00FF, 1, 255);
        end
        REG_FLOOR:    admit_floor  = clamp(merge(admit_floor, data, strobe) & 32'h0000_007F, 17, 62);
        REG_CREDIT:   credit_limit = clamp(merge(credit_limit, data, strobe) & 32'h0000_007F, 19, 64);
        REG_COUNTER:  counter[stop][kind] = 0;
        REG_THROTTLE, REG_CREDIT_USED: ;
        default:      return SLVERR;
      endcase
      return OKAY;
    endfunction

    // Expected read, where the model knows the value, which returns 1
    function bit read_known(logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
      int stop;
      int kind;
      response = OKAY;
      value    = 32'd0;
      case (decode(address, stop, kind))
        REG_ENABLE:   value = stop_enable;
        REG_ID:       value = stop_id;
        REG_LAP:      value = lap_limit;
        REG_TAG_WAIT: value = tag_wait;
        REG_FLOOR:    value = admit_floor;
        REG_CREDIT:   value = credit_limit;
        REG_NONE:     response = SLVERR;
        default:      return 0;
      endcase
      return 1;
    endfunction

    // ===========================================================================
    // Totals
    // ===========================================================================

    function int outstanding();
      int count = 0;
      for (int source = 0; source < RING_STOPS; source++) begin
        for (int dest = 0; dest < RING_STOPS; dest++) begin
          foreach (pending[source][dest][index]) begin
            if (!may_drop(pending[source][dest][index])) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // Whatever is still outstanding at the end was lost, unless a reset could discard it
    function void final_check();
      int lost = 0;
      for (int source = 0; source < RING_STOPS; source++) begin
        for (int dest = 0; dest < RING_STOPS; dest++) begin
          while (pending[source][dest].size() > 0) begin
            int unsigned uid = pending[source][dest].pop_front();
            if (may_drop(uid)) begin
              dropped_total++;
            end else begin
              lost++;
              if (lost <= 8) begin
                fail($sformatf("%s accepted in cycle %0d was never delivered", describe(uid),
                               packets[uid].accept_cycle));
              end
            end
            packets.delete(uid);
          end
        end
      end
      if (lost > 0) begin
        fail($sformatf("%0d packets were never delivered", lost));
      end
    endfunction

    function new();
      clear();
    endfunction

  endclass

endpackage
