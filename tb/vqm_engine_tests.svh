// ============================================================================
// vqm_engine_tests.svh : overflow engine refill and ring reset tests
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic test_engine();
    case (case_name)
      "deadlock":   engine_deadlock();
      default:      fail($sformatf("no engine case named %s", case_name));
    endcase
  endtask

  // Dequeue responses and refill read beats, which are what lets a request
  // that waits at P go on
  function automatic longint progress_count();
    return u_deq_north.responses + u_deq_south.responses + longint'(u_axi.read_beats);
  endfunction

  // Waits for both dequeue ports to finish, and fails as soon as requests are
  // outstanding and neither a response nor a read beat has come for the
  // given number of cycles
  task automatic wait_progress(int stall_limit, int limit, output bit stalled);
    longint deadline = cycle + limit;
    longint moved    = cycle;
    longint seen     = progress_count();
    stalled = 0;
    while (!dequeue_idle() && cycle < deadline) begin
      @(posedge clk);
      if (progress_count() != seen) begin
        seen  = progress_count();
        moved = cycle;
      end else if (cycle - moved >= stall_limit) begin
        fail($sformatf("no dequeue response and no AXI read beat for %0d cycles: north waits on queue %0d with %0d requests left, south on queue %0d with %0d left, %0d blocks still queued",
                       stall_limit,
                       u_deq_north.outstanding.size() > 0 ? u_deq_north.outstanding[0].queue : -1,
                       u_deq_north.in_flight(),
                       u_deq_south.outstanding.size() > 0 ? u_deq_south.outstanding[0].queue : -1,
                       u_deq_south.in_flight(), model.live_blocks()));
        stalled = 1;
        return;
      end
    end
    if (!dequeue_idle()) begin
      fail($sformatf("dequeue ports still busy after %0d cycles", limit));
      stalled = 1;
    end
  endtask

  // ==========================================================================
  // deadlock: every segment in use, then every queue dequeued in turn
  // ==========================================================================

  // With a lead of 1 each first dequeue of an evicted queue makes its refill
  // due, and each refill takes sixteen free blocks as it starts. Both ports
  // soon hold requests for blocks P, and every request must still be
  // answered.
  task automatic engine_deadlock();
    localparam int FIRST  = 60;
    localparam int COUNT  = 74;
    localparam int LENGTH = 22;
    localparam int STALL  = 4000;
    localparam int LIMIT  = 120000;
    bit stalled;

    power_on();
    configure_axi(10, 30, 90, 5);
    ring_write(HOP_TOP, REFILL_LEAD, 1);
    ring_write(HOP_TOP, WALK_DISTANCE, 2);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);

    // A request at P may wait for many refills served one at a time, so the
    // ports' own bounds are set to the whole run and the stall watchdog
    // below decides
    u_deq_north.latency_bound    = LIMIT;
    u_deq_south.latency_bound    = LIMIT;
    u_deq_north.response_timeout = LIMIT;
    u_deq_south.response_timeout = LIMIT;

    // Fill until every segment is in use
    step($sformatf("%0d queues of %0d blocks filled", COUNT, LENGTH));
    for (int q = 0; q < COUNT; q++)
      fill_queue(q % 2, FIRST + q, LENGTH, 1, 2);
    wait_enqueue_idle(100000);
    wait_copies(SEGMENTS, 100000);
    wait_segments(SEGMENTS, 800);
    if (model.live_blocks() != COUNT * LENGTH)
      fail($sformatf("model holds %0d blocks, expected %0d", model.live_blocks(), COUNT * LENGTH));

    // One block from each queue in turn
    step("every queue dequeued one block at a time, in turn, on both ports");
    for (int round = 0; round < LENGTH; round++)
      for (int q = 0; q < COUNT; q++)
        dequeue(2 + q % 2, FIRST + q);
    wait_progress(STALL, LIMIT, stalled);
    if (stalled)
      return;

    model.flush();
    for (int q = 0; q < COUNT; q++)
      if (model.waiting(FIRST + q) != 0)
        fail($sformatf("queue %0d still holds %0d blocks after %0d requests",
                       FIRST + q, model.waiting(FIRST + q), LENGTH));
    if (model.empties != 0)
      fail($sformatf("%0d requests came back empty, expected none", model.empties));
    step($sformatf("%0d refills read, %0d copy-outs written", model.count_reads, model.copies_written));
    wait_segments(0, 800);
    check_status(0, model.free_at_rest());
  endtask
