  // sustained hits spread over every bank, with locks and releases
  task automatic test_workload();
    prim_t  prims[$];
    longint window;
    longint start;
    longint fetches_before;
    longint lines;
    longint gbps;
    cycle_limit = 30000;
    traffic.wave_count = 48;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int i = 0; i < 2; i++) begin
          prims.push_back(prim_at(b, s, 1000 + 16 * (8 * b + s) + i));
          traffic.pool[b].push_back(prims[prims.size() - 1]);
        end
    warm(prims, 0, 8000);
    wait_quiet(4000);
    fetches_before = ring.fetches;

    traffic.spread = 1'b1;
    traffic.group_size = 8;
    traffic.reads_per_prim = 3;
    traffic.active_max = 24;
    traffic.running = 1'b1;
    window = 3000;
    cycles(300);
    start = core_cycle;
    measure_from = start;
    measure_to = start + window;
    cycles(int'(window) + 2);
    stop_traffic(4000);

    lines = window_returns;
    gbps = lines * 384 / window;
    $display("workload: %0d lines returned and %0d requests taken in %0d cycles, %0d waves completed", lines,
             window_requests, window, traffic.waves_done);
    $display("FIGURE return_gbps %0d", gbps);
    if (ring.fetches != fetches_before)
      fail($sformatf("%0d fetches during the workload, which must hit", ring.fetches - fetches_before));
    check_counters("after workload");

    // fill waiters of one bank replay while hits fill both return lanes
    traffic.running = 1'b1;
    cycles(100);
    for (int b = 0; b < BANKS; b++) begin
      int t[$];
      ring.hold = 1'b1;
      fetches_before = ring.fetches;
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 8; j++)
          t.push_back(read(j % 2, 48 + j, prim_at(b, (b + 5 * i) % 8, 1900 + 2 * b + i), j));
      wait_fetches(int'(fetches_before) + 2, 600, "misses under load");
      cycles(30);
      ring.hold = 1'b0;
      wait_all(t, 1000, "fill waiter under load");
    end
    stop_traffic(4000);
    check_counters("after fill waiters under load");
  endtask

  // requests of one set that wait while every way is locked
  task automatic expect_parked(int b, int s, int tickets[WAYS], prim_t misses[2]);
    foreach (tickets[i])
      if (model.ticket_done(tickets[i]))
        fail($sformatf("bank %0d set %0d: %s returned while every way is locked", b, s,
                       describe(model.ticket_request[tickets[i]])));
    if (fetches_of(misses[0]) + fetches_of(misses[1]) != 0)
      fail($sformatf("bank %0d set %0d: a miss was fetched while every way is locked", b, s));
  endtask

  // the lock hits of a set return only after the miss ahead of them took its way
  task automatic expect_freed(int b, int s, int tickets[WAYS], prim_t misses[2], prim_t kept[2]);
    foreach (tickets[i])
      wait_ticket(tickets[i], 400, "request that waited for a way");
    foreach (misses[i])
      if (fetches_of(misses[i]) != 1)
        fail($sformatf("bank %0d set %0d: %06h fetched %0d times after two ways were freed", b, s, misses[i],
                       fetches_of(misses[i])));
    foreach (kept[i])
      if (fetches_of(kept[i]) != 1)
        fail($sformatf("bank %0d set %0d: locked primitive %06h fetched %0d times", b, s, kept[i],
                       fetches_of(kept[i])));
    if (fetch_cycle.exists(misses[0]) &&
        (model.ticket_return[tickets[1]] < fetch_cycle[misses[0]] ||
         model.ticket_return[tickets[2]] < fetch_cycle[misses[0]]))
      fail($sformatf("bank %0d set %0d: a lock hit went ahead of the miss that waited for a way", b, s));
  endtask

  // every way of every set: fill waiters, lock hits behind requests for a way, and eviction of all four ways
  task automatic sweep_ways(int serial);
    prim_t held[BANKS][SETS][WAYS];
    prim_t waiter[BANKS][SETS][WAYS];
    prim_t fresh[BANKS][SETS][WAYS];
    prim_t misses[2];
    prim_t kept[2];
    int    t[$];
    int    t_set[SETS][WAYS];
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          held[b][s][w] = prim_at(b, s, serial + 16 * (8 * b + s) + w);
          waiter[b][s][w] = prim_at(b, s, serial + 16 * (8 * b + s) + 4 + w);
          fresh[b][s][w] = prim_at(b, s, serial + 16 * (8 * b + s) + 8 + w);
        end

    // four locked primitives in every set, each with a second request while it is fetched
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          t.push_back(lock((s + w) % 2, 10, held[b][s][w], 0));
          t.push_back(read((s + w) % 2, 11, held[b][s][w], 1));
        end
    wait_all(t, 8000, "request of a full set");
    foreach (held[b, s, w])
      if (fetches_of(held[b][s][w]) != 1)
        fail($sformatf("%06h was fetched %0d times while its set filled", held[b][s][w], fetches_of(held[b][s][w])));

    for (int b = 0; b < BANKS; b++) begin
      // in every set a miss, two lock hits and a second miss wait, in that order
      for (int s = 0; s < SETS; s++)
        t_set[s][0] = lock(s % 2, 12, waiter[b][s][0], 2);
      wait_ports();
      cycles(8);
      for (int s = 0; s < SETS; s++) begin
        t_set[s][1] = lock(s % 2, 14, held[b][s][1], 3);
        t_set[s][2] = lock((s + 1) % 2, 14, held[b][s][2], 3);
      end
      wait_ports();
      cycles(8);
      for (int s = 0; s < SETS; s++)
        t_set[s][3] = lock((s + 1) % 2, 13, waiter[b][s][1], 4);
      wait_ports();
      cycles(40);
      for (int s = 0; s < SETS; s++) begin
        misses = '{waiter[b][s][0], waiter[b][s][1]};
        expect_parked(b, s, t_set[s], misses);
      end

      // two releases on both ports in one cycle free two ways
      for (int s = 0; s < SETS; s++) begin
        misses = '{waiter[b][s][0], waiter[b][s][1]};
        kept = '{held[b][s][1], held[b][s][2]};
        if (s > 0)
          wait_ticket(read(s % 2, 11, held[b][s][1], 5), 40, "plain read hit in a set where requests wait for a way");
        wait_ports();
        void'(unlock(0, 10, held[b][s][0], 0));
        void'(unlock(1, 10, held[b][s][3], 0));
        expect_freed(b, s, t_set[s], misses, kept);
      end

      // a miss, two lock hits and a miss again, now with the new primitives locked and each set on one port
      for (int s = 0; s < SETS; s++) begin
        t_set[s][0] = read(s % 2, 15, waiter[b][s][2], 5);
        t_set[s][1] = lock(s % 2, 17, waiter[b][s][0], 6);
        t_set[s][2] = lock(s % 2, 17, waiter[b][s][1], 6);
        t_set[s][3] = read(s % 2, 16, waiter[b][s][3], 7);
      end
      wait_ports();
      cycles(40);
      for (int s = 0; s < SETS; s++) begin
        misses = '{waiter[b][s][2], waiter[b][s][3]};
        expect_parked(b, s, t_set[s], misses);
      end

      // four releases in consecutive cycles, the second and fourth free a way
      for (int s = 0; s < SETS; s++) begin
        misses = '{waiter[b][s][2], waiter[b][s][3]};
        kept = '{waiter[b][s][0], waiter[b][s][1]};
        wait_ports();
        void'(unlock(0, 10, held[b][s][1], 0));
        void'(unlock(1, 14, held[b][s][1], 3));
        void'(unlock(0, 10, held[b][s][2], 0));
        void'(unlock(1, 14, held[b][s][2], 3));
        expect_freed(b, s, t_set[s], misses, kept);
      end
      for (int s = 0; s < SETS; s++) begin
        void'(unlock(0, 12, waiter[b][s][0], 2));
        void'(unlock(1, 13, waiter[b][s][1], 4));
        void'(unlock(0, 17, waiter[b][s][0], 6));
        void'(unlock(1, 17, waiter[b][s][1], 6));
      end
    end
    wait_quiet(2000);

    // with every count at zero and no request waiting, all four ways are victims
    t.delete();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          t.push_back(lock((b + w) % 2, 18, fresh[b][s][w], 0));
          t.push_back(read((b + w) % 2, 19, fresh[b][s][w], 1));
        end
    wait_all(t, 8000, "locked miss that evicts a way");
    foreach (fresh[b, s, w])
      if (fetches_of(fresh[b][s][w]) != 1)
        fail($sformatf("%06h was fetched %0d times to replace a way with count zero", fresh[b][s][w],
                       fetches_of(fresh[b][s][w])));

    // a beat for an entry that is valid is dropped
    for (int b = 0; b < BANKS; b++)
      for (int e = 0; e < 32; e++)
        ring.add_stray({3'(b), 5'(e)}, 1);
    foreach (fresh[b, s, w])
      void'(unlock((b + w) % 2, 18, fresh[b][s][w], 0));
    wait_quiet(2000);
  endtask

  // uncontended hits on both ports and every bank
  task automatic test_latency();
    prim_t prims[$];
    int    t;
    int    latency;
    int    worst;
    int    best;
    int    miss_worst;
    cycle_limit = 50000;
    for (int b = 0; b < BANKS; b++)
      prims.push_back(prim_at(b, (3 * b) % 8, 2000 + b));
    miss_worst = 0;
    foreach (prims[b]) begin
      t = read(b % 2, 1, prims[b], 0);
      wait_ticket(t, 400, "miss");
      if (model.ticket_latency(t) > miss_worst)
        miss_worst = model.ticket_latency(t);
    end
    cycles(40);

    worst = 0;
    best = 1 << 30;
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int kind = 0; kind < 4; kind++) begin
          case (kind)
            0: t = read(k, 8 + b, prims[b], (b + k) % 8);
            1: t = lock(k, 20 + b, prims[b], 1);
            2: t = issue(k, 30 + b, prims[b], 5, 1'b1, 1'b1);
            default: t = unlock(k, 20 + b, prims[b], 1);
          endcase
          wait_ticket(t, 100, "hit");
          latency = model.ticket_latency(t);
          if (latency > worst)
            worst = latency;
          if (latency < best)
            best = latency;
          if (latency > HIT_LATENCY_LIMIT)
            fail($sformatf("hit latency %0d cycles on port %0d, bank %0d, limit %0d", latency, k, b,
                           HIT_LATENCY_LIMIT));
          cycles(3);
        end
      end
    end
    $display("latency: hits %0d to %0d cycles over %0d requests, misses up to %0d cycles", best, worst, 64,
             miss_worst);
    if (best != HIT_LATENCY || worst != HIT_LATENCY)
      note($sformatf("hit latency is not %0d cycles on every port and bank", HIT_LATENCY));
    $display("FIGURE hit_latency_cycles %0d", worst);
    check_counters("after latency");

    // one hit on each port in the same cycle, every ordered pair of banks
    for (int b0 = 0; b0 < BANKS; b0++)
      for (int b1 = 0; b1 < BANKS; b1++) begin
        int pair[2];
        if (b0 == b1)
          continue;
        pair[0] = read(0, 40, prims[b0], b1);
        pair[1] = read(1, 41, prims[b1], b0);
        wait_ticket(pair[0], 100, "paired hit on port 0");
        wait_ticket(pair[1], 100, "paired hit on port 1");
        if (!model.ticket_done(pair[0]) || !model.ticket_done(pair[1]))
          continue;
        if (model.ticket_transfer[pair[0]] != model.ticket_transfer[pair[1]])
          fail($sformatf("paired hits on banks %0d and %0d transferred at cycles %0d and %0d", b0, b1,
                         model.ticket_transfer[pair[0]], model.ticket_transfer[pair[1]]));
        foreach (pair[k])
          if (model.ticket_latency(pair[k]) != HIT_LATENCY)
            fail($sformatf("paired hits on banks %0d and %0d: port %0d took %0d cycles, expected %0d", b0, b1, k,
                           model.ticket_latency(pair[k]), HIT_LATENCY));
        cycles(3);
      end
    check_counters("after paired hits");

    sweep_ways(20000);
    check_counters("after the way sweep");
  endtask

  // every entry of every bank at count 63, where one more lock waits for a release
  task automatic saturate_entries(int serial);
    prim_t p[BANKS][SETS][WAYS];
    int    t[$];
    int    t_full[BANKS][SETS];
    int    t_read[BANKS][SETS];
    int    round;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          p[b][s][w] = prim_at(b, s, serial + 16 * (8 * b + s) + w);

    // wave b asks for all 63 locks on each primitive of bank b in one list
    for (int k = 0; k < MAX_COUNT; k++)
      for (int s = 0; s < SETS; s++)
        for (int b = 0; b < BANKS; b++)
          for (int w = 0; w < WAYS; w++)
            t.push_back(lock((b + w) % 2, b, p[b][s][w], k % 8));
    wait_all(t, 4000, "lock towards count 63");
    foreach (p[b, s, w])
      if (model.get_count(p[b][s][w]) != MAX_COUNT || fetches_of(p[b][s][w]) != 1)
        fail($sformatf("%06h: count %0d after %0d locks, fetched %0d times", p[b][s][w], model.get_count(p[b][s][w]),
                       MAX_COUNT, fetches_of(p[b][s][w])));

    // one more lock waits, a plain read goes ahead, and a release lets the lock in, one entry of a set at a time
    round = 0;
    for (int half = 0; half < 2; half++)
      for (int w = 0; w < WAYS; w++)
        for (int group = 0; group < 2; group++) begin
          for (int b = group; b < BANKS; b += 2)
            for (int s = half; s < SETS; s += 2)
              t_full[b][s] = lock((b + s) % 2, 8 + round, p[b][s][w], 0);
          wait_ports();
          cycles(30);
          for (int b = group; b < BANKS; b += 2)
            for (int s = half; s < SETS; s += 2) begin
              if (model.ticket_done(t_full[b][s]))
                fail($sformatf("a lock of %06h returned at count 63", p[b][s][w]));
              t_read[b][s] = read((b + s) % 2, 24 + round, p[b][s][w], 1);
            end
          for (int b = group; b < BANKS; b += 2)
            for (int s = half; s < SETS; s += 2)
              wait_ticket(t_read[b][s], 40, "plain read at count 63");
          for (int b = group; b < BANKS; b += 2)
            for (int s = half; s < SETS; s += 2)
              void'(unlock((b + s) % 2, b, p[b][s][w], 2));
          for (int b = group; b < BANKS; b += 2)
            for (int s = half; s < SETS; s += 2)
              wait_ticket(t_full[b][s], 200, "lock at count 63 after a release");
          round++;
        end
  endtask

  // full sets, a count at 63, and lock with release
  task automatic test_locks();
    prim_t a[5];
    prim_t f;
    prim_t g;
    int    t[$];
    int    t_e;
    int    t_b;
    int    t_c;
    int    t_read;
    int    t_64;
    int    t_both;
    cycle_limit = 50000;
    for (int i = 0; i < 5; i++)
      a[i] = prim_at(2, 5, 3000 + i);

    // four ways locked, a fifth primitive waits
    for (int i = 0; i < 4; i++)
      t.push_back(lock(i % 2, 1, a[i], 0));
    wait_all(t, 400, "lock of a full set");
    t_e = lock(0, 2, a[4], 0);
    expect_waiting(t_e, 300, "lock of a fifth primitive in a full set");
    if (fetches_of(a[4]) != 0)
      fail("the fifth primitive was fetched while every way is locked");
    t_read = read(1, 5, a[0], 3);
    wait_ticket(t_read, 30, "plain read hit in a set with a waiting request");
    t_b = lock(1, 3, a[1], 2);
    expect_waiting(t_b, 200, "lock hit behind a request that waits for a way");
    t_c = unlock(0, 1, a[2], 0);
    wait_ticket(t_c, 30, "release hit in a set with a waiting request");
    wait_ticket(t_e, 400, "lock of the fifth primitive after a release");
    wait_ticket(t_b, 400, "lock hit after the waiting request took its way");
    if (fetches_of(a[4]) != 1)
      fail($sformatf("the fifth primitive was fetched %0d times", fetches_of(a[4])));
    if (model.ticket_done(t_b) && fetch_cycle.exists(a[4]) && model.ticket_return[t_b] < fetch_cycle[a[4]])
      fail("a lock hit went ahead of the request that waited for a way");
    note($sformatf("locks: fifth primitive fetched at cycle %0d, waiting lock hit returned at cycle %0d",
                   fetch_cycle[a[4]], model.ticket_return[t_b]));

    // the released primitive was the only free way
    wait_ticket(unlock(1, 2, a[4], 0), 30, "release");
    wait_ticket(read(0, 4, a[2], 5), 400, "read of the evicted primitive");
    if (fetches_of(a[2]) != 2)
      fail($sformatf("the released primitive was fetched %0d times, expected 2", fetches_of(a[2])));
    wait_ticket(read(1, 4, a[4], 6), 400, "read of the primitive evicted second");
    if (fetches_of(a[4]) != 2)
      fail($sformatf("the fifth primitive was fetched %0d times, expected 2", fetches_of(a[4])));
    t.delete();
    t.push_back(unlock(0, 1, a[0], 0));
    t.push_back(unlock(1, 1, a[1], 0));
    t.push_back(unlock(0, 1, a[3], 0));
    t.push_back(unlock(1, 3, a[1], 2));
    wait_all(t, 100, "release");

    // a count at 63
    f = prim_at(3, 1, 3100);
    t.delete();
    for (int w = 0; w < 63; w++)
      t.push_back(lock(w % 2, w % 60, f, w / 60));
    wait_all(t, 3000, "one of 63 locks");
    if (model.get_count(f) != 63)
      fail($sformatf("lock count %0d, expected 63", model.get_count(f)));
    t_both = issue(0, 60, f, 4, 1'b1, 1'b1);
    wait_ticket(t_both, 30, "lock with release at count 63");
    t_64 = lock(1, 63, f, 0);
    expect_waiting(t_64, 300, "64th lock");
    wait_ticket(read(0, 61, f, 6), 30, "plain read at count 63");
    wait_ticket(unlock(0, 0, f, 0), 30, "release at count 63");
    wait_ticket(t_64, 200, "64th lock after a release");
    note($sformatf("locks: 64th lock returned %0d cycles after its transfer", model.ticket_latency(t_64)));
    t.delete();
    for (int w = 1; w < 63; w++)
      t.push_back(unlock(w % 2, w % 60, f, w / 60));
    t.push_back(unlock(1, 63, f, 0));
    wait_all(t, 1000, "release of the 63");

    // lock with release is a plain read, also on a miss
    g = prim_at(4, 2, 3200);
    wait_ticket(issue(1, 7, g, 1, 1'b1, 1'b1), 400, "lock with release on a miss");
    wait_ticket(issue(0, 8, g, 2, 1'b1, 1'b1), 30, "lock with release at count zero");
    if (fetches_of(g) != 1)
      fail("lock with release fetched its primitive more than once");
    check_counters("after locks");

    saturate_entries(13000);
    check_counters("after every entry reached count 63");
  endtask

  // once its requests have returned, a set takes four locked primitives
  task automatic expect_free_ways(int b, int s, int serial);
    prim_t p[WAYS];
    int    t[WAYS];
    foreach (p[w]) begin
      p[w] = prim_at(b, s, serial + w);
      t[w] = lock(w % 2, 20, p[w], 0);
    end
    foreach (t[w])
      wait_ticket(t[w], 600, "lock of a primitive in a set without requests");
    foreach (p[w]) begin
      if (fetches_of(p[w]) != 1)
        fail($sformatf("bank %0d set %0d: %06h fetched %0d times, expected once", b, s, p[w], fetches_of(p[w])));
      void'(unlock(w % 2, 20, p[w], 0));
    end
  endtask

  // a full queue of requests waits on one fill, in each way of a set in turn
  task automatic crowded_fills(int b, int s, int serial);
    prim_t p[WAYS];
    int    t[$];
    foreach (p[w])
      p[w] = prim_at(b, s, serial + w);

    // the answer is held until every request has reached the bank
    foreach (p[w]) begin
      ring.held[p[w]] = 1'b1;
      t.delete();
      t.push_back(lock(0, 20 + w, p[w], 0));
      for (int i = 1; i < MAX_OUTSTANDING; i++)
        t.push_back(read(i % 2, 24 + i / 8, p[w], i % 8));
      wait_ports();
      cycles(40);
      foreach (t[i])
        if (model.ticket_done(t[i]))
          fail($sformatf("bank %0d set %0d: %s returned before its fill", b, s,
                         describe(model.ticket_request[t[i]])));
      ring.release_prim(p[w]);
      wait_all(t, 800, "one of 32 requests waiting on a fill");
      if (fetches_of(p[w]) != 1)
        fail($sformatf("bank %0d set %0d: %06h fetched %0d times for 32 requests", b, s, p[w], fetches_of(p[w])));
    end

    // with the waiters gone and the locks released, every way is a victim again
    t.delete();
    foreach (p[w])
      t.push_back(unlock(w % 2, 20 + w, p[w], 0));
    wait_all(t, 100, "release");
    expect_free_ways(b, s, serial + WAYS);
    wait_quiet(2000);
  endtask

  // victim waiters of two sets share a nearly full queue, after the list of one set has emptied
  task automatic shared_lists(int b, int serial);
    prim_t a[7];
    prim_t c[6];
    prim_t h;
    int    t[$];
    int    t_h[$];
    int    t_a[2];
    int    t_c[2];
    int    t_lock;
    for (int i = 0; i < 7; i++)
      a[i] = prim_at(b, 2, serial + i);
    for (int i = 0; i < 6; i++)
      c[i] = prim_at(b, 6, serial + 8 + i);
    h = prim_at(b, 4, serial + 16);
    for (int i = 0; i < WAYS; i++) begin
      t.push_back(lock(i % 2, 40, a[i], 0));
      t.push_back(lock(i % 2, 41, c[i], 0));
    end
    wait_all(t, 600, "lock of a full set");

    // 28 requests wait on a held fill and take the lowest queue slots
    ring.held[h] = 1'b1;
    for (int i = 0; i < 28; i++)
      t_h.push_back(read(i % 2, 50 + i / 7, h, i % 8));
    wait_ports();
    cycles(20);

    // a waiter passes through the list of set 2
    t_lock = lock(0, 42, a[4], 0);
    expect_waiting(t_lock, 40, "lock in a full set");
    wait_ticket(unlock(1, 40, a[0], 0), 40, "release");
    wait_ticket(t_lock, 400, "lock that waited for a way");

    // two waiters in set 6, then one in set 2
    t_c[0] = read(0, 43, c[4], 0);
    wait_ports();
    cycles(10);
    t_c[1] = read(1, 44, c[5], 0);
    wait_ports();
    cycles(10);
    t_a[0] = read(0, 45, a[5], 0);
    wait_ports();
    cycles(20);

    // the fill waiters leave, and a second waiter of set 2 takes a low slot
    ring.release_prim(h);
    wait_all(t_h, 800, "one of 28 requests waiting on a fill");
    t_a[1] = read(1, 46, a[6], 0);
    wait_ports();
    cycles(40);
    foreach (t_c[i])
      if (model.ticket_done(t_c[i]) || model.ticket_done(t_a[i]))
        fail($sformatf("bank %0d: a request returned while every way of its set is locked", b));

    // two releases in each set let its waiters in
    void'(unlock(0, 41, c[0], 0));
    void'(unlock(1, 41, c[1], 0));
    wait_ticket(t_c[0], 400, "older waiter of set 6");
    wait_ticket(t_c[1], 400, "younger waiter of set 6");
    foreach (t_a[i])
      if (model.ticket_done(t_a[i]))
        fail($sformatf("bank %0d: a waiter of set 2 returned while every way of its set is locked", b));
    void'(unlock(0, 40, a[1], 0));
    void'(unlock(1, 40, a[2], 0));
    wait_ticket(t_a[0], 400, "older waiter of set 2");
    wait_ticket(t_a[1], 400, "younger waiter of set 2");
    if (fetches_of(h) != 1 || fetches_of(c[4]) != 1 || fetches_of(c[5]) != 1 || fetches_of(a[5]) != 1 ||
        fetches_of(a[6]) != 1)
      fail($sformatf("bank %0d: primitives of waiters in two sets fetched %0d %0d %0d %0d %0d times, expected once",
                     b, fetches_of(h), fetches_of(c[4]), fetches_of(c[5]), fetches_of(a[5]), fetches_of(a[6])));

    void'(unlock(0, 40, a[3], 0));
    void'(unlock(1, 42, a[4], 0));
    void'(unlock(0, 41, c[2], 0));
    void'(unlock(1, 41, c[3], 0));
    wait_quiet(2000);
  endtask

  // every way of a set locked by launched waves, the first primitive three times, and locks of three more
  // primitives of the set waiting for a way in miss-queue slots 9 to 11 behind fill waiters of R from another set.
  // Two releases that leave the first primitive locked make the oldest waiter retry and fail, then each way that
  // frees must let the oldest waiter in, once.
  task automatic victim_slot_case(int b, int s, int serial);
    prim_t a[WAYS];
    prim_t v[3];
    prim_t r;
    int    t[$];
    int    t_r[$];
    int    t_v[3];
    int    holder[WAYS];
    int    freed;
    int    waited;
    bit    stop;
    string where;
    foreach (a[w])
      a[w] = prim_at(b, s, serial + w);
    foreach (v[i])
      v[i] = prim_at(b, s, serial + WAYS + i);
    r = prim_at(b, (s + 3) % SETS, serial + 8);
    where = $sformatf("replay: bank %0d set %0d, locks waiting for a way in upper miss-queue slots", b, s);

    // waves 10 to 12 lock the first primitive, waves 13 to 15 one other each
    for (int k = 0; k < 3; k++)
      t.push_back(lock(k % 2, 10 + k, a[0], 0));
    for (int w = 1; w < WAYS; w++) begin
      t.push_back(lock(w % 2, 12 + w, a[w], 0));
      holder[w] = 12 + w;
    end
    wait_all(t, 600, "lock of a full set");

    // nine fill waiters of R, then the three locks in slots 9 to 11
    ring.held[r] = 1'b1;
    for (int k = 0; k < 9; k++)
      t_r.push_back(read(k % 2, 40 + k / 2, r, k % 8));
    wait_ports();
    cycles(8);
    foreach (v[i]) begin
      t_v[i] = lock(i % 2, 20 + i, v[i], 0);
      wait_ports();
      cycles(4);
    end
    cycles(40);

    // two failed retries of the oldest waiter
    stop = 1'b0;
    for (int k = 0; k < 2; k++) begin
      wait_ticket(unlock(k % 2, 10 + k, a[0], 0), 30, "release of a primitive locked twice more");
      cycles(40);
    end
    foreach (t_v[i])
      if (model.ticket_done(t_v[i]) || fetches_of(v[i]) != 0) begin
        fail($sformatf("%s: the lock by wave %0d returned or was fetched while every way of its set is locked",
                       where, 20 + i));
        stop = 1'b1;
      end

    // a way frees for each waiter in turn
    holder[0] = 12;
    freed = 0;
    for (int i = 0; i < 3 && !stop; i++) begin
      wait_ticket(unlock(i % 2, holder[i], a[i], 0), 30, "release of a locked way");
      freed++;
      waited = 0;
      while (!model.ticket_done(t_v[i]) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(20);
      if (!model.ticket_done(t_v[i])) begin
        fail($sformatf("%s: the lock by wave %0d, the oldest that waits for a way, did not return within 400 cycles of a release that freed a way, where a request that waits for a way proceeds when one frees",
                       where, 20 + i));
        stop = 1'b1;
      end
      for (int j = i + 1; j < 3; j++)
        if (model.ticket_done(t_v[j])) begin
          fail($sformatf("%s: the lock by wave %0d returned with the way freed for the lock of wave %0d, which reached the bank first",
                         where, 20 + j, 20 + i));
          stop = 1'b1;
        end
    end
    foreach (v[i])
      if (!stop && fetches_of(v[i]) != 1)
        fail($sformatf("%s: the primitive of wave %0d fetched %0d times, expected once", where, 20 + i,
                       fetches_of(v[i])));

    // every lock released, those of waiters still out once they are back
    ring.release_prim(r);
    wait_all(t_r, 400, "fill waiter of R");
    t.delete();
    for (int w = freed; w < WAYS; w++)
      t.push_back(unlock(w % 2, holder[w], a[w], 0));
    wait_all(t, 100, "release");
    t.delete();
    foreach (t_v[i]) begin
      wait_ticket(t_v[i], 400, "lock that waited for a way");
      if (model.ticket_done(t_v[i]))
        t.push_back(unlock(i % 2, 20 + i, v[i], 0));
    end
    wait_all(t, 100, "release");
    wait_quiet(2000);
  endtask

  // fill waiters and the queue limit
  task automatic test_replay();
    prim_t h;
    prim_t m[8];
    prim_t s[5];
    int    t[$];
    int    t_h;
    int    t_release;
    int    t_over;
    string where;
    int    done;
    longint fetches_before;
    cycle_limit = 40000;

    // 32 misses park in one bank
    h = prim_at(5, 6, 4000);
    wait_ticket(lock(0, 50, h, 0), 400, "lock");
    for (int i = 0; i < 8; i++)
      m[i] = prim_at(5, i / 2, 4010 + i);
    ring.hold = 1'b1;
    fetches_before = ring.fetches;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 4; j++)
        t.push_back(read((i + j) % 2, 10 + j, m[i], j + 1));
    wait_fetches(int'(fetches_before) + 8, 600, "misses with a full queue");
    cycles(100);
    done = 0;
    foreach (t[i])
      if (model.ticket_done(t[i]))
        done++;
    if (done != 0)
      fail($sformatf("%0d requests returned before their fills", done));
    if (model.outstanding_counted != MAX_OUTSTANDING)
      fail($sformatf("%0d requests outstanding, expected %0d", model.outstanding_counted, MAX_OUTSTANDING));
    t_release = unlock(1, 50, h, 0);
    wait_ticket(t_release, 30, "release while the miss queue is full");

    // a 33rd request, past launcher rule 1: a lock of a primitive being fetched
    t_over = issue(0, 14, m[0], 5, 1'b1, 1'b0, 1'b1);
    cycles(200);
    if (model.ticket_done(t_over))
      fail("a lock returned before the fill of its primitive");
    where = presenting[0] ? "still waits at port 0" : "was taken";
    note($sformatf("replay: protocol_limit_off: %0d requests outstanding, the 33rd %s, nothing returned for 200 cycles",
                   model.outstanding_counted, where));
    t.push_back(t_over);
    ring.reorder = 1'b1;
    ring.gap_percent = 20;
    ring.hold = 1'b0;
    cycles(40);
    for (int j = 0; j < 6; j++)
      t.push_back(read(j % 2, 51, h, j));
    wait_all(t, 3000, "parked miss");
    foreach (m[i])
      if (fetches_of(m[i]) != 1)
        fail($sformatf("%06h fetched %0d times for the parked requests", m[i], fetches_of(m[i])));
    if (rules.broken[1] == 0)
      fail("the launcher did not break rule 1");
    note($sformatf("replay: protocol_limit_off: all 33 requests returned, the 33rd %0d cycles after its transfer",
                   model.ticket_return[t_over] - model.ticket_transfer[t_over]));
    wait_ticket(unlock(0, 14, m[0], 5), 100, "release");
    check_counters("after full queue");

    // the queue fills in every other bank and is refilled while fills arrive
    for (int b = 0; b < BANKS; b++) begin
      prim_t q[16];
      if (b == 5)
        continue;
      for (int i = 0; i < 16; i++)
        q[i] = prim_at(b, (i / 4) % 2 == 0 ? b : (b + 3) % 8, 4300 + 16 * b + i);
      ring.hold = 1'b1;
      fetches_before = ring.fetches;
      t.delete();
      // one wave for each primitive, so that a set takes new misses as soon as one of its waves has launched
      for (int k = 0; k < 32; k++)
        t.push_back(read(k % 2, 10 + k / 4, q[k / 4], k % 4 + 1));
      wait_fetches(int'(fetches_before) + 8, 600, "misses with a full queue");
      cycles(40);
      if (model.outstanding_counted != MAX_OUTSTANDING)
        fail($sformatf("bank %0d: %0d requests outstanding, expected %0d", b, model.outstanding_counted,
                       MAX_OUTSTANDING));
      foreach (t[i])
        if (model.ticket_done(t[i]))
          fail($sformatf("bank %0d: a request returned before its fill", b));
      for (int k = 32; k < 64; k++)
        t.push_back(read(k % 2, 10 + k / 4, q[k / 4], k % 4 + 1));
      // answers in order and out of order by turns
      ring.reorder = b % 2 == 1;
      ring.hold = 1'b0;
      wait_all(t, 3000, "parked miss");
      foreach (q[i])
        if (fetches_of(q[i]) != 1)
          fail($sformatf("bank %0d: %06h fetched %0d times for four parked reads", b, q[i], fetches_of(q[i])));
      expect_free_ways(b, b, 4600 + 16 * b);
      expect_free_ways(b, (b + 3) % 8, 4608 + 16 * b);
    end
    check_counters("after a full queue in every bank");

    // R1..R4 take every way while pending, H waits for a way, R6..R9 wait on the fills
    for (int i = 0; i < 5; i++)
      s[i] = prim_at(6, 3, 4100 + i);
    ring.hold = 1'b1;
    t.delete();
    fetches_before = ring.fetches;
    for (int i = 0; i < 4; i++)
      t.push_back(read(i % 2, 20 + i, s[i], 1));
    wait_fetches(int'(fetches_before) + 4, 300, "four misses in one set");
    note("replay: the next requests name five primitives of one set, past launcher rule 3, and the outcome table decides them");
    t_h = issue(0, 24, s[4], 1, 1'b0, 1'b0, 1'b1);
    cycles(30);
    for (int i = 0; i < 4; i++)
      t.push_back(issue(i % 2, 25 + i, s[i], 2, 1'b0, 1'b0, 1'b1));
    cycles(100);
    foreach (t[i])
      if (model.ticket_done(t[i]))
        fail("a read returned before its fill");
    if (model.ticket_done(t_h) || fetches_of(s[4]) != 0)
      fail("the read of a fifth primitive did not wait for a way");
    ring.hold = 1'b0;
    wait_all(t, 2000, "fill waiter");
    wait_ticket(t_h, 2000, "read that waited for a way behind fill waiters");
    if (fetches_of(s[4]) != 1)
      fail($sformatf("the fifth primitive was fetched %0d times", fetches_of(s[4])));
    note($sformatf("replay: fill waiters done, the read that waited for a way returned at cycle %0d",
                   model.ticket_return[t_h]));

    starvation();
    crowded_fills(7, 3, 4800);
    shared_lists(7, 4900);
    for (int b = 0; b < BANKS; b++)
      victim_slot_case(b, (3 * b + 5) % SETS, 6000 + 16 * b);
    check_counters("after replay");
  endtask

  // lock hits behind a waiting request keep a set from being held full
  task automatic starvation();
    prim_t  p[4];
    prim_t  e;
    int     t[$];
    int     t_e;
    int     fresh_ticket[4];
    int     fresh_wave[4];
    longint last_fresh[4];
    int     holder_wave[$];
    int     holder_index[$];
    longint holder_since[$];
    int     wave;
    int     relocks;
    longint started;
    request_t r;
    for (int i = 0; i < 4; i++)
      p[i] = prim_at(1, 4, 4200 + i);
    e = prim_at(1, 4, 4204);
    ring.reorder = 1'b0;
    ring.gap_percent = 0;
    for (int i = 0; i < 4; i++)
      t.push_back(lock(i % 2, 30 + i, p[i], 0));
    wait_all(t, 400, "lock");
    for (int i = 0; i < 4; i++) begin
      holder_wave.push_back(30 + i);
      holder_index.push_back(i);
      holder_since.push_back(core_cycle);
      fresh_ticket[i] = -1;
      last_fresh[i] = core_cycle;
    end
    t_e = lock(0, 34, e, 0);
    started = core_cycle;
    wave = 35;
    relocks = 0;
    while (!model.ticket_done(t_e) && core_cycle - started < 2000) begin
      @(posedge core_clk);
      for (int i = 0; i < 4; i++) begin
        if (fresh_ticket[i] >= 0 && model.ticket_done(fresh_ticket[i])) begin
          holder_wave.push_back(fresh_wave[i]);
          holder_index.push_back(i);
          holder_since.push_back(core_cycle);
          fresh_ticket[i] = -1;
        end
        if (fresh_ticket[i] < 0 && core_cycle - last_fresh[i] >= 12 && directed[0].size() == 0 && !presenting[0]) begin
          while (!rules.wave_free(6'(wave)) || wave == 34)
            wave = wave == 63 ? 35 : wave + 1;
          r.wave = 6'(wave);
          r.prim = p[i];
          r.slot = 3'd0;
          r.lock = 1'b1;
          r.unlock = 1'b0;
          if (rules.breaks(r) == 0) begin
            fresh_ticket[i] = lock(0, wave, p[i], 0);
            fresh_wave[i] = wave;
            last_fresh[i] = core_cycle;
            relocks++;
            wave = wave == 63 ? 35 : wave + 1;
          end
        end
      end
      // launched holders release after a while without waiting on the block
      for (int h = holder_wave.size() - 1; h >= 0; h--) begin
        if (core_cycle - holder_since[h] >= 30) begin
          void'(unlock(1, holder_wave[h], p[holder_index[h]], 0));
          holder_wave.delete(h);
          holder_index.delete(h);
          holder_since.delete(h);
        end
      end
    end
    if (!model.ticket_done(t_e))
      fail($sformatf("a lock that waits for a way starved for %0d cycles while %0d lock hits came in",
                     core_cycle - started, relocks));
    else
      note($sformatf("starvation: the waiting lock returned after %0d cycles, %0d lock hits issued meanwhile",
                     model.ticket_return[t_e] - model.ticket_transfer[t_e], relocks));
    foreach (holder_wave[h])
      void'(unlock(h % 2, holder_wave[h], p[holder_index[h]], 0));
    wait_ticket(t_e, 2000, "lock that waited for a way, once every holder released");
    for (int i = 0; i < 4; i++)
      if (fresh_ticket[i] >= 0) begin
        wait_ticket(fresh_ticket[i], 2000, "lock hit");
        void'(unlock(i % 2, fresh_wave[i], p[i], 0));
      end
    wait_quiet(2000);
    void'(unlock(1, 34, e, 0));
    wait_quiet(2000);
  endtask

  // both ports aimed at one bank
  task automatic test_conflict();
    cycle_limit = 30000;
    for (int s = 0; s < SETS; s++)
      for (int i = 0; i < 6; i++)
        traffic.pool[3].push_back(prim_at(3, s, 5000 + 8 * s + i));
    foreach (traffic.bank_allowed[b])
      traffic.bank_allowed[b] = b == 3;
    traffic.group_size = 3;
    traffic.reads_per_prim = 2;
    traffic.visitor_percent = 25;
    traffic.active_max = 16;
    traffic.release_delay = 20;
    ring.delay_min = 4;
    ring.delay_max = 40;
    ring.reorder = 1'b1;
    ring.gap_percent = 10;
    traffic.running = 1'b1;
    cycles(4000);
    stop_traffic(8000);
    $display("conflict: %0d requests to bank 3, %0d fetches, %0d waves completed", model.requests_total, ring.fetches,
             traffic.waves_done);
    check_counters("after conflict");
  endtask

  // invalidate with fills outstanding and traffic running
  task automatic test_invalidate();
    prim_t q;
    prim_t r;
    prim_t p;
    prim_t a[5];
    prim_t full[$];
    int    t_p[$];
    int    t_q;
    cycle_limit = 40000;
    age_limit = 5000;
    q = prim_at(0, 2, 6000);
    r = prim_at(0, 2, 6001);
    p = prim_at(0, 2, 6002);
    wait_ticket(read(0, 61, q, 0), 400, "read");
    wait_ticket(lock(1, 60, r, 0), 400, "lock");
    ring.held[p] = 1'b1;
    t_p.push_back(read(0, 61, p, 1));
    t_p.push_back(read(1, 62, p, 2));
    while (fetches_of(p) == 0)
      @(posedge core_clk);
    cycles(20);
    invalidate(0);
    t_q = read(0, 63, q, 3);
    wait_ticket(t_q, 400, "read of an invalidated primitive");
    if (fetches_of(q) != 2)
      fail($sformatf("a primitive with count zero was fetched %0d times around an invalidate, expected 2",
                     fetches_of(q)));
    wait_ticket(read(1, 59, r, 4), 100, "read of a locked primitive after an invalidate");
    if (fetches_of(r) != 1)
      fail("an invalidate removed a locked primitive");
    ring.release_prim(p);
    wait_all(t_p, 400, "read that waited on a fill across an invalidate");
    if (fetches_of(p) != 1)
      fail("an invalidate disturbed a primitive being fetched");
    wait_ticket(unlock(0, 60, r, 0), 100, "release");
    check_counters("after directed invalidate");

    // an invalidate among releases in a set where a miss waits for a way
    for (int i = 0; i < 5; i++)
      a[i] = prim_at(0, 5, 6300 + i);
    t_p.delete();
    for (int i = 0; i < 4; i++)
      t_p.push_back(lock(i % 2, 40, a[i], 0));
    for (int w = 41; w < 57; w++)
      t_p.push_back(lock(w % 2, w, a[0], 1));
    wait_all(t_p, 600, "lock of a full set");
    t_q = read(0, 57, a[4], 2);
    expect_waiting(t_q, 40, "miss in a set whose ways are locked");
    fork
      invalidate(0);
      for (int w = 41; w < 57; w++) begin
        void'(unlock(w % 2, w, a[0], 1));
        if (w == 48)
          void'(unlock(1, 40, a[1], 0));
        cycles(4);
      end
    join
    wait_ticket(t_q, 400, "miss that waited for a way across an invalidate");
    t_p.delete();
    for (int i = 0; i < 4; i++)
      t_p.push_back(read(i % 2, 58, a[i], 3));
    wait_all(t_p, 400, "read after an invalidate");
    if (fetches_of(a[4]) != 1 || fetches_of(a[1]) != 2 || fetches_of(a[0]) != 1 || fetches_of(a[2]) != 1 ||
        fetches_of(a[3]) != 1)
      fail($sformatf("fetches %0d %0d %0d %0d %0d around an invalidate, expected 1 2 1 1 1", fetches_of(a[0]),
                     fetches_of(a[1]), fetches_of(a[2]), fetches_of(a[3]), fetches_of(a[4])));
    wait_ticket(unlock(0, 40, a[0], 0), 100, "release");
    wait_ticket(unlock(1, 40, a[2], 0), 100, "release");
    wait_ticket(unlock(0, 40, a[3], 0), 100, "release");
    check_counters("after an invalidate among releases");

    // invalidates of two banks under random traffic
    for (int s = 0; s < SETS; s++)
      for (int i = 0; i < 5; i++) begin
        traffic.pool[0].push_back(prim_at(0, s, 6100 + 8 * s + i));
        traffic.pool[4].push_back(prim_at(4, s, 6200 + 8 * s + i));
      end
    foreach (traffic.bank_allowed[b])
      traffic.bank_allowed[b] = b == 0 || b == 4;
    traffic.group_size = 3;
    traffic.reads_per_prim = 2;
    traffic.visitor_percent = 25;
    traffic.active_max = 16;
    traffic.release_delay = 10;
    ring.delay_min = 10;
    ring.delay_max = 60;
    ring.reorder = 1'b1;
    ring.gap_percent = 10;
    traffic.running = 1'b1;
    for (int i = 0; i < 8; i++) begin
      cycles(300);
      invalidate(i % 2 == 0 ? 0 : 4);
    end
    stop_traffic(8000);
    $display("invalidate: %0d requests, %0d fetches", model.requests_total, ring.fetches);
    check_counters("after invalidates under traffic");

    // every entry of a bank holds a primitive with count zero, and one invalidate removes them all
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        full.push_back(prim_at(6, s, 6400 + 8 * s + w));
    warm(full, 0, 3000);
    invalidate(6);
    warm(full, 16, 3000);
    foreach (full[i])
      if (fetches_of(full[i]) != 2)
        fail($sformatf("%06h fetched %0d times around an invalidate of its full bank, expected 2", full[i],
                       fetches_of(full[i])));
    check_counters("after an invalidate of a full bank");
  endtask

  // pulse core_rst_n with a request held on each port, then check the first cycle
  task automatic core_reset_pulse(prim_t first[2], int hold_cycles);
    int t[$];
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b0;
    while (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0)
      @(posedge core_clk);
    @(posedge core_clk);
    present_in_reset = 1'b1;
    t.push_back(read(0, 1, first[0], 0));
    t.push_back(read(1, 2, first[1], 0));
    fork
      begin
        logic [31:0] value;
        reg_read(0, REG_ID, value);
        reg_read(4, REG_SCRATCH, value);
        reg_read(node_of_bank(6), REG_CONTROL, value);
      end
      cycles(hold_cycles);
    join
    @(negedge core_clk);
    #0.3 core_rst_n = 1'b1;
    while (core_phase != PHASE_RUN)
      @(posedge core_clk);
    cycles(2);
    present_in_reset = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (first_transfer_cycle[k] != ready_first_cycle[k])
        fail($sformatf("port %0d: first transfer at cycle %0d, ready first high at cycle %0d", k,
                       first_transfer_cycle[k], ready_first_cycle[k]));
      note($sformatf("core reset: req%0d_ready rose %0d cycles after core_rst_n, the first request went in then", k,
                     ready_first_cycle[k] - core_rise_cycle));
    end
    wait_all(t, 400, "first request after a core reset");
  endtask

  // a quiet core reset and the ring's default answers, so that a second test
  // starts from an empty block
  task automatic restart_core();
    ring.defaults();
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b0;
    cycles(20);
    @(negedge core_clk);
    #0.3 core_rst_n = 1'b1;
    while (core_phase != PHASE_RUN)
      @(posedge core_clk);
    cycles(4);
  endtask

  task automatic random_pool(int per_set, int serial);
    for (int b = 0; b < BANKS; b++) begin
      traffic.pool[b].delete();
      for (int s = 0; s < SETS; s++)
        for (int i = 0; i < per_set; i++)
          traffic.pool[b].push_back(prim_at(b, s, serial + 16 * (8 * b + s) + i));
    end
  endtask

  task automatic test_core_reset();
    prim_t first[2];
    int    waited;
    cycle_limit = 40000;
    random_pool(5, 8000);
    traffic.group_size = 3;
    traffic.reads_per_prim = 2;
    traffic.visitor_percent = 20;
    traffic.active_max = 16;
    traffic.release_delay = 10;
    ring.delay_min = 20;
    ring.delay_max = 80;
    ring.reorder = 1'b1;
    first[0] = prim_at(2, 1, 8900);
    first[1] = prim_at(5, 7, 8901);

    // settings that a core reset must keep, and an odd number of actions
    reg_write(4, REG_SCRATCH, 32'h1234_5678);
    set_count_enable(node_of_bank(6), 1'b0);
    clear_counters(node_of_bank(2));
    invalidate(2);

    // reset with ring requests outstanding
    traffic.running = 1'b1;
    cycles(400);
    waited = 0;
    while (ring.owed_count() == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("core reset with %0d ring answers owed and %0d requests outstanding", ring.owed_count(),
                   model.outstanding));
    core_reset_pulse(first, 120);
    check_counters("after a core reset");

    // reset in the middle of an answer
    traffic.running = 1'b1;
    cycles(200);
    waited = 0;
    while (!(ring.sending && ring.beat >= 6 && ring.beat <= 18) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ring.sending)
      fail("no ring answer was under way for the second core reset");
    note($sformatf("core reset at beat %0d of an answer", ring.beat));
    core_reset_pulse(first, 20);
    if (returns_in_reset != 0)
      note($sformatf("%0d lines returned between core_rst_n falling and the internal reset", returns_in_reset));
    check_counters("after a core reset inside an answer");

    set_count_enable(node_of_bank(6), 1'b1);
    traffic.running = 1'b1;
    cycles(600);
    stop_traffic(8000);
    check_counters("after core resets");
  endtask

  // pulse reg_rst_n with a word held at the ring input
  task automatic reg_reset_pulse(int hold_cycles);
    int id;
    @(negedge reg_clk);
    #0.4 reg_rst_n = 1'b0;
    reg_cycles(2);
    id = master.send(1'b0, hop_of_node(0), REG_ID, '0);
    reg_cycles(hold_cycles);
    @(negedge reg_clk);
    #0.6 reg_rst_n = 1'b1;
    wait_word(id);
    if (reg_first_entered != reg_ready_first_cycle)
      fail($sformatf("the first ring word after a reset went in at reg_clk cycle %0d, reg_ring_in_ready rose at %0d",
                     reg_first_entered, reg_ready_first_cycle));
    for (int n = 0; n < NODES; n++) begin
      logic [31:0] value;
      reg_read(n, REG_SCRATCH, value);
      reg_read(n, REG_CONTROL, value);
    end
  endtask

  task automatic test_reg_reset();
    prim_t  prims[$];
    longint fetches_before;
    longint returns_before;
    int     ids[$];
    logic [31:0] counters[4];
    cycle_limit = 40000;
    age_limit = 4000;

    // an odd number of actions on the nodes
    invalidate(5);
    for (int b = 0; b < 7; b++) begin
      traffic.pool[b].delete();
      for (int s = 0; s < SETS; s++) begin
        prims.push_back(prim_at(b, s, 9000 + 8 * b + s));
        traffic.pool[b].push_back(prims[prims.size() - 1]);
      end
    end
    warm(prims, 0, 6000);
    for (int i = 0; i < 3; i++)
      clear_counters(node_of_bank(2));
    clear_counters(0);
    for (int n = 0; n < NODES; n++)
      reg_write(n, REG_SCRATCH, 32'hc0de_0000 + n);
    set_count_enable(node_of_bank(7), 1'b0);

    // reset while only hits run
    traffic.bank_allowed[7] = 1'b0;
    traffic.group_size = 4;
    traffic.reads_per_prim = 2;
    traffic.active_max = 12;
    traffic.running = 1'b1;
    cycles(200);
    fetches_before = ring.fetches;
    for (int n = 0; n < NODES; n++)
      void'(master.send(1'b0, hop_of_node(n), REG_ID, '0));
    reg_cycles(3);
    returns_before = returns_seen;
    reg_reset_pulse(8);
    if (returns_seen == returns_before)
      fail("no line returned while the register ring was in reset");
    model.enable[node_of_bank(7)] = 1'b1;
    cycles(300);
    stop_traffic(4000);
    if (ring.fetches != fetches_before)
      fail($sformatf("%0d fetches after a register ring reset, so a held primitive was removed",
                     ring.fetches - fetches_before));
    check_counters("after a register ring reset");

    // reset while a clear and an invalidate are busy
    mark_fetches();
    traffic.running = 1'b1;
    cycles(100);
    model.invalidate_begin(1);
    ids.push_back(master.send(1'b1, hop_of_node(node_of_bank(0)), REG_ACTION, 32'd1));
    ids.push_back(master.send(1'b1, hop_of_node(node_of_bank(1)), REG_ACTION, 32'd2));
    while (!master.entered_cycle.exists(ids[1]))
      @(posedge reg_clk);
    reg_cycles(5);
    reg_reset_pulse(6);
    cycles(300);
    stop_traffic(4000);
    model.invalidate_end(1);
    for (int b = 0; b < BANKS; b++)
      if (b != 1 && fetches_by_bank[b] != fetches_by_bank_mark[b])
        fail($sformatf("bank %0d fetched after a register ring reset", b));

    // the clear may or may not have been performed, so take the bank's counters as they are
    reg_cycles(12);
    for (int a = 4; a <= 7; a++)
      reg_read(node_of_bank(0), 4'(a), counters[a - 4]);
    if (counters[0] > model.hit_max[0] || counters[1] > model.miss_max[0])
      fail("bank 0 counters grew past what its traffic allows");
    model.hit_min[0] = counters[0];
    model.hit_max[0] = counters[0];
    model.miss_min[0] = counters[1];
    model.miss_max[0] = counters[1];
    model.sum_min[0] = counters[0] + counters[1];
    model.sum_max[0] = counters[0] + counters[1];
    model.bank_fetches[0] = 0;
    model.error_count[0] = counters[2];
    model.drop_count[0] = counters[3];
    check_counters("after a register ring reset with busy actions");

    // no action starts later, and a new one works
    fetches_before = ring.fetches;
    mark_fetches();
    traffic.running = 1'b1;
    cycles(400);
    stop_traffic(4000);
    for (int b = 0; b < BANKS; b++)
      if (b != 1 && fetches_by_bank[b] != fetches_by_bank_mark[b])
        fail($sformatf("bank %0d fetched long after a register ring reset", b));
    check_counters("after traffic following a register ring reset");
    clear_counters(node_of_bank(0));
    check_counters("after a clear following a register ring reset");
  endtask

  // every node through the ring
  task automatic burst(ring_word_t words[$], output logic [31:0] data[$]);
    int ids[$];
    foreach (words[i])
      ids.push_back(master.send(words[i].write, words[i].hop, words[i].addr, words[i].data));
    data.delete();
    foreach (ids[i]) begin
      wait_word(ids[i]);
      data.push_back(master.result.exists(ids[i]) ? master.result[ids[i]].data : 32'hdead_beef);
    end
    for (int i = 1; i < ids.size(); i++)
      if (master.entered_cycle[ids[i]] != master.entered_cycle[ids[i - 1]] + 1)
        fail("a ring burst did not go in on consecutive cycles");
  endtask

  function automatic ring_word_t word_of(bit write, int node, int addr, logic [31:0] data);
    ring_word_t w;
    w.write = write;
    w.hop = hop_of_node(node);
    w.addr = 4'(addr);
    w.data = data;
    return w;
  endfunction

  // reads of ACTION after a run of writes: the number that read busy
  task automatic busy_profile(int node, logic [31:0] action, int writes, int reads, logic [31:0] mask, output int busy);
    ring_word_t  words[$];
    logic [31:0] data[$];
    for (int i = 0; i < writes; i++)
      words.push_back(word_of(1'b1, node, REG_ACTION, action));
    for (int i = 0; i < reads; i++)
      words.push_back(word_of(1'b0, node, REG_ACTION, '0));
    burst(words, data);
    busy = 0;
    for (int i = writes; i < data.size(); i++)
      if ((data[i] & mask) != 0)
        busy++;
    if ((data[writes] & mask) == 0)
      fail($sformatf("ACTION of node %0d did not read busy right after a write of %0d", node, action));
    if ((data[data.size() - 1] & mask) != 0)
      fail($sformatf("ACTION of node %0d still busy after %0d reads", node, reads));
  endtask

  task automatic test_ring();
    ring_word_t  words[$];
    logic [31:0] data[$];
    prim_t       prims[$];
    prim_t       zero_count;
    prim_t       locked;
    int          t[$];
    int          single;
    int          twice;
    int          thrice;
    int          inv_single;
    int          inv_twice;
    cycle_limit = 40000;

    // reset values of every address of every node
    for (int n = 0; n < NODES; n++)
      for (int a = 0; a < 16; a++)
        words.push_back(word_of(1'b0, n, a, 32'($urandom)));
    burst(words, data);
    foreach (data[i]) begin
      if (words[i].addr >= 3 && words[i].addr <= 7 && data[i] != 0)
        fail($sformatf("address %0d of node %0d reads %08h after reset", words[i].addr, i / 16, data[i]));
    end

    // writes everywhere: only SCRATCH and CONTROL keep them
    words.delete();
    for (int n = 0; n < NODES; n++)
      for (int a = 0; a < 16; a++)
        if (a != REG_ACTION && a != REG_CONTROL)
          words.push_back(word_of(1'b1, n, a, a == REG_SCRATCH ? 32'h5a00_0000 + 32'h0101 * n : 32'hffff_ffff));
    for (int n = 0; n < NODES; n++)
      words.push_back(word_of(1'b1, n, REG_CONTROL, 32'd0));
    for (int n = 0; n < NODES; n++)
      words.push_back(word_of(1'b1, n, REG_CONTROL, 32'd1));
    burst(words, data);
    words.delete();
    for (int n = 0; n < NODES; n++)
      for (int a = 0; a < 16; a++)
        words.push_back(word_of(1'b0, n, a, '0));
    burst(words, data);
    foreach (data[i]) begin
      if (words[i].addr >= 3 && words[i].addr <= 7 && data[i] != 0)
        fail($sformatf("address %0d of node %0d reads %08h after writes that must be ignored", words[i].addr,
                       i / 16, data[i]));
    end

    // words that no node serves, and a mixed run
    words.delete();
    for (int h = 9; h < 16; h++) begin
      words.push_back('{write: 1'b0, hop: 4'(h), addr: 4'(h), data: 32'($urandom)});
      words.push_back('{write: 1'b1, hop: 4'(h), addr: REG_SCRATCH, data: 32'($urandom)});
    end
    for (int i = 0; i < 40; i++) begin
      int n;
      n = $urandom_range(NODES - 1, 0);
      if ($urandom_range(1, 0) == 1)
        words.push_back(word_of(1'b1, n, REG_SCRATCH, 32'($urandom)));
      else
        words.push_back(word_of(1'b0, n, $urandom_range(2, 0), '0));
    end
    burst(words, data);

    // counters follow traffic
    for (int s = 0; s < 4; s++)
      prims.push_back(prim_at(2, s, 9500 + s));
    zero_count = prims[0];
    locked = prim_at(2, 6, 9510);
    foreach (prims[i])
      t.push_back(read(i % 2, 3, prims[i], 0));
    t.push_back(lock(0, 4, locked, 0));
    wait_all(t, 600, "read");
    for (int i = 0; i < 12; i++)
      t.push_back(read(i % 2, 5, prims[i % 4], 1 + i / 4));
    wait_all(t, 600, "read");
    ring.add_stray(fetch_tag_of[locked], 3);
    check_counters("after traffic");

    // count enable off, then on
    set_count_enable(0, 1'b0);
    set_count_enable(node_of_bank(2), 1'b0);
    t.delete();
    for (int i = 0; i < 8; i++)
      t.push_back(read(i % 2, 6, prims[i % 4], i % 8));
    t.push_back(read(0, 6, prim_at(2, 5, 9520), 0));
    ring.add_stray(fetch_tag_of[locked], 2);
    wait_all(t, 600, "read");
    check_counters("with counting off");
    set_count_enable(0, 1'b1);
    set_count_enable(node_of_bank(2), 1'b1);
    t.delete();
    for (int i = 0; i < 8; i++)
      t.push_back(read(i % 2, 7, prims[i % 4], i % 8));
    t.push_back(read(1, 7, prim_at(2, 5, 9521), 0));
    wait_all(t, 600, "read");
    check_counters("with counting on again");

    // clear and invalidate back to back
    cycles(40);
    model.invalidate_begin(2);
    words.delete();
    words.push_back(word_of(1'b1, node_of_bank(2), REG_ACTION, 32'd1));
    words.push_back(word_of(1'b1, node_of_bank(2), REG_ACTION, 32'd2));
    for (int i = 0; i < 40; i++)
      words.push_back(word_of(1'b0, node_of_bank(2), REG_ACTION, '0));
    burst(words, data);
    if ((data[2] & 32'd2) == 0)
      fail($sformatf("ACTION reads %08h right after an invalidate", data[2]));
    if (data[data.size() - 1] != 0)
      fail("ACTION still busy after a clear and an invalidate");
    model.invalidate_end(2);
    model.zero_counters(node_of_bank(2));
    check_counters("after a clear and an invalidate");
    wait_ticket(read(0, 8, zero_count, 7), 400, "read after an invalidate");
    if (fetches_of(zero_count) != 2)
      fail("the invalidate did not remove a primitive with count zero");
    wait_ticket(read(1, 12, locked, 5), 100, "read of a locked primitive after an invalidate");
    if (fetches_of(locked) != 1)
      fail("the invalidate removed a locked primitive");

    // a repeat while busy is performed once more, and only once
    busy_profile(node_of_bank(2), 32'd1, 1, 40, 32'd1, single);
    busy_profile(node_of_bank(2), 32'd1, 2, 50, 32'd1, twice);
    busy_profile(node_of_bank(2), 32'd1, 3, 60, 32'd1, thrice);
    model.invalidate_begin(2);
    busy_profile(node_of_bank(2), 32'd2, 1, 40, 32'd2, inv_single);
    busy_profile(node_of_bank(2), 32'd2, 2, 50, 32'd2, inv_twice);
    model.invalidate_end(2);
    note($sformatf("ring: clear busy for %0d reads, %0d with a repeat, %0d with two repeats; invalidate %0d and %0d",
                   single, twice, thrice, inv_single, inv_twice));
    if (twice < single + 2)
      fail("a clear written while busy was not performed once more");
    if (thrice > twice + 2)
      fail("two clears written while busy were performed more than once more");
    if (inv_twice < inv_single + 2)
      fail("an invalidate written while busy was not performed once more");
    model.zero_counters(node_of_bank(2));

    // every node clears its counters with a repeat, and every bank invalidates with a repeat
    t.delete();
    for (int b = 0; b < BANKS; b++)
      t.push_back(read(b % 2, 10, prim_at(b, 7, 9530 + b), 0));
    wait_all(t, 600, "read");
    reg_cycles(12);
    for (int n = 0; n < NODES; n++) begin
      busy_profile(n, 32'd1, 1, 24, 32'd1, single);
      busy_profile(n, 32'd1, 2, 30, 32'd1, twice);
      model.zero_counters(n);
      if (twice < single + 2)
        fail($sformatf("a clear of node %0d written while busy was not performed once more", n));
      if (n == 0)
        continue;
      model.invalidate_begin(n - 1);
      busy_profile(n, 32'd2, 1, 24, 32'd2, inv_single);
      busy_profile(n, 32'd2, 2, 30, 32'd2, inv_twice);
      model.invalidate_end(n - 1);
      if (inv_twice < inv_single + 2)
        fail($sformatf("an invalidate of bank %0d written while busy was not performed once more", n - 1));
    end
    check_counters("after a clear of every node");
    t.delete();
    for (int b = 0; b < BANKS; b++)
      t.push_back(read(b % 2, 11, prim_at(b, 7, 9530 + b), 1));
    wait_all(t, 600, "read after an invalidate of every bank");
    for (int b = 0; b < BANKS; b++)
      if (fetches_of(prim_at(b, 7, 9530 + b)) != 2)
        fail($sformatf("the invalidate of bank %0d did not remove a primitive with count zero", b));

    // a write of zero starts nothing
    words.delete();
    words.push_back(word_of(1'b1, node_of_bank(2), REG_ACTION, 32'd0));
    words.push_back(word_of(1'b0, node_of_bank(2), REG_ACTION, '0));
    words.push_back(word_of(1'b1, 0, REG_ACTION, 32'd0));
    words.push_back(word_of(1'b0, 0, REG_ACTION, '0));
    burst(words, data);
    if (data[1] != 0 || data[3] != 0)
      fail("a write of zero to ACTION started an action");
    t.delete();
    for (int i = 0; i < 4; i++)
      t.push_back(read(i % 2, 9, prims[1 + i % 3], i));
    wait_all(t, 600, "read");
    check_counters("after writes of zero to ACTION");
    wait_ticket(unlock(0, 4, locked, 0), 100, "release");
  endtask

  // protocol errors with a full miss queue, and stray ring beats
  task automatic test_errors();
    prim_t z;
    prim_t k;
    prim_t l;
    prim_t x;
    prim_t m[8];
    int    t[$];
    int    e[$];
    int    t_l;
    longint fetches_before;
    cycle_limit = 30000;
    z = prim_at(3, 0, 7000);
    k = prim_at(3, 0, 7001);
    l = prim_at(3, 0, 7002);
    x = prim_at(3, 0, 7003);
    for (int i = 0; i < 8; i++)
      m[i] = prim_at(3, 1 + i / 2, 7010 + i);
    t.push_back(read(0, 42, z, 0));
    t.push_back(lock(1, 40, k, 0));
    t.push_back(lock(0, 41, l, 0));
    wait_all(t, 600, "setup");

    // the queue fills with parked misses
    ring.hold = 1'b1;
    fetches_before = ring.fetches;
    t.delete();
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 4; j++)
        t.push_back(read((i + j) % 2, 10 + j, m[i], j));
    wait_fetches(int'(fetches_before) + 8, 600, "misses");
    cycles(60);
    if (model.outstanding_counted != MAX_OUTSTANDING)
      fail($sformatf("%0d requests outstanding, expected %0d", model.outstanding_counted, MAX_OUTSTANDING));

    // releases that are errors, and one that is not
    e.push_back(issue(0, 43, x, 1, 1'b0, 1'b1, 1'b1));
    e.push_back(issue(1, 44, m[0], 2, 1'b0, 1'b1, 1'b1));
    e.push_back(issue(0, 45, z, 3, 1'b0, 1'b1, 1'b1));
    t_l = unlock(1, 41, l, 0);
    foreach (e[i])
      wait_ticket(e[i], 40, "error return");
    wait_ticket(t_l, 40, "release");
    e.push_back(issue(0, 41, l, 4, 1'b0, 1'b1, 1'b1));
    wait_ticket(e[3], 40, "error return");
    foreach (e[i]) begin
      if (!model.ticket_error[e[i]])
        fail($sformatf("no error for %s", describe(model.ticket_request[e[i]])));
      if (model.ticket_latency(e[i]) > 12)
        fail($sformatf("error return took %0d cycles with the miss queue full", model.ticket_latency(e[i])));
      note($sformatf("errors: %s returned error after %0d cycles", describe(model.ticket_request[e[i]]),
                     model.ticket_latency(e[i])));
    end
    if (model.ticket_error[t_l])
      fail("a release of a locked primitive returned an error");

    // stray beats while the queue is full and between answers
    ring.add_stray(fetch_tag_of[k], BEATS);
    ring.add_stray({3'd7, 5'd9}, 5);
    cycles(80);
    ring.reorder = 1'b1;
    ring.hold = 1'b0;
    for (int i = 0; i < 6; i++) begin
      cycles(40);
      ring.add_stray(fetch_tag_of[k], 1 + i);
    end
    wait_all(t, 2000, "parked miss");
    if (fetches_of(m[0]) != 1)
      fail("an error release changed a primitive being fetched");

    // nothing changed: x is still absent, z still held
    wait_ticket(read(0, 46, z, 5), 100, "read");
    if (fetches_of(z) != 1)
      fail("an error release removed a held primitive");
    wait_ticket(read(1, 46, x, 5), 400, "read");
    if (fetches_of(x) != 1)
      fail("a primitive released in error was not absent");
    wait_ticket(unlock(0, 40, k, 0), 100, "release");
    check_counters("after errors");
  endtask

  // random legal traffic against a slow, reordering ring
  task automatic test_backpressure();
    cycle_limit = 40000;
    age_limit = 6000;
    random_pool(3, 10000);
    traffic.group_size = 3;
    traffic.reads_per_prim = 2;
    traffic.visitor_percent = 20;
    traffic.active_max = 20;
    traffic.release_delay = 30;
    idle_percent = 20;
    ring.ready_mode = 1;
    ring.delay_min = 0;
    ring.delay_max = 80;
    ring.reorder = 1'b1;
    ring.gap_percent = 30;
    traffic.running = 1'b1;
    cycles(5000);
    stop_traffic(20000);
    $display("backpressure: %0d requests, %0d fetches, prim_req_ready low for %0d cycles", model.requests_total,
             ring.fetches, ring.ready_low_cycles);
    check_counters("after backpressure");
  endtask

  // the requests that must wait still wait after a while, and the banks of the launcher's waves keep returning
  task automatic hold_stall(string name, int waiting[$], int span);
    longint lines_before;
    int     still;
    lines_before = returns_seen;
    cycles(span);
    still = 0;
    foreach (waiting[i]) begin
      if (model.ticket_done(waiting[i]))
        fail($sformatf("%s: %s returned during the stall", name, describe(model.ticket_request[waiting[i]])));
      else
        still++;
    end
    $display("rule_break: %s: %0d requests still wait after %0d cycles, %0d other lines returned meanwhile", name,
             still, span, returns_seen - lines_before);
  endtask

  // third rule off: one wave locks five primitives of one set
  task automatic ways_off(int bank, int s);
    prim_t a[5];
    int    t[5];
    int    late[$];
    int    returned;
    int    waiting;
    int    released;
    for (int i = 0; i < 5; i++)
      a[i] = prim_at(bank, s, 12000 + i);
    for (int i = 0; i < 5; i++)
      t[i] = issue(i % 2, 40, a[i], i, 1'b1, 1'b0, 1'b1);
    cycles(400);
    returned = 0;
    waiting = -1;
    for (int i = 0; i < 5; i++) begin
      if (model.ticket_done(t[i]))
        returned++;
      else
        waiting = i;
    end
    if (returned != 4)
      fail($sformatf("protocol_ways_off: %0d of five locks in one set returned, expected four", returned));
    wait_ticket(read(1, 41, prim_at(bank, (s + 3) % 8, 12100), 0), 400, "read of another set in the stalled bank");
    if (waiting >= 0)
      late.push_back(t[waiting]);
    hold_stall("protocol_ways_off", late, 3000);

    // a release by the wave that has not launched frees a way
    released = -1;
    for (int i = 0; i < 5; i++) begin
      if (i != waiting && released < 0 && model.ticket_done(t[i])) begin
        released = unlock(0, 40, a[i], i);
        wait_ticket(released, 100, "release");
      end
    end
    if (waiting >= 0 && released >= 0) begin
      wait_ticket(t[waiting], 400, "the fifth lock after a release");
      note($sformatf("rule_break: protocol_ways_off: the fifth lock returned %0d cycles after the release",
                     model.ticket_return[t[waiting]] - model.ticket_return[released]));
    end
    for (int i = 0; i < 5; i++)
      if (rules.held_by(6'd40, a[i]) > 0)
        void'(unlock(i % 2, 40, a[i], i));
  endtask

  // rule 3 counting only waves with a lock outstanding: wave 43 reads b, uncounted because it has no lock
  task automatic ways_plan(int bank, int s);
    prim_t a;
    prim_t b;
    prim_t c;
    prim_t fill[2];
    int    t[$];
    int    t_read;
    int    t_again;
    a = prim_at(bank, s, 12200);
    b = prim_at(bank, s, 12201);
    c = prim_at(bank, s, 12202);
    fill[0] = prim_at(bank, s, 12203);
    fill[1] = prim_at(bank, s, 12204);

    // wave 42 fills the other two ways first, so that c and a take the last two
    declared[42] = '{ask(42, fill[0], 0, 1'b1), ask(42, fill[1], 0, 1'b1), ask(42, c, 0, 1'b1), ask(42, a, 0, 1'b1),
                     ask(42, c, 1, 1'b1)};
    t.push_back(lock(0, 42, fill[0], 0));
    t.push_back(lock(1, 42, fill[1], 0));
    t.push_back(lock(0, 42, c, 0));
    t.push_back(lock(1, 42, a, 0));
    wait_all(t, 600, "lock of the plan case");
    t_read = issue(0, 43, b, 2, 1'b0, 1'b0, 1'b1);
    expect_waiting(t_read, 40, "read of a fifth primitive");
    t_again = lock(1, 42, c, 1);
    hold_stall("protocol_ways_plan", '{t_read, t_again}, 1500);

    wait_ticket(unlock(0, 42, a, 0), 100, "release");
    wait_ticket(t_read, 400, "read that waited for a way, after a release");
    wait_ticket(t_again, 400, "lock hit that waited behind it");
    if (fetches_of(b) != 1 || fetches_of(c) != 1)
      fail($sformatf("protocol_ways_plan: the read's primitive fetched %0d times, the locked one %0d times",
                     fetches_of(b), fetches_of(c)));
    if (model.ticket_done(t_again) && fetch_cycle.exists(b) && model.ticket_return[t_again] < fetch_cycle[b])
      fail("protocol_ways_plan: the lock hit went ahead of the read that waited for a way");
    note($sformatf("rule_break: protocol_ways_plan: after the release the read returned at cycle %0d, the lock hit at cycle %0d",
                   model.ticket_return[t_read], model.ticket_return[t_again]));
    void'(unlock(0, 42, fill[0], 0));
    void'(unlock(1, 42, fill[1], 0));
    void'(unlock(0, 42, c, 0));
    void'(unlock(0, 42, c, 1));
  endtask

  // rule 3 counting held primitives only while a lock is outstanding: wave 45 gets in because wave 44 has no lock
  // request left and only its read of a counts
  task automatic ways_amended(int bank, int s);
    prim_t a;
    prim_t b[2];
    prim_t c[2];
    int    t[$];
    int    t_lock;
    int    t_read;
    a = prim_at(bank, s, 12300);
    for (int i = 0; i < 2; i++) begin
      b[i] = prim_at(bank, s, 12301 + i);
      c[i] = prim_at(bank, s, 12303 + i);
    end

    declared[44] = '{ask(44, c[0], 0, 1'b1), ask(44, c[1], 0, 1'b1), ask(44, a, 2, 1'b0)};
    t.push_back(lock(0, 44, c[0], 0));
    t.push_back(lock(1, 44, c[1], 0));
    wait_all(t, 600, "lock of the amended case");
    declared[45] = '{ask(45, b[0], 0, 1'b1), ask(45, b[1], 0, 1'b1), ask(45, a, 1, 1'b1)};
    t.push_back(issue(0, 45, b[0], 0, 1'b1, 1'b0, 1'b1));
    t.push_back(lock(1, 45, b[1], 0));
    wait_all(t, 600, "lock of the amended case");
    t_lock = lock(0, 45, a, 1);
    expect_waiting(t_lock, 40, "lock of a fifth primitive");
    t_read = read(1, 44, a, 2);
    hold_stall("protocol_ways_amended", '{t_lock, t_read}, 1500);

    wait_ticket(unlock(0, 44, c[0], 0), 100, "release");
    wait_ticket(t_lock, 400, "lock that waited for a way, after a release");
    wait_ticket(t_read, 400, "read behind it");
    if (fetches_of(a) != 1)
      fail($sformatf("protocol_ways_amended: the waiting primitive fetched %0d times", fetches_of(a)));
    note($sformatf("rule_break: protocol_ways_amended: after the release the lock returned at cycle %0d, the read at cycle %0d",
                   model.ticket_return[t_lock], model.ticket_return[t_read]));
    void'(unlock(1, 44, c[1], 0));
    void'(unlock(0, 45, b[0], 0));
    void'(unlock(1, 45, b[1], 0));
    void'(unlock(0, 45, a, 1));
  endtask

  // lock count rule off: wave 47 locks c at count 63 while wave 46 still wants a lock of a
  task automatic count_off(int bank, int s);
    prim_t a;
    prim_t c;
    int    t[$];
    int    t_full;
    int    t_lock;
    string outcome;
    a = prim_at(bank, s, 12400);
    c = prim_at(bank, s, 12401);

    declared[46] = '{ask(46, a, 0, 1'b1)};
    for (int k = 0; k < MAX_COUNT; k++) begin
      declared[46].push_back(ask(46, c, k % 8, 1'b1));
      t.push_back(lock(k % 2, 46, c, k % 8));
    end
    wait_all(t, 2000, "lock towards count 63");
    if (model.get_count(c) != MAX_COUNT)
      fail($sformatf("protocol_count_off: count %0d, expected %0d", model.get_count(c), MAX_COUNT));
    t_full = issue(1, 47, c, 0, 1'b1, 1'b0, 1'b1);
    expect_waiting(t_full, 40, "lock at count 63");
    t_lock = lock(0, 46, a, 0);
    hold_stall("protocol_count_off", '{t_full}, 1500);
    outcome = model.ticket_done(t_lock) ? "returned" : "waits behind the lock at count 63";
    note($sformatf("rule_break: protocol_count_off: the lock of the other primitive %s", outcome));

    wait_ticket(unlock(0, 46, c, 0), 100, "release");
    wait_ticket(t_full, 400, "lock at count 63 after a release");
    wait_ticket(t_lock, 400, "lock behind it");
    t.delete();
    for (int k = 1; k < MAX_COUNT; k++)
      t.push_back(unlock(k % 2, 46, c, k % 8));
    t.push_back(unlock(0, 46, a, 0));
    t.push_back(unlock(1, 47, c, 0));
    wait_all(t, 2000, "release");
  endtask

  // cases that the protocol models found with a launcher rule off or worded weaker, each stalled and then freed
  // by a release, while the launcher's waves run in banks 0 to 3
  task automatic test_rule_break();
    prim_t prims[$];
    cycle_limit = 40000;
    age_limit = 6000;
    traffic.wave_count = 40;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < SETS; s++) begin
        traffic.pool[b].push_back(prim_at(b, s, 11000 + 8 * b + s));
        prims.push_back(traffic.pool[b][s]);
      end
    for (int b = 4; b < 8; b++)
      traffic.bank_allowed[b] = 1'b0;
    warm(prims, 0, 3000);
    traffic.group_size = 3;
    traffic.reads_per_prim = 2;
    traffic.active_max = 12;
    traffic.running = 1'b1;
    ways_off(4, 2);
    ways_plan(5, 1);
    ways_amended(6, 3);
    count_off(7, 6);
    stop_traffic(4000);
    if (rules.broken[3] == 0 || rules.broken[4] == 0)
      fail($sformatf("the launcher broke rule 3 %0d times and rule 4 %0d times, expected both", rules.broken[3],
                     rules.broken[4]));
    check_counters("after the stalls");
  endtask

  typedef struct {
    int    bank;
    prim_t prim;
    int    ticket;
  } miss_t;

  // earliest transfer of a miss of the bank that was older than settle cycles at cycle at and not yet fetched
  function automatic longint waiting_since(miss_t misses[$], int bank, longint at, int settle);
    longint since;
    longint sent;
    since = -1;
    foreach (misses[i]) begin
      if (misses[i].bank != bank || !model.ticket_transfer.exists(misses[i].ticket))
        continue;
      sent = model.ticket_transfer[misses[i].ticket];
      if (sent > at - settle)
        continue;
      if (fetch_cycle.exists(misses[i].prim) && fetch_cycle[misses[i].prim] <= at)
        continue;
      if (since < 0 || sent < since)
        since = sent;
    end
    return since;
  endfunction

  // between two fetches of a bank with a miss waiting, no other bank is fetched twice
  function automatic void check_turns(string name, miss_t misses[$], longint from, longint to, int settle,
                                      output int served[BANKS]);
    int     bank_at[longint];
    longint edges[$];
    int     times[BANKS];
    longint since;
    string  order;
    int     faults;
    faults = 0;
    foreach (served[b])
      served[b] = 0;
    foreach (misses[i])
      if (fetch_cycle.exists(misses[i].prim) && fetch_cycle[misses[i].prim] > from &&
          fetch_cycle[misses[i].prim] <= to) begin
        bank_at[fetch_cycle[misses[i].prim]] = misses[i].bank;
        served[misses[i].bank]++;
      end
    order = "";
    foreach (bank_at[c])
      if (order.len() < 96)
        order = {order, $sformatf(" %0d", bank_at[c])};

    for (int y = 0; y < BANKS; y++) begin
      edges.delete();
      edges.push_back(from);
      foreach (bank_at[c])
        if (bank_at[c] == y)
          edges.push_back(c);
      edges.push_back(to + 1);
      for (int e = 0; e + 1 < edges.size(); e++) begin
        since = waiting_since(misses, y, edges[e], settle);
        if (since < 0)
          continue;
        foreach (times[x])
          times[x] = 0;
        foreach (bank_at[c])
          if (c > edges[e] && c < edges[e + 1])
            times[bank_at[c]]++;
        foreach (times[x])
          if (x != y && times[x] > 1 && faults < 3) begin
            fail($sformatf("%s: bank %0d fetched %0d times in cycles %0d to %0d while bank %0d had a miss waiting from cycle %0d, so the miss arbiter did not serve the waiting banks in round-robin order",
                           name, x, times[x], edges[e], edges[e + 1] - 1, y, since));
            faults++;
          end
      end
    end
    $display("fairness: %s: fetches by bank %0d %0d %0d %0d %0d %0d %0d %0d, order%s", name, served[0], served[1],
             served[2], served[3], served[4], served[5], served[6], served[7], order);
  endfunction

  function automatic miss_t fresh_miss(int bank, int lane, int slot, ref int serial);
    miss_t m;
    m.bank = bank;
    m.prim = prim_at(bank, (2 * lane + bank) % SETS, serial);
    m.ticket = read((bank + lane) % 2, 4 * bank + lane, m.prim, slot);
    serial++;
    return m;
  endfunction

  // four misses of new primitives kept waiting in every bank, each in a set of its own, while the ring takes one
  // fetch in every 24 cycles; then rounds of three misses a bank against a ready that is high in 30% of cycles
  task automatic test_fairness();
    miss_t  misses[$];
    int     current[BANKS][4];
    int     served[BANKS];
    int     serial;
    int     least;
    int     most;
    longint from;
    longint to;
    longint waited;
    cycle_limit = core_cycle + 20000;
    age_limit = 5000;
    serial = 30000;

    ring.ready_mode = 3;
    ring.ready_period = 24;
    foreach (current[b, k])
      current[b][k] = -1;
    from = core_cycle + 300;
    to = from + 2400;
    while (core_cycle < to) begin
      foreach (current[b, k])
        if (current[b][k] < 0 || model.ticket_done(misses[current[b][k]].ticket)) begin
          current[b][k] = misses.size();
          misses.push_back(fresh_miss(b, k, k, serial));
        end
      @(posedge core_clk);
    end
    check_turns("ready one cycle in 24", misses, from, to, 60, served);
    least = served[0];
    most = served[0];
    foreach (served[b]) begin
      least = served[b] < least ? served[b] : least;
      most = served[b] > most ? served[b] : most;
    end
    if (most - least > 2)
      fail($sformatf("fairness: ready one cycle in 24: between %0d and %0d fetches a bank while every bank had misses waiting, expected equal shares",
                     least, most));
    wait_quiet(6000);

    // each round starts with every miss already at the arbiter
    for (int round = 0; round < 4; round++) begin
      ring.ready_mode = 2;
      misses.delete();
      for (int k = 0; k < 3; k++)
        for (int b = 0; b < BANKS; b++)
          misses.push_back(fresh_miss(b, k, round, serial));
      wait_ports();
      cycles(40);
      from = core_cycle;
      ring.ready_mode = 4;
      ring.ready_percent = 30;
      waited = 0;
      while (waited < 2000) begin
        int left;
        left = 0;
        foreach (misses[i])
          if (!fetch_cycle.exists(misses[i].prim))
            left++;
        if (left == 0)
          break;
        @(posedge core_clk);
        waited++;
      end
      to = core_cycle;
      check_turns($sformatf("ready in 30%% of cycles, round %0d", round), misses, from, to, 30, served);
      wait_quiet(3000);
    end
    ring.ready_mode = 0;
  endtask

  // H held at count 0 and P at count 63 in one set with two free ways: a lock of P waits for its count, and
  // a miss of Q and a lock hit of H in the same set go ahead of it
  task automatic count_case(int b, int s, int serial);
    prim_t h;
    prim_t p;
    prim_t q;
    int    t[$];
    int    t_full;
    int    t_q;
    int    t_read;
    int    t_lock;
    string where;
    h = prim_at(b, s, serial);
    p = prim_at(b, s, serial + 1);
    q = prim_at(b, s, serial + 2);
    where = $sformatf("count_wait: bank %0d set %0d", b, s);

    wait_ticket(read(0, 0, h, 0), 400, "read of H");
    for (int k = 0; k < MAX_COUNT; k++)
      t.push_back(lock(k % 2, 1 + k / 2, p, k % 8));
    wait_all(t, 3000, "lock of P towards count 63");
    if (model.get_count(p) != MAX_COUNT || fetches_of(p) != 1)
      fail($sformatf("%s: P at count %0d, fetched %0d times", where, model.get_count(p), fetches_of(p)));

    t_full = lock(0, 40, p, 0);
    wait_ports();
    cycles(60);
    if (model.ticket_done(t_full))
      fail($sformatf("%s: a lock of P returned at count 63", where));

    // the requests that must not wait, spaced so that the bank is otherwise idle for the lock hit
    t_q = read(0, 41, q, 1);
    wait_ports();
    cycles(2);
    t_read = read(1, 42, h, 2);
    wait_ports();
    cycles(2);
    t_lock = lock(0, 43, h, 3);
    wait_ports();
    cycles(200);
    if (!model.ticket_done(t_read) || model.ticket_latency(t_read) > HIT_LATENCY_LIMIT)
      fail($sformatf("%s: plain read of H did not return within %0d cycles", where, HIT_LATENCY_LIMIT));
    if (!model.ticket_done(t_lock))
      fail($sformatf("%s: lock hit of H did not return for 200 cycles while only a lock of P at count 63 waits in its set, where a lock hit waits only behind a request that waits for a way",
                     where));
    else if (model.ticket_latency(t_lock) > HIT_LATENCY_LIMIT)
      fail($sformatf("%s: lock hit of H returned after %0d cycles while only a lock of P at count 63 waits in its set, limit %0d",
                     where, model.ticket_latency(t_lock), HIT_LATENCY_LIMIT));
    if (fetches_of(q) != 1 || !model.ticket_done(t_q))
      fail($sformatf("%s: miss of Q fetched %0d times and %s after 200 cycles in a set with two free ways, where a lock that waits for its count holds up no miss",
                     where, fetches_of(q), model.ticket_done(t_q) ? "returned" : "not returned"));
    if (model.ticket_done(t_full))
      fail($sformatf("%s: the lock of P at count 63 returned before a release", where));

    // one release lets the waiting lock of P in
    wait_ticket(unlock(1, 1, p, 0), 30, "release of P");
    wait_ticket(t_full, 100, "lock of P at count 63 after a release");
    wait_ticket(t_q, 400, "read of Q");
    wait_ticket(t_lock, 400, "lock of H");
    t.delete();
    for (int k = 1; k < MAX_COUNT; k++)
      t.push_back(unlock(k % 2, 1 + k / 2, p, k % 8));
    t.push_back(unlock(0, 40, p, 0));
    t.push_back(unlock(1, 43, h, 3));
    wait_all(t, 2000, "release");
    if (model.get_count(p) != 0 || model.get_count(h) != 0)
      fail($sformatf("%s: counts %0d and %0d after every release", where, model.get_count(p), model.get_count(h)));
  endtask

  // P held at count 63 by launched waves and a lock of P parked in miss-queue slot 6, behind six fill waiters of
  // R from another set of the bank and ahead of three more; R's answer is held in the ring and a release of P
  // is sent at a swept offset from R's last beat, so that it reaches the tag stage while the fill waiters of R
  // pass through the replay candidate
  task automatic count_fill_case(int b, int s, int serial);
    prim_t  p;
    prim_t  r;
    int     t[$];
    int     t_r[$];
    int     t_wait;
    int     t_release;
    int     offset;
    int     waited;
    int     rounds;
    longint last_beat;
    longint limit;
    string  seen;
    string  where;
    p = prim_at(b, s, serial);
    where = $sformatf("count_wait: bank %0d set %0d against fill replays", b, s);

    for (int k = 0; k < MAX_COUNT; k++)
      t.push_back(lock(k % 2, 1 + k / 2, p, k % 8));
    wait_all(t, 3000, "lock of P towards count 63");
    if (model.get_count(p) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d", where, model.get_count(p)));

    seen = "";
    rounds = 0;
    for (int d = 0; d < 12; d++) begin
      r = prim_at(b, (s + 1 + d % 7) % SETS, serial + 1 + d);
      ring.held[r] = 1'b1;

      // six waiters of R take slots 0 to 5, the lock of P slot 6
      t_r.delete();
      for (int k = 0; k < 6; k++)
        t_r.push_back(read(k % 2, 41 + k, r, k));
      wait_ports();
      cycles(8);
      t_wait = lock(0, 50 + d, p, d % 8);
      wait_ports();
      cycles(8);
      for (int k = 6; k < 9; k++)
        t_r.push_back(read(k % 2, 41 + k, r, k));
      wait_ports();
      cycles(8);
      if (model.ticket_done(t_wait))
        fail($sformatf("%s: a lock of P returned at count 63", where));

      // release of P against the end of R's fill
      ring.release_prim(r);
      waited = 0;
      while (!first_beat_cycle.exists(r) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (!first_beat_cycle.exists(r)) begin
        fail($sformatf("%s: R was not fetched", where));
        break;
      end
      last_beat = first_beat_cycle[r] + BEATS - 1;
      while (core_cycle < last_beat + d - 3)
        @(posedge core_clk);
      t_release = unlock(d % 2, 1 + d / 2, p, d % 8);
      rounds++;
      wait_ticket(t_release, 30, "release of P");
      if (!model.ticket_done(t_release))
        break;
      limit = model.ticket_transfer[t_release] + 100;
      while (!model.ticket_done(t_wait) && core_cycle < limit)
        @(posedge core_clk);
      offset = fill_cycle.exists(r) ? int'(model.ticket_transfer[t_release] - fill_cycle[r]) : -99;
      wait_all(t_r, 300, "fill waiter of R");
      if (!model.ticket_done(t_wait)) begin
        fail($sformatf("%s: a lock of P waiting at count 63 did not return within 100 cycles of a release of P transferred %0d cycles after the last beat of R, while fill waiters of R replayed, where a request that waits for its count proceeds when a release lowers the count",
                       where, offset));
        break;
      end
      seen = {seen, $sformatf(" %0d:%0d", offset,
                              int'(model.ticket_return[t_wait] - model.ticket_transfer[t_release]))};
    end
    $display("%s: release offset from last beat:lock return after release%s", where, seen);

    // every lock of P released, the waiting locks last
    t.delete();
    for (int k = rounds; k < MAX_COUNT; k++)
      t.push_back(unlock(k % 2, 1 + k / 2, p, k % 8));
    for (int d = 0; d < rounds; d++)
      t.push_back(unlock(d % 2, 50 + d, p, d % 8));
    wait_all(t, 2000, "release");
    if (model.get_count(p) != 0)
      fail($sformatf("%s: P at count %0d after every release", where, model.get_count(p)));
  endtask

  // P held at count 63 by launched waves 0 to 31 and a number of locks of P waiting for the count; then a stream
  // of new waves, each sending two locks of P one a step, while a launched wave releases one lock of P 10 to 40
  // cycles after each new lock. Every lock that waited when the stream began must return while the stream runs.
  task automatic count_stream_case(int b, int s, int serial, int waiters, int steps);
    prim_t  p;
    int     t[$];
    int     t_wait[$];
    int     pending[$];
    int     pending_wave[$];
    int     holders[$];
    int     wave_plan[64];
    int     wave_sent[64];
    int     wave_back[64];
    int     back_after[$];
    int     ticket;
    int     wave;
    int     stream_wave;
    int     step;
    int     releases;
    int     later_back;
    int     passed;
    int     left;
    int     waited;
    int     still;
    bit     streaming;
    bit     stopped;
    int     stream_releases;
    longint started;
    longint stream_cycles;
    string  seen;
    string  names;
    string  where;
    p = prim_at(b, s, serial);
    where = $sformatf("count_wait: bank %0d set %0d, %0d locks waiting at count 63 against a stream of locks", b, s,
                      waiters);
    foreach (wave_plan[w]) begin
      wave_plan[w] = 0;
      wave_sent[w] = 0;
      wave_back[w] = 0;
    end

    // 63 locks from waves 0 to 31, two each and one for wave 31
    for (int k = 0; k < MAX_COUNT; k++)
      t.push_back(lock(k % 2, k / 2, p, k % 8));
    wait_all(t, 3000, "lock of P towards count 63");
    if (model.get_count(p) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d", where, model.get_count(p)));
    for (int k = 0; k < MAX_COUNT; k++)
      holders.push_back(k / 2);

    // the waiting locks, one wave each, five cycles apart
    for (int i = 0; i < waiters; i++) begin
      wave = 32 + i;
      ticket = lock(i % 2, wave, p, i % 8);
      t_wait.push_back(ticket);
      back_after.push_back(-1);
      pending.push_back(ticket);
      pending_wave.push_back(wave);
      wave_plan[wave] = 1;
      wave_sent[wave] = 1;
      wait_ports();
      cycles(4);
    end
    cycles(60);
    foreach (t_wait[i])
      if (model.ticket_done(t_wait[i]))
        fail($sformatf("%s: a lock of P returned at count 63", where));

    // a release a step; from the second step on, a new lock just after the last lock returned and the release
    // 10 to 40 cycles after it; once the stream stops, releases alone until no lock of P waits
    started = core_cycle;
    stream_wave = -1;
    step = 0;
    releases = 0;
    later_back = 0;
    passed = 0;
    stopped = 1'b0;
    while (step < steps || pending.size() > 0) begin
      streaming = step > 0 && (step < steps || (stream_wave >= 0 && wave_sent[stream_wave] < wave_plan[stream_wave]));
      if (step > 0 && !streaming && !stopped) begin
        stopped = 1'b1;
        stream_releases = releases;
        stream_cycles = core_cycle - started;
        still = 0;
        names = "";
        foreach (t_wait[i])
          if (!model.ticket_done(t_wait[i])) begin
            still++;
            names = {names, $sformatf(" %0d", 32 + i)};
          end
        if (still > 0)
          fail($sformatf("%s: %0d of the %0d locks of P that waited when the stream began still waited when it stopped (waves%s), after %0d releases of P in %0d cycles in which %0d later locks of P returned, where a lock at count 63 waits only until a release lowers the count",
                         where, still, waiters, names, releases, stream_cycles, later_back));
      end

      if (streaming) begin
        if (stream_wave < 0 || wave_sent[stream_wave] == wave_plan[stream_wave]) begin
          stream_wave = -1;
          for (int w = 0; w < 64 && stream_wave < 0; w++)
            if (rules.wave_free(6'(w)) && !(w inside {pending_wave}))
              stream_wave = w;
          if (stream_wave < 0) begin
            fail($sformatf("%s: no free wave at step %0d", where, step));
            break;
          end
          wave_plan[stream_wave] = 2;
          wave_sent[stream_wave] = 0;
          wave_back[stream_wave] = 0;
          declared[stream_wave] = '{ask(stream_wave, p, 0, 1'b1), ask(stream_wave, p, 1, 1'b1)};
        end
        ticket = lock(step % 2, stream_wave, p, wave_sent[stream_wave]);
        pending.push_back(ticket);
        pending_wave.push_back(stream_wave);
        wave_sent[stream_wave]++;
        cycles($urandom_range(40, 10));
      end else if (step > 0)
        cycles(10);
      if (holders.size() == 0) begin
        fail($sformatf("%s: no launched wave holds a lock of P at step %0d", where, step));
        break;
      end
      void'(unlock((step + 1) % 2, holders.pop_front(), p, 0));
      releases++;

      // exactly one waiting lock proceeds after each release
      left = pending.size();
      waited = 0;
      while (pending.size() == left && waited < 200) begin
        @(posedge core_clk);
        waited++;
        for (int i = 0; i < pending.size(); i++) begin
          if (!model.ticket_done(pending[i]))
            continue;
          if (i > 0)
            passed++;
          if (!stopped && !(pending[i] inside {t_wait}))
            later_back++;
          foreach (t_wait[j])
            if (t_wait[j] == pending[i])
              back_after[j] = stopped ? 0 : releases;
          wave = pending_wave[i];
          wave_back[wave]++;
          if (wave_back[wave] == wave_plan[wave])
            for (int k = 0; k < wave_plan[wave]; k++)
              holders.push_back(wave);
          pending.delete(i);
          pending_wave.delete(i);
          i--;
        end
      end
      if (pending.size() == left) begin
        fail($sformatf("%s: no waiting lock of P returned within 200 cycles of release %0d", where, releases));
        break;
      end
      step++;
    end

    if (!stopped) begin
      stream_releases = releases;
      stream_cycles = core_cycle - started;
    end
    seen = "";
    foreach (back_after[i])
      seen = {seen, back_after[i] > 0 ? $sformatf(" %0d", back_after[i]) : " -"};
    $display("%s: %0d releases in %0d cycles of stream and %0d after it, %0d later locks of P returned in the stream; each waiting lock returned after release:%s",
             where, stream_releases, stream_cycles, releases - stream_releases, later_back, seen);
    if (passed > 0)
      fail($sformatf("%s: %0d locks of P returned while an older lock of P waited for the count, where locks that wait for the count of one primitive proceed in the order that they reached the bank",
                     where, passed));

    // every lock of P released
    t.delete();
    while (holders.size() > 0)
      t.push_back(unlock(holders.size() % 2, holders.pop_front(), p, 0));
    wait_all(t, 3000, "release");
    if (model.get_count(p) != 0)
      fail($sformatf("%s: P at count %0d after every release", where, model.get_count(p)));
  endtask

  // P and Q of one set both held at count 63 by launched waves, with three locks of each waiting for its count,
  // arriving in turn (P, Q, P, Q, P, Q). Releases of one primitive return only its own waiters, oldest first, and
  // one release more leaves the other's waiters waiting; then the same for the other primitive.
  task automatic count_pair_case(int b, int s, int serial, int first);
    prim_t  prim[2];
    int     t[$];
    int     holders[2][$];
    int     t_wait[2][3];
    int     wave_of[2][3];
    int     back[2];
    int     x;
    int     released;
    int     waited;
    bit     stop;
    string  seen;
    string  where;
    prim[0] = prim_at(b, s, serial);
    prim[1] = prim_at(b, s, serial + 1);
    where = $sformatf("count_wait: bank %0d set %0d, locks of two primitives waiting at count 63", b, s);

    // waves 0 to 31 lock P and Q 63 times each
    for (int k = 0; k < MAX_COUNT; k++) begin
      t.push_back(lock(k % 2, k / 2, prim[0], k % 8));
      t.push_back(lock((k + 1) % 2, k / 2, prim[1], k % 8));
      holders[0].push_back(k / 2);
      holders[1].push_back(k / 2);
    end
    wait_all(t, 3000, "lock of P or Q towards count 63");
    for (int y = 0; y < 2; y++)
      if (model.get_count(prim[y]) != MAX_COUNT)
        fail($sformatf("%s: %s at count %0d", where, y == 0 ? "P" : "Q", model.get_count(prim[y])));

    // waiters in turn, one wave each, five cycles apart
    for (int i = 0; i < 6; i++) begin
      wave_of[i % 2][i / 2] = 32 + i;
      t_wait[i % 2][i / 2] = lock(i % 2, 32 + i, prim[i % 2], i / 2);
      wait_ports();
      cycles(4);
    end
    cycles(60);
    foreach (t_wait[y, i])
      if (model.ticket_done(t_wait[y][i]))
        fail($sformatf("%s: the lock of wave %0d returned at count 63", where, wave_of[y][i]));

    // four releases of the first primitive, then four of the other; after each, exactly the next waiter of the
    // released primitive is back
    back[0] = 0;
    back[1] = 0;
    stop = 1'b0;
    seen = "";
    for (int round = 0; round < 2 && !stop; round++) begin
      x = round == 0 ? first : 1 - first;
      for (int step = 0; step < 4 && !stop; step++) begin
        released = unlock(step % 2, holders[x].pop_front(), prim[x], 0);
        wait_ticket(released, 30, "release of P or Q");
        waited = 0;
        while (back[x] < 3 && !model.ticket_done(t_wait[x][back[x]]) && waited < 100) begin
          @(posedge core_clk);
          waited++;
        end
        cycles(30);

        if (back[x] < 3) begin
          if (model.ticket_done(t_wait[x][back[x]])) begin
            seen = {seen, $sformatf(" %s%0d:%0d", x == 0 ? "P" : "Q", back[x],
                                    int'(model.ticket_return[t_wait[x][back[x]]] - model.ticket_transfer[released]))};
            holders[x].push_back(wave_of[x][back[x]]);
            back[x]++;
          end else begin
            fail($sformatf("%s: the lock of %s by wave %0d, the oldest that waits for its count, did not return within 100 cycles of release %0d of %s, where a lock at count 63 waits only until a release lowers the count",
                           where, x == 0 ? "P" : "Q", wave_of[x][back[x]], step + 1, x == 0 ? "P" : "Q"));
            stop = 1'b1;
          end
        end
        foreach (t_wait[y, i])
          if (i >= back[y] && model.ticket_done(t_wait[y][i])) begin
            fail($sformatf("%s: the lock of %s by wave %0d returned after release %0d of %s, where %s",
                           where, y == 0 ? "P" : "Q", wave_of[y][i], step + 1, x == 0 ? "P" : "Q",
                           y == x ? "locks that wait for the count of one primitive proceed in the order that they reached the bank"
                                  : "a lock at count 63 waits until a release lowers its own primitive's count"));
            stop = 1'b1;
          end
      end
    end
    $display("%s: waiter:cycles from its release%s", where, seen);

    // every lock released, those of waiters still out once they are back
    t.delete();
    for (int y = 0; y < 2; y++)
      while (holders[y].size() > 0)
        t.push_back(unlock(holders[y].size() % 2, holders[y].pop_front(), prim[y], 0));
    wait_all(t, 3000, "release");
    t.delete();
    foreach (t_wait[y, i])
      if (i >= back[y]) begin
        wait_ticket(t_wait[y][i], 400, "lock of P or Q that waited at count 63");
        if (model.ticket_done(t_wait[y][i]))
          t.push_back(unlock(i % 2, wave_of[y][i], prim[y], 0));
      end
    wait_all(t, 400, "release");
    for (int y = 0; y < 2; y++)
      if (model.get_count(prim[y]) != 0)
        fail($sformatf("%s: %s at count %0d after every release", where, y == 0 ? "P" : "Q", model.get_count(prim[y])));
  endtask

  // P and Q of one set held at count 63. Locks of P join one by one and keep waiting, and after each one a single
  // lock of Q arrives as Q's only waiter, with every earlier lock of P still waiting; a release of Q must return
  // it. Then releases of P return P's waiters oldest first.
  task automatic count_roll_case(int b, int s, int serial);
    localparam int ROLL = 31;
    prim_t  p;
    prim_t  q;
    int     t[$];
    int     holders_p[$];
    int     holders_q[$];
    int     t_p[ROLL];
    int     t_q;
    int     q_wave;
    int     q_last;
    int     rounds;
    int     back;
    int     released;
    int     waited;
    bit     stop;
    string  where;
    p = prim_at(b, s, serial);
    q = prim_at(b, s, serial + 1);
    where = $sformatf("count_wait: bank %0d set %0d, a lock of Q alone against locks of P, both waiting at count 63", b, s);

    // waves 0 to 15 lock P and Q 63 times each
    for (int k = 0; k < MAX_COUNT; k++) begin
      t.push_back(lock(k % 2, k / 4, p, k % 8));
      t.push_back(lock((k + 1) % 2, k / 4, q, k % 8));
      holders_p.push_back(k / 4);
      holders_q.push_back(k / 4);
    end
    wait_all(t, 3000, "lock of P or Q towards count 63");
    if (model.get_count(p) != MAX_COUNT || model.get_count(q) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d, Q at count %0d", where, model.get_count(p), model.get_count(q)));

    // one more lock of P, then one of Q that a release of Q lets in
    stop = 1'b0;
    q_last = -1;
    rounds = 0;
    for (int i = 0; i < ROLL && !stop; i++) begin
      t_p[i] = lock(i % 2, 16 + i, p, i % 8);
      wait_ports();
      cycles(4);
      q_wave = 48 + i % 2;
      t_q = lock((i + 1) % 2, q_wave, q, i % 8);
      wait_ports();
      cycles(4);
      rounds++;
      if (model.ticket_done(t_q)) begin
        fail($sformatf("%s: the lock of Q by wave %0d returned at count 63", where, q_wave));
        stop = 1'b1;
      end
      released = unlock(i % 2, q_last >= 0 ? q_last : holders_q.pop_front(), q, 0);
      q_last = -1;
      wait_ticket(released, 30, "release of Q");
      waited = 0;
      while (!model.ticket_done(t_q) && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(10);
      if (model.ticket_done(t_q))
        q_last = q_wave;
      else begin
        fail($sformatf("%s: the lock of Q by wave %0d, the only lock waiting for Q's count, did not return within 100 cycles of a release of Q while %0d locks of P waited, where a lock at count 63 waits only until a release lowers the count",
                       where, q_wave, i + 1));
        stop = 1'b1;
      end
      for (int j = 0; j <= i; j++)
        if (model.ticket_done(t_p[j])) begin
          fail($sformatf("%s: the lock of P by wave %0d returned after a release of Q", where, 16 + j));
          stop = 1'b1;
        end
    end

    // releases of P, each returning the oldest waiter of P
    back = 0;
    for (int i = 0; i < rounds && !stop; i++) begin
      released = unlock(i % 2, holders_p.pop_front(), p, 0);
      wait_ticket(released, 30, "release of P");
      waited = 0;
      while (!model.ticket_done(t_p[back]) && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(10);
      if (!model.ticket_done(t_p[back])) begin
        fail($sformatf("%s: the lock of P by wave %0d, the oldest that waits for its count, did not return within 100 cycles of release %0d of P",
                       where, 16 + back, i + 1));
        stop = 1'b1;
      end else begin
        holders_p.push_back(16 + back);
        back++;
      end
      for (int j = back; j < rounds; j++)
        if (model.ticket_done(t_p[j])) begin
          fail($sformatf("%s: the lock of P by wave %0d returned after release %0d of P, where locks that wait for the count of one primitive proceed in the order that they reached the bank",
                         where, 16 + j, i + 1));
          stop = 1'b1;
        end
    end
    $display("%s: %0d rounds of a lock of P and a lock of Q, then %0d locks of P back in order", where, rounds, back);

    // every lock released, those of waiters still out once they are back
    if (q_last >= 0)
      holders_q.push_back(q_last);
    t.delete();
    while (holders_p.size() > 0)
      t.push_back(unlock(holders_p.size() % 2, holders_p.pop_front(), p, 0));
    while (holders_q.size() > 0)
      t.push_back(unlock(holders_q.size() % 2, holders_q.pop_front(), q, 0));
    wait_all(t, 3000, "release");
    t.delete();
    for (int j = back; j < rounds; j++) begin
      wait_ticket(t_p[j], 400, "lock of P that waited at count 63");
      if (model.ticket_done(t_p[j]))
        t.push_back(unlock(j % 2, 16 + j, p, 0));
    end
    if (stop && !model.ticket_done(t_q))
      wait_ticket(t_q, 400, "lock of Q that waited at count 63");
    if (stop && model.ticket_done(t_q) && q_last != q_wave)
      t.push_back(unlock(0, q_wave, q, 0));
    wait_all(t, 400, "release");
    if (model.get_count(p) != 0 || model.get_count(q) != 0)
      fail($sformatf("%s: P at count %0d, Q at count %0d after every release", where, model.get_count(p),
                     model.get_count(q)));
  endtask

  // P held at count 63 by launched waves while fill waiters of R from another set of the bank hold the lowest
  // miss-queue slots. The lock of wave 32 waits in slot 11 and, once R is back, the lock of wave 33 in slot 0.
  // Then the locks of waves 34 and 35 wait in slots 9 and 10, and a new lock of wave 36 is sent two cycles after
  // a release, before the lock of wave 34 can replay. Each release must return the oldest waiting lock, and the
  // new lock must wait behind every one of them.
  task automatic count_slot_case(int b, int s, int serial);
    prim_t  p;
    prim_t  r;
    int     t[$];
    int     t_r[$];
    int     holders[$];
    int     waiting[$];
    int     waiting_wave[$];
    int     t_new;
    int     released;
    int     returned;
    int     waited;
    int     rounds;
    bit     stop;
    string  seen;
    string  where;
    p = prim_at(b, s, serial);
    where = $sformatf("count_wait: bank %0d set %0d, locks of P waiting at count 63 in upper miss-queue slots", b, s);

    // waves 0 to 31 lock P 63 times
    for (int k = 0; k < MAX_COUNT; k++) begin
      t.push_back(lock(k % 2, k / 2, p, k % 8));
      holders.push_back(k / 2);
    end
    wait_all(t, 3000, "lock of P towards count 63");
    if (model.get_count(p) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d", where, model.get_count(p)));

    // slot 11, then slot 0
    r = prim_at(b, (s + 1) % SETS, serial + 1);
    ring.held[r] = 1'b1;
    for (int k = 0; k < 11; k++)
      t_r.push_back(read(k % 2, 40 + k / 2, r, k % 8));
    wait_ports();
    cycles(8);
    waiting.push_back(lock(0, 32, p, 0));
    waiting_wave.push_back(32);
    wait_ports();
    cycles(8);
    ring.release_prim(r);
    wait_all(t_r, 400, "fill waiter of R");
    waiting.push_back(lock(1, 33, p, 1));
    waiting_wave.push_back(33);
    wait_ports();
    cycles(40);

    stop = 1'b0;
    seen = "";
    rounds = 0;
    for (int phase = 0; phase < 2 && !stop; phase++) begin
      if (phase == 1) begin
        // slots 9 and 10
        r = prim_at(b, (s + 2) % SETS, serial + 2);
        ring.held[r] = 1'b1;
        t_r.delete();
        for (int k = 0; k < 9; k++)
          t_r.push_back(read(k % 2, 40 + k / 2, r, k % 8));
        wait_ports();
        cycles(8);
        for (int i = 0; i < 2; i++) begin
          waiting.push_back(lock(i, 34 + i, p, 0));
          waiting_wave.push_back(34 + i);
          wait_ports();
          cycles(4);
        end
        cycles(40);
      end
      foreach (waiting[i])
        if (model.ticket_done(waiting[i])) begin
          fail($sformatf("%s: the lock of P by wave %0d returned at count 63", where, waiting_wave[i]));
          stop = 1'b1;
        end

      // a release of P a round, the first of the second phase with a new lock of P behind it
      while (waiting.size() > 0 && !stop) begin
        t_new = -1;
        if (phase == 1 && waiting_wave[waiting.size() - 1] != 36) begin
          released = unlock(0, holders.pop_front(), p, 0);
          cycles(2);
          t_new = lock(1, 36, p, 2);
        end else
          void'(unlock(rounds % 2, holders.pop_front(), p, 0));
        rounds++;
        waited = 0;
        returned = -1;
        while (returned < 0 && waited < 100) begin
          @(posedge core_clk);
          waited++;
          foreach (waiting[i])
            if (returned < 0 && model.ticket_done(waiting[i]))
              returned = i;
          if (t_new >= 0 && returned < 0 && model.ticket_done(t_new))
            returned = waiting.size();
        end
        cycles(10);

        if (returned == waiting.size()) begin
          fail($sformatf("%s: the new lock of P by wave %0d, transferred %0d cycles after release %0d of P, returned while the lock of wave %0d and %0d more waited for the count, where a later lock of a primitive waits behind the locks that wait for its count even when a release has lowered the count",
                         where, 36, int'(model.ticket_transfer[t_new] - model.ticket_transfer[released]), rounds,
                         waiting_wave[0], waiting.size() - 1));
          holders.push_back(36);
          seen = {seen, " 36"};
          stop = 1'b1;
        end else if (returned >= 0 && t_new >= 0) begin
          waiting.push_back(t_new);
          waiting_wave.push_back(36);
        end
        if (returned < 0) begin
          fail($sformatf("%s: the lock of P by wave %0d, the oldest that waits for its count, did not return within 100 cycles of release %0d of P, where a lock at count 63 waits only until a release lowers the count",
                         where, waiting_wave[0], rounds));
          stop = 1'b1;
        end else if (returned > 0 && returned < waiting.size()) begin
          fail($sformatf("%s: the lock of P by wave %0d returned after release %0d of P while the lock of wave %0d, which reached the bank first, still waited, where locks that wait for the count of one primitive proceed in the order that they reached the bank",
                         where, waiting_wave[returned], rounds, waiting_wave[0]));
          stop = 1'b1;
        end else if (returned == 0) begin
          seen = {seen, $sformatf(" %0d", waiting_wave[0])};
          holders.push_back(waiting_wave[0]);
          waiting.pop_front();
          waiting_wave.pop_front();
        end
        foreach (waiting[i])
          if (model.ticket_done(waiting[i]) && !stop) begin
            fail($sformatf("%s: the locks of P by waves %0d and %0d both returned after release %0d of P", where,
                           waiting_wave[i], returned < waiting.size() ? waiting_wave[returned] : 36, rounds));
            stop = 1'b1;
          end
      end
      ring.release_prim(r);
      wait_all(t_r, 400, "fill waiter of R");
    end
    $display("%s: waves back in release order:%s", where, seen);

    // every lock released, those of waiters still out once they are back
    t.delete();
    while (holders.size() > 0)
      t.push_back(unlock(holders.size() % 2, holders.pop_front(), p, 0));
    wait_all(t, 3000, "release");
    t.delete();
    foreach (waiting[i]) begin
      wait_ticket(waiting[i], 400, "lock of P that waited at count 63");
      if (model.ticket_done(waiting[i]))
        t.push_back(unlock(i % 2, waiting_wave[i], p, 0));
    end
    wait_all(t, 400, "release");
    if (model.get_count(p) != 0)
      fail($sformatf("%s: P at count %0d after every release", where, model.get_count(p)));
  endtask

  // P held at count 63 by launched waves 0 to 31 and a number of locks of P waiting for the count. In each step
  // of the stream a launched wave releases P and a new wave sends a lock of P one or two cycles later, so that the
  // new lock reaches the bank before the oldest waiter can replay. Each new wave sends two locks, one a step, and
  // the next step follows 10 to 40 cycles after a lock returns. Every lock that waited when the stream began must
  // return while the stream runs, oldest first and ahead of the new locks.
  task automatic count_follow_case(int b, int s, int serial, int waiters, int steps);
    prim_t  p;
    int     t[$];
    int     t_wait[$];
    int     pending[$];
    int     pending_wave[$];
    int     holders[$];
    int     wave_plan[64];
    int     wave_back[64];
    int     back_after[$];
    int     gaps[3];
    int     released;
    int     ticket;
    int     wave;
    int     stream_wave;
    int     sent;
    int     step;
    int     gap;
    int     later_back;
    int     passed;
    int     left;
    int     waited;
    int     still;
    bit     streaming;
    bit     stopped;
    longint started;
    longint stream_cycles;
    string  first_pass;
    string  seen;
    string  names;
    string  where;
    p = prim_at(b, s, serial);
    names = waiters == 1 ? "lock" : "locks";
    where = $sformatf("count_wait: bank %0d set %0d, %0d %s waiting at count 63 against a new lock just after each release",
                      b, s, waiters, names);
    foreach (wave_plan[w]) begin
      wave_plan[w] = 0;
      wave_back[w] = 0;
    end

    // 63 locks from waves 0 to 31, two each and one for wave 31
    for (int k = 0; k < MAX_COUNT; k++) begin
      t.push_back(lock(k % 2, k / 2, p, k % 8));
      holders.push_back(k / 2);
    end
    wait_all(t, 3000, "lock of P towards count 63");
    if (model.get_count(p) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d", where, model.get_count(p)));

    // the waiting locks, one wave each, 3 to 6 cycles apart
    for (int i = 0; i < waiters; i++) begin
      wave = 32 + i;
      ticket = lock($urandom_range(1, 0), wave, p, i % 8);
      t_wait.push_back(ticket);
      back_after.push_back(0);
      pending.push_back(ticket);
      pending_wave.push_back(wave);
      wave_plan[wave] = 1;
      wait_ports();
      cycles($urandom_range(5, 2));
    end
    cycles(60);
    foreach (t_wait[i])
      if (model.ticket_done(t_wait[i]))
        fail($sformatf("%s: the lock of P by wave %0d returned at count 63", where, 32 + i));

    // a release a step, followed in the stream by a new lock; after the stream, releases alone until no lock waits
    started = core_cycle;
    stream_cycles = 0;
    stream_wave = -1;
    sent = 2;
    step = 0;
    gaps = '{0, 0, 0};
    later_back = 0;
    passed = 0;
    first_pass = "";
    stopped = 1'b0;
    while (!stopped || pending.size() > 0) begin
      streaming = !stopped;
      if (holders.size() == 0) begin
        fail($sformatf("%s: no launched wave holds a lock of P at step %0d", where, step));
        break;
      end
      released = unlock($urandom_range(1, 0), holders.pop_front(), p, 0);
      if (streaming) begin
        cycles($urandom_range(2, 1));
        if (sent == 2) begin
          stream_wave = -1;
          for (int w = 0; w < 64 && stream_wave < 0; w++)
            if (rules.wave_free(6'(w)) && !(w inside {pending_wave}))
              stream_wave = w;
          if (stream_wave < 0) begin
            fail($sformatf("%s: no free wave at step %0d", where, step));
            break;
          end
          sent = 0;
          wave_plan[stream_wave] = 2;
          wave_back[stream_wave] = 0;
          declared[stream_wave] = '{ask(stream_wave, p, 0, 1'b1), ask(stream_wave, p, 1, 1'b1)};
        end
        ticket = lock($urandom_range(1, 0), stream_wave, p, sent);
        pending.push_back(ticket);
        pending_wave.push_back(stream_wave);
        sent++;
        wait_ports();
        gap = int'(model.ticket_transfer[ticket] - model.ticket_transfer[released]);
        gaps[gap == 1 || gap == 2 ? gap : 0]++;
      end

      // one lock of P returns after each release
      left = pending.size();
      waited = 0;
      while (pending.size() == left && waited < 200) begin
        @(posedge core_clk);
        waited++;
        for (int i = 0; i < pending.size(); i++) begin
          if (!model.ticket_done(pending[i]))
            continue;
          if (i > 0) begin
            passed++;
            if (first_pass == "")
              first_pass = $sformatf("the lock of wave %0d, transferred at cycle %0d, returned at cycle %0d while the lock of wave %0d, transferred at cycle %0d, waited",
                                     pending_wave[i], model.ticket_transfer[pending[i]], model.ticket_return[pending[i]],
                                     pending_wave[0], model.ticket_transfer[pending[0]]);
          end
          if (!stopped && !(pending[i] inside {t_wait}))
            later_back++;
          foreach (t_wait[j])
            if (t_wait[j] == pending[i])
              back_after[j] = step + 1;
          wave = pending_wave[i];
          wave_back[wave]++;
          if (wave_back[wave] == wave_plan[wave])
            for (int k = 0; k < wave_plan[wave]; k++)
              holders.push_back(wave);
          pending.delete(i);
          pending_wave.delete(i);
          i--;
        end
      end
      if (pending.size() == left) begin
        fail($sformatf("%s: no lock of P returned within 200 cycles of release %0d", where, step + 1));
        break;
      end
      step++;

      // every lock that waited when the stream began is back by its end
      if (!stopped && step >= steps && sent == 2) begin
        stopped = 1'b1;
        stream_cycles = core_cycle - started;
        still = 0;
        names = "";
        foreach (t_wait[i])
          if (!model.ticket_done(t_wait[i])) begin
            still++;
            names = {names, $sformatf(" %0d", 32 + i)};
          end
        if (still > 0)
          fail($sformatf("%s: %0d of the %0d locks of P that waited when the stream began still waited when it stopped (waves%s), after %0d releases of P in %0d cycles, each followed one or two cycles later by a new lock of P, of which %0d returned, where a lock at count 63 waits only until a release lowers the count and locks that wait for the count of one primitive proceed in the order that they reached the bank",
                         where, still, waiters, names, step, stream_cycles, later_back));
      end
      cycles(streaming ? $urandom_range(40, 10) : 10);
    end

    seen = "";
    foreach (back_after[i])
      seen = {seen, back_after[i] > 0 ? $sformatf(" %0d", back_after[i]) : " -"};
    $display("%s: %0d steps in %0d cycles, new lock 1 cycle after its release in %0d and 2 cycles in %0d, %0d later locks of P returned in the stream, %0d releases after it; each waiting lock returned after release:%s",
             where, steps, stream_cycles, gaps[1], gaps[2], later_back, step - steps, seen);
    if (gaps[0] > 0)
      fail($sformatf("%s: in %0d steps the new lock did not follow its release by one or two cycles", where, gaps[0]));
    if (passed > 0)
      fail($sformatf("%s: %0d locks of P returned while an older lock of P waited for the count (first: %s), where locks that wait for the count of one primitive proceed in the order that they reached the bank",
                     where, passed, first_pass));

    // every lock of P released
    t.delete();
    while (holders.size() > 0)
      t.push_back(unlock($urandom_range(1, 0), holders.pop_front(), p, 0));
    wait_all(t, 3000, "release");
    if (model.get_count(p) != 0)
      fail($sformatf("%s: P at count %0d after every release", where, model.get_count(p)));
  endtask

  // P held at count 63 in way w of its set and the other three ways locked by launched waves, so that a miss of Q
  // waits for a way and a new lock of P parks behind it as a victim waiter. Once every request is back and every
  // lock is released, the set must take four new primitives, so no way may stay held for the lock that waited.
  // The set must hold no lock and no free way next to a valid one, because the ways below w are locked first and
  // P must then be given the lowest way left.
  task automatic count_victim_case(int b, int s, int w, int serial);
    prim_t p;
    prim_t q;
    prim_t a[WAYS];
    prim_t n[WAYS];
    int    a_wave[WAYS];
    int    t[$];
    int    t_n[WAYS];
    int    t_q;
    int    t_wait;
    string where;
    p = prim_at(b, s, serial);
    q = prim_at(b, s, serial + WAYS);
    for (int i = 1; i < WAYS; i++)
      a[i] = prim_at(b, s, serial + i);
    foreach (n[i])
      n[i] = prim_at(b, s, serial + WAYS + 1 + i);
    where = $sformatf("count_wait: bank %0d set %0d way %0d, a lock of P at count 63 behind a request that waits for a way",
                      b, s, w);

    // wave 36 locks the ways below w, then waves 0 to 31 lock P 63 times and wave 32 the ways above
    for (int i = 1; i < WAYS; i++)
      a_wave[i] = i <= w ? 36 : 32;
    for (int i = 1; i <= w; i++)
      t.push_back(lock(i % 2, 36, a[i], 0));
    wait_all(t, 600, "lock of a way below P");
    t.delete();
    for (int k = 0; k < MAX_COUNT; k++)
      t.push_back(lock(k % 2, k / 2, p, k % 8));
    for (int i = w + 1; i < WAYS; i++)
      t.push_back(lock(i % 2, 32, a[i], 0));
    wait_all(t, 3000, "lock of a full set");
    if (model.get_count(p) != MAX_COUNT)
      fail($sformatf("%s: P at count %0d", where, model.get_count(p)));

    // the miss of Q, then the lock of P behind it, each given past the hit latency to reach its tag stage
    t_q = read(0, 33, q, 1);
    wait_ports();
    cycles(HIT_LATENCY_LIMIT + 1);
    t_wait = lock(1, 34, p, 2);
    wait_ports();
    cycles(HIT_LATENCY_LIMIT + 4);
    if (model.ticket_done(t_q) || fetches_of(q) != 0)
      fail($sformatf("%s: the read of Q returned or was fetched while every way of its set is locked", where));
    if (model.ticket_done(t_wait))
      fail($sformatf("%s: the lock of P returned at count 63", where));

    // a freed way for Q, then a release of P for the waiting lock
    wait_ticket(unlock(1, a_wave[1], a[1], 0), 30, "release of a locked way");
    wait_ticket(t_q, 400, "read of Q after a way was freed");
    cycles(HIT_LATENCY_LIMIT + 4);
    if (model.ticket_done(t_wait))
      fail($sformatf("%s: the lock of P returned at count 63 once Q had its way", where));
    wait_ticket(unlock(0, 0, p, 0), 30, "release of P");
    wait_ticket(t_wait, 200, "lock of P at count 63 after a release");

    // every lock released
    t.delete();
    for (int k = 1; k < MAX_COUNT; k++)
      t.push_back(unlock(k % 2, k / 2, p, k % 8));
    for (int i = 2; i < WAYS; i++)
      t.push_back(unlock(i % 2, a_wave[i], a[i], 0));
    if (model.ticket_done(t_wait))
      t.push_back(unlock(1, 34, p, 2));
    wait_all(t, 3000, "release");
    if (model.get_count(p) != 0)
      fail($sformatf("%s: P at count %0d after every release", where, model.get_count(p)));

    // four new primitives take every way, that of P included
    foreach (n[i])
      t_n[i] = lock(i % 2, 35, n[i], 0);
    foreach (n[i]) begin
      wait_ticket(t_n[i], 600, "lock of a new primitive");
      if (!model.ticket_done(t_n[i]))
        fail($sformatf("%s: the lock of a new primitive %0d of the set did not return within 600 cycles while every way held count zero and no request waited, where a way with count zero and no waiting request can be a victim",
                       where, i));
      else if (fetches_of(n[i]) != 1)
        fail($sformatf("%s: new primitive %0d fetched %0d times, expected once", where, i, fetches_of(n[i])));
    end
    t.delete();
    foreach (n[i])
      if (model.ticket_done(t_n[i]))
        t.push_back(unlock(i % 2, 35, n[i], 0));
    wait_all(t, 100, "release");
  endtask

  // P in every way of every set, one set per bank. Four reads of new primitives first fill every way of the set
  // with a valid entry at count zero, so that the ways are taken from the lowest up, and every case leaves its set
  // that way again. The sweep stops at the first failure, because a way left held would move P in every later case
  // of its set.
  task automatic count_victim_sweep(int serial);
    int b;
    int failures;
    int t[$];
    for (int s = 0; s < SETS; s++) begin
      b = (3 * s + 2) % BANKS;
      t.delete();
      for (int i = 0; i < WAYS; i++)
        t.push_back(read(i % 2, 37, prim_at(b, s, serial + 40 * s + i), i));
      wait_all(t, 600, "read of a new primitive");
      for (int w = 0; w < WAYS; w++) begin
        failures = model.failures;
        count_victim_case(b, s, w, serial + 40 * s + WAYS + 9 * w);
        if (model.failures != failures) begin
          note($sformatf("count_wait: victim sweep stopped after bank %0d set %0d way %0d", b, s, w));
          return;
        end
      end
    end
  endtask

  task automatic test_count_wait();
    cycle_limit = core_cycle + 90000;
    count_case(2, 5, 31000);
    count_case(0, 0, 31010);
    count_case(5, 3, 31020);
    count_case(7, 7, 31030);
    count_fill_case(4, 2, 31040);
    count_stream_case(1, 6, 31060, 2, 36);
    count_stream_case(3, 0, 31070, 4, 36);
    count_stream_case(6, 4, 31080, 7, 36);
    count_stream_case(0, 3, 31090, 11, 36);
    for (int b = 0; b < BANKS; b++)
      count_pair_case(b, (3 * b + 1) % SETS, 31200 + 2 * b, b % 2);
    for (int b = 0; b < BANKS; b++)
      count_roll_case(b, (5 * b + 2) % SETS, 31300 + 2 * b);
    for (int b = 0; b < BANKS; b++)
      count_slot_case(b, (7 * b + 3) % SETS, 31400 + 4 * b);
    count_follow_case(2, 1, 31500, 1, 24);
    count_follow_case(5, 6, 31510, 3, 28);
    count_follow_case(7, 4, 31520, 5, 32);
    count_victim_sweep(31600);
    check_counters("after count 63 waits");
  endtask

  // one read of a locked primitive against a fill of another primitive of its bank, at every offset from the
  // first beat
  task automatic late_line(int b, int serial);
    prim_t h;
    prim_t m;
    int    t_m;
    int    t_read;
    int    latency;
    int    offset;
    int    worst;
    int    slow;
    string seen;
    h = prim_at(b, 0, serial);
    wait_ticket(lock(0, 1, h, 0), 400, "lock of H");
    worst = 0;
    slow = 0;
    seen = "";
    for (int d = 0; d < 32; d++) begin
      m = prim_at(b, 1 + d % 7, serial + 1 + d);
      ring.held[m] = 1'b1;
      t_m = read(1, 2, m, d % 8);
      while (fetches_of(m) == 0)
        @(posedge core_clk);
      cycles(4);
      ring.release_prim(m);
      cycles(d);
      t_read = read(0, 3, h, d % 8);
      wait_ticket(t_read, 60, "read of a locked primitive against a fill");
      wait_ticket(t_m, 200, "miss");
      if (!model.ticket_done(t_read) || !first_beat_cycle.exists(m))
        continue;
      latency = model.ticket_latency(t_read);
      offset = int'(model.ticket_transfer[t_read] - first_beat_cycle[m]);
      if (latency > worst)
        worst = latency;
      if (latency > HIT_LATENCY + 1) begin
        slow++;
        if (slow <= 3)
          fail($sformatf("return_delay: bank %0d: a read of a held primitive transferred %0d cycles after the first beat of a fill took %0d cycles, limit %0d (delayed by at most one cycle per fill write)",
                         b, offset, latency, HIT_LATENCY_LIMIT));
      end
      if (seen.len() < 200)
        seen = {seen, $sformatf(" %0d:%0d", offset, latency)};
    end
    $display("return_delay: bank %0d: offset:latency%s", b, seen);
    if (slow > 0)
      fail($sformatf("return_delay: bank %0d: %0d of 32 reads against a fill took more than %0d cycles, worst %0d",
                     b, slow, HIT_LATENCY_LIMIT, worst));
    wait_ticket(unlock(0, 1, h, 0), 100, "release of H");
  endtask

  // reads of a locked primitive, one every two cycles, through a fill in the same bank
  task automatic stream_fill(int b, int serial);
    prim_t h;
    prim_t m;
    int    t[$];
    int    t_m;
    int    late;
    int    worst;
    int    during;
    longint settled;
    h = prim_at(b, 3, serial);
    m = prim_at(b, 6, serial + 1);
    wait_ticket(lock(0, 1, h, 0), 400, "lock of H");
    t_m = -1;
    settled = -1;
    for (int i = 0; i < 400; i++) begin
      t.push_back(read(0, 10 + i % 24, h, i % 8));
      if (i == 20)
        t_m = read(1, 2, m, 0);
      if (settled < 0 && fill_cycle.exists(m))
        settled = fill_cycle[m] + 40;
      if (settled >= 0 && core_cycle > settled + 200)
        break;
      cycles(2);
    end
    wait_all(t, 200, "read of the stream");
    wait_ticket(t_m, 400, "miss");
    if (settled < 0)
      fail($sformatf("return_delay: bank %0d: the fill of the stream case never arrived", b));
    late = 0;
    worst = 0;
    during = 0;
    foreach (t[i]) begin
      if (!model.ticket_done(t[i]))
        continue;
      if (model.ticket_transfer[t[i]] < settled) begin
        if (model.ticket_latency(t[i]) > during)
          during = model.ticket_latency(t[i]);
        if (model.ticket_latency(t[i]) > HIT_LATENCY + BEATS / 3)
          fail($sformatf("return_delay: bank %0d: a read of the stream took %0d cycles during a fill of eight writes",
                         b, model.ticket_latency(t[i])));
        continue;
      end
      if (model.ticket_latency(t[i]) > HIT_LATENCY) begin
        late++;
        if (model.ticket_latency(t[i]) > worst)
          worst = model.ticket_latency(t[i]);
      end
    end
    $display("return_delay: bank %0d: stream up to %0d cycles during the fill, %0d of the reads after it above %0d cycles",
             b, during, late, HIT_LATENCY);
    if (late > 0)
      fail($sformatf("return_delay: bank %0d: %0d reads of a held primitive, one every two cycles, took up to %0d cycles from 40 cycles after the last beat of a fill, expected %0d once the fill writes are past",
                     b, late, worst, HIT_LATENCY));
    wait_ticket(unlock(0, 1, h, 0), 100, "release of H");
  endtask

  task automatic test_return_delay();
    cycle_limit = core_cycle + 30000;
    late_line(1, 32000);
    late_line(6, 32100);
    stream_fill(3, 32200);
    stream_fill(4, 32300);
    check_counters("after reads against fills");
  endtask
