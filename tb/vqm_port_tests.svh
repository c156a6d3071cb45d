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
    if (test_name inside {"turn"}) begin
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
