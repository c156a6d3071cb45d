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
    if (test_name inside {"turn", "commit"}) begin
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

    // No exception for short blocks on both enqueue ports, and latency is
    // left to the turn and latency tests
    model.long_commit_window  = model.commit_window;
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
