module pcache_tag_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              req_valid,
  input  logic [37:0]       req_request,
  input  logic              head_valid,
  input  logic [37:0]       head_request,
  input  logic              second_valid,
  input  logic [37:0]       second_request,
  output logic              new_take,
  input  logic              candidate_valid,
  input  logic              candidate_victim,
  input  logic [4:0]        candidate_index,
  input  logic [37:0]       candidate_request,
  output logic              candidate_take,
  output logic              issue_replay,
  output logic              issue_victim,
  output logic [4:0]        issue_index,
  output logic [37:0]       issue_request,
  output logic [7:0]        issue_set_select,
  output logic              take,
  input  logic [7:0]        set_waiting,
  input  logic [3:0]        count_waiting,
  input  logic              queue_room,
  output logic              park,
  output logic              park_victim,
  output logic [1:0]        park_way,
  output logic              park_count,
  output logic [7:0]        set_event,
  output logic              fill_done,
  output logic [4:0]        fill_done_entry,
  output logic              count_lowered,
  output logic              count_left,
  input  logic              fill_valid,
  input  logic [4:0]        fill_entry,
  input  logic [2:0]        fill_slot,
  input  logic              fill_last,
  input  logic              invalidate,
  output logic              invalidate_done,
  input  logic              sent_strobe,
  input  logic [4:0]        sent_entry,
  output logic [31:0]       entry_pending,
  output logic [31:0]       entry_sent,
  output logic [31:0][23:0] entry_tag,
  input  logic              return_room,
  output logic              return_reserve,
  output logic              sram_enable,
  output logic              sram_write,
  output logic [7:0]        sram_address,
  output logic              access_valid,
  output logic              access_error,
  output logic [34:0]       access_request,
  output logic              hit_event,
  output logic              miss_event,
  output logic              error_event
);

  typedef struct packed {
    logic [5:0]  wave;
    logic [23:0] prim;
    logic [2:0]  set;
    logic [2:0]  slot;
    logic        lock;
    logic        release_flag;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic       replay;
    request_t   request;
    logic [7:0] set_select;
    logic       lock_only;
    logic       release_only;
  } issue_t;

  function automatic issue_t issue_of(input logic valid, input logic replay, input request_t fields);
    issue_of.valid = valid;
    issue_of.replay = replay;
    issue_of.request = fields;
    issue_of.set_select = 8'd1 << fields.set;
    issue_of.lock_only = fields.lock & ~fields.release_flag;
    issue_of.release_only = fields.release_flag & ~fields.lock;
  endfunction

  logic [31:0]      entry_valid;
  logic [31:0][5:0] entry_count;
  logic [31:0][5:0] entry_waiters;

  request_t    candidate_fields;
  request_t    head_fields;
  request_t    second_fields;
  request_t    incoming_fields;
  issue_t      from_candidate;
  issue_t      from_head;
  issue_t      from_second;
  issue_t      from_incoming;
  issue_t      stored_if_taken;
  issue_t      stored_if_not;
  issue_t      issue;
  issue_t      issue_next;
  logic        use_incoming;
  logic        issue_valid;
  logic        written_equal;
  logic [31:0] tag_equal;
  request_t    request;
  logic [7:0]  set_select;

  logic        invalidate_now;
  logic        op_invalidate;
  logic        op_request;
  logic        release_only;
  logic        lock_only;
  logic        replay_fill;
  logic        waiting_block;

  logic [31:0] entry_match;
  logic [31:0] entry_blocked;
  logic [31:0] entry_access_valid;
  logic [31:0] entry_hit_write;
  logic [31:0] entry_victim;
  logic [31:0] entry_allocate_ready;
  logic [31:0] entry_allocate;
  logic [31:0] entry_count_zero;
  logic [31:0] entry_count_full;
  logic [31:0] entry_waiters_zero;
  logic [31:0] entry_waiters_one;
  logic [7:0]  set_hit;

  logic [3:0]      way_match;
  logic [3:0]      way_valid;
  logic [3:0]      way_hit_valid;
  logic [3:0]      way_access_valid;
  logic [3:0]      way_count_zero;
  logic [3:0]      way_count_full;
  logic [3:0]      way_waiters_one;
  logic [3:0]      way_victim;
  logic [3:0]      way_blocked;
  logic [3:0]      way_count_hold;
  logic [3:0]      way_count_park;
  logic [3:0][5:0] way_count;
  logic [3:0][5:0] way_waiters;
  logic [3:0][5:0] count_above;
  logic [3:0][5:0] count_below;
  logic [3:0][5:0] waiters_above;
  logic [3:0][5:0] waiters_below;
  logic [3:0][5:0] hit_count;
  logic [3:0][5:0] hit_waiters;
  logic [1:0]      hit_index;
  logic [1:0]      victim_index;

  logic hit_any;
  logic hit_valid;
  logic access;
  logic error;
  logic release_ok;
  logic miss;
  logic allocate;
  logic [7:0] fill_set_select;

  // issue register
  // the request of the next cycle is chosen at the end of this one. a replay
  // that was not taken stays, and a replay candidate goes before the input
  // buffer head.
  assign candidate_fields = candidate_request;
  assign head_fields = head_request;
  assign second_fields = second_request;
  assign incoming_fields = req_request;
  assign from_candidate = issue_of(1'b1, 1'b1, candidate_fields);
  assign from_head = issue_of(1'b1, 1'b0, head_fields);
  assign from_second = issue_of(1'b1, 1'b0, second_fields);
  assign from_incoming = issue_of(req_valid, 1'b0, incoming_fields);

  assign issue.valid = issue_valid;
  assign issue.replay = issue_replay;
  assign issue.request = request;
  assign issue.set_select = set_select;
  assign issue.lock_only = lock_only;
  assign issue.release_only = release_only;

  // a request arriving at the pins passes one mux to reach the tag compare
  always_comb begin
    if (candidate_valid) begin
      stored_if_taken = from_candidate;
    end else if (issue_replay) begin
      stored_if_taken = from_head;
    end else begin
      stored_if_taken = from_second;
    end
    if (issue_replay) begin
      stored_if_not = issue;
    end else if (candidate_valid) begin
      stored_if_not = from_candidate;
    end else begin
      stored_if_not = from_head;
    end
    if (take) begin
      use_incoming = ~candidate_valid & (issue_replay ? ~head_valid : ~second_valid);
    end else begin
      use_incoming = ~issue_replay & ~candidate_valid & ~head_valid;
    end
  end

  assign candidate_take = candidate_valid & (take | ~issue_replay);
  assign issue_next = use_incoming ? from_incoming : (take ? stored_if_taken : stored_if_not);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_replay <= 1'b0;
      replay_fill <= 1'b0;
    end else begin
      issue_valid <= issue_next.valid;
      issue_replay <= issue_next.replay;
      replay_fill <= issue_next.replay & ~(candidate_take ? candidate_victim : issue_victim);
    end
  end

  always_ff @(posedge clk) begin
    request <= issue_next.request;
    set_select <= issue_next.set_select;
    lock_only <= issue_next.lock_only;
    release_only <= issue_next.release_only;
    if (candidate_take) begin
      issue_victim <= candidate_victim;
      issue_index <= candidate_index;
    end
  end

  assign issue_request = request;
  assign issue_set_select = set_select;

  // tag compare, one cycle ahead
  // every entry is compared with the next request here, so the tag stage starts
  // from registered match bits. a tag written in this cycle is compared as the
  // current request, which is the value that it takes.
  assign written_equal = request.prim == issue_next.request.prim;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      tag_equal[e] <= entry_allocate[e] ? written_equal : (entry_tag[e] == issue_next.request.prim);
    end
  end

  // op selection, fill write first, then invalidate, then the issue register
  assign invalidate_now = invalidate & ~invalidate_done;
  assign op_invalidate = ~fill_valid & invalidate_now;
  assign op_request = ~fill_valid & ~invalidate_now & issue_valid;

  assign waiting_block = |(set_waiting & set_select) & ~issue_replay;

  // an op is taken only with a free return place and, for a new lock or plain
  // request, a free queue slot, whatever its outcome. this keeps the compare
  // out of take. under the launcher rules the queue is never full when such a
  // request arrives, and a release still needs no slot.
  assign take = op_request & return_room & (release_only | issue_replay | queue_room);

  // per entry terms
  // a release is decided first and never parks. a new lock that hits parks as
  // a victim waiter while its set has victim waiters. otherwise a lock at count
  // 63, or a lock of an entry that has count waiters, parks as a count waiter
  // of its entry and holds it like a fill waiter, so it blocks nothing else in
  // the set. the replay of a count or fill waiter is not held by the count
  // waiters. replays skip the waiting set test, because a fill waiter must take
  // its entry while it is still protected.
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_match[e] = (entry_valid[e] | entry_pending[e]) & tag_equal[e];
      entry_count_zero[e] = entry_count[e] == 6'd0;
      entry_count_full[e] = entry_count[e] == 6'd63;
      entry_waiters_zero[e] = entry_waiters[e] == 6'd0;
      entry_waiters_one[e] = entry_waiters[e] == 6'd1;
      entry_blocked[e] = lock_only & ((set_waiting[e % 8] & ~issue_replay) | entry_count_full[e]);
      entry_access_valid[e] = release_only | ~entry_blocked[e];
      if (entry_valid[e]) begin
        entry_hit_write[e] = (lock_only & ~(set_waiting[e % 8] & ~issue_replay))
                           | (release_only & ~entry_count_zero[e]) | replay_fill;
      end else begin
        entry_hit_write[e] = ~release_only;
      end
    end
  end

  // victim of each set, free ways first, then the lowest way
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [3:0] free;
      logic [3:0] evictable;
      logic [3:0] choice;
      for (int w = 0; w < 4; w++) begin
        free[w] = ~entry_valid[w*8 + s] & ~entry_pending[w*8 + s];
        evictable[w] = entry_valid[w*8 + s] & entry_count_zero[w*8 + s] & entry_waiters_zero[w*8 + s];
      end
      if (|free) begin
        choice = free & ~(free - 4'd1);
      end else begin
        choice = evictable & ~(evictable - 4'd1);
      end
      for (int w = 0; w < 4; w++) begin
        entry_victim[w*8 + s] = choice[w];
        entry_allocate_ready[w*8 + s] = choice[w] & ~release_only & ~(set_waiting[s] & ~issue_replay);
      end
      set_hit[s] = entry_match[s] | entry_match[8 + s] | entry_match[16 + s] | entry_match[24 + s];
    end
  end

  // the issued set
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w] = |(entry_match[w*8 +: 8] & set_select);
      way_valid[w] = |(entry_valid[w*8 +: 8] & set_select);
      way_access_valid[w] = |(entry_access_valid[w*8 +: 8] & set_select) & ~way_count_hold[w];
      way_count_hold[w] = lock_only & ~replay_fill & count_waiting[w];
      way_blocked[w] = |(entry_blocked[w*8 +: 8] & set_select) | way_count_hold[w];
      way_count_zero[w] = |(entry_count_zero[w*8 +: 8] & set_select);
      way_count_full[w] = |(entry_count_full[w*8 +: 8] & set_select);
      way_count_park[w] = way_count_full[w] | way_count_hold[w];
      way_waiters_one[w] = |(entry_waiters_one[w*8 +: 8] & set_select);
      way_victim[w] = |(entry_victim[w*8 +: 8] & set_select);
      way_count[w] = '0;
      way_waiters[w] = '0;
      for (int s = 0; s < 8; s++) begin
        way_count[w] = way_count[w] | (entry_count[w*8 + s] & {6{set_select[s]}});
        way_waiters[w] = way_waiters[w] | (entry_waiters[w*8 + s] & {6{set_select[s]}});
      end
      way_hit_valid[w] = way_match[w] & way_valid[w];
    end
  end

  assign hit_any = |way_match;
  assign hit_valid = |way_hit_valid;
  assign hit_index = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
  assign victim_index = {way_victim[3] | way_victim[2], way_victim[3] | way_victim[1]};

  // outcome
  assign access = release_only | |(way_hit_valid & way_access_valid);
  assign release_ok = release_only & |(way_hit_valid & ~way_count_zero);
  assign error = release_only & ~release_ok;
  assign miss = ~release_only & ~hit_any;
  assign allocate = miss & ~waiting_block & |way_victim;
  assign park_victim = (lock_only & hit_valid & waiting_block) | (miss & ~allocate);
  assign park = take & ~access;
  assign park_way = allocate ? victim_index : hit_index;
  assign park_count = hit_valid & ~park_victim;
  assign new_take = take & ~issue_replay;
  assign return_reserve = take & access;

  // new count and waiters of a hit in each way, also prepared ahead of take
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      count_above[w] = way_count[w] + 6'd1;
      count_below[w] = way_count[w] - 6'd1;
      waiters_above[w] = way_waiters[w] + 6'd1;
      waiters_below[w] = way_waiters[w] - 6'd1;
      hit_count[w] = way_count[w];
      hit_waiters[w] = waiters_above[w];
      if (way_valid[w]) begin
        if (lock_only & ~way_blocked[w]) begin
          hit_count[w] = count_above[w];
        end else if (release_only & ~way_count_zero[w]) begin
          hit_count[w] = count_below[w];
        end
        if (lock_only & way_count_park[w]) begin
          hit_waiters[w] = replay_fill ? way_waiters[w] : waiters_above[w];
        end else begin
          hit_waiters[w] = replay_fill ? waiters_below[w] : way_waiters[w];
        end
      end
    end
  end

  assign fill_set_select = 8'd1 << fill_entry[2:0];

  // entries
  for (genvar w = 0; w < 4; w++) begin : way
    for (genvar s = 0; s < 8; s++) begin : set
      localparam int E = w * 8 + s;

      logic        write_here;
      logic        tag_clk;
      logic [23:0] tag;

      assign entry_allocate[E] = take & set_select[s] & ~set_hit[s] & entry_allocate_ready[E];
      assign write_here = (take & set_select[s] & entry_match[E] & entry_hit_write[E]) | entry_allocate[E];

      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_count[E] <= entry_match[E] ? hit_count[w] : 6'd0;
          entry_waiters[E] <= entry_match[E] ? hit_waiters[w] : 6'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[E] <= 1'b0;
          entry_pending[E] <= 1'b0;
          entry_sent[E] <= 1'b0;
        end else begin
          if (entry_allocate[E]) begin
            entry_valid[E] <= 1'b0;
            entry_pending[E] <= 1'b1;
          end else if (fill_valid & fill_last & (fill_entry == 5'(E))) begin
            entry_valid[E] <= 1'b1;
            entry_pending[E] <= 1'b0;
          end else if (op_invalidate & entry_count_zero[E] & entry_waiters_zero[E]) begin
            entry_valid[E] <= 1'b0;
          end
          if (entry_allocate[E]) begin
            entry_sent[E] <= 1'b0;
          end else if (sent_strobe & (sent_entry == 5'(E))) begin
            entry_sent[E] <= 1'b1;
          end
        end
      end

      pcache_clock_gate u_tag_gate (
        .clk(clk),
        .enable(entry_allocate[E]),
        .scan_en(scan_en),
        .gated_clk(tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= request.prim;
      end

      assign entry_tag[E] = tag;
    end
  end

  // queue events
  assign set_event = ({8{take & (release_ok | (replay_fill & |(way_hit_valid & way_waiters_one)))}} & set_select)
                   | ({8{fill_valid & fill_last}} & fill_set_select)
                   | {8{op_invalidate}};

  assign fill_done = fill_valid & fill_last;
  assign fill_done_entry = fill_entry;
  assign count_lowered = take & release_ok;

  // a lock that takes its entry below 62 leaves room for the next count waiter
  always_comb begin
    count_left = 1'b0;
    for (int w = 0; w < 4; w++) begin
      count_left = count_left | (way_hit_valid[w] & (way_count[w] < 6'd62));
    end
  end

  // sram stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      access_valid <= 1'b0;
      invalidate_done <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      sram_enable <= fill_valid | (take & access & ~error);
      sram_write <= fill_valid;
      access_valid <= take & access;
      invalidate_done <= op_invalidate;
      hit_event <= new_take & hit_valid & ~error;
      miss_event <= new_take & ~release_only & ~hit_valid;
      error_event <= take & error;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      sram_address <= {fill_entry, fill_slot};
    end else begin
      sram_address <= {hit_index, request.set, request.slot};
    end
    access_error <= error;
    access_request <= {request.wave, request.prim, request.slot, request.lock, request.release_flag};
  end

endmodule
