package pcache_ring_pkg;

  import pcache_model_pkg::*;

  // the shader engine's primitive ring, as the block sees it
  class prim_ring;
    typedef struct {
      prim_t      prim;
      logic [7:0] tag;
      longint     due;
    } answer_t;

    answer_t    owed[$];
    bit         sending;
    answer_t    current;
    int         beat;
    bit         current_open;
    logic [7:0] stray_tags[$];
    int         stray_beats[$];
    int         stray_left;
    logic [7:0] stray_tag;
    int         stray_index;

    // settings
    bit         hold;
    bit         held[prim_t];
    int         delay_min;
    int         delay_max;
    bit         reorder;
    int         gap_percent;
    int         ready_mode;
    int         ready_period;
    int         ready_percent;
    int         ready_phase;
    int         stretch_left;
    bit         ready_state;

    // wires for the next cycle
    bit           req_ready;
    bit           rsp_valid;
    logic [7:0]   rsp_tag;
    logic [127:0] rsp_data;
    bit           out_stray;
    prim_t        out_prim;
    int           out_beat;

    // what happened at this edge
    bit         fetch_event;
    prim_t      fetch_prim;
    logic [7:0] fetch_tag;
    bit         beat_event;
    prim_t      beat_prim;
    int         beat_index;
    bit         fill_event;
    prim_t      fill_prim;
    bit         drop_event;
    logic [7:0] drop_tag;
    string      problems[$];

    bit         request_waiting;
    prim_t      waiting_id;
    logic [7:0] waiting_tag;

    longint     fetches;
    longint     beats_sent;
    longint     strays_sent;
    longint     ready_low_cycles;

    function new();
      defaults();
      fetches = 0;
      beats_sent = 0;
      strays_sent = 0;
      ready_low_cycles = 0;
      reset();
    endfunction

    function void defaults();
      hold = 1'b0;
      delay_min = 0;
      delay_max = 0;
      reorder = 1'b0;
      gap_percent = 0;
      ready_mode = 0;
      ready_period = 24;
      ready_percent = 30;
      ready_phase = 0;
      stretch_left = 0;
      ready_state = 1'b1;
    endfunction

    function void reset();
      owed.delete();
      sending = 1'b0;
      current_open = 1'b0;
      beat = 0;
      stray_tags.delete();
      stray_beats.delete();
      stray_left = 0;
      req_ready = 1'b0;
      rsp_valid = 1'b0;
      rsp_tag = '0;
      rsp_data = '0;
      out_stray = 1'b0;
      out_prim = '0;
      out_beat = 0;
      request_waiting = 1'b0;
      held.delete();
    endfunction

    function void add_stray(logic [7:0] tag, int beats);
      stray_tags.push_back(tag);
      stray_beats.push_back(beats);
    endfunction

    function bit idle();
      return owed.size() == 0 && !current_open && stray_tags.size() == 0 && stray_left == 0;
    endfunction

    function int owed_count();
      return owed.size() + (current_open ? 1 : 0);
    endfunction

    function bit is_owed(prim_t p);
      if (current_open && current.prim == p)
        return 1'b1;
      foreach (owed[i])
        if (owed[i].prim == p)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit tag_owed(logic [7:0] tag);
      if (current_open && current.tag == tag)
        return 1'b1;
      foreach (owed[i])
        if (owed[i].tag == tag)
          return 1'b1;
      return 1'b0;
    endfunction

    function void release_prim(prim_t p);
      if (held.exists(p))
        held.delete(p);
    endfunction

    function int pick(longint cycle);
      int choices[$];
      foreach (owed[i]) begin
        if (owed[i].due <= cycle && !hold && !held.exists(owed[i].prim))
          choices.push_back(i);
      end
      if (choices.size() == 0)
        return -1;
      if (!reorder)
        return choices[0];
      return choices[$urandom_range(choices.size() - 1, 0)];
    endfunction

    function void next_ready();
      case (ready_mode)
        0: req_ready = 1'b1;
        2: req_ready = 1'b0;
        3: begin
          req_ready = ready_phase == 0;
          ready_phase = (ready_phase + 1) % ready_period;
        end
        4: req_ready = $urandom_range(99, 0) < ready_percent;
        default: begin
          if (stretch_left == 0) begin
            ready_state = !ready_state;
            stretch_left = ready_state ? $urandom_range(60, 4) : $urandom_range(160, 20);
          end
          stretch_left--;
          req_ready = ready_state;
        end
      endcase
      if (!req_ready)
        ready_low_cycles++;
    endfunction

    // one core clock edge: the inputs are the block's outputs before the edge
    function void step(longint cycle, bit in_reset, bit req_valid, prim_t req_id, logic [7:0] req_tag, bit rsp_ready);
      answer_t a;
      int      index;
      fetch_event = 1'b0;
      beat_event = 1'b0;
      fill_event = 1'b0;
      drop_event = 1'b0;

      if (in_reset) begin
        reset();
        return;
      end

      // beat taken at this edge
      if (rsp_valid) begin
        if (!rsp_ready)
          problems.push_back("prim_rsp_ready low outside core reset while a beat was offered");
        if (out_stray) begin
          drop_event = 1'b1;
          drop_tag = rsp_tag;
          strays_sent++;
        end else begin
          beat_event = 1'b1;
          beat_prim = out_prim;
          beat_index = out_beat;
          beats_sent++;
          if (out_beat == BEATS - 1) begin
            fill_event = 1'b1;
            fill_prim = out_prim;
            current_open = 1'b0;
          end
        end
      end

      // request taken at this edge
      if (request_waiting && (!req_valid || req_id != waiting_id || req_tag != waiting_tag))
        problems.push_back($sformatf("prim_req changed before its transfer (was %06h tag %02h)", waiting_id,
                                     waiting_tag));
      if (req_valid && req_ready) begin
        if (req_tag[7:5] != bank_of(req_id))
          problems.push_back($sformatf("fetch of %06h carries tag %02h, not of bank %0d", req_id, req_tag,
                                       bank_of(req_id)));
        if (tag_owed(req_tag))
          problems.push_back($sformatf("fetch of %06h reuses tag %02h while its answer is owed", req_id, req_tag));
        if (is_owed(req_id))
          problems.push_back($sformatf("second fetch of %06h while it is being fetched", req_id));
        a.prim = req_id;
        a.tag = req_tag;
        a.due = cycle + (delay_max > delay_min ? $urandom_range(delay_max, delay_min) : delay_min);
        owed.push_back(a);
        fetch_event = 1'b1;
        fetch_prim = req_id;
        fetch_tag = req_tag;
        fetches++;
      end
      request_waiting = req_valid && !req_ready;
      waiting_id = req_id;
      waiting_tag = req_tag;

      next_ready();

      // beat for the next cycle
      rsp_valid = 1'b0;
      if (stray_left > 0) begin
        rsp_valid = 1'b1;
        out_stray = 1'b1;
        rsp_tag = stray_tag;
        rsp_data = stray_data(stray_tag, stray_index);
        stray_index++;
        stray_left--;
        return;
      end
      if (!sending && stray_tags.size() > 0) begin
        stray_tag = stray_tags.pop_front();
        stray_left = stray_beats.pop_front();
        stray_index = 0;
        if (stray_left > 0) begin
          rsp_valid = 1'b1;
          out_stray = 1'b1;
          rsp_tag = stray_tag;
          rsp_data = stray_data(stray_tag, stray_index);
          stray_index++;
          stray_left--;
        end
        return;
      end
      if (!sending) begin
        index = pick(cycle);
        if (index < 0)
          return;
        current = owed[index];
        owed.delete(index);
        sending = 1'b1;
        current_open = 1'b1;
        beat = 0;
      end
      if (beat > 0 && gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
        return;
      rsp_valid = 1'b1;
      out_stray = 1'b0;
      out_prim = current.prim;
      out_beat = beat;
      rsp_tag = current.tag;
      rsp_data = beat_data(current.prim, beat);
      beat++;
      if (beat == BEATS)
        sending = 1'b0;
    endfunction
  endclass

endpackage
