// Kurume-RBM transaction-level reference model and scoreboard
package rbm_model;
  import rbm_pkg::*;

  // A replay holds every enqueue of its flow accepted in an earlier cycle
  // than the request, and one accepted in the request's cycle or later may
  // or may not be in it. Enqueues of other flows have no part in it, as in
  // release 1.4, where the walk waits only for its own flow's.
  localparam int ENQ_RETX_SLACK = 1;

  // An ACK must follow the enqueue of every PSN it covers by at least this
  localparam int ENQ_ACK_SLACK = 16;

  // One enqueued descriptor
  class rbm_entry;
    logic [DESC_W-1:0] desc;
    int flow;
    int seq;
    logic [PSN_W-1:0] psn;
    logic [HANDLE_W-1:0] handle;
    logic [NUM_PLANES-1:0] planes;
    longint enq_cycle;
    longint ack_cycle;
    longint free_cycle;
    bit in_replay;

    function new(logic [DESC_W-1:0] desc, int flow, int seq, logic [NUM_PLANES-1:0] planes,
                 longint cycle);
      this.desc = desc;
      this.flow = flow;
      this.seq = seq;
      this.psn = desc[DESC_PSN_LSB +: PSN_W];
      this.handle = desc[DESC_HANDLE_LSB +: HANDLE_W];
      this.planes = planes;
      this.enq_cycle = cycle;
      this.ack_cycle = -1;
      this.free_cycle = -1;
      this.in_replay = 0;
    endfunction
  endclass

  // One accepted retransmit request
  class rbm_request;
    int flow;
    int plane;
    longint cycle;

    function new(int flow, int plane, longint cycle);
      this.flow = flow;
      this.plane = plane;
      this.cycle = cycle;
    endfunction
  endclass

  // One replay seen at the port, open until its last beat
  class rbm_walk;
    int flow;
    int plane;
    longint request_cycle;
    longint first_cycle;
    rbm_entry beats[$];
  endclass

  class rbm_scoreboard;
    int capacity;
    int errors;
    int error_prints;
    string name;

    // History of every enqueue of a flow since the last core reset
    rbm_entry history[NUM_FLOWS][$];
    int head_index[NUM_FLOWS];
    int ack_index[NUM_FLOWS];
    rbm_entry live[int];
    rbm_request requests[$];
    rbm_walk walks[NUM_FLOWS];

    // Planes surely and possibly in relink_down
    logic [NUM_PLANES-1:0] down_low;
    logic [NUM_PLANES-1:0] down_high;

    // Port counts
    longint enq_count;
    longint ack_count;
    longint free_count;
    longint request_count;
    longint beat_count;
    longint replay_count;
    longint live_count;
    longint acked_live_count;

    function new(int capacity);
      this.capacity = capacity;
      errors = 0;
      error_prints = 0;
      down_low = '0;
      down_high = '0;
      clear();
    endfunction

    function void fail(string text);
      errors++;
      if (error_prints < 20) begin
        $display("[%0t] MODEL ERROR %s", $time, text);
        error_prints++;
      end
    endfunction

    // Core reset: every list and pending transfer is gone
    function void clear();
      for (int f = 0; f < NUM_FLOWS; f++) begin
        history[f].delete();
        head_index[f] = 0;
        ack_index[f] = 0;
        walks[f] = null;
      end
      live.delete();
      requests.delete();
      live_count = 0;
      acked_live_count = 0;
    endfunction

    function void reset_counts();
      enq_count = 0;
      ack_count = 0;
      free_count = 0;
      request_count = 0;
      beat_count = 0;
      replay_count = 0;
    endfunction

    function bit handle_live(logic [HANDLE_W-1:0] handle);
      return live.exists(int'(handle));
    endfunction

    // Possible lists of an enqueue for plane p of flow f
    function logic [NUM_PLANES-1:0] enqueue_planes(int flow, int plane);
      logic [NUM_PLANES-1:0] result;
      logic [NUM_PLANES-1:0] with_plane;
      result = '0;
      if (!down_high[plane]) begin
        result[plane] = 1'b1;
        return result;
      end
      if (!down_low[plane]) begin
        result[plane] = 1'b1;
      end
      with_plane = down_low;
      with_plane[plane] = 1'b1;
      result[target_plane(FLOW_W'(flow), with_plane, PLANE_W'(plane))] = 1'b1;
      result[target_plane(FLOW_W'(flow), down_high, PLANE_W'(plane))] = 1'b1;
      return result;
    endfunction

    // Port events, each at the edge that samples the transfer
    function void enqueue(logic [DESC_W-1:0] desc, int flow, int plane, longint cycle);
      rbm_entry entry;
      int seq;
      enq_count++;
      if (live_count - acked_live_count >= capacity) begin
        fail($sformatf("enqueue accepted with all %0d entries live and none acked", capacity));
      end
      // A flow whose last handle has left may start again at any PSN
      seq = history[flow].size();
      if (seq > head_index[flow]) begin
        if (history[flow][seq-1].psn + 1'b1 != desc[PSN_W-1:0]) begin
          fail($sformatf("bench gave flow %0d a PSN out of sequence", flow));
        end
      end
      entry = new(desc, flow, seq, enqueue_planes(flow, plane), cycle);
      if (live.exists(int'(entry.handle))) begin
        fail($sformatf("bench reused live handle %04h", entry.handle));
      end
      live[int'(entry.handle)] = entry;
      history[flow].push_back(entry);
      live_count++;
    endfunction

    // An ACK covers only enqueues of its flow taken in earlier cycles, so one
    // that names a PSN taken at its own edge or later leaves that entry alone
    function void ack(int flow, logic [PSN_W-1:0] psn, longint cycle);
      ack_count++;
      while (ack_index[flow] < history[flow].size()) begin
        rbm_entry entry;
        entry = history[flow][ack_index[flow]];
        if (entry.enq_cycle >= cycle || psn_after(entry.psn, psn)) begin
          break;
        end
        if (cycle - entry.enq_cycle < ENQ_ACK_SLACK) begin
          fail($sformatf("bench acked flow %0d PSN %06h only %0d cycles after its enqueue", flow,
                         entry.psn, cycle - entry.enq_cycle));
        end
        entry.ack_cycle = cycle;
        ack_index[flow]++;
        if (entry.free_cycle < 0) begin
          acked_live_count++;
        end
      end
    endfunction

    function void free(logic [HANDLE_W-1:0] handle, longint cycle);
      rbm_entry entry;
      free_count++;
      if (!live.exists(int'(handle))) begin
        fail($sformatf("free of handle %04h that is not live", handle));
        return;
      end
      entry = live[int'(handle)];
      if (entry.ack_cycle < 0 || entry.ack_cycle >= cycle) begin
        fail($sformatf("handle %04h (flow %0d PSN %06h) freed before an ACK covered it",
                       handle, entry.flow, entry.psn));
      end
      if (history[entry.flow][head_index[entry.flow]] != entry) begin
        fail($sformatf("handle %04h (flow %0d PSN %06h) freed out of PSN order, expected PSN %06h",
                       handle, entry.flow, entry.psn,
                       history[entry.flow][head_index[entry.flow]].psn));
      end
      if (entry.in_replay) begin
        fail($sformatf("handle %04h (flow %0d PSN %06h) freed while its replay runs",
                       handle, entry.flow, entry.psn));
      end
      entry.free_cycle = cycle;
      live.delete(int'(handle));
      live_count--;
      if (entry.ack_cycle >= 0) begin
        acked_live_count--;
      end
      while (head_index[entry.flow] < history[entry.flow].size()
             && history[entry.flow][head_index[entry.flow]].free_cycle >= 0) begin
        head_index[entry.flow]++;
      end
    endfunction

    function void request(int flow, int plane, longint cycle);
      rbm_request item;
      request_count++;
      item = new(flow, plane, cycle);
      requests.push_back(item);
    endfunction

    // True when entry e surely sits on list q
    function bit only_on(rbm_entry entry, int plane);
      return entry.planes == (NUM_PLANES'(1) << plane);
    endfunction

    // Entries of the list before the first beat must have been covered in time
    function void check_before(int flow, int plane, int seq, longint request_cycle,
                               longint first_cycle);
      for (int k = seq - 1; k >= 0; k--) begin
        rbm_entry entry;
        entry = history[flow][k];
        if (entry.free_cycle >= 0 && entry.free_cycle < request_cycle) begin
          break;
        end
        if (only_on(entry, plane) && (entry.ack_cycle < 0 || entry.ack_cycle >= first_cycle)) begin
          fail($sformatf("replay of (%0d,%0d) skipped head PSN %06h, which no ACK had covered",
                         flow, plane, entry.psn));
          break;
        end
      end
    endfunction

    // Entries after the last beat must be younger than the request
    function void check_after(int flow, int plane, int seq, longint request_cycle);
      for (int k = seq + 1; k < history[flow].size(); k++) begin
        rbm_entry entry;
        entry = history[flow][k];
        if (entry.enq_cycle > request_cycle - ENQ_RETX_SLACK) begin
          break;
        end
        if (only_on(entry, plane)) begin
          fail($sformatf("replay of (%0d,%0d) ended before PSN %06h, enqueued %0d cycles before the request",
                         flow, plane, entry.psn, request_cycle - entry.enq_cycle));
          break;
        end
      end
    endfunction

    function void beat(int flow, int plane, logic [DESC_W-1:0] desc, bit last, bit empty,
                       longint cycle);
      rbm_walk walk;
      rbm_entry entry;
      int found;
      beat_count++;
      walk = walks[flow];
      if (walk == null) begin
        found = -1;
        foreach (requests[i]) begin
          if (found < 0 && requests[i].flow == flow && requests[i].plane == plane) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("beat for (%0d,%0d) without a pending request", flow, plane));
          return;
        end

        // Replays of one flow follow the requests in acceptance order
        foreach (requests[i]) begin
          if (i < found && requests[i].flow == flow) begin
            fail($sformatf("replay of (%0d,%0d), requested at cycle %0d, starts ahead of that of (%0d,%0d), requested at cycle %0d",
                           flow, plane, requests[found].cycle, flow, requests[i].plane,
                           requests[i].cycle));
            break;
          end
        end
        walk = new();
        walk.flow = flow;
        walk.plane = plane;
        walk.request_cycle = requests[found].cycle;
        walk.first_cycle = cycle;
        requests.delete(found);
        walks[flow] = walk;
      end else if (walk.plane != plane) begin
        fail($sformatf("beat for (%0d,%0d) inside the replay of plane %0d of the same flow",
                       flow, plane, walk.plane));
        return;
      end

      // Empty list
      if (empty) begin
        if (!last) begin
          fail($sformatf("empty beat of (%0d,%0d) without retx_last", flow, plane));
        end
        if (walk.beats.size() != 0) begin
          fail($sformatf("empty beat of (%0d,%0d) after descriptors", flow, plane));
        end
        check_empty(walk);
        walks[flow] = null;
        replay_count++;
        return;
      end

      // Descriptor beat
      if (!live.exists(int'(desc[DESC_HANDLE_LSB +: HANDLE_W]))) begin
        fail($sformatf("beat of (%0d,%0d) carries handle %04h, which is not live", flow, plane,
                       desc[DESC_HANDLE_LSB +: HANDLE_W]));
        if (last) begin
          close(walk);
        end
        return;
      end
      entry = live[int'(desc[DESC_HANDLE_LSB +: HANDLE_W])];
      if (entry.desc != desc) begin
        fail($sformatf("beat of (%0d,%0d) gives %016h, the entry holds %016h", flow, plane, desc,
                       entry.desc));
      end
      if (entry.flow != flow || entry.planes[plane] == 1'b0) begin
        fail($sformatf("beat of (%0d,%0d) carries PSN %06h of list (%0d,%b)", flow, plane,
                       entry.psn, entry.flow, entry.planes));
      end
      // The walk started before its first beat, so no later enqueue is in it
      if (entry.enq_cycle >= walk.first_cycle) begin
        fail($sformatf("replay of (%0d,%0d), first beat at cycle %0d, gives PSN %06h, enqueued at cycle %0d",
                       flow, plane, walk.first_cycle, entry.psn, entry.enq_cycle));
      end
      if (walk.beats.size() == 0) begin
        check_before(flow, plane, entry.seq, walk.request_cycle, walk.first_cycle);
      end else begin
        rbm_entry previous;
        previous = walk.beats[$];
        if (entry.flow == flow && entry.seq <= previous.seq) begin
          fail($sformatf("replay of (%0d,%0d) gives PSN %06h after %06h", flow, plane, entry.psn,
                         previous.psn));
        end else if (entry.flow == flow) begin
          for (int k = previous.seq + 1; k < entry.seq; k++) begin
            if (only_on(history[flow][k], plane)) begin
              fail($sformatf("replay of (%0d,%0d) skipped PSN %06h", flow, plane,
                             history[flow][k].psn));
              break;
            end
          end
        end
      end
      entry.in_replay = 1'b1;
      walk.beats.push_back(entry);
      if (last) begin
        if (entry.flow == flow) begin
          check_after(flow, plane, entry.seq, walk.request_cycle);
        end
        close(walk);
      end
    endfunction

    // An empty answer is right only if every sure entry could have been freed
    function void check_empty(rbm_walk walk);
      for (int k = head_index[walk.flow]; k < history[walk.flow].size(); k++) begin
        rbm_entry entry;
        entry = history[walk.flow][k];
        if (entry.enq_cycle > walk.request_cycle - ENQ_RETX_SLACK) begin
          break;
        end
        if (only_on(entry, walk.plane) && (entry.ack_cycle < 0 || entry.ack_cycle >= walk.first_cycle)) begin
          fail($sformatf("empty answer for (%0d,%0d) while PSN %06h was on the list", walk.flow,
                         walk.plane, entry.psn));
          break;
        end
      end
    endfunction

    function void close(rbm_walk walk);
      foreach (walk.beats[i]) begin
        walk.beats[i].in_replay = 1'b0;
      end
      walks[walk.flow] = null;
      replay_count++;
    endfunction

    // Relink: entries of plane p may move to the target list at any time until the end
    function void relink_begin(int plane);
      down_high[plane] = 1'b1;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        for (int k = head_index[f]; k < history[f].size(); k++) begin
          rbm_entry entry;
          entry = history[f][k];
          if (entry.planes[plane]) begin
            entry.planes[target_plane(FLOW_W'(f), down_high, PLANE_W'(plane))] = 1'b1;
          end
        end
      end
    endfunction

    function void relink_end(logic [NUM_PLANES-1:0] relink_down);
      for (int f = 0; f < NUM_FLOWS; f++) begin
        for (int k = head_index[f]; k < history[f].size(); k++) begin
          rbm_entry entry;
          logic [NUM_PLANES-1:0] moved;
          entry = history[f][k];
          moved = '0;
          for (int b = 0; b < NUM_PLANES; b++) begin
            if (entry.planes[b] && relink_down[b]) begin
              moved[target_plane(FLOW_W'(f), relink_down, PLANE_W'(b))] = 1'b1;
            end else if (entry.planes[b]) begin
              moved[b] = 1'b1;
            end
          end
          entry.planes = moved;
        end
      end
      down_low = relink_down;
      down_high = relink_down;
    endfunction

    function void plane_up_begin(int plane);
      down_low[plane] = 1'b0;
    endfunction

    function void plane_up_end(int plane);
      down_high[plane] = 1'b0;
      down_low[plane] = 1'b0;
    endfunction

    // Quiet state checks
    function int pending_frees();
      return int'(acked_live_count);
    endfunction

    function int open_replays();
      int count;
      count = requests.size();
      for (int f = 0; f < NUM_FLOWS; f++) begin
        if (walks[f] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function void check_quiet();
      if (acked_live_count != 0) begin
        fail($sformatf("%0d acknowledged entries were never freed", acked_live_count));
        for (int f = 0; f < NUM_FLOWS; f++) begin
          if (ack_index[f] > head_index[f]) begin
            $display("  flow %0d: PSN %06h to %06h acked, not freed", f,
                     history[f][head_index[f]].psn, history[f][ack_index[f]-1].psn);
          end
        end
      end
      if (open_replays() != 0) begin
        fail($sformatf("%0d retransmit requests were never fully answered", open_replays()));
        foreach (requests[i]) begin
          $display("  request (%0d,%0d) accepted at cycle %0d, no beat", requests[i].flow,
                   requests[i].plane, requests[i].cycle);
        end
        for (int f = 0; f < NUM_FLOWS; f++) begin
          if (walks[f] != null) begin
            $display("  replay (%0d,%0d) accepted at cycle %0d, %0d beats, no last beat", f,
                     walks[f].plane, walks[f].request_cycle, walks[f].beats.size());
          end
        end
      end
    endfunction

    // Stimulus functions
    function int unacked_count(int flow);
      return history[flow].size() - ack_index[flow];
    endfunction

    function int list_length(int flow);
      return history[flow].size() - head_index[flow];
    endfunction

    function logic [PSN_W-1:0] last_psn(int flow);
      return history[flow][history[flow].size()-1].psn;
    endfunction

    function longint enq_cycle_of(int flow, int seq);
      return history[flow][seq].enq_cycle;
    endfunction

    function int ack_next(int flow);
      return ack_index[flow];
    endfunction

    function int history_size(int flow);
      return history[flow].size();
    endfunction

    function logic [PSN_W-1:0] psn_of(int flow, int seq);
      return history[flow][seq].psn;
    endfunction
  endclass

endpackage
