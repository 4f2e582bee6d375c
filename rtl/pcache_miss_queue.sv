module pcache_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_replay,
  input  logic        issue_victim,
  input  logic [4:0]  issue_index,
  input  logic [37:0] issue_request,
  input  logic [7:0]  issue_set_select,
  input  logic        take,
  input  logic        park,
  input  logic        park_victim,
  input  logic [1:0]  park_way,
  input  logic        park_count,
  input  logic [7:0]  set_event,
  input  logic        fill_done,
  input  logic [4:0]  fill_done_entry,
  input  logic        count_lowered,
  input  logic        count_left,
  input  logic        candidate_take,
  output logic        candidate_valid,
  output logic        candidate_victim,
  output logic [4:0]  candidate_index,
  output logic [37:0] candidate_request,
  output logic [7:0]  set_waiting,
  output logic [3:0]  count_waiting,
  output logic        queue_room
);

  typedef struct packed {
    logic [5:0]  wave;
    logic [23:0] prim;
    logic [2:0]  set;
    logic [2:0]  slot;
    logic        lock;
    logic        release_flag;
  } request_t;

  function automatic logic [4:0] lowest_slot(input logic [31:0] vector);
    lowest_slot = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_slot = 5'(i);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_set(input logic [7:0] vector);
    lowest_set = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_set = 3'(i);
      end
    end
  endfunction

  request_t        incoming;
  request_t [31:0] payload;
  logic [2:0]      issue_set;

  logic [31:0]      slot_valid;
  logic [31:0]      slot_victim;
  logic [31:0][1:0] slot_way;
  logic [31:0]      slot_ready;
  logic [31:0][4:0] slot_next;
  logic [31:0]      slot_count;
  logic [31:0]      count_head;
  logic [31:0]      count_tail;
  logic [31:0]      set_count;
  logic [31:0]      same_entry;

  logic [7:0]       set_changed;
  logic [7:0][4:0]  set_head;
  logic [7:0][4:0]  set_tail;

  logic [4:0]  free_slot;
  logic [31:0] free_vector;
  logic [31:0] free_after_park;

  logic        new_park;
  logic        replay_take;
  logic        append;
  logic [4:0]  append_slot;
  logic        append_link;
  logic [4:0]  append_tail;
  logic        head_remove;
  logic [4:0]  next_head;
  logic        count_join;
  logic [4:0]  join_slot;
  logic        count_leave;

  logic        any_fill;
  logic [4:0]  fill_select;
  logic [7:0]  victim_ready;
  logic [2:0]  victim_select;
  logic [7:0]  candidate_set_select;
  logic        load;
  logic [4:0]  select_index;

  assign incoming = issue_request;
  assign issue_set = incoming.set;

  // actions of the tag stage
  // a fill waiter parks again only at count 63 and keeps its slot. a victim
  // head leaves its set's list unless it parks again as a victim, which keeps
  // its place.
  assign new_park = take & ~issue_replay & park;
  assign replay_take = take & issue_replay;
  assign append = new_park & park_victim;
  assign append_slot = free_slot;
  assign append_link = append & |(set_waiting & issue_set_select);
  assign append_tail = set_tail[issue_set];
  assign head_remove = replay_take & issue_victim & ~(park & park_victim);
  assign next_head = slot_next[issue_index];

  // count waiters of one entry proceed in the order that they joined. they are
  // linked in the field that victim waiters use, the last pointing to itself.
  // only the first is made ready by a release, and the first leaving with the
  // count still below 63 readies the next.
  assign count_join = take & park & park_count & (~issue_replay | ~slot_count[issue_index]);
  assign join_slot = replay_take ? issue_index : free_slot;
  assign count_leave = replay_take & ~park & slot_count[issue_index];

  // slot state
  for (genvar x = 0; x < 32; x++) begin : slot
    logic     new_here;
    logic     replay_here;
    logic     payload_clk;
    logic     count_wait;
    logic     join_here;
    logic     next_here;
    request_t stored;

    assign new_here = new_park & (free_slot == 5'(x));
    assign replay_here = replay_take & (issue_index == 5'(x));

    // the candidate register is left out, because its replay reaches the tag
    // stage after the release
    assign set_count[x] = slot_valid[x] & slot_count[x] & (payload[x].set == issue_set);
    assign same_entry[x] = set_count[x] & (slot_way[x] == park_way);
    assign count_tail[x] = same_entry[x] & (slot_next[x] == 5'(x));
    assign join_here = count_join & (join_slot == 5'(x));
    assign next_here = count_leave & (next_head == 5'(x)) & (next_head != issue_index);
    assign count_wait = same_entry[x] & ~slot_ready[x]
                      & ~(candidate_valid & ~candidate_victim & (candidate_index == 5'(x)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[x] <= 1'b0;
        slot_ready[x] <= 1'b0;
      end else begin
        if (new_here) begin
          slot_valid[x] <= 1'b1;
        end else if (replay_here & ~park) begin
          slot_valid[x] <= 1'b0;
        end
        if ((fill_done & slot_valid[x] & ~slot_victim[x] & ({slot_way[x], payload[x].set} == fill_done_entry))
            | (count_wait & count_lowered & count_head[x])
            | (next_here & count_left)) begin
          slot_ready[x] <= 1'b1;
        end else if (load & any_fill & (fill_select == 5'(x))) begin
          slot_ready[x] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (new_here | (replay_here & park)) begin
        slot_victim[x] <= park_victim;
        slot_way[x] <= park_way;
        slot_count[x] <= park_count;
      end
      if ((append_link & (append_tail == 5'(x))) | (count_join & count_tail[x])) begin
        slot_next[x] <= join_slot;
      end else if (join_here) begin
        slot_next[x] <= 5'(x);
      end
      if (join_here) begin
        count_head[x] <= ~|count_tail;
      end else if (next_here) begin
        count_head[x] <= 1'b1;
      end
    end

    pcache_clock_gate u_payload_gate (
      .clk(clk),
      .enable(new_here),
      .scan_en(scan_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stored <= incoming;
    end

    assign payload[x] = stored;
  end

  // ways of the issued set that have count waiters. a lock of such an entry
  // that is not a count or fill waiter's replay joins them, so a lock that
  // arrives between a release and the first waiter's replay cannot take the
  // count ahead of them.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      count_waiting[w] = 1'b0;
      for (int x = 0; x < 32; x++) begin
        count_waiting[w] = count_waiting[w] | (set_count[x] & (slot_way[x] == 2'(w)));
      end
    end
  end

  // victim waiter lists, one per set
  for (genvar s = 0; s < 8; s++) begin : set
    logic append_here;
    logic remove_here;
    logic select_here;

    assign append_here = append & issue_set_select[s];
    assign remove_here = head_remove & issue_set_select[s];
    assign select_here = load & ~any_fill & victim_ready[s] & (victim_select == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_waiting[s] <= 1'b0;
        set_changed[s] <= 1'b0;
      end else begin
        if (append_here) begin
          set_waiting[s] <= 1'b1;
        end else if (remove_here & (set_tail[s] == issue_index)) begin
          set_waiting[s] <= 1'b0;
        end
        // a new head, and every change of the set, gives the head one retry
        set_changed[s] <= set_event[s] | remove_here
                        | (set_changed[s] & ~select_here & ~(append_here & ~set_waiting[s]));
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        set_tail[s] <= append_slot;
      end
      if (append_here & ~set_waiting[s]) begin
        set_head[s] <= append_slot;
      end else if (remove_here) begin
        set_head[s] <= next_head;
      end
    end
  end

  // replay candidate, fill waiters first, then the heads of changed sets
  // a victim head in the candidate or issue register masks its set, because
  // the head pointer of that set only moves when the head is taken
  assign victim_ready = set_waiting & set_changed
                      & ~({8{issue_replay & issue_victim}} & issue_set_select)
                      & ~({8{candidate_valid & candidate_victim}} & candidate_set_select);

  assign load = ~candidate_valid | candidate_take;
  assign any_fill = |slot_ready;
  assign fill_select = lowest_slot(slot_ready);
  assign victim_select = lowest_set(victim_ready);
  assign select_index = any_fill ? fill_select : set_head[victim_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (load) begin
      candidate_valid <= any_fill | (|victim_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_victim <= ~any_fill;
      candidate_index <= select_index;
      candidate_request <= payload[select_index];
      candidate_set_select <= 8'd1 << payload[select_index].set;
    end
  end

  // free slot for the next park
  assign free_vector = ~slot_valid;
  assign free_after_park = free_vector & ~(32'd1 << free_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 5'd0;
      queue_room <= 1'b1;
    end else if (new_park) begin
      free_slot <= lowest_slot(free_after_park);
      queue_room <= |free_after_park;
    end else begin
      free_slot <= lowest_slot(free_vector);
      queue_room <= |free_vector;
    end
  end

endmodule
