// ============================================================================
// vqm_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic configure_axi(int low, int high, int ready_percent, int gap_percent);
    u_axi.latency_low   = low;
    u_axi.latency_high  = high;
    u_axi.ready_percent = ready_percent;
    u_axi.gap_percent   = gap_percent;
  endtask

  function automatic int deq_backlog(int port);
    return (port == 2) ? u_deq_north.in_flight() : u_deq_south.in_flight();
  endfunction

  function automatic int enq_backlog(int port);
    return (port == 0) ? u_enq_north.backlog() : u_enq_south.backlog();
  endfunction

  function automatic int max_of(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // Requests a queue of the set that has a committed block nobody claimed
  function automatic bit feed_dequeue(int port, int first, int count, int depth = 2);
    int start;
    if (deq_backlog(port) >= depth)
      return 0;
    start = model.rng.below(count);
    for (int i = 0; i < count; i++) begin
      int q = first + (start + i) % count;
      if (unclaimed(q, cycle + 1) > 0) begin
        dequeue(port, q);
        return 1;
      end
    end
    return 0;
  endfunction

  // Random traffic over two disjoint queue sets, one for each dequeue port
  task automatic random_traffic(int cycles, int ready_percent = 100, int first = 0, int count = 64);
    longint finish = cycle + cycles;
    u_deq_north.ready_percent = ready_percent;
    u_deq_south.ready_percent = ready_percent;
    while (cycle < finish) begin
      for (int port = 0; port < 2; port++)
        if (enq_backlog(port) < 2 && model.rng.chance(40))
          enqueue(port, first + model.rng.below(count), model.rng.range(1, 8),
                  model.rng.chance(30) ? model.rng.range(1, 6) : 0,
                  model.rng.chance(10) ? model.rng.range(1, 4) : -1,
                  model.rng.range(1, 5));
      if (model.rng.chance(30))
        void'(feed_dequeue(2, first, count / 2));
      if (model.rng.chance(30))
        void'(feed_dequeue(3, first + count / 2, count / 2));
      @(posedge clk);
    end
    u_deq_north.ready_percent = 100;
    u_deq_south.ready_percent = 100;
  endtask

  task automatic wait_copies(int copies, int limit);
    longint deadline = cycle + limit;
    while (model.copies_written < copies && cycle < deadline)
      @(posedge clk);
    if (model.copies_written < copies)
      fail($sformatf("%0d copy-outs written to DRAM after %0d cycles, expected %0d",
                     model.copies_written, limit, copies));
  endtask

  // Polls STATUS until its segment count reaches the value
  task automatic wait_segments(int segments, int limit_ring_cycles);
    int unsigned value;
    bit          answered;
    int          polls = 0;
    value = 0;
    while (polls * 8 < limit_ring_cycles) begin
      ring_read(HOP_TOP, STATUS, value, answered);
      if (answered && value[26:16] == segments)
        return;
      polls++;
    end
    fail($sformatf("STATUS shows %0d segments in use, expected %0d", value[26:16], segments));
  endtask

  // Segments whose refills read their count beats since a place in the
  // slave's log, each once, in the order they started
  function automatic void refills_since(int from, output int order [$]);
    order.delete();
    for (int i = from; i < u_axi.count_read_address.size(); i++) begin
      int segment = int'((u_axi.count_read_address[i] - model.segment_base()) >> 12);
      if (!(segment inside {order}))
        order.push_back(segment);
    end
  endfunction

  task automatic wait_refills(int from, int count, int limit, output int order [$]);
    longint deadline = cycle + limit;
    refills_since(from, order);
    while (order.size() < count && cycle < deadline) begin
      @(posedge clk);
      refills_since(from, order);
    end
    if (order.size() < count)
      fail($sformatf("%0d refills started in %0d cycles, expected %0d", order.size(), limit, count));
  endtask

  // Waits until neither enqueue source nor a copy-out has moved for the
  // given number of cycles. Refused is set when a source still has blocks to
  // send, which must then be offered on a first beat that the port refuses.
  task automatic wait_fill_settled(int quiet, int limit, output bit refused);
    longint deadline = cycle + limit;
    longint moved    = cycle;
    longint seen     = -1;
    longint mark;
    while (cycle - moved < quiet && cycle < deadline) begin
      @(posedge clk);
      mark = u_enq_north.last_taken + u_enq_south.last_taken + longint'(u_axi.write_beats);
      if (mark != seen) begin
        seen  = mark;
        moved = cycle;
      end
    end
    refused = !enqueue_idle();
    if (cycle - moved < quiet)
      fail($sformatf("enqueue sources and copy-outs still moving after %0d cycles (north %0d, south %0d blocks left)",
                     limit, u_enq_north.backlog(), u_enq_south.backlog()));
    if (!u_enq_north.idle() && u_enq_north.first_beat_stall < quiet / 2)
      fail("north enqueue source stopped inside a block, not at a refused first beat");
    if (!u_enq_south.idle() && u_enq_south.first_beat_stall < quiet / 2)
      fail("south enqueue source stopped inside a block, not at a refused first beat");
  endtask

  task automatic check_axi_errors(int expected);
    int unsigned value;
    bit          answered;
    ring_read(HOP_TOP, AXI_ERRORS, value, answered);
    if (answered && (value[31] != 1 || value[15:0] != expected))
      fail($sformatf("AXI_ERRORS reads ready %0d count %0d, expected 1 and %0d",
                     value[31], value[15:0], expected));
  endtask

  // Fills one queue with blocks of random length from one port
  function automatic void fill_queue(int port, int queue, int blocks, int low = 1, int high = 8);
    for (int i = 0; i < blocks; i++)
      enqueue(port, queue, model.rng.range(low, high));
  endfunction

  task automatic stream_queue(int port, int queue, int blocks);
    for (int i = 0; i < blocks; i++)
      dequeue(port, queue);
  endtask

  // No tile offers a candidate older than the oldest block on chip. A sweep
  // takes 256 cycles, and one more covers the sweep in progress.
  task automatic check_offer_ages();
    longint      oldest = cycle;
    int          bound;
    int unsigned status [4];
    for (int q = 0; q < QUEUES; q++)
      for (int p = 0; p < 2; p++)
        if (model.fifo[p][q].size() > 0 && model.block_of[model.fifo[p][q][0]].t_last < oldest)
          oldest = model.block_of[model.fifo[p][q][0]].t_last;
    read_tile_status(status);
    bound = int'((cycle - oldest) / 256) + 1;
    for (int t = 0; t < 4; t++)
      if (status[t][12] && status[t][11:8] > bound)
        fail($sformatf("tile %0d offers age %0d, but no block on chip is older than %0d sweeps",
                       t, status[t][11:8], bound));
  endtask

  // ==========================================================================
  // workload: all four ports streaming full blocks
  // ==========================================================================

  task automatic test_workload();
    localparam int SET     = 32;
    localparam int WINDOW  = 4000;
    localparam int PREFILL = 48;
    longint start;
    longint beats;
    real    beats_per_cycle;

    power_on();

    // Prefill
    for (int i = 0; i < PREFILL; i++) begin
      enqueue(0, model.rng.below(SET), 8);
      enqueue(1, SET + model.rng.below(SET), 8);
    end
    while (u_enq_north.blocks_taken < PREFILL - 4)
      @(posedge clk);

    // Steady streaming on all four ports
    start = cycle + 200;
    u_enq_north.window_start = start;
    u_enq_south.window_start = start;
    u_deq_north.window_start = start;
    u_deq_south.window_start = start;
    u_enq_north.window_end   = start + WINDOW;
    u_enq_south.window_end   = start + WINDOW;
    u_deq_north.window_end   = start + WINDOW;
    u_deq_south.window_end   = start + WINDOW;
    fork
      while (cycle < start + WINDOW - 600) begin
        wait_cycles(700);
        check_offer_ages();
      end
    join_none
    while (cycle < start + WINDOW + 8) begin
      if (u_enq_north.backlog() < 3)
        enqueue(0, model.rng.below(SET), 8);
      if (u_enq_south.backlog() < 3)
        enqueue(1, SET + model.rng.below(SET), 8);
      void'(feed_dequeue(2, 0, SET));
      void'(feed_dequeue(3, SET, SET));
      @(posedge clk);
    end

    beats = u_enq_north.window_beats + u_enq_south.window_beats +
            u_deq_north.window_beats + u_deq_south.window_beats;
    beats_per_cycle = real'(beats) / real'(WINDOW);
    $display("window of %0d cycles: enqueue %0d + %0d beats, dequeue %0d + %0d beats",
             WINDOW, u_enq_north.window_beats, u_enq_south.window_beats,
             u_deq_north.window_beats, u_deq_south.window_beats);
    $display("FIGURE beats_per_cycle %0.4f", beats_per_cycle);
    if (beats_per_cycle < 3.99)
      fail($sformatf("sustained workload moved %0.4f beats per cycle, below 3.99", beats_per_cycle));

    drain_all();
    check_status(0, model.free_at_rest());
    check_tile_entries(0);
    $display("worst read latency %0d (north) and %0d (south) over %0d and %0d requests",
             u_deq_north.worst_latency, u_deq_south.worst_latency,
             u_deq_north.measured, u_deq_south.measured);
  endtask

  // ==========================================================================
  // latency: requests in every slot phase and behind loops of their queue
  // ==========================================================================

  longint last_probe [QUEUES] = '{default: -1000};

  // One probe at a time on an idle port, after a random gap
  task automatic probe(int port, int first, int count);
    int     q = -1;
    longint deadline = cycle + 4000;
    while (cycle < deadline) begin
      if ((port == 2 ? u_deq_north.idle() : u_deq_south.idle())) begin
        int start = model.rng.below(count);
        for (int i = 0; i < count && q < 0; i++) begin
          int candidate = first + (start + i) % count;
          if (unclaimed(candidate, cycle + 1) > 0 && cycle - last_probe[candidate] > 24)
            q = candidate;
        end
        if (q >= 0)
          break;
      end
      @(posedge clk);
    end
    if (q < 0) begin
      fail($sformatf("latency probe on port %0d found no queue with a block", port));
      return;
    end
    wait_cycles(model.rng.below(8));
    last_probe[q] = cycle;
    dequeue(port, q);
    @(posedge clk);
  endtask

  task automatic keep_short_queues_full(int first, int count, int depth);
    for (int port = 0; port < 2; port++)
      if (enq_backlog(port) < 2) begin
        int q = first + model.rng.below(count);
        if (model.waiting(q) < depth)
          enqueue(port, q, model.rng.range(1, 8));
      end
  endtask

  task automatic test_latency();
    localparam int LONG_QUEUE  = 200;
    localparam int LONG_BLOCKS = 100;
    int  probes_during_copy [2] = '{0, 0};
    int  probes_during_refill = 0;
    int  probers_done = 0;
    bit  running;

    power_on();
    configure_axi(20, 40, 80, 10);
    ring_write(HOP_TOP, AXI_BASE, 32'h1_5a3c);
    ring_write(HOP_TOP, REFILL_LEAD, 64);
    ring_write(HOP_TOP, WALK_DISTANCE, 72);
    u_deq_north.exact_latency = 1;
    u_deq_south.exact_latency = 1;

    // A long cold queue, and short queues to probe
    fill_queue(0, LONG_QUEUE, LONG_BLOCKS, 8, 8);
    for (int q = 0; q < 32; q++)
      enqueue(1, q, model.rng.range(1, 8));
    for (int q = 0; q < 32; q++)
      enqueue(1, q, model.rng.range(1, 8));
    wait_enqueue_idle();
    wait_cycles(20);

    // Phase 1: probes while the engine walks and copies the long queue
    step("probes with eviction active");
    model.strict_eviction = 1;
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    fork
      begin
        int done = 0;
        while ((done < 40 || model.copies_written < 1) && done < 400) begin
          int writes = u_axi.write_beats;
          probe(2, 0, 16);
          if (u_axi.write_beats != writes || u_axi.awvalid)
            probes_during_copy[0]++;
          done++;
        end
        probers_done++;
      end
      begin
        int done = 0;
        while ((done < 40 || model.copies_written < 1) && done < 400) begin
          int writes = u_axi.write_beats;
          probe(3, 16, 16);
          if (u_axi.write_beats != writes || u_axi.awvalid)
            probes_during_copy[1]++;
          done++;
        end
        probers_done++;
      end
      while (probers_done < 2) begin
        keep_short_queues_full(0, 32, 3);
        @(posedge clk);
      end
    join
    wait_dequeue_idle();
    model.strict_eviction = 0;
    if (model.copies_written < 1)
      fail("no copy-out of the long queue during the latency probes");
    if (probes_during_copy[0] < 4 || probes_during_copy[1] < 4)
      fail($sformatf("only %0d and %0d probes met AXI write traffic",
                     probes_during_copy[0], probes_during_copy[1]));
    wait_segments(1, 400);

    // Phase 2: the long queue streams on the north port and is refilled,
    // while the south port keeps probing
    u_deq_north.exact_latency = 0;
    step("long queue streamed and refilled, probes on the south port");
    stream_queue(2, LONG_QUEUE, LONG_BLOCKS);
    running = 1;
    fork
      begin
        while (!u_deq_north.idle()) begin
          int reads = u_axi.read_beats;
          probe(3, 16, 16);
          if (u_axi.read_beats != reads)
            probes_during_refill++;
        end
        running = 0;
      end
      begin
        while (running) begin
          keep_short_queues_full(16, 16, 3);
          @(posedge clk);
        end
      end
    join
    if (model.block_reads < SEGMENT_BLOCKS)
      fail($sformatf("refill read %0d blocks, expected %0d", model.block_reads, SEGMENT_BLOCKS));
    if (probes_during_refill < 2)
      fail($sformatf("only %0d probes met the refill's read data", probes_during_refill));

    // Phase 3: requests behind a loop of their queue, from the same port
    // and from the other port
    u_deq_south.exact_latency = 0;
    step("requests behind a loop of their queue");
    wait_dequeue_idle();
    fill_queue(0, 40, 12, 1, 3);
    fill_queue(1, 41, 12, 1, 3);
    fill_queue(0, 42, 20, 1, 2);
    fill_queue(1, 43, 20, 1, 2);
    fill_queue(0, 44, 24, 1, 1);
    wait_enqueue_idle();
    wait_cycles(model.commit_window + 4);

    // Each port on a queue of its own
    fork
      stream_queue(2, 40, 12);
      stream_queue(3, 41, 12);
    join
    wait_dequeue_idle();

    // One port streams, the other asks now and then
    for (int streamer = 2; streamer < 4; streamer++) begin
      int queue  = (streamer == 2) ? 42 : 43;
      int waiter = (streamer == 2) ? 3 : 2;
      stream_queue(streamer, queue, 16);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(model.rng.range(10, 30));
        dequeue(waiter, queue);
      end
      wait_dequeue_idle();
    end

    // Both ports stream one queue. Each asks once more than the queue
    // holds, so the last two answers are empty.
    stream_queue(2, 44, 13);
    stream_queue(3, 44, 13);
    wait_dequeue_idle();
    if (u_deq_north.waited_own_loop + u_deq_south.waited_own_loop == 0 ||
        u_deq_north.waited_other_port == 0 || u_deq_south.waited_other_port == 0)
      fail($sformatf("requests behind a loop: %0d on the same port, %0d and %0d behind the other port",
                     u_deq_north.waited_own_loop + u_deq_south.waited_own_loop,
                     u_deq_north.waited_other_port, u_deq_south.waited_other_port));

    step("drain");
    drain_all();
    wait_segments(0, 400);

    // Every phase seen on both ports
    for (int latency = 6; latency <= 9; latency++)
      if (u_deq_north.latency_seen[latency] == 0 || u_deq_south.latency_seen[latency] == 0)
        fail($sformatf("read latency %0d never seen (north %0d, south %0d times)", latency,
                       u_deq_north.latency_seen[latency], u_deq_south.latency_seen[latency]));
    for (int latency = 6; latency < 32; latency++)
      if (latency <= 10 || u_deq_north.latency_seen[latency] + u_deq_south.latency_seen[latency] > 0)
        $display("latency %0d cycles: north %0d, south %0d requests", latency,
                 u_deq_north.latency_seen[latency], u_deq_south.latency_seen[latency]);
    $display("probes: %0d and %0d met copy-out writes, %0d met refill reads",
             probes_during_copy[0], probes_during_copy[1], probes_during_refill);
    $display("requests measured: north %0d of %0d, south %0d of %0d",
             u_deq_north.measured, u_deq_north.responses, u_deq_south.measured, u_deq_south.responses);

    // Worst by class, then over every measured request
    $display("worst latency of waiting requests: %0d cycles behind a loop of the same port (%0d requests), %0d cycles behind the other port (%0d requests)",
             max_of(u_deq_north.worst_own_loop, u_deq_south.worst_own_loop),
             u_deq_north.waited_own_loop + u_deq_south.waited_own_loop,
             max_of(u_deq_north.worst_other_port, u_deq_south.worst_other_port),
             u_deq_north.waited_other_port + u_deq_south.waited_other_port);
    if (max_of(u_deq_north.worst_own_loop, u_deq_north.worst_other_port) >=
        max_of(u_deq_south.worst_own_loop, u_deq_south.worst_other_port))
      $display("worst waiting request: %s", u_deq_north.worst_wait_case);
    else
      $display("worst waiting request: %s", u_deq_south.worst_wait_case);
    $display("FIGURE read_latency_plain_cycles %0d", max_of(u_deq_north.worst_plain, u_deq_south.worst_plain));
    $display("FIGURE read_latency_cycles %0d", max_of(u_deq_north.worst_latency, u_deq_south.worst_latency));
  endtask

  // ==========================================================================
  // next_pointer: one queue streamed from blocks homed in each bank
  // ==========================================================================

  // Spacing of first beats of consecutive blocks of one queue on one port
  task automatic stream_and_measure(int port, int queue, int blocks, output int worst, output int best);
    longint previous = -1;
    longint seen;
    int     done = 0;
    longint deadline = cycle + 2000;
    worst = 0;
    best  = 1000;
    seen  = (port == 2) ? u_deq_north.responses : u_deq_south.responses;
    stream_queue(port, queue, blocks);
    while (done < blocks && cycle < deadline) begin
      @(posedge clk);
      if (((port == 2) ? u_deq_north.responses : u_deq_south.responses) != seen) begin
        longint first = (port == 2) ? u_deq_north.last_first_beat : u_deq_south.last_first_beat;
        seen++;
        done++;
        if (previous >= 0) begin
          int spacing = int'(first - previous);
          if (spacing > worst)
            worst = spacing;
          if (spacing < best)
            best = spacing;
        end
        previous = first;
      end
    end
    if (done < blocks)
      fail($sformatf("stream of queue %0d on port %0d stopped after %0d blocks", queue, port, done));
  endtask

  task automatic test_next_pointer();
    localparam int PER_BANK = 10;
    localparam int MIXED    = 12;
    int bank_queue [4] = '{100, 101, 102, 103};
    int worst_of [4];
    int best_of [4];
    int mixed_worst [2];
    int mixed_best [2];
    int unsigned status [4];
    int worst [2];
    int best [2];

    power_on();

    // Tiles 1 and 3 age only in the first sweep after reset, tiles 0 and 2
    // in every second sweep, so every tile's copy of its sweep control shows
    ring_write(0, SWEEP_CONTROL, 32'h11);
    ring_write(1, SWEEP_CONTROL, 32'hf1);
    ring_write(3, SWEEP_CONTROL, 32'h11);
    ring_write(4, SWEEP_CONTROL, 32'hf1);
    wait_cycles(2 * 256);

    // Transfer n of the north port fills block n + 1, homed in bank (n + 1)
    // mod 4. Blocks 1 and 2 come six sweeps before the rest.
    enqueue(0, bank_queue[1], model.rng.range(1, 4));
    enqueue(0, bank_queue[2], model.rng.range(1, 4));
    wait_enqueue_idle();
    wait_cycles(6 * 256);
    for (int n = 2; n < 4 * PER_BANK; n++)
      enqueue(0, bank_queue[(n + 1) % 4], model.rng.range(1, 4));
    for (int n = 0; n < 2 * MIXED; n++)
      enqueue(0, 110 + n / MIXED, 8);
    wait_enqueue_idle();
    wait_cycles(20);

    // Homes by block bits 1:0, block 2 the oldest of tile 2 at half the
    // sweeps, and no ageing where the sweep control holds it off
    read_tile_status(status);
    for (int t = 0; t < 4; t++) begin
      if (status[t][24:16] != PER_BANK + 2 * MIXED / 4)
        fail($sformatf("tile %0d holds %0d valid entries, expected %0d: blocks are not homed by bits 1:0",
                       t, status[t][24:16], PER_BANK + 2 * MIXED / 4));
      if (status[t][12] != 1)
        fail($sformatf("tile %0d offers no candidate", t));
      if ((t == 1 || t == 3) && status[t][11:8] != 0)
        fail($sformatf("tile %0d offers age %0d with ageing held off", t, status[t][11:8]));
    end
    if (status[1][7:0] != 0)
      fail($sformatf("tile 1 offers index %0d, expected its first block at index 0 among equal ages",
                     status[1][7:0]));
    if (status[2][7:0] != 0 || status[2][11:8] < 2 || status[2][11:8] > 4)
      fail($sformatf("tile 2 offers index %0d age %0d, expected index 0 at age 2 to 4",
                     status[2][7:0], status[2][11:8]));
    if (status[0][11:8] > 2)
      fail($sformatf("tile 0 offers age %0d for blocks a few sweeps old", status[0][11:8]));

    for (int b = 0; b < 4; b++) begin
      worst_of[b] = 0;
      best_of[b]  = 1000;
    end

    // Banks 0 and 1, then 2 and 3, each half on each port
    for (int round = 0; round < 4; round++) begin
      int north_bank = (round % 2 == 0) ? (round / 2) * 2 : (round / 2) * 2 + 1;
      int south_bank = (round % 2 == 0) ? north_bank + 1 : north_bank - 1;
      fork
        stream_and_measure(2, bank_queue[north_bank], PER_BANK / 2, worst[0], best[0]);
        stream_and_measure(3, bank_queue[south_bank], PER_BANK / 2, worst[1], best[1]);
      join
      if (worst[0] > worst_of[north_bank]) worst_of[north_bank] = worst[0];
      if (best[0] < best_of[north_bank])   best_of[north_bank]  = best[0];
      if (worst[1] > worst_of[south_bank]) worst_of[south_bank] = worst[1];
      if (best[1] < best_of[south_bank])   best_of[south_bank]  = best[1];
    end

    // Blocks rotating over the banks, full blocks, one beat per cycle
    fork
      stream_and_measure(2, 110, MIXED, mixed_worst[0], mixed_best[0]);
      stream_and_measure(3, 111, MIXED, mixed_worst[1], mixed_best[1]);
    join
    if (mixed_worst[0] != 8 || mixed_best[0] != 8 || mixed_worst[1] != 8 || mixed_best[1] != 8)
      fail($sformatf("queues over all banks stream at %0d to %0d and %0d to %0d cycles a block, expected 8",
                     mixed_best[0], mixed_worst[0], mixed_best[1], mixed_worst[1]));

    wait_dequeue_idle();
    drain_all();
    for (int b = 0; b < 4; b++) begin
      if (best_of[b] != worst_of[b])
        fail($sformatf("bank %0d: next-pointer spacing varies from %0d to %0d cycles",
                       b, best_of[b], worst_of[b]));
      $display("FIGURE next_pointer_cycles_bank%0d %0d", b, worst_of[b]);
    end
  endtask

  // ==========================================================================
  // two_dequeue: both dequeue ports on one queue
  // ==========================================================================

  task automatic check_alternation(int queue, int first);
    for (int i = first + 1; i < model.taken_port[queue].size(); i++)
      if (model.taken_port[queue][i] == model.taken_port[queue][i-1])
        fail($sformatf("queue %0d: blocks %0d and %0d both went to port %0d while the other port waited",
                       queue, i - 1, i, model.taken_port[queue][i]));
  endtask

  task automatic check_spacing(int queue, int least, int most);
    for (int i = 1; i < model.taken_decision[queue].size(); i++) begin
      longint spacing = model.taken_decision[queue][i] - model.taken_decision[queue][i-1];
      if (spacing < least || spacing > most)
        fail($sformatf("queue %0d: decisions %0d cycles apart (blocks %0d and %0d), expected %0d to %0d",
                       queue, spacing, i - 1, i, least, most));
    end
  endtask

  task automatic test_two_dequeue();
    localparam int SHARED = 7;
    localparam int SINGLE = 8;
    localparam int STREAM = 9;

    power_on();

    // Both ports stream one queue of short blocks
    fill_queue(0, SHARED, 24, 1, 2);
    fill_queue(1, SINGLE, 12, 1, 1);
    fill_queue(1, STREAM, 20, 1, 3);
    wait_enqueue_idle();
    wait_cycles(20);

    stream_queue(2, SHARED, 12);
    stream_queue(3, SHARED, 12);
    wait_dequeue_idle();
    model.flush();
    if (model.taken_port[SHARED].size() != 24)
      fail($sformatf("queue %0d gave %0d blocks to the two ports, expected 24",
                     SHARED, model.taken_port[SHARED].size()));
    check_alternation(SHARED, 0);
    check_spacing(SHARED, 7, 9);

    // One port asking faster than the loop: each decision at the next head
    // slot after the loop ends
    stream_queue(2, SINGLE, 12);
    wait_dequeue_idle();
    model.flush();
    check_spacing(SINGLE, 8, 8);

    // One port streams, the other asks once in the middle
    stream_queue(2, STREAM, 16);
    wait_cycles(40);
    dequeue(3, STREAM);
    wait_cycles(30);
    dequeue(3, STREAM);
    wait_dequeue_idle();
    model.flush();
    check_spacing(STREAM, 7, 12);
    $display("worst wait on a shared queue: north %0d, south %0d cycles",
             u_deq_north.worst_latency, u_deq_south.worst_latency);

    drain_all();
  endtask

  // ==========================================================================
  // ordering: requests that meet on one queue
  // ==========================================================================

  // Register masks, read-only and unused addresses, and messages that pass
  // every node. The agent checks each answer against the model.
  task automatic ring_register_checks();
    int id;
    for (int hop = 0; hop < RING_NODES; hop++) begin
      if (hop == HOP_TOP)
        for (int r = 0; r < TOP_REGISTERS; r++)
          void'(u_ring.post(COMMAND_WRITE, hop, r, 32'hffff_ffff));
      else
        void'(u_ring.post(COMMAND_WRITE, hop, SWEEP_CONTROL, 32'hffff_ffff));
      void'(u_ring.post(COMMAND_WRITE, hop, (hop == HOP_TOP) ? STATUS : TILE_STATUS, 32'h1234_5678));
      void'(u_ring.post(COMMAND_WRITE, hop, 10'h3ff, 32'hffff_ffff));
      void'(u_ring.post(COMMAND_READ, hop, 10'h3ff, 0));
      void'(u_ring.post(COMMAND_READ, hop, 10'h0ff, 0));
    end
    for (int hop = 0; hop < RING_NODES; hop++)
      if (hop == HOP_TOP)
        for (int r = 0; r < TOP_REGISTERS; r++)
          void'(u_ring.post(COMMAND_WRITE, hop, r, TOP_RESET[r]));
      else
        void'(u_ring.post(COMMAND_WRITE, hop, SWEEP_CONTROL, SWEEP_RESET));
    for (int hop = RING_NODES; hop < 8; hop++) begin
      void'(u_ring.post(COMMAND_READ, hop, 10'h001, 0));
      void'(u_ring.post(COMMAND_WRITE, hop, 10'h000, 32'hdead_beef));
    end
    void'(u_ring.post(COMMAND_NONE, 2, 10'h155, 32'h0bad_cafe));
    id = u_ring.post(COMMAND_REPLY, 1, 10'h2aa, 32'hcafe_0bad);
    ring_wait(id, 400);
    for (int hop = 0; hop < RING_NODES; hop++)
      if (hop == HOP_TOP)
        for (int r = 0; r < TOP_REGISTERS; r++)
          void'(u_ring.post(COMMAND_READ, hop, r, 0));
      else
        void'(u_ring.post(COMMAND_READ, hop, SWEEP_CONTROL, 0));
    id = u_ring.post(COMMAND_READ, HOP_TOP, STATUS, 0);
    ring_wait(id, 400);
  endtask

  task automatic test_ordering();
    int     empties_before;
    int     blocks_before;

    power_on();
    ring_register_checks();

    // Empty queues on both ports
    dequeue(2, 200);
    dequeue(3, 201);
    dequeue(2, 201);
    dequeue(3, 200);
    wait_dequeue_idle();
    if (model.empties != 4)
      fail($sformatf("%0d of 4 requests for never-used queues came back empty", model.empties));

    // A queue whose only block is still open
    enqueue(0, 202, 6, 0, 3, 60);
    wait_cycles(12);
    dequeue(2, 202);
    dequeue(3, 202);
    wait_dequeue_idle();
    if (model.empties != 6)
      fail("a queue whose only block was open did not come back empty");
    wait_enqueue_idle();
    wait_cycles(12);
    dequeue(3, 202);
    wait_dequeue_idle();
    if (model.waiting(202) != 0)
      fail("the block that was open is still in its queue");

    // Enqueue and dequeue of one queue, the request moved across the commit
    for (int offset = -12; offset <= 14; offset++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int     q = 150 + pair;
        longint base;
        while (model.waiting(q) > 0) begin
          dequeue(2 + pair, q);
          wait_dequeue_idle();
        end
        base = cycle + 4;
        enqueue(pair, q, model.rng.range(1, 2), 3);
        dequeue(2 + pair, q, base + offset);
      end
      wait_enqueue_idle();
      wait_dequeue_idle();
    end
    drain_all();

    // Enqueues and dequeues interleaved on one queue, short blocks
    empties_before = model.empties;
    blocks_before  = model.dequeued;
    for (int i = 0; i < 60; i++) begin
      enqueue(i % 2, 170, model.rng.range(1, 3), model.rng.range(0, 6));
      dequeue(2, 170, cycle + model.rng.range(0, 8));
      wait_cycles(model.rng.range(3, 9));
    end
    wait_enqueue_idle();
    wait_dequeue_idle();
    $display("interleaved queue: %0d blocks and %0d empty responses",
             model.dequeued - blocks_before, model.empties - empties_before);
    drain_all();

    // Both enqueue ports on one queue, last beats close together
    for (int i = 0; i < 24; i++) begin
      enqueue(0, 180, model.rng.range(1, 8), model.rng.range(0, 3));
      enqueue(1, 180, model.rng.range(1, 8), model.rng.range(0, 3));
    end
    wait_enqueue_idle();
    wait_cycles(20);
    if (model.waiting(180) != 48)
      fail($sformatf("queue 180 holds %0d blocks in the model, expected 48", model.waiting(180)));
    stream_queue(2, 180, 24);
    stream_queue(3, 180, 24);
    wait_dequeue_idle();
    drain_all();
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // overflow: eviction, refill and AXI errors
  // ==========================================================================

  task automatic test_overflow();
    case (case_name)
      "sustained": overflow_sustained();
      "skip":      overflow_skip();
      "errors":    overflow_errors();
      default:     fail($sformatf("no overflow case named %s", case_name));
    endcase
  endtask

  // Keeps both enqueue ports streaming full blocks into short queues, which
  // the south dequeue port empties when it is free
  task automatic sustained_traffic(bit south_dequeues);
    for (int port = 0; port < 2; port++)
      if (enq_backlog(port) < 2)
        enqueue(port, 43 + model.rng.below(16), 8);
    if (south_dequeues)
      void'(feed_dequeue(3, 43, 16));
  endtask

  // Cold long queues evicted at the default lead, then streamed while both
  // enqueue ports keep streaming: one refill alone, then two due together
  task automatic overflow_sustained();
    localparam int LONG = 300;
    int latency = (axi_latency > 0) ? axi_latency : 200;
    int worst [2];

    power_on();
    configure_axi(latency - 5, latency + 5, 80, 5);
    ring_write(HOP_TOP, AXI_BASE, 32'h2_b5c1);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1000);
    model.strict_eviction = 1;

    // Three cold queues copied out
    step("three long queues filled and evicted");
    for (int i = 0; i < LONG; i++) begin
      enqueue(0, 40, model.rng.range(1, 8));
      enqueue(0, 42, model.rng.range(1, 8));
      enqueue(1, 41, model.rng.range(1, 8));
    end
    wait_enqueue_idle();
    wait_copies(3, 100000);
    wait_segments(3, 800);
    foreach (model.copy_queue[i])
      if (!(model.copy_queue[i] inside {40, 41, 42}))
        fail($sformatf("copy-out of queue %0d, expected only 40, 41 and 42", model.copy_queue[i]));
    foreach (model.copy_first_index[i])
      if (model.copy_first_index[i] != model.walk())
        fail($sformatf("copy-out %0d starts %0d blocks from the head, expected %0d",
                       i, model.copy_first_index[i], model.walk()));
    check_status(3, model.free_at_rest() + 3 * SEGMENT_BLOCKS);
    check_tile_entries(model.live_blocks() - 3 * SEGMENT_BLOCKS);
    model.strict_eviction = 0;

    // One refill under sustained enqueue traffic
    step("one queue streamed through its refill under sustained traffic");
    stream_queue(2, 40, LONG);
    while (!u_deq_north.idle()) begin
      sustained_traffic(1);
      @(posedge clk);
    end
    worst[0] = u_deq_north.worst_latency;
    wait_dequeue_idle();
    wait_segments(2, 800);

    // Two refills due together
    step("two queues streamed through refills due together");
    u_deq_north.clear_latency();
    u_deq_south.clear_latency();
    stream_queue(2, 41, LONG);
    stream_queue(3, 42, LONG);
    while (!dequeue_idle()) begin
      sustained_traffic(0);
      @(posedge clk);
    end
    if (model.block_reads != 3 * SEGMENT_BLOCKS || model.count_reads != 3)
      fail($sformatf("refills read %0d blocks and %0d count beats, expected %0d and 3",
                     model.block_reads, model.count_reads, 3 * SEGMENT_BLOCKS));
    $display("worst latency: %0d streaming one refilled queue, %0d and %0d streaming two",
             worst[0], u_deq_north.worst_latency, u_deq_south.worst_latency);

    step("drain");
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());

    // A refill that follows its relink with no other link request between,
    // while the south enqueue port appends to a queue in every one of its
    // management cycles. The threshold lets one eviction run, then eviction
    // is switched off. The refill's link writes must use the other cycles.
    step("refill beside a south enqueue port that appends in every management cycle");
    begin
      int     copies = model.copies_written;
      int     reads  = model.block_reads;
      longint deadline;
      fill_queue(0, 50, LONG);
      wait_enqueue_idle();
      ring_write(HOP_TOP, EVICT_THRESHOLD, model.free_at_rest() + 8);
      wait_copies(copies + 1, 20000);
      wait_segments(1, 800);
      ring_write(HOP_TOP, CONTROL, 0);
      enqueue(1, 51, 1);
      wait_enqueue_idle();
      wait_cycles(20);
      stream_queue(2, 50, LONG);
      deadline = cycle + 12000;
      while (!u_deq_north.idle() && cycle < deadline) begin
        if (enq_backlog(1) < 3)
          enqueue(1, 51, 1);
        @(posedge clk);
      end
      if (!u_deq_north.idle())
        fail("queue 50 not streamed while the south port kept appending");
      if (model.block_reads != reads + SEGMENT_BLOCKS)
        fail($sformatf("refill read %0d blocks, expected %0d", model.block_reads - reads, SEGMENT_BLOCKS));
      ring_write(HOP_TOP, CONTROL, 1);
      drain_all();
      wait_segments(0, 400);
      check_status(0, model.free_at_rest());
    end
  endtask

  // A short old queue next to a long one, and a queue streamed during its walk
  task automatic overflow_skip();
    localparam int SHORT    = 3;
    localparam int LONG     = 9;
    localparam int STREAMED = 12;
    int on_chip;

    power_on();
    configure_axi(10, 60, 60, 20);
    ring_write(HOP_TOP, AXI_BASE, 32'h0_0f0f);
    ring_write(HOP_TOP, REFILL_LEAD, 64);
    ring_write(HOP_TOP, WALK_DISTANCE, 72);
    model.strict_eviction = 1;

    // Oldest blocks belong to the short queue
    fill_queue(1, SHORT, 5);
    wait_enqueue_idle();
    wait_cycles(400);
    fill_queue(0, LONG, 125);
    wait_enqueue_idle();
    wait_cycles(20);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    wait_copies(1, 20000);
    wait_segments(1, 800);
    if (model.copy_queue.size() > 0 && model.copy_queue[0] != LONG)
      fail($sformatf("first copy-out took queue %0d, expected the long queue %0d",
                     model.copy_queue[0], LONG));
    if (model.copy_first_index.size() > 0 && model.copy_first_index[0] != model.walk())
      fail($sformatf("copy-out starts %0d blocks from the head, expected %0d",
                     model.copy_first_index[0], model.walk()));
    on_chip = 5 + 125 - SEGMENT_BLOCKS;
    check_status(1, model.free_at_rest() + SEGMENT_BLOCKS);
    check_tile_entries(on_chip);
    model.strict_eviction = 0;

    // A third queue is dequeued from the moment its copy-out starts, so the
    // relink finds the head too close to P and cancels the eviction
    fill_queue(1, STREAMED, 100, 8, 8);
    begin
      longint deadline = cycle + 30000;
      while (!(STREAMED inside {model.copy_queue}) && cycle < deadline)
        @(posedge clk);
      if (!(STREAMED inside {model.copy_queue}))
        fail($sformatf("queue %0d, long and cold, was never copied out", STREAMED));
    end
    stream_queue(2, STREAMED, 100);
    while (!u_deq_north.idle()) begin
      int unsigned value;
      bit          answered;
      ring_read(HOP_TOP, STATUS, value, answered);
      if (answered && value[26:16] > 1)
        fail($sformatf("STATUS shows %0d segments while queue %0d is dequeued during its copy-out",
                       value[26:16], STREAMED));
    end
    wait_dequeue_idle(40000);
    foreach (model.copy_queue[i])
      if (model.copy_queue[i] == SHORT)
        fail("the short queue was copied to DRAM");
    wait_segments(1, 400);

    // Two more cold queues evicted, three segments in use at once
    model.strict_eviction = 1;
    fill_queue(0, 20, 120);
    fill_queue(1, 21, 120);
    wait_enqueue_idle();
    wait_copies(model.copies_written + 2, 30000);
    wait_segments(3, 800);
    model.strict_eviction = 0;
    for (int i = model.copy_queue.size() - 2; i >= 0 && i < model.copy_queue.size(); i++)
      if (!(model.copy_queue[i] inside {20, 21}) || model.copy_first_index[i] != model.walk())
        fail($sformatf("copy-out %0d took queue %0d from %0d blocks behind the head, expected 20 or 21 from %0d",
                       i, model.copy_queue[i], model.copy_first_index[i], model.walk()));

    // Each queue comes back through its refill, counts and all, one at a time
    stream_queue(3, LONG, 125);
    wait_dequeue_idle(40000);
    stream_queue(2, 20, 120);
    wait_dequeue_idle(40000);
    stream_queue(3, 21, 120);
    wait_dequeue_idle(40000);
    $display("%0d copy-outs written, %0d failed, of queues %p", model.copies_written,
             model.copies_failed, model.copy_queue);
    if (model.block_reads != 3 * SEGMENT_BLOCKS)
      fail($sformatf("refills read %0d blocks, expected %0d", model.block_reads, 3 * SEGMENT_BLOCKS));
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
  endtask

  // Write errors cancel an eviction, read errors are read again
  task automatic overflow_errors();
    localparam int LONG = 20;

    power_on();
    configure_axi(20, 80, 70, 10);
    ring_write(HOP_TOP, AXI_BASE, 32'h3f_ffff);
    ring_write(HOP_TOP, REFILL_LEAD, 24);
    ring_write(HOP_TOP, WALK_DISTANCE, 28);

    // A block burst of the first copy-out and the count beat of the second fail
    u_axi.write_errors = '{5, 33};
    u_axi.read_errors  = '{0, 3, 4, 12};
    u_deq_north.latency_bound = 4000;
    u_deq_south.latency_bound = 4000;
    model.strict_eviction = 1;

    fill_queue(0, LONG, 60);
    wait_enqueue_idle();
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1000);
    wait_copies(1, 30000);
    if (model.copies_failed != 2)
      fail($sformatf("%0d copy-outs failed before the first good one, expected 2", model.copies_failed));
    wait_segments(1, 800);
    check_status(1, model.free_at_rest() + SEGMENT_BLOCKS);
    model.strict_eviction = 0;

    // The refill meets the read errors
    stream_queue(2, LONG, 60);
    wait_dequeue_idle(40000);
    if (u_axi.reread.size() != 0)
      fail($sformatf("%0d failed read bursts not read again", u_axi.reread.size()));
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
    check_axi_errors(u_axi.errors_given);
    if (u_axi.errors_given != 6)
      fail($sformatf("%0d AXI errors given, expected 6", u_axi.errors_given));

    // Sixty-four queues of twenty blocks at the shortest walk. Each segment
    // leaves four blocks of its queue on chip and holds fifteen for its
    // refill, so the fill must stop at the enqueue floor with queues left
    // over, and the sources wait until blocks are dequeued.
    step("fill held off at the reserve plus the blocks held for refills");
    ring_write(HOP_TOP, REFILL_LEAD, 1);
    ring_write(HOP_TOP, WALK_DISTANCE, 2);
    configure_axi(10, 30, 90, 5);
    model.strict_eviction = 1;
    begin
      int copies = model.copies_written;
      int first  = model.copy_first_index.size();
      int segments;
      int held;
      bit refused;
      for (int q = 0; q < 64; q++)
        fill_queue(q % 2, 100 + q, 20, 1, 2);
      wait_fill_settled(2000, 150000, refused);
      for (int i = first; i < model.copy_first_index.size(); i++)
        if (model.copy_first_index[i] != 2)
          fail($sformatf("copy-out of queue %0d starts %0d blocks from the head, expected 2",
                         model.copy_queue[i], model.copy_first_index[i]));
      segments = model.copies_written - copies;
      held     = segments * model.refill_hold(model.walk());
      step($sformatf("fill stopped with %0d segments in use, %0d blocks held for their refills, %0d blocks still to enqueue",
                     segments, held, u_enq_north.backlog() + u_enq_south.backlog()));
      if (!refused)
        fail("every block of the sixty-four queues was taken, more than fits above the reserve and the blocks held for refills");
      else if (model.free_at_rest() + segments * SEGMENT_BLOCKS != model.enqueue_floor(held))
        fail($sformatf("fill stopped with %0d free blocks, expected RESERVE %0d plus %0d blocks held for %0d segments",
                       model.free_at_rest() + segments * SEGMENT_BLOCKS, model.reserve(), held, segments));
      model.strict_eviction = 0;
      wait_segments(segments, 800);
      check_status(segments, model.free_at_rest() + segments * SEGMENT_BLOCKS);
    end

    // One refill starts first, and four more fall due during it, highest
    // first. Service rotates upwards from the last segment served and wraps
    // to the lowest, across and within groups of eight. The segments are
    // taken from those in use.
    step("refills due together, in rotating order");
    begin
      int preferred [5]  = '{23, 40, 31, 29, 5};
      int segment_of [5];
      int expected [5];
      int in_use [$];
      int queue_of [5];
      int order [$];
      int from = u_axi.count_read_address.size();
      for (int s = 0; s < SEGMENTS; s++)
        if (model.area[s].readable && model.area[s].queue >= 100 && model.area[s].queue < 164)
          in_use.push_back(s);
      if (in_use.size() < 8) begin
        fail($sformatf("%0d segments in use, too few for the rotation check", in_use.size()));
      end else begin
        int count = in_use.size();
        bit all_found = 1;
        foreach (preferred[i])
          if (!(preferred[i] inside {in_use}))
            all_found = 0;
        if (all_found)
          segment_of = preferred;
        else
          segment_of = '{in_use[count / 2], in_use[count - 1], in_use[count / 2 + 2],
                         in_use[count / 2 + 1], in_use[count / 4]};
        expected = '{segment_of[0], segment_of[3], segment_of[2], segment_of[1], segment_of[4]};
        for (int i = 0; i < 5; i++)
          queue_of[i] = model.area[segment_of[i]].queue;
        dequeue(2, queue_of[0]);
        wait_refills(from, 1, 4000, order);
        for (int i = 1; i < 5; i++)
          dequeue(3, queue_of[i]);
        wait_refills(from, 5, 12000, order);
        begin
          string text = "";
          foreach (order[i])
            text = {text, $sformatf(" %0d", order[i])};
          $display("refills of segments%s served in the order%s",
                   $sformatf(" %0d %0d %0d %0d %0d", segment_of[0], segment_of[1], segment_of[2],
                             segment_of[3], segment_of[4]), text);
        end
        for (int i = 0; i < order.size(); i++)
          if (order[i] != expected[i]) begin
            fail($sformatf("refill %0d served segment %0d, expected %0d", i, order[i], expected[i]));
            break;
          end
      end
      wait_dequeue_idle();
    end

    for (int q = 0; q < 32; q++) begin
      stream_queue(2, 100 + q, model.waiting(100 + q));
      stream_queue(3, 132 + q, model.waiting(132 + q));
    end
    wait_dequeue_idle(80000);
    drain_all();
    wait_segments(0, 400);

    // At the shortest walk, one dequeue during the copy-out leaves the head
    // at the lead, so that eviction is given up. The queue is evicted again,
    // and nothing is read back before the head moves on.
    step("one dequeue during a copy-out at the shortest walk");
    begin
      int     reads  = u_axi.read_bursts;
      int     writes = u_axi.write_beats;
      longint deadline;
      fill_queue(0, 190, 20, 1, 2);
      wait_enqueue_idle();
      ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
      deadline = cycle + 20000;
      while (u_axi.write_beats == writes && cycle < deadline)
        @(posedge clk);
      if (u_axi.write_beats == writes)
        fail("no copy-out of queue 190 started");
      dequeue(2, 190);
      wait_dequeue_idle();
      wait_segments(1, 800);
      wait_cycles(1000);
      if (u_axi.read_bursts != reads)
        fail($sformatf("%0d AXI read bursts with the head %0d blocks from its segment, at a lead of 1",
                       u_axi.read_bursts - reads, model.walk()));
      check_status(1, model.free_at_rest() + SEGMENT_BLOCKS);
      ring_write(HOP_TOP, EVICT_THRESHOLD, 1000);
      stream_queue(2, 190, model.waiting(190));
      wait_dequeue_idle(20000);
      wait_segments(0, 400);
    end

    // A lead of 0 acts as 1, and a walk below the lead plus one as that sum
    step("lead and walk at their floors");
    ring_write(HOP_TOP, REFILL_LEAD, 0);
    ring_write(HOP_TOP, WALK_DISTANCE, 0);
    model.strict_eviction = 1;
    begin
      int copies = model.copies_written;
      int first  = model.copy_first_index.size();
      fill_queue(0, 170, 20, 1, 2);
      fill_queue(1, 171, 20, 1, 2);
      wait_enqueue_idle();
      wait_copies(copies + 2, 30000);
      for (int i = first; i < model.copy_first_index.size(); i++)
        if (model.copy_first_index[i] != 2)
          fail($sformatf("copy-out of queue %0d starts %0d blocks from the head, expected 2",
                         model.copy_queue[i], model.copy_first_index[i]));
    end
    model.strict_eviction = 0;
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // reset: each reset alone and together, in traffic and in transfers
  // ==========================================================================

  task automatic test_reset();
    case (case_name)
      "main":     reset_main();
      "overflow": reset_overflow();
      "transfer": reset_transfer();
      "random":   reset_random();
      default:    fail($sformatf("no reset case named %s", case_name));
    endcase
  endtask

  // Reset at a random point inside a clk cycle
  task automatic off_edge();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * real'(model.rng.below(1000)) / 1000.0));
  endtask

  // Every queue empty in the first cycles after the ports open, but the one
  // that an enqueue in the first cycle may already have filled
  task automatic all_queues_empty(int except = -1);
    for (int q = 0; q < QUEUES; q++)
      dequeue(2 + q % 2, q);
    wait_dequeue_idle();
    for (int q = 0; q < QUEUES; q++)
      if (q != except && model.taken_port[q].size() != 0)
        fail($sformatf("queue %0d gave a block after the main reset", q));
  endtask

  // Starts 1-beat transfers until the free list reaches its reserve
  task automatic fill_to_reserve(int port, int queue, int expected, int limit);
    longint deadline = cycle + limit;
    int     started  = model.started;
    while (cycle < deadline) begin
      if (enq_backlog(port) < 2)
        enqueue(port, queue, 1);
      @(posedge clk);
      if ((port == 0 ? u_enq_north.first_beat_stall : u_enq_south.first_beat_stall) > 40)
        break;
    end
    if (model.started - started != expected)
      fail($sformatf("%0d transfers started before the reserve held, expected %0d",
                     model.started - started, expected));
  endtask

  function automatic void drop_enqueue_work();
    u_enq_north.work.delete();
    u_enq_south.work.delete();
  endfunction

  task automatic reset_main();
    int reserve_count;

    power_on();
    ring_write(HOP_TOP, CONTROL, 0);

    // Main reset in mid-traffic
    random_traffic(1500 + model.rng.below(500), 70, 0, 128);
    off_edge();
    assert_main_reset();
    #(30.0);

    // An enqueue and a request offered for the first cycle after the reset
    enqueue(0, 5, 1);
    dequeue(3, 6);
    #(10.0);
    release_main_reset();
    wait_ports_open();
    all_queues_empty(5);
    wait_enqueue_idle();
    drain_all();

    // Fill every block down to the reserve with blocks of every length
    reserve_count = model.free_at_rest() - model.reserve();
    begin
      int     started = model.started;
      longint checked = cycle;
      while (cycle < main_release_cycle + 40000) begin
        for (int port = 0; port < 2; port++)
          if (enq_backlog(port) < 2)
            enqueue(port, model.rng.below(QUEUES), model.rng.range(1, 8));
        @(posedge clk);
        if (u_enq_north.first_beat_stall > 60 && u_enq_south.first_beat_stall > 60)
          break;
        if (cycle > checked + 400) begin
          fork
            check_offer_ages();
          join_none
          checked = cycle + 400;
        end
      end
      reserve_count = model.started - started - reserve_count;
    end
    drop_enqueue_work();
    wait_cycles(60);
    step($sformatf("reserve held: north busy %0d stalled %0d, south busy %0d stalled %0d",
                   u_enq_north.busy, u_enq_north.first_beat_stall,
                   u_enq_south.busy, u_enq_south.first_beat_stall));
    if (reserve_count != 0)
      fail($sformatf("%0d transfers more than the free list holds above its reserve started",
                     reserve_count));
    if (n_enq_ready && u_enq_north.busy || s_enq_ready && u_enq_south.busy)
      fail("enqueue ready high at the first beat with the free list at its reserve");
    check_status(0, model.reserve());
    check_tile_entries(model.live_blocks());

    // One free lets exactly one more transfer start
    begin
      int started = model.started;
      int q = -1;
      for (int i = 0; i < QUEUES && q < 0; i++)
        if (model.waiting(i) > 0)
          q = i;
      dequeue(2, q);
      wait_dequeue_idle();
      wait_cycles(40);
      if (model.started != started + 1)
        fail($sformatf("%0d transfers started after one block was freed, expected 1",
                       model.started - started));
    end

    // The fresh counter runs out while the free-list FIFO holds only a few
    // words, so its first reads come right behind its first writes. Forty
    // frees let the stalled source and 39 more transfers start.
    begin
      int freed = 0;
      for (int q = 0; q < QUEUES && freed < 40; q++)
        for (int i = model.waiting(q); i > 0 && freed < 40; i--) begin
          dequeue(2 + q % 2, q);
          freed++;
        end
      wait_dequeue_idle();
      for (int i = 0; i < 39; i++)
        enqueue(i % 2, model.rng.below(QUEUES), model.rng.range(1, 8));
      wait_enqueue_idle(4000);
    end

    // Drain, then reuse the freed blocks
    drain_all();
    for (int i = 0; i < 200; i++)
      enqueue(i % 2, model.rng.below(32), model.rng.range(1, 8));
    drain_all();
    $display("%0d blocks enqueued since the main reset", model.finished);
    check_status(0, model.free_at_rest());
    check_tile_entries(0);
  endtask

  // Main reset during a copy-out, then during a refill, then clean overflow
  task automatic overflow_round(int queue, int blocks, bit stream);
    int copies = model.copies_written;
    fill_queue(queue % 2, queue, blocks);
    wait_enqueue_idle();
    if (stream) begin
      wait_copies(copies + 1, 20000);
      wait_segments(1, 800);
      stream_queue(2, queue, blocks);
    end
  endtask

  task automatic reset_overflow();
    power_on();
    configure_axi(30, 60, 80, 10);
    ring_write(HOP_TOP, AXI_BASE, 32'h0_1234);
    ring_write(HOP_TOP, REFILL_LEAD, 24);
    ring_write(HOP_TOP, WALK_DISTANCE, 28);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1000);
    u_deq_north.latency_bound = 4000;
    u_deq_south.latency_bound = 4000;

    // During a copy-out, after four beats of a block burst
    overflow_round(30, 60, 0);
    begin
      longint deadline = cycle + 20000;
      while (u_axi.write_beats < 3 * 8 + 4 && cycle < deadline)
        @(posedge clk);
      if (u_axi.write_beats < 3 * 8 + 4)
        fail("no copy-out started");
    end
    off_edge();
    main_reset_pulse(40.0);
    wait_ports_open();
    all_queues_empty();
    check_status(0, model.free_at_rest());
    check_axi_errors(0);

    // During a refill, after the first read data
    begin
      int reads_before = u_axi.read_beats;
      longint deadline;
      overflow_round(31, 60, 1);
      deadline = cycle + 20000;
      while (u_axi.read_beats < reads_before + 12 && cycle < deadline)
        @(posedge clk);
      if (u_axi.read_beats < reads_before + 12)
        fail("no refill started");
    end
    off_edge();
    main_reset_pulse(40.0);
    wait_ports_open();
    all_queues_empty();
    check_status(0, model.free_at_rest());

    // Clean overflow traffic afterwards, every block checked
    overflow_round(32, 60, 1);
    fill_queue(1, 33, 20);
    wait_dequeue_idle(40000);
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());

    // Nine cold queues evicted together, so the segment numbers pass a
    // group of eight, then each streamed alone
    begin
      int copies = model.copies_written;
      for (int q = 0; q < 9; q++)
        fill_queue(q % 2, 40 + q, 48);
      wait_enqueue_idle();
      wait_copies(copies + 9, 150000);
      wait_segments(9, 800);
      check_status(9, model.free_at_rest() + 9 * SEGMENT_BLOCKS);
      for (int q = 0; q < 9; q++) begin
        stream_queue(2 + q % 2, 40 + q, 48);
        wait_dequeue_idle(40000);
      end
      wait_segments(0, 400);
      check_status(0, model.free_at_rest());
    end
  endtask

  // Reads offered from the first ring cycle after a ring reset: the first
  // five fall in the ring's reset window and are dropped, the sixth is the
  // first access after the reset and is answered. The sixth may instead
  // write RESERVE, which the main domain must then hold in place of the
  // reset value that the node resends.
  int ring_probe_first = 0;
  int ring_probe_last  = 0;

  function automatic void ring_probe_after_reset(int unsigned reserve_value = 0);
    ring_probe_first = u_ring.post(COMMAND_READ, HOP_TOP, CONTROL, 0, 1);
    for (int i = 1; i < 5; i++)
      void'(u_ring.post(COMMAND_READ, HOP_TOP, CONTROL, 0));
    if (reserve_value != 0)
      ring_probe_last = u_ring.post(COMMAND_WRITE, HOP_TOP, RESERVE, reserve_value);
    else
      ring_probe_last = u_ring.post(COMMAND_READ, HOP_TOP, CONTROL, 0);
  endfunction

  task automatic check_ring_probe();
    if (ring_probe_last == 0)
      return;
    ring_wait(ring_probe_last);
    if (u_ring.outcome[ring_probe_first] != 2)
      fail($sformatf("ring answered a read offered in its first cycle after ring_rst_n rose at %0.1f ns",
                     ring_release_time));
    if (u_ring.outcome[ring_probe_last] != 1)
      fail($sformatf("ring did not answer a read offered in the first cycle after its reset window (ring_rst_n rose at %0.1f ns)",
                     ring_release_time));
    ring_probe_first = 0;
    ring_probe_last  = 0;
  endtask

  // Each reset alone, and both, at 40 ns in each cycle of a ring write's
  // transfer to the main domain. After every other ring reset the first
  // access is a write of RESERVE.
  task automatic reset_transfer();
    int unsigned value;
    bit          answered;

    power_on();
    ring_write(HOP_TOP, CONTROL, 0);
    for (int step = 0; step < 34; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int unsigned reserve_value = 1000 + (step * 3 + kind) % 16;
        int          id;
        int          status_id = 0;
        realtime     asserted_at;

        if (kind == 2 && step % 3 != 0)
          continue;

        // The write enters the ring, and the reset falls step cycles later
        @(negedge ring_clk);
        id = u_ring.post(COMMAND_WRITE, HOP_TOP, RESERVE, reserve_value);
        @(posedge ring_clk);
        repeat (step) @(posedge ring_clk);

        // A status read that the top executes inside a main reset alone
        if (kind == 0) begin
          @(negedge ring_clk);
          status_id = u_ring.post(COMMAND_READ, HOP_TOP, STATUS, 0);
        end
        @(posedge ring_clk);
        #(ring_period * (0.05 + 0.9 * real'(model.rng.below(1000)) / 1000.0));
        asserted_at = $realtime;
        if (kind != 1)
          assert_main_reset();
        if (kind != 0)
          assert_ring_reset();

        // Accesses waiting for the first cycle after the reset
        #(30.0);
        if (kind != 1) begin
          enqueue(0, 9, 1);
          dequeue(3, 200);
        end
        if (kind != 0)
          ring_probe_after_reset((step % 2 == 1) ? 990 + (step + kind) % 8 : 0);
        #(40.0 - ($realtime - asserted_at));
        if (kind != 1)
          release_main_reset();
        if (kind != 0)
          release_ring_reset();

        check_ring_probe();
        if (status_id != 0) begin
          ring_wait(status_id);
          if (u_ring.outcome[status_id] == 1 && u_ring.answer[status_id] != 0)
            fail($sformatf("STATUS read during the main reset gives %08h, expected 0",
                           u_ring.answer[status_id]));
        end
        ring_wait(id);

        // Every register reads as written or reset
        if (kind != 1)
          wait_ports_open();
        else
          repeat (66) @(posedge ring_clk);
        for (int hop = 0; hop < RING_NODES; hop++)
          if (hop == HOP_TOP)
            for (int r = 0; r < TOP_REGISTERS; r++)
              void'(u_ring.post(COMMAND_READ, hop, r, 0));
          else
            void'(u_ring.post(COMMAND_READ, hop, SWEEP_CONTROL, 0));
        ring_read(HOP_TOP, RESERVE, value, answered);
        if (answered && value != model.top_register[RESERVE])
          fail($sformatf("RESERVE reads %0d after the reset, expected %0d",
                         value, model.top_register[RESERVE]));
        wait_enqueue_idle(400);
        wait_dequeue_idle(400);
        check_status(0, model.free_at_rest());

        // The hardware runs on the same value
        if (model.reserve() >= 900) begin
          fill_to_reserve(0, 9, model.free_at_rest() - model.reserve(), 400);
        end else begin
          int started = model.started + (u_enq_north.busy ? 1 : 0);
          for (int i = 0; i < 30; i++)
            enqueue(1, 10, 1);
          wait_enqueue_idle(400);
          if (model.started - started != 30)
            fail($sformatf("%0d of 30 transfers taken with RESERVE at %0d",
                           model.started - started, model.reserve()));
        end
        drop_enqueue_work();
        wait_cycles(20);
      end
    end
    drain_all();
    check_status(0, model.free_at_rest());
  endtask

  // Offers that wait in a reset for the first cycle after it
  function automatic void offer_after_reset(bit main, bit ring);
    if (main) begin
      enqueue(0, 64 + model.rng.below(32), model.rng.range(1, 8));
      dequeue(3, 96 + model.rng.below(32));
    end
    if (ring)
      ring_probe_after_reset();
  endfunction

  // Random traffic, then resets of random kind, order and length at random
  // cycles, with an access in the first cycle after each
  task automatic reset_random();
    power_on();
    configure_axi(4, 30, 80, 10);
    for (int round = 0; round < 8; round++) begin
      int  kind      = model.rng.below(5);
      real length    = (round % 2 == 0) ? 40.0 : 40.0 + real'(model.rng.below(80));
      real skew      = 1.0 + real'(model.rng.below(30));
      int  status_id = 0;

      if (model.rng.chance(50))
        ring_write((model.rng.below(4) < 2) ? model.rng.below(2) : 3 + model.rng.below(2),
                   SWEEP_CONTROL, 32'(model.rng.next64()));
      random_traffic(300 + model.rng.below(1200), model.rng.chance(50) ? 100 : 60, 64, 64);
      off_edge();
      $display("round %0d: reset kind %0d, %0.1f ns, skew %0.1f ns", round, kind, length, skew);
      case (kind)
        0: begin
          assert_main_reset();
          if (length > 60.0) begin
            #(15.0);
            status_id = u_ring.post(COMMAND_READ, HOP_TOP, STATUS, 0);
            #(length - 25.0);
          end else begin
            #(length - 10.0);
          end
          offer_after_reset(1, 0);
          #(10.0);
          release_main_reset();
        end
        1: begin
          assert_ring_reset();
          #(length - 10.0);
          offer_after_reset(0, 1);
          #(10.0);
          release_ring_reset();
        end
        2: begin
          assert_main_reset();
          assert_ring_reset();
          #(length - 10.0);
          offer_after_reset(1, 1);
          #(10.0);
          release_main_reset();
          release_ring_reset();
        end
        3: begin
          assert_main_reset();
          #(skew);
          assert_ring_reset();
          #(length - 10.0);
          offer_after_reset(1, 0);
          #(10.0);
          release_main_reset();
          offer_after_reset(0, 1);
          #(skew);
          release_ring_reset();
        end
        default: begin
          assert_ring_reset();
          #(skew);
          assert_main_reset();
          #(length - 10.0);
          offer_after_reset(0, 1);
          #(10.0);
          release_ring_reset();
          offer_after_reset(1, 0);
          #(skew);
          release_main_reset();
        end
      endcase

      check_ring_probe();
      if (status_id != 0) begin
        ring_wait(status_id);
        if (u_ring.outcome[status_id] == 1 && u_ring.answer[status_id] != 0)
          fail($sformatf("STATUS read during the main reset gives %08h, expected 0",
                         u_ring.answer[status_id]));
      end
      if (kind != 1) begin
        wait_ports_open();
        wait_enqueue_idle();
        wait_dequeue_idle();
      end
    end
    random_traffic(800, 100, 64, 64);
    drain_all();
    repeat (70) @(posedge ring_clk);
    check_status(0, model.free_at_rest());
  endtask
