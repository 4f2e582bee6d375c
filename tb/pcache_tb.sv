module pcache_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcache_model_pkg::*;
  import pcache_launcher_pkg::*;
  import pcache_ring_pkg::*;
  import pcache_reg_pkg::*;

  // clocks and resets
  real  core_period;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // reg_clk has no phase relation to core_clk
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = !reg_clk;
  end

  // block ports
  logic         req_valid[2];
  logic [5:0]   req_wave[2];
  logic [23:0]  req_prim[2];
  logic [2:0]   req_slot[2];
  logic         req_lock[2];
  logic         req_release[2];
  wire          req_ready[2];

  wire          ret_valid[2];
  wire [5:0]    ret_wave[2];
  wire [23:0]   ret_prim[2];
  wire [2:0]    ret_slot[2];
  wire          ret_lock[2];
  wire          ret_release[2];
  wire          ret_error[2];
  wire [383:0]  ret_data[2];

  wire          prim_req_valid;
  wire [23:0]   prim_req_id;
  wire [7:0]    prim_req_tag;
  logic         prim_req_ready;
  logic         prim_rsp_valid;
  logic [7:0]   prim_rsp_tag;
  logic [127:0] prim_rsp_data;
  wire          prim_rsp_ready;

  logic         reg_word_valid;
  ring_word_t   reg_word;
  wire          reg_ring_in_ready;
  wire          reg_ring_in_valid;
  wire          reg_ring_out_valid;
  wire          reg_ring_out_write;
  wire [3:0]    reg_ring_out_hop;
  wire [3:0]    reg_ring_out_addr;
  wire [31:0]   reg_ring_out_data;

  // the master never drives a word while the ring is not ready
  assign reg_ring_in_valid = reg_word_valid & reg_ring_in_ready;

  pcache dut (
    .core_clk           (core_clk),
    .reg_clk            (reg_clk),
    .core_rst_n         (core_rst_n),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .req0_valid         (req_valid[0]),
    .req0_wave          (req_wave[0]),
    .req0_prim          (req_prim[0]),
    .req0_slot          (req_slot[0]),
    .req0_lock          (req_lock[0]),
    .req0_release       (req_release[0]),
    .req0_ready         (req_ready[0]),
    .req1_valid         (req_valid[1]),
    .req1_wave          (req_wave[1]),
    .req1_prim          (req_prim[1]),
    .req1_slot          (req_slot[1]),
    .req1_lock          (req_lock[1]),
    .req1_release       (req_release[1]),
    .req1_ready         (req_ready[1]),
    .ret0_valid         (ret_valid[0]),
    .ret0_wave          (ret_wave[0]),
    .ret0_prim          (ret_prim[0]),
    .ret0_slot          (ret_slot[0]),
    .ret0_lock          (ret_lock[0]),
    .ret0_release       (ret_release[0]),
    .ret0_error         (ret_error[0]),
    .ret0_data          (ret_data[0]),
    .ret1_valid         (ret_valid[1]),
    .ret1_wave          (ret_wave[1]),
    .ret1_prim          (ret_prim[1]),
    .ret1_slot          (ret_slot[1]),
    .ret1_lock          (ret_lock[1]),
    .ret1_release       (ret_release[1]),
    .ret1_error         (ret_error[1]),
    .ret1_data          (ret_data[1]),
    .prim_req_valid     (prim_req_valid),
    .prim_req_id        (prim_req_id),
    .prim_req_tag       (prim_req_tag),
    .prim_req_ready     (prim_req_ready),
    .prim_rsp_valid     (prim_rsp_valid),
    .prim_rsp_tag       (prim_rsp_tag),
    .prim_rsp_data      (prim_rsp_data),
    .prim_rsp_ready     (prim_rsp_ready),
    .reg_ring_in_valid  (reg_ring_in_valid),
    .reg_ring_in_write  (reg_word.write),
    .reg_ring_in_hop    (reg_word.hop),
    .reg_ring_in_addr   (reg_word.addr),
    .reg_ring_in_data   (reg_word.data),
    .reg_ring_in_ready  (reg_ring_in_ready),
    .reg_ring_out_valid (reg_ring_out_valid),
    .reg_ring_out_write (reg_ring_out_write),
    .reg_ring_out_hop   (reg_ring_out_hop),
    .reg_ring_out_addr  (reg_ring_out_addr),
    .reg_ring_out_data  (reg_ring_out_data)
  );

  // bench state
  pcache_model model;
  launch_rules rules;
  wave_traffic traffic;
  prim_ring    ring;
  reg_master   master;

  typedef struct {
    request_t r;
    int       ticket;
    bit       exempt;
  } item_t;

  typedef enum int {
    PHASE_RUN,
    PHASE_IN_RESET,
    PHASE_LEAVING
  } phase_e;

  item_t   directed[2][$];
  request_queue_t declared[int];
  item_t   presented[2];
  bit      presenting[2];
  int      stall_cycles[2];
  bit      present_in_reset;
  int      idle_percent;

  phase_e  core_phase;
  longint  core_cycle;
  int      core_reset_edges;
  int      core_leave_edges;
  longint  core_rise_cycle;
  longint  ready_first_cycle[2];
  longint  first_transfer_cycle[2];

  phase_e  reg_phase;
  longint  reg_cycle;
  int      reg_reset_edges;
  int      reg_leave_edges;
  longint  reg_ready_first_cycle;
  longint  reg_first_entered;

  longint  measure_from;
  longint  measure_to;
  longint  window_returns;
  longint  window_requests;
  longint  returns_seen;
  longint  returns_in_reset;

  int      fetch_total[prim_t];
  longint  fetches_by_bank[8];
  longint  fetches_by_bank_mark[8];
  logic [7:0] fetch_tag_of[prim_t];
  longint  fetch_cycle[prim_t];
  longint  first_beat_cycle[prim_t];
  longint  fill_cycle[prim_t];

  int      trace_bank;
  longint  cycle_limit;
  int      age_limit;
  int      stall_limit;
  string   test_name;
  bit      finished;

  initial begin
    model = new();
    rules = new();
    traffic = new(0, 64);
    ring = new();
    master = new();
    foreach (req_valid[k]) begin
      req_valid[k] = 1'b0;
      req_wave[k] = '0;
      req_prim[k] = '0;
      req_slot[k] = '0;
      req_lock[k] = 1'b0;
      req_release[k] = 1'b0;
      presenting[k] = 1'b0;
      stall_cycles[k] = 0;
      ready_first_cycle[k] = -1;
      first_transfer_cycle[k] = -1;
    end
    prim_req_ready = 1'b0;
    prim_rsp_valid = 1'b0;
    prim_rsp_tag = '0;
    prim_rsp_data = '0;
    reg_word_valid = 1'b0;
    reg_word = '0;
    present_in_reset = 1'b0;
    idle_percent = 0;
    core_phase = PHASE_IN_RESET;
    core_cycle = 0;
    core_reset_edges = 0;
    core_leave_edges = 0;
    core_rise_cycle = -1;
    reg_phase = PHASE_IN_RESET;
    reg_cycle = 0;
    reg_reset_edges = 0;
    reg_leave_edges = 0;
    reg_ready_first_cycle = -1;
    reg_first_entered = -1;
    foreach (fetches_by_bank[b]) begin
      fetches_by_bank[b] = 0;
      fetches_by_bank_mark[b] = 0;
    end
    measure_from = -1;
    measure_to = -1;
    window_returns = 0;
    window_requests = 0;
    returns_seen = 0;
    returns_in_reset = 0;
    cycle_limit = 60000;
    age_limit = 3000;
    stall_limit = 6000;
    finished = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", core_cycle, message);
  endfunction

  // core domain, one edge
  always @(posedge core_clk) begin : core_edge
    request_t r;
    int       ticket;
    bit       lost;
    int       bank;
    int       broken;
    request_t oldest;
    longint   since;
    request_queue_t list;

    core_cycle++;
    model.cycle = core_cycle;

    // core reset tracking
    if (core_rst_n !== 1'b1) begin
      if (core_phase != PHASE_IN_RESET) begin
        core_phase = PHASE_IN_RESET;
        core_reset_edges = 0;
        model.core_reset_begin();
        rules.reset();
        traffic.running = 1'b0;
        traffic.reset();
        for (int k = 0; k < 2; k++) begin
          if (presenting[k] && !present_in_reset)
            presenting[k] = 1'b0;
        end
      end
      core_reset_edges++;
    end else if (core_phase == PHASE_IN_RESET) begin
      core_phase = PHASE_LEAVING;
      core_leave_edges = 0;
      core_rise_cycle = core_cycle;
      model.core_reset_end();
      rules.reset();
      traffic.reset();
      fetch_total.delete();
      for (int k = 0; k < 2; k++) begin
        ready_first_cycle[k] = -1;
        first_transfer_cycle[k] = -1;
        if (presenting[k])
          rules.present(presented[k].r);
      end
    end

    // ports while the core is in reset
    if (core_phase == PHASE_IN_RESET && core_reset_edges > 6 && core_cycle > 8) begin
      for (int k = 0; k < 2; k++) begin
        if (req_ready[k] !== 1'b0)
          fail($sformatf("req%0d_ready is %b during core reset", k, req_ready[k]));
        if (ret_valid[k] !== 1'b0)
          fail($sformatf("ret%0d_valid is %b during core reset", k, ret_valid[k]));
      end
      if (prim_req_valid !== 1'b0)
        fail($sformatf("prim_req_valid is %b during core reset", prim_req_valid));
      if (prim_rsp_ready !== 1'b0)
        fail($sformatf("prim_rsp_ready is %b during core reset", prim_rsp_ready));
    end
    if (core_phase == PHASE_LEAVING) begin
      core_leave_edges++;
      for (int k = 0; k < 2; k++) begin
        if (ready_first_cycle[k] < 0 && req_ready[k] === 1'b1)
          ready_first_cycle[k] = core_cycle;
        if (ready_first_cycle[k] < 0 && req_ready[k] !== 1'b0)
          fail($sformatf("req%0d_ready is %b while the core leaves reset", k, req_ready[k]));
      end
      if (ready_first_cycle[0] >= 0 && ready_first_cycle[1] >= 0 && prim_rsp_ready === 1'b1)
        core_phase = PHASE_RUN;
      else if (core_leave_edges > 9) begin
        fail("the ready outputs did not rise within 9 core_clk cycles after core_rst_n rose");
        core_phase = PHASE_RUN;
      end
    end else if (core_phase == PHASE_RUN) begin
      if (prim_rsp_ready !== 1'b1)
        fail($sformatf("prim_rsp_ready is %b outside core reset", prim_rsp_ready));
      for (int k = 0; k < 2; k++) begin
        if (req_ready[k] !== 1'b0 && req_ready[k] !== 1'b1)
          fail($sformatf("req%0d_ready is %b", k, req_ready[k]));
        if (ret_valid[k] !== 1'b0 && ret_valid[k] !== 1'b1)
          fail($sformatf("ret%0d_valid is %b", k, ret_valid[k]));
      end
      if (prim_req_valid !== 1'b0 && prim_req_valid !== 1'b1)
        fail($sformatf("prim_req_valid is %b", prim_req_valid));
    end

    // returns
    for (int k = 0; k < 2; k++) begin
      if (ret_valid[k] === 1'b1 && core_cycle > 8) begin
        r.wave = ret_wave[k];
        r.prim = ret_prim[k];
        r.slot = ret_slot[k];
        r.lock = ret_lock[k];
        r.unlock = ret_release[k];
        if (core_phase == PHASE_IN_RESET)
          returns_in_reset++;
        if (int'(bank_of(r.prim)) == trace_bank)
          note($sformatf("return on port %0d: %s error %0b", k, describe(r), ret_error[k]));
        lost = model.returned(r, ret_error[k], ret_data[k], k, ticket);
        if (!lost) begin
          rules.returned(r, ret_error[k]);
          traffic.returned(r, ret_error[k], core_cycle);
        end
        returns_seen++;
        if (core_cycle > measure_from && core_cycle <= measure_to)
          window_returns++;
      end
    end

    // primitive ring
    ring.step(core_cycle, core_rst_n !== 1'b1, prim_req_valid === 1'b1, prim_req_id, prim_req_tag,
              prim_rsp_ready === 1'b1);
    while (ring.problems.size() > 0)
      fail(ring.problems.pop_front());
    if (ring.fetch_event) begin
      model.fetch_seen(ring.fetch_prim, ring.fetch_tag);
      if (int'(bank_of(ring.fetch_prim)) == trace_bank)
        note($sformatf("fetch of %06h tag %02h", ring.fetch_prim, ring.fetch_tag));
      if (!fetch_total.exists(ring.fetch_prim))
        fetch_total[ring.fetch_prim] = 0;
      fetch_total[ring.fetch_prim]++;
      fetch_tag_of[ring.fetch_prim] = ring.fetch_tag;
      fetch_cycle[ring.fetch_prim] = core_cycle;
      fetches_by_bank[bank_of(ring.fetch_prim)]++;
    end
    if (ring.beat_event) begin
      model.beat_seen(ring.beat_prim, ring.beat_index);
      if (ring.beat_index == 0)
        first_beat_cycle[ring.beat_prim] = core_cycle;
    end
    if (ring.fill_event) begin
      model.fill_seen(ring.fill_prim);
      fill_cycle[ring.fill_prim] = core_cycle;
      if (int'(bank_of(ring.fill_prim)) == trace_bank)
        note($sformatf("last beat of %06h", ring.fill_prim));
    end
    if (ring.drop_event)
      model.drop_seen(ring.drop_tag);
    prim_req_ready <= ring.req_ready;
    prim_rsp_valid <= ring.rsp_valid;
    prim_rsp_tag <= ring.rsp_tag;
    prim_rsp_data <= ring.rsp_data;

    // requests taken at this edge
    for (int k = 0; k < 2; k++) begin
      if (presenting[k] && req_ready[k] === 1'b1) begin
        lost = core_phase == PHASE_IN_RESET;
        model.transfer(presented[k].r, k, presented[k].ticket, lost);
        if (int'(bank_of(presented[k].r.prim)) == trace_bank)
          note($sformatf("transfer on port %0d: %s", k, describe(presented[k].r)));
        if (core_phase != PHASE_IN_RESET && first_transfer_cycle[k] < 0)
          first_transfer_cycle[k] = core_cycle;
        presenting[k] = 1'b0;
        if (core_cycle > measure_from && core_cycle <= measure_to)
          window_requests++;
      end
    end

    // requests for the next cycle
    for (int k = 0; k < 2; k++) begin
      if (presenting[k])
        continue;
      if (core_phase != PHASE_RUN && !present_in_reset)
        continue;
      if (directed[k].size() > 0) begin
        list = wave_list(directed[k][0].r);
        broken = rules.breaks(directed[k][0].r, list);
        if (broken == 0 || directed[k][0].exempt) begin
          if (broken != 0) begin
            rules.broken[broken]++;
            note($sformatf("launcher rule %0d broken on purpose by %s", broken, describe(directed[k][0].r)));
          end
          presented[k] = directed[k].pop_front();
          presenting[k] = 1'b1;
          rules.present(presented[k].r, list);
          if (list.size() > 0)
            declared.delete(int'(presented[k].r.wave));
          stall_cycles[k] = 0;
        end else begin
          stall_cycles[k]++;
          if (stall_cycles[k] == stall_limit)
            fail($sformatf("port %0d held %s back for %0d cycles under launcher rule %0d", k,
                           describe(directed[k][0].r), stall_limit, broken));
        end
      end else if (traffic.running && core_phase == PHASE_RUN) begin
        if (idle_percent > 0 && $urandom_range(99, 0) < idle_percent)
          continue;
        bank = traffic.spread ? int'((core_cycle + 4 * k) % 8) : -1;
        if (traffic.next(bank, core_cycle, rules, model, r)) begin
          presented[k].r = r;
          presented[k].ticket = model.new_ticket();
          presented[k].exempt = 1'b0;
          presenting[k] = 1'b1;
          rules.present(r);
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      req_valid[k] <= presenting[k];
      req_wave[k] <= presented[k].r.wave;
      req_prim[k] <= presented[k].r.prim;
      req_slot[k] <= presented[k].r.slot;
      req_lock[k] <= presented[k].r.lock;
      req_release[k] <= presented[k].r.unlock;
    end

    // watchdog
    if (core_cycle >= cycle_limit && !finished) begin
      fail($sformatf("watchdog: test %s still running at core cycle %0d", test_name, core_cycle));
      model.list_outstanding(8);
      finish_bench();
    end
    if (core_cycle % 64 == 0 && core_phase == PHASE_RUN) begin
      since = model.oldest_transfer(oldest);
      if (since >= 0 && core_cycle - since > age_limit) begin
        fail($sformatf("request outstanding for more than %0d cycles: %s", age_limit, describe(oldest)));
        model.list_outstanding(8);
        finish_bench();
      end
    end
  end

  // register ring domain, one edge
  always @(posedge reg_clk) begin : reg_edge
    bit         entered;
    ring_word_t out;

    reg_cycle++;
    if (reg_rst_n !== 1'b1) begin
      if (reg_phase != PHASE_IN_RESET) begin
        reg_phase = PHASE_IN_RESET;
        reg_reset_edges = 0;
        master.doom();
      end
      reg_reset_edges++;
    end else if (reg_phase == PHASE_IN_RESET) begin
      reg_phase = PHASE_LEAVING;
      reg_leave_edges = 0;
      reg_ready_first_cycle = -1;
      master.bury();
    end

    if (reg_phase == PHASE_IN_RESET && reg_reset_edges > 6 && reg_cycle > 8) begin
      if (reg_ring_in_ready !== 1'b0)
        fail($sformatf("reg_ring_in_ready is %b during register ring reset", reg_ring_in_ready));
      if (reg_ring_out_valid !== 1'b0)
        fail($sformatf("reg_ring_out_valid is %b during register ring reset", reg_ring_out_valid));
    end
    if (reg_phase == PHASE_LEAVING) begin
      reg_leave_edges++;
      if (reg_ring_in_ready === 1'b1) begin
        reg_phase = PHASE_RUN;
        reg_ready_first_cycle = reg_cycle;
        reg_first_entered = -1;
      end else if (reg_leave_edges > 9) begin
        fail("reg_ring_in_ready did not rise within 9 reg_clk cycles after reg_rst_n rose");
        reg_phase = PHASE_RUN;
      end
    end else if (reg_phase == PHASE_RUN) begin
      if (reg_ring_in_ready !== 1'b1)
        fail($sformatf("reg_ring_in_ready is %b outside register ring reset", reg_ring_in_ready));
      if (reg_ring_out_valid !== 1'b0 && reg_ring_out_valid !== 1'b1)
        fail($sformatf("reg_ring_out_valid is %b", reg_ring_out_valid));
    end

    entered = reg_word_valid && reg_ring_in_ready === 1'b1 && reg_phase != PHASE_IN_RESET;
    if (entered && reg_first_entered < 0)
      reg_first_entered = reg_cycle;
    out.write = reg_ring_out_write;
    out.hop = reg_ring_out_hop;
    out.addr = reg_ring_out_addr;
    out.data = reg_ring_out_data;
    master.step(reg_cycle, entered, reg_ring_out_valid === 1'b1 && reg_cycle > 8, out);
    while (master.problems.size() > 0)
      fail(master.problems.pop_front());
    reg_word_valid <= master.valid;
    reg_word <= master.word;
  end

  // end of a run
  task automatic finish_bench();
    finished = 1'b1;
    $display("requests %0d returns %0d errors %0d fetches %0d ring words %0d, latency %0d to %0d cycles",
             model.requests_total, model.returns_total, model.errors_total, ring.fetches, master.words_checked,
             model.latency_min, model.latency_max);
    if (traffic.issued > 0)
      $display("traffic: %s", traffic.summary());
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d problems in test %s", model.failures, test_name);
    $finish;
  endtask

  // request helpers
  function automatic int issue(int port, int wave, prim_t prim, int slot, bit lock, bit unlock, bit exempt = 1'b0);
    item_t item;
    item.r.wave = 6'(wave);
    item.r.prim = prim;
    item.r.slot = 3'(slot);
    item.r.lock = lock;
    item.r.unlock = unlock;
    item.ticket = model.new_ticket();
    item.exempt = exempt;
    directed[port].push_back(item);
    return item.ticket;
  endfunction

  // a directed wave's list is the one declared for it, else every lock and plain request of the wave now queued
  function automatic request_queue_t wave_list(request_t r);
    request_queue_t list;
    if (is_release(r) || !rules.wave_free(r.wave))
      return list;
    if (declared.exists(int'(r.wave)))
      return declared[int'(r.wave)];
    for (int k = 0; k < 2; k++)
      foreach (directed[k][i])
        if (directed[k][i].r.wave == r.wave && !is_release(directed[k][i].r))
          list.push_back(directed[k][i].r);
    return list;
  endfunction

  function automatic request_t ask(int wave, prim_t prim, int slot, bit lock);
    request_t r;
    r.wave = 6'(wave);
    r.prim = prim;
    r.slot = 3'(slot);
    r.lock = lock;
    r.unlock = 1'b0;
    return r;
  endfunction

  function automatic int read(int port, int wave, prim_t prim, int slot);
    return issue(port, wave, prim, slot, 1'b0, 1'b0);
  endfunction

  function automatic int lock(int port, int wave, prim_t prim, int slot);
    return issue(port, wave, prim, slot, 1'b1, 1'b0);
  endfunction

  function automatic int unlock(int port, int wave, prim_t prim, int slot);
    return issue(port, wave, prim, slot, 1'b0, 1'b1);
  endfunction

  function automatic void mark_fetches();
    foreach (fetches_by_bank[b])
      fetches_by_bank_mark[b] = fetches_by_bank[b];
  endfunction

  function automatic int fetches_of(prim_t p);
    return fetch_total.exists(p) ? fetch_total[p] : 0;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int n);
    repeat (n) @(posedge reg_clk);
  endtask

  task automatic wait_ticket(int t, int limit, string what);
    int waited;
    waited = 0;
    while (!model.ticket_done(t) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model.ticket_done(t))
      fail($sformatf("%s did not return within %0d cycles (%s)", what, limit, describe(model.ticket_request.exists(t)
                                                                                              ? model.ticket_request[t]
                                                                                              : request_t'(0))));
  endtask

  task automatic wait_all(int tickets[$], int limit, string what);
    foreach (tickets[i])
      wait_ticket(tickets[i], limit, what);
  endtask

  task automatic expect_waiting(int t, int n, string what);
    cycles(n);
    if (model.ticket_done(t))
      fail($sformatf("%s returned at cycle %0d but must wait", what, model.ticket_return[t]));
  endtask

  task automatic wait_fetches(int n, int limit, string what);
    int waited;
    waited = 0;
    while (ring.fetches < n && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ring.fetches < n)
      fail($sformatf("%s: %0d fetches after %0d cycles, expected %0d", what, ring.fetches, limit, n));
  endtask

  task automatic wait_ports();
    while (directed[0].size() > 0 || directed[1].size() > 0 || presenting[0] || presenting[1])
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((directed[0].size() > 0 || directed[1].size() > 0 || presenting[0] || presenting[1] ||
            model.outstanding > 0 || !traffic.idle() || ring.stray_tags.size() > 0 || ring.stray_left > 0) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain within %0d cycles (%0d outstanding)", limit, model.outstanding));
      model.list_outstanding(8);
    end
  endtask

  task automatic stop_traffic(int limit);
    traffic.starting = 1'b0;
    wait_quiet(limit);
    traffic.running = 1'b0;
    traffic.starting = 1'b1;
  endtask

  // register ring helpers
  task automatic wait_word(int id);
    while (!master.done[id])
      @(posedge reg_clk);
  endtask

  task automatic reg_read(int node, logic [3:0] addr, output logic [31:0] value);
    int id;
    id = master.send(1'b0, hop_of_node(node), addr, '0);
    wait_word(id);
    value = master.result.exists(id) ? master.result[id].data : 32'hdead_beef;
  endtask

  task automatic reg_write(int node, logic [3:0] addr, logic [31:0] value);
    int id;
    id = master.send(1'b1, hop_of_node(node), addr, value);
    wait_word(id);
  endtask

  // poll ACTION until the given busy bits are clear
  task automatic wait_action(int node, logic [31:0] mask, string what);
    logic [31:0] value;
    int          reads;
    reads = 0;
    value = mask;
    while ((value & mask) != 0 && reads < 100) begin
      reg_read(node, REG_ACTION, value);
      reads++;
    end
    if ((value & mask) != 0)
      fail($sformatf("%s: ACTION of node %0d still busy (%08h) after %0d reads", what, node, value, reads));
  endtask

  task automatic clear_counters(int node);
    reg_write(node, REG_ACTION, 32'd1);
    wait_action(node, 32'd1, "clear");
    model.zero_counters(node);
  endtask

  task automatic invalidate(int bank);
    model.invalidate_begin(bank);
    reg_write(node_of_bank(bank), REG_ACTION, 32'd2);
    wait_action(node_of_bank(bank), 32'd2, "invalidate");
    reg_cycles(4);
    model.invalidate_end(bank);
  endtask

  task automatic set_count_enable(int node, bit enable);
    reg_write(node, REG_CONTROL, {31'd0, enable});
    reg_cycles(10);
    model.enable[node] = enable;
  endtask

  // read every counter once the core is quiet and compare with the model
  task automatic check_counters(string where);
    int          ids[$];
    logic [31:0] value[$];
    wait_quiet(20000);
    reg_cycles(12);
    for (logic [3:0] a = REG_REQUEST_COUNT; a <= REG_FETCH_COUNT; a++)
      ids.push_back(master.send(1'b0, hop_of_node(0), a, '0));
    for (int b = 0; b < BANKS; b++)
      for (logic [3:0] a = REG_HIT_COUNT; a <= REG_DROP_COUNT; a++)
        ids.push_back(master.send(1'b0, hop_of_node(node_of_bank(b)), a, '0));
    foreach (ids[i]) begin
      wait_word(ids[i]);
      value.push_back(master.result.exists(ids[i]) ? master.result[ids[i]].data : 32'hdead_beef);
    end
    model.check_top_counters(value[0], value[1], value[2], where);
    for (int b = 0; b < BANKS; b++)
      model.check_bank_counters(b, value[3 + 4 * b], value[4 + 4 * b], value[5 + 4 * b], value[6 + 4 * b], where);
    $display("counters %s: requests %0d returns %0d fetches %0d", where, value[0], value[1], value[2]);
  endtask

  // primitives of a bank and set
  function automatic prim_t prim_at(int bank, int set, int serial);
    return make_prim(bank, set, serial);
  endfunction

  // read each primitive once and wait for all of them
  task automatic warm(prim_t prims[$], int wave_base, int limit);
    int tickets[$];
    foreach (prims[i])
      tickets.push_back(read(i % 2, wave_base + (i % 16), prims[i], (i / 16) % 8));
    wait_all(tickets, limit, "warm-up read");
  endtask

  // both resets at the start
  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(5);
    #0.3 core_rst_n = 1'b1;
    reg_cycles(2);
    #0.7 reg_rst_n = 1'b1;
    while (core_phase != PHASE_RUN || reg_phase != PHASE_RUN)
      @(posedge core_clk);
    cycles(4);
  endtask

  `include "pcache_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("trace=%d", trace_bank))
      trace_bank = -1;
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);
    #0.1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        wait_quiet(20000);
        restart_core();
        test_return_delay();
      end
      "locks": begin
        test_locks();
        wait_quiet(20000);
        restart_core();
        test_count_wait();
      end
      "replay": test_replay();
      "conflict": test_conflict();
      "invalidate": test_invalidate();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "ring": test_ring();
      "errors": test_errors();
      "backpressure": begin
        test_backpressure();
        wait_quiet(20000);
        restart_core();
        test_fairness();
      end
      "rule_break": test_rule_break();
      "fairness": test_fairness();
      "count_wait": test_count_wait();
      "return_delay": test_return_delay();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(20000);
    cycles(20);
    if (!ring.idle())
      fail($sformatf("the ring still owes %0d answers at the end", ring.owed_count()));
    if ((rules.broken[1] != 0 && test_name != "replay") || (rules.broken[2] != 0 && test_name != "errors") ||
        (rules.broken[3] != 0 && test_name != "rule_break" && test_name != "replay") ||
        (rules.broken[4] != 0 && test_name != "rule_break"))
      fail("the launcher broke a rule outside a test that does so on purpose");
    finish_bench();
  end

endmodule
