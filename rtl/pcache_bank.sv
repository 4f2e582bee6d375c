module pcache_bank (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_sync_n,
  input  logic         reg_rst_sync_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic         req_valid,
  input  logic [5:0]   req_wave,
  input  logic [23:0]  req_prim,
  input  logic [2:0]   req_set,
  input  logic [2:0]   req_slot,
  input  logic         req_lock,
  input  logic         req_release,
  output logic         req_credit,
  output logic         ret_valid,
  output logic         ret_more,
  output logic [5:0]   ret_wave,
  output logic [23:0]  ret_prim,
  output logic [2:0]   ret_slot,
  output logic         ret_lock,
  output logic         ret_release,
  output logic         ret_error,
  output logic [383:0] ret_data,
  input  logic         ret_pop,
  output logic         fill_req_valid,
  output logic [23:0]  fill_req_id,
  output logic [4:0]   fill_req_entry,
  input  logic         fill_req_ready,
  input  logic         fill_rsp_valid,
  input  logic [4:0]   fill_rsp_entry,
  input  logic [127:0] fill_rsp_data,
  input  logic         reg_ring_in_valid,
  input  logic         reg_ring_in_write,
  input  logic [3:0]   reg_ring_in_hop,
  input  logic [3:0]   reg_ring_in_addr,
  input  logic [31:0]  reg_ring_in_data,
  output logic         reg_ring_out_valid,
  output logic         reg_ring_out_write,
  output logic [3:0]   reg_ring_out_hop,
  output logic [3:0]   reg_ring_out_addr,
  output logic [31:0]  reg_ring_out_data
);

  logic core_rst_n;
  logic reg_rst_n;

  logic        head_valid;
  logic [37:0] head_request;
  logic        second_valid;
  logic [37:0] second_request;
  logic        new_take;

  logic        candidate_valid;
  logic        candidate_victim;
  logic [4:0]  candidate_index;
  logic [37:0] candidate_request;
  logic        candidate_take;

  logic        issue_replay;
  logic        issue_victim;
  logic [4:0]  issue_index;
  logic [37:0] issue_request;
  logic [7:0]  issue_set_select;
  logic        take;

  logic [7:0]  set_waiting;
  logic        queue_room;
  logic        park;
  logic        park_victim;
  logic [1:0]  park_way;
  logic        park_count;
  logic [7:0]  set_event;
  logic        fill_done;
  logic [4:0]  fill_done_entry;
  logic        count_lowered;
  logic        count_left;
  logic [3:0]  count_waiting;

  logic         fill_valid;
  logic [4:0]   fill_entry;
  logic [2:0]   fill_slot;
  logic         fill_last;
  logic [383:0] write_data;

  logic              invalidate;
  logic              invalidate_done;
  logic              sent_strobe;
  logic [4:0]        sent_entry;
  logic [31:0]       entry_pending;
  logic [31:0]       entry_sent;
  logic [31:0][23:0] entry_tag;

  logic         return_room;
  logic         return_reserve;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [383:0] read_data;
  logic         access_valid;
  logic         access_error;
  logic [34:0]  access_request;

  logic hit_event;
  logic miss_event;
  logic error_event;
  logic drop_event;

  // reset stage 2
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_n <= reg_rst_sync_n;
  end

  // chains are stitched by the flow
  assign scan_out = 9'd0;

  pcache_bank_input u_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_wave(req_wave),
    .req_prim(req_prim),
    .req_set(req_set),
    .req_slot(req_slot),
    .req_lock(req_lock),
    .req_release(req_release),
    .req_credit(req_credit),
    .head_take(new_take),
    .head_valid(head_valid),
    .head_request(head_request),
    .second_valid(second_valid),
    .second_request(second_request)
  );

  pcache_tag_stage u_tag_stage (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_request({req_wave, req_prim, req_set, req_slot, req_lock, req_release}),
    .head_valid(head_valid),
    .head_request(head_request),
    .second_valid(second_valid),
    .second_request(second_request),
    .new_take(new_take),
    .candidate_valid(candidate_valid),
    .candidate_victim(candidate_victim),
    .candidate_index(candidate_index),
    .candidate_request(candidate_request),
    .candidate_take(candidate_take),
    .issue_replay(issue_replay),
    .issue_victim(issue_victim),
    .issue_index(issue_index),
    .issue_request(issue_request),
    .issue_set_select(issue_set_select),
    .take(take),
    .set_waiting(set_waiting),
    .count_waiting(count_waiting),
    .queue_room(queue_room),
    .park(park),
    .park_victim(park_victim),
    .park_way(park_way),
    .park_count(park_count),
    .set_event(set_event),
    .fill_done(fill_done),
    .fill_done_entry(fill_done_entry),
    .count_lowered(count_lowered),
    .count_left(count_left),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_slot(fill_slot),
    .fill_last(fill_last),
    .invalidate(invalidate),
    .invalidate_done(invalidate_done),
    .sent_strobe(sent_strobe),
    .sent_entry(sent_entry),
    .entry_pending(entry_pending),
    .entry_sent(entry_sent),
    .entry_tag(entry_tag),
    .return_room(return_room),
    .return_reserve(return_reserve),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .access_valid(access_valid),
    .access_error(access_error),
    .access_request(access_request),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .error_event(error_event)
  );

  pcache_miss_queue u_miss_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_replay(issue_replay),
    .issue_victim(issue_victim),
    .issue_index(issue_index),
    .issue_request(issue_request),
    .take(take),
    .park(park),
    .park_victim(park_victim),
    .park_way(park_way),
    .park_count(park_count),
    .set_event(set_event),
    .fill_done(fill_done),
    .fill_done_entry(fill_done_entry),
    .count_lowered(count_lowered),
    .count_left(count_left),
    .issue_set_select(issue_set_select),
    .candidate_take(candidate_take),
    .candidate_valid(candidate_valid),
    .candidate_victim(candidate_victim),
    .candidate_index(candidate_index),
    .candidate_request(candidate_request),
    .set_waiting(set_waiting),
    .count_waiting(count_waiting),
    .queue_room(queue_room)
  );

  pcache_fill_request u_fill_request (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .entry_pending(entry_pending),
    .entry_sent(entry_sent),
    .entry_tag(entry_tag),
    .fill_req_valid(fill_req_valid),
    .fill_req_id(fill_req_id),
    .fill_req_entry(fill_req_entry),
    .fill_req_ready(fill_req_ready),
    .sent_strobe(sent_strobe),
    .sent_entry(sent_entry)
  );

  pcache_fill_assembly u_fill_assembly (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_entry(fill_rsp_entry),
    .fill_rsp_data(fill_rsp_data),
    .entry_pending(entry_pending),
    .entry_sent(entry_sent),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_slot(fill_slot),
    .fill_last(fill_last),
    .write_data(write_data),
    .drop_event(drop_event)
  );

  // line storage, sram k holds line bits [64k +: 64]
  for (genvar k = 0; k < 6; k++) begin : sram
    pcache_sram u_sram (
      .clk(core_clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(write_data[64*k +: 64]),
      .read_data(read_data[64*k +: 64])
    );
  end

  pcache_return_queue u_return_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .return_reserve(return_reserve),
    .return_room(return_room),
    .access_valid(access_valid),
    .access_error(access_error),
    .access_request(access_request),
    .read_data(read_data),
    .ret_valid(ret_valid),
    .ret_more(ret_more),
    .ret_wave(ret_wave),
    .ret_prim(ret_prim),
    .ret_slot(ret_slot),
    .ret_lock(ret_lock),
    .ret_release(ret_release),
    .ret_error(ret_error),
    .ret_data(ret_data),
    .ret_pop(ret_pop)
  );

  pcache_ring_node #(
    .ID(32'h50420001),
    .COUNTERS(4),
    .INVALIDATE(1'b1)
  ) u_ring_node (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(reg_ring_in_valid),
    .ring_in_write(reg_ring_in_write),
    .ring_in_hop(reg_ring_in_hop),
    .ring_in_addr(reg_ring_in_addr),
    .ring_in_data(reg_ring_in_data),
    .ring_out_valid(reg_ring_out_valid),
    .ring_out_write(reg_ring_out_write),
    .ring_out_hop(reg_ring_out_hop),
    .ring_out_addr(reg_ring_out_addr),
    .ring_out_data(reg_ring_out_data),
    .core_count_enable(),
    .core_increment({{1'b0, drop_event}, {1'b0, error_event}, {1'b0, miss_event}, {1'b0, hit_event}}),
    .core_invalidate(invalidate),
    .core_invalidate_done(invalidate_done)
  );

endmodule
