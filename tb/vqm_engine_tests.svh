// ============================================================================
// vqm_engine_tests.svh : overflow engine refill and ring reset tests
// ============================================================================

  // ==========================================================================
  // AXI4 addresses of the engine
  // ==========================================================================

  // Every burst address written since the test armed the watch
  bit              address_watch = 0;
  bit              written_burst [longint unsigned];
  longint unsigned first_written = 0;
  int              reads_checked = 0;
  int              stray_reads   = 0;

  always @(posedge clk) begin
    if (rst_n && address_watch) begin
      if (axi_awvalid && axi_awready) begin
        if (written_burst.size() == 0)
          first_written = longint'(axi_awaddr);
        written_burst[longint'(axi_awaddr)] = 1;
      end
      if (axi_arvalid && axi_arready) begin
        reads_checked++;
        if (!written_burst.exists(longint'(axi_araddr))) begin
          stray_reads++;
          if (stray_reads <= 5)
            fail($sformatf("AXI read of %0d beats at %010h, where no segment was written (first write at %010h)",
                           axi_arlen + 1, axi_araddr, first_written));
        end
      end
    end
  end

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic test_engine();
    case (case_name)
      "deadlock":   engine_deadlock();
      "lead":       engine_lead();
      "ring_reset": engine_ring_reset();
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
  // deadlock: the fill held off, then every queue dequeued in turn
  // ==========================================================================

  // A request counts as waiting at P once its port has been quiet for this
  // long, by which time every earlier response of its queue has been judged
  localparam int AT_P_QUIET = 100;

  bit at_p_watch = 0;
  bit both_at_p  = 0;

  // The next block of the queue is P when the block after it is the first
  // block of a segment written to DRAM
  function automatic bit waits_at_p(int queue, longint since);
    if (cycle - since < AT_P_QUIET)
      return 0;
    for (int e = 0; e < 2; e++)
      if (model.fifo[e][queue].size() >= 2 && model.copied_first.exists(model.fifo[e][queue][1]))
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (at_p_watch && !both_at_p &&
        u_deq_north.outstanding.size() > 0 && u_deq_south.outstanding.size() > 0 &&
        waits_at_p(u_deq_north.outstanding[0].queue, u_deq_north.last_activity) &&
        waits_at_p(u_deq_south.outstanding[0].queue, u_deq_south.last_activity)) begin
      both_at_p = 1;
      step($sformatf("both ports wait at P: north on queue %0d, south on queue %0d",
                     u_deq_north.outstanding[0].queue, u_deq_south.outstanding[0].queue));
    end
  end

  // With a lead of 1 each first dequeue of an evicted queue makes its refill
  // due, and each refill takes sixteen free blocks as it starts. Both ports
  // soon hold requests for blocks P, and every request must still be
  // answered. More blocks are enqueued than fit on chip, so the sources are
  // held off until the consumer frees blocks, and their blocks are requested
  // as they commit.
  task automatic engine_deadlock();
    localparam int FIRST  = 60;
    localparam int COUNT  = 74;
    localparam int LENGTH = 22;
    localparam int QUIET  = 2000;
    localparam int STALL  = 4000;
    localparam int LIMIT  = 120000;
    bit     stalled = 0;
    bit     refused;
    int     segments;
    int     requested = 0;
    longint deadline;
    longint moved;
    longint seen;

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

    // Fill until eviction stops
    step($sformatf("%0d queues of %0d blocks offered", COUNT, LENGTH));
    for (int q = 0; q < COUNT; q++)
      fill_queue(q % 2, FIRST + q, LENGTH, 1, 2);
    wait_fill_settled(QUIET, 100000, refused);
    segments = model.copies_written;
    wait_segments(segments, 800);
    check_status(segments, model.free_at_rest() + segments * SEGMENT_BLOCKS);
    step($sformatf("eviction stopped with %0d segments in use, %0d blocks queued, %0d still to enqueue",
                   segments, model.live_blocks(), u_enq_north.backlog() + u_enq_south.backlog()));

    // One block from each queue in turn, as long as a block is committed and
    // not yet requested
    step("every queue dequeued one block at a time, in turn, on both ports");
    at_p_watch = 1;
    deadline   = cycle + LIMIT;
    moved      = cycle;
    seen       = -1;
    while (requested < COUNT * LENGTH && !stalled && cycle < deadline) begin
      bit any = 0;
      for (int q = 0; q < COUNT; q++)
        if (asked[FIRST + q] < LENGTH && unclaimed(FIRST + q, cycle + 1) > 0) begin
          dequeue(2 + q % 2, FIRST + q);
          requested++;
          any = 1;
        end
      if (any)
        continue;
      @(posedge clk);
      if (progress_count() + u_enq_north.last_taken + u_enq_south.last_taken != seen) begin
        seen  = progress_count() + u_enq_north.last_taken + u_enq_south.last_taken;
        moved = cycle;
      end else if (cycle - moved >= STALL) begin
        fail($sformatf("nothing enqueued or dequeued and no AXI read beat for %0d cycles, with %0d of %0d blocks requested and %0d blocks still to enqueue",
                       STALL, requested, COUNT * LENGTH, u_enq_north.backlog() + u_enq_south.backlog()));
        stalled = 1;
      end
    end
    if (!stalled && requested < COUNT * LENGTH)
      fail($sformatf("%0d of %0d blocks requested after %0d cycles", requested, COUNT * LENGTH, LIMIT));
    if (!stalled)
      wait_progress(STALL, LIMIT, stalled);
    at_p_watch = 0;
    if (stalled)
      return;

    model.flush();
    if (!enqueue_idle())
      fail($sformatf("enqueue sources still hold %0d blocks", u_enq_north.backlog() + u_enq_south.backlog()));
    for (int q = 0; q < COUNT; q++)
      if (model.waiting(FIRST + q) != 0)
        fail($sformatf("queue %0d still holds %0d blocks after %0d requests",
                       FIRST + q, model.waiting(FIRST + q), LENGTH));
    if (model.dequeued != COUNT * LENGTH)
      fail($sformatf("%0d blocks dequeued, expected %0d", model.dequeued, COUNT * LENGTH));
    if (model.empties != 0)
      fail($sformatf("%0d requests came back empty, expected none", model.empties));
    if (!both_at_p)
      fail("the two dequeue ports never waited at P together");
    step($sformatf("%0d refills read, %0d copy-outs written", model.count_reads, model.copies_written));
    wait_segments(0, 800);
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // lead: refills of four streamed queues due together at the reset lead
  // ==========================================================================

  // Queues evicted at the walk distance and then streamed by both ports, two
  // queues each, reach their leads within a few cycles of each other. Every
  // refill must end before its queue's dequeue reaches P, so no decision of
  // a queue falls later than the stream's own spacing allows.
  task automatic engine_lead();
    localparam int MARGIN = 23;
    localparam int SLACK  = 12;
    int          latency = (axi_latency > 0) ? axi_latency : 200;
    int unsigned lead_value;
    int unsigned walk_value;
    int unsigned reserve_value;
    bit          answered [3];
    int          lead;
    int          walk;
    int          length;
    int          count;
    int          queue_of [4] = '{20, 21, 22, 23};
    int          port_of [4];

    power_on();

    // Reset values of the lead, the walk and the reserve
    ring_read(HOP_TOP, REFILL_LEAD, lead_value, answered[0]);
    ring_read(HOP_TOP, WALK_DISTANCE, walk_value, answered[1]);
    ring_read(HOP_TOP, RESERVE, reserve_value, answered[2]);
    if (!answered[0] || !answered[1] || !answered[2]) begin
      fail("REFILL_LEAD, WALK_DISTANCE or RESERVE not answered on the ring");
      return;
    end
    lead   = (lead_value < 1) ? 1 : int'(lead_value);
    walk   = (int'(walk_value) < lead + 1) ? lead + 1 : int'(walk_value);
    length = walk + SEGMENT_BLOCKS + MARGIN;
    count  = (BLOCKS - ((reserve_value < 16) ? 16 : int'(reserve_value))) / length;
    if (count > 4)
      count = 4;
    for (int i = 0; i < 4; i++)
      port_of[i] = (i < (count + 1) / 2) ? 2 : 3;
    step($sformatf("REFILL_LEAD %0d, WALK_DISTANCE %0d, RESERVE %0d: %0d queues of %0d blocks, AXI read latency %0d",
                   lead_value, walk_value, reserve_value, count, length, latency));
    if (count < 1) begin
      fail($sformatf("a queue of %0d blocks does not fit on chip above RESERVE %0d", length, reserve_value));
      return;
    end

    // Fill and evict one segment of each queue
    configure_axi(latency, latency, 100, 0);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    model.strict_eviction = 1;
    for (int i = 0; i < length; i++)
      for (int j = 0; j < count; j++)
        enqueue(j % 2, queue_of[j], model.rng.range(1, 4));
    wait_enqueue_idle(40000);
    wait_copies(count, 40000);
    wait_segments(count, 800);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 64);
    model.strict_eviction = 0;
    foreach (model.copy_queue[i])
      if (model.copy_first_index[i] != walk)
        fail($sformatf("copy-out of queue %0d starts %0d blocks from the head, expected %0d",
                       model.copy_queue[i], model.copy_first_index[i], walk));
    if (model.copies_written != count)
      fail($sformatf("%0d copy-outs written, expected one for each of %0d queues",
                     model.copies_written, count));

    // Both ports stream their queues in turn
    step("queues streamed, two on each port");
    for (int i = 0; i < length; i++)
      for (int j = 0; j < count; j++)
        dequeue(port_of[j], queue_of[j]);
    wait_dequeue_idle(40000);
    model.flush();
    if (model.block_reads != count * SEGMENT_BLOCKS || model.count_reads != count)
      fail($sformatf("refills read %0d blocks and %0d count beats, expected %0d and %0d",
                     model.block_reads, model.count_reads, count * SEGMENT_BLOCKS, count));

    // Decision spacing of each queue against its usual spacing
    for (int j = 0; j < count; j++) begin
      int q = queue_of[j];
      int gaps [$];
      int usual;
      if (model.taken_decision[q].size() != length) begin
        fail($sformatf("queue %0d gave %0d blocks, expected %0d", q, model.taken_decision[q].size(), length));
        continue;
      end
      for (int i = 1; i < length; i++)
        gaps.push_back(int'(model.taken_decision[q][i] - model.taken_decision[q][i-1]));
      gaps.sort();
      usual = gaps[gaps.size() / 2];
      step($sformatf("queue %0d on port %0d: decisions %0d to %0d cycles apart, usually %0d",
                     q, port_of[j], gaps[0], gaps[$], usual));
      for (int i = 1; i < length; i++) begin
        int gap = int'(model.taken_decision[q][i] - model.taken_decision[q][i-1]);
        if (gap > usual + SLACK)
          fail($sformatf("queue %0d: block %0d (P is block %0d) decided %0d cycles after the block before it, against a spacing of %0d",
                         q, i, walk - 1, gap, usual));
      end
    end

    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // ring_reset: a ring reset alone while segments are in DRAM
  // ==========================================================================

  // AXI_BASE returns to 0 with the ring reset, but the segments written
  // before it must be read back from where they are, with their data.
  task automatic engine_ring_reset();
    localparam int unsigned BASE   = 32'h2_7e93;
    localparam int          FIRST  = 70;
    localparam int          COUNT  = 4;
    localparam int          LENGTH = 22;
    bit stalled;

    power_on();
    configure_axi(10, 40, 90, 5);
    ring_write(HOP_TOP, AXI_BASE, BASE);
    ring_write(HOP_TOP, REFILL_LEAD, 1);
    ring_write(HOP_TOP, WALK_DISTANCE, 2);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    u_deq_north.latency_bound = 4000;
    u_deq_south.latency_bound = 4000;
    written_burst.delete();
    address_watch = 1;

    // Four segments written at the base
    model.strict_eviction = 1;
    for (int q = 0; q < COUNT; q++)
      fill_queue(q % 2, FIRST + q, LENGTH);
    wait_enqueue_idle();
    wait_copies(COUNT, 40000);
    wait_segments(COUNT, 800);
    ring_write(HOP_TOP, CONTROL, 0);
    model.strict_eviction = 0;
    if (written_burst.size() != COUNT * (SEGMENT_BLOCKS + 1))
      fail($sformatf("%0d AXI write bursts, expected %0d", written_burst.size(), COUNT * (SEGMENT_BLOCKS + 1)));

    // The model places segments at the live AXI_BASE. The ones written before
    // the reset stay at the base, so the model keeps it; the test does not
    // read AXI_BASE again.
    step("ring reset alone for 40 ns");
    off_edge();
    assert_ring_reset();
    model.top_register[AXI_BASE] = BASE;
    #(40.0);
    release_ring_reset();

    // Every block of every queue
    step("every queue dequeued");
    for (int round = 0; round < LENGTH; round++)
      for (int q = 0; q < COUNT; q++)
        dequeue(2 + q % 2, FIRST + q);
    wait_progress(4000, 40000, stalled);
    model.flush();
    address_watch = 0;
    for (int q = 0; q < COUNT; q++)
      if (model.waiting(FIRST + q) != 0)
        fail($sformatf("queue %0d still holds %0d blocks after %0d requests",
                       FIRST + q, model.waiting(FIRST + q), LENGTH));
    if (model.block_reads != COUNT * SEGMENT_BLOCKS || model.count_reads != COUNT)
      fail($sformatf("refills read %0d blocks and %0d count beats at the segments, expected %0d and %0d",
                     model.block_reads, model.count_reads, COUNT * SEGMENT_BLOCKS, COUNT));
    step($sformatf("%0d AXI read bursts checked, %0d outside the areas written", reads_checked, stray_reads));
    if (stalled)
      return;
    wait_segments(0, 800);
    check_status(0, model.free_at_rest());
  endtask
