// ============================================================================
// vqm_port_tests.svh : turn, commit and refill bounds at the ports
// ============================================================================

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // These runs take under 15,000 cycles, so a hang fails long before the
  // bench's own watchdog
  localparam real PORT_WATCHDOG_NS = 60000.0;

  initial begin
    #(0.2);
    if (test_name inside {"turn", "commit", "refill_slots"}) begin
      #(PORT_WATCHDOG_NS);
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, PORT_WATCHDOG_NS));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Dequeue port signals by port number
  // ==========================================================================

  function automatic logic request_valid(int port);
    return (port == 2) ? n_deq_req_valid : s_deq_req_valid;
  endfunction

  function automatic logic request_ready(int port);
    return (port == 2) ? n_deq_req_ready : s_deq_req_ready;
  endfunction

  function automatic logic beat_taken(int port);
    return (port == 2) ? (n_deq_valid && n_deq_ready) : (s_deq_valid && s_deq_ready);
  endfunction

  function automatic logic beat_last(int port);
    return (port == 2) ? n_deq_last : s_deq_last;
  endfunction

  function automatic string port_name(int port);
    return (port == 2) ? "north" : "south";
  endfunction

  // Phase of the cycle in which an idle dequeue port's request ready is high
  task automatic ready_phase(int port, output int phase);
    longint deadline = cycle + 16;
    phase = -1;
    while (phase < 0 && cycle < deadline) begin
      @(posedge clk);
      if (request_ready(port))
        phase = int'(cycle % 4);
    end
    if (phase < 0)
      fail($sformatf("%s dequeue port: request ready not seen in 16 cycles", port_name(port)));
  endtask

  // ==========================================================================
  // turn: a request on a queue that the other dequeue port streams
  // ==========================================================================

  localparam int TURN_BLOCKS  = 60;
  localparam int TURN_STREAM  = 50;
  localparam int TURN_EXTRA   = 12;

  // A request valid in the cycle in which ready is high has its first beat
  // 6 cycles later, and one cycle more for each cycle it waits for ready.
  // A turn on a streamed queue adds at most twelve.
  task automatic timed_request(int port, int queue, int streamer, output bit in_time);
    int     phase;
    int     normal;
    longint start;
    longint limit;
    longint deadline;

    in_time = 0;
    ready_phase(port, phase);
    wait_cycles(model.rng.below(4));
    dequeue(port, queue);

    deadline = cycle + 16;
    do
      @(posedge clk);
    while (!request_valid(port) && cycle < deadline);
    if (!request_valid(port)) begin
      fail($sformatf("turn: %s request for queue %0d never offered", port_name(port), queue));
      return;
    end
    start  = cycle;
    normal = 6 + int'((phase - start % 4 + 8) % 4);
    limit  = start + normal + TURN_EXTRA;

    while (!beat_taken(port) && cycle < limit)
      @(posedge clk);
    if (beat_taken(port)) begin
      in_time = 1;
      step($sformatf("turn: %s request for queue %0d valid from cycle %0d, first beat %0d cycles later (bound %0d)",
                     port_name(port), queue, start, cycle - start, normal + TURN_EXTRA));
    end else begin
      fail($sformatf("turn: %s request for queue %0d valid from cycle %0d has no first beat by cycle %0d (normal latency %0d plus %0d) while the %s port streams the queue",
                     port_name(port), queue, start, limit, normal, TURN_EXTRA, port_name(streamer)));
    end
  endtask

  // The streaming port asks for the shared queue and one of the others in
  // turn, each as soon as its ready allows. The other port asks for the
  // shared queue once at a time while the stream lasts.
  task automatic turn_round(int streamer, int shared, int others [$]);
    int waiter = (streamer == 2) ? 3 : 2;
    int length = model.rng.range(1, 4);
    int per_other = TURN_STREAM / others.size() + 10;
    int checked = 0;
    longint seen;

    step($sformatf("turn: %s port streams queue %0d between %0d other queues, blocks of %0d beats",
                   port_name(streamer), shared, others.size(), length));
    fill_queue(0, shared, TURN_BLOCKS, length, length);
    foreach (others[i])
      fill_queue(1, others[i], per_other, length, length);
    wait_enqueue_idle();
    wait_cycles(model.commit_window + 4);

    seen = (streamer == 2) ? u_deq_north.responses : u_deq_south.responses;
    for (int i = 0; i < TURN_STREAM; i++) begin
      dequeue(streamer, shared);
      dequeue(streamer, others[i % others.size()]);
    end
    while (((streamer == 2) ? u_deq_north.responses : u_deq_south.responses) == seen)
      @(posedge clk);
    wait_cycles(50 + model.rng.below(8));

    // Each request must be decided while the stream still runs
    while (deq_backlog(streamer) > 16) begin
      bit in_time;
      timed_request(waiter, shared, streamer, in_time);
      checked++;
      if (!in_time)
        break;
      wait_cycles(model.rng.range(8, 40));
    end
    if (checked == 0)
      fail($sformatf("turn: the %s port's stream ended before a request could be checked", port_name(streamer)));

    wait_dequeue_idle();
    drain_all();
  endtask

  task automatic test_turn();
    power_on();
    ring_write(HOP_TOP, CONTROL, 0);

    turn_round(3, 60, '{61});
    turn_round(2, 62, '{63});
    turn_round(3, 64, '{65, 66, 67});
    turn_round(2, 68, '{69, 70, 71});
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // commit: blocks committed within eight cycles of their last beat
  // ==========================================================================

  // Late commits show mostly in the first few hundred cycles of this
  // traffic, so the first input runs as short episodes from idle queues
  localparam int COMMIT_EPISODES = 12;
  localparam int COMMIT_CYCLES   = 400;
  localparam int COMMIT_ROUNDS   = 80;

  // The model judges every response. An empty response fails when a block of
  // the queue had its last beat nine or more cycles before the earliest
  // cycle in which the request could be decided, and a block fails when it
  // is not the queue's head or its data differ.
  task automatic commit_streams(int cycles);
    int     north_queues [2] = '{10, 11};
    int     south_queues [2] = '{20, 21};
    int     all_queues [4]   = '{10, 11, 20, 21};
    longint finish = cycle + cycles;

    while (cycle < finish) begin
      if (enq_backlog(0) < 2)
        enqueue(0, north_queues[model.rng.below(2)], model.rng.range(4, 8));
      if (enq_backlog(1) < 2)
        enqueue(1, south_queues[model.rng.below(2)], model.rng.range(1, 3));
      for (int port = 2; port < 4; port++)
        if (deq_backlog(port) < 2)
          dequeue(port, all_queues[model.rng.below(4)]);
      @(posedge clk);
    end
    u_enq_north.work.delete();
    u_enq_south.work.delete();
    u_deq_north.work.delete();
    u_deq_south.work.delete();
    wait_enqueue_idle(1000);
    wait_dequeue_idle(1000);
  endtask

  // Both dequeue ports ask for eight empty queues at every opportunity. The
  // south source sends a one-beat block to one of them and then a one-beat
  // block to a ninth queue, which the north source fills with an eight-beat
  // block from the same cycle. The rounds follow each other closely enough
  // that the sources never rest.
  task automatic commit_pairs(int rounds);
    localparam int SHARED = 40;
    int busy_queues [8] = '{30, 31, 32, 33, 34, 35, 36, 37};

    for (int round = 0; round < rounds; round++) begin
      longint next_round = cycle + 6 + model.rng.below(8);
      enqueue(1, busy_queues[model.rng.below(8)], 1);
      enqueue(1, SHARED, 1);
      enqueue(0, SHARED, 8);
      while (cycle < next_round) begin
        for (int port = 2; port < 4; port++)
          if (deq_backlog(port) < 2)
            dequeue(port, busy_queues[4 * (port - 2) + model.rng.below(4)]);
        @(posedge clk);
      end
    end
    u_deq_north.work.delete();
    u_deq_south.work.delete();
    wait_enqueue_idle(4000);
    wait_dequeue_idle(1000);
  endtask

  task automatic test_commit();
    power_on();
    ring_write(HOP_TOP, CONTROL, 0);

    // Latency is left to the turn and latency tests
    u_deq_north.latency_bound = 4000;
    u_deq_south.latency_bound = 4000;

    step("commit: blocks of 4 to 8 beats north, 1 to 3 beats south, both dequeue ports on the four queues");
    for (int episode = 0; episode < COMMIT_EPISODES; episode++) begin
      commit_streams(COMMIT_CYCLES);
      drain_all(20000);
    end

    step("commit: one-beat block beside two appends to one queue, dequeue ports busy on eight queues");
    commit_pairs(COMMIT_ROUNDS);
    drain_all(20000);
    $display("commit: %0d blocks dequeued, %0d empty responses", model.dequeued, model.empties);
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // refill_slots: a refill while the enqueue sources stream or pause
  // ==========================================================================

  // A refill reads a count beat and sixteen blocks, one block every eight to
  // twelve cycles after the read latency, about 400 cycles with the slave at
  // 200 cycles. The bound from the requests to the first beat of P leaves
  // room for the two decisions and the slot alignment.
  localparam int REFILL_BOUND  = 1000;
  localparam int REFILL_PAUSE  = 3000;
  localparam int SEGMENT_QUEUE_BLOCKS = 22;

  // Requests only blocks whose last beat is long past, so that a late commit
  // cannot show in this test
  function automatic void feed_settled(int port, int first, int count);
    int start;
    if (deq_backlog(port) >= 2)
      return;
    start = model.rng.below(count);
    for (int i = 0; i < count; i++) begin
      int q = first + (start + i) % count;
      if (model.committed_by(q, cycle - 56) - (asked[q] - model.judged[q]) > 0) begin
        dequeue(port, q);
        return;
      end
    end
  endfunction

  // Evicts one segment of the queue at the shortest walk, then turns
  // eviction off
  task automatic evict_one_segment(int queue);
    int copies = model.copies_written;
    ring_write(HOP_TOP, REFILL_LEAD, 1);
    ring_write(HOP_TOP, WALK_DISTANCE, 2);
    ring_write(HOP_TOP, CONTROL, 1);
    fill_queue(0, queue, SEGMENT_QUEUE_BLOCKS);
    wait_enqueue_idle();
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    wait_copies(copies + 1, 20000);
    wait_segments(1, 800);
    ring_write(HOP_TOP, CONTROL, 0);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 64);
  endtask

  // Two requests on the north port: the first takes the head and makes the
  // refill due, the second waits at P. Traffic runs every cycle until the
  // first beat of P or the bound.
  task automatic refill_requests(int queue, bit stream, output longint requested, output longint p_first);
    int  starts = 0;
    bit  in_block = 0;

    dequeue(2, queue);
    dequeue(2, queue);
    requested = cycle + 1;
    p_first   = -1;
    while (p_first < 0 && cycle <= requested + REFILL_BOUND) begin
      if (stream) begin
        for (int port = 0; port < 2; port++)
          if (enq_backlog(port) < 2)
            enqueue(port, 100 + model.rng.below(16), 1);
        feed_settled(3, 100, 16);
      end
      @(posedge clk);
      if (beat_taken(2)) begin
        if (!in_block) begin
          starts++;
          if (starts == 2)
            p_first = cycle;
        end
        in_block = !beat_last(2);
      end
    end
  endtask

  task automatic refill_check(string input_name, int queue, longint requested, longint p_first);
    if (p_first < 0)
      fail($sformatf("refill_slots %s: no first beat of P (queue %0d) within %0d cycles of the requests in cycle %0d",
                     input_name, queue, REFILL_BOUND, requested));
    else
      step($sformatf("refill_slots %s: first beat of P (queue %0d) %0d cycles after the requests",
                     input_name, queue, p_first - requested));
  endtask

  task automatic test_refill_slots();
    longint requested;
    longint p_first;
    int     reads;

    power_on();
    configure_axi(195, 205, 100, 0);
    ring_write(HOP_TOP, AXI_BASE, 32'h0_2d41);
    u_deq_north.latency_bound = REFILL_BOUND;
    u_deq_south.latency_bound = REFILL_BOUND;

    // Input A: both sources stream one-beat blocks to sixteen queues, which
    // the south dequeue port takes
    step("refill_slots A: one-beat blocks on both enqueue ports in every cycle");
    evict_one_segment(80);
    reads = model.block_reads;
    for (int i = 0; i < 100; i++) begin
      for (int port = 0; port < 2; port++)
        if (enq_backlog(port) < 2)
          enqueue(port, 100 + model.rng.below(16), 1);
      feed_settled(3, 100, 16);
      @(posedge clk);
    end
    refill_requests(80, 1, requested, p_first);
    refill_check("A", 80, requested, p_first);
    drain_all();
    if (model.block_reads != reads + SEGMENT_BLOCKS)
      fail($sformatf("refill_slots A: refill read %0d blocks, expected %0d",
                     model.block_reads - reads, SEGMENT_BLOCKS));
    wait_segments(0, 400);

    // Input B: each source sends the first beat of a four-beat block and
    // then holds valid low
    step("refill_slots B: both enqueue sources pause after the first beat of a block");
    evict_one_segment(81);
    reads = model.block_reads;
    enqueue(0, 120, 4, 0, 1, REFILL_PAUSE);
    enqueue(1, 121, 4, 0, 1, REFILL_PAUSE);
    begin
      longint deadline = cycle + 100;
      while (!(u_enq_north.beat == 1 && u_enq_south.beat == 1) && cycle < deadline)
        @(posedge clk);
      if (!(u_enq_north.beat == 1 && u_enq_south.beat == 1))
        fail("refill_slots B: first beats of the paused blocks not taken in 100 cycles");
    end
    refill_requests(81, 0, requested, p_first);
    refill_check("B", 81, requested, p_first);
    wait_enqueue_idle(2 * REFILL_PAUSE);
    drain_all();
    if (model.block_reads != reads + SEGMENT_BLOCKS)
      fail($sformatf("refill_slots B: refill read %0d blocks, expected %0d",
                     model.block_reads - reads, SEGMENT_BLOCKS));
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
  endtask
