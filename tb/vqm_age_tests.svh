// ============================================================================
// vqm_age_tests.svh : directed age table tests of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Block numbers and age entries
  // ==========================================================================

  localparam int ENTRIES       = 256;

  // Allowances, in clk cycles
  localparam int COMMAND_DELAY = 12;
  localparam int STATUS_LAG    = 200;
  localparam int SWEEP         = 256;
  localparam int QUIET         = 800;
  localparam int OLDER         = 560;

  // Blocks are numbered as the interface gives them out after a main reset:
  // 0 to 1,023 in order, south holding block 0 and north block 1 before
  // their first transfers, then freed blocks in the order they were freed.
  // The numbering holds only while eviction is off and, since it does not
  // order two first beats of one cycle, while one enqueue port is used at a
  // time.
  bit     numbering   = 0;
  int     held_block [2];
  int     next_fresh;
  int     freed_blocks [$];
  int     number_of [int];

  bit     entry_valid [4][ENTRIES];
  longint entry_allocated [4][ENTRIES];
  longint entry_freed [4][ENTRIES];
  longint tile_command [4];

  function automatic void restart_numbering();
    held_block = '{1, 0};
    next_fresh = 2;
    freed_blocks.delete();
    number_of.delete();
    for (int t = 0; t < 4; t++) begin
      tile_command[t] = cycle;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[t][i]     = 0;
        entry_allocated[t][i] = 0;
        entry_freed[t][i]     = -100000;
      end
    end
  endfunction

  function automatic int take_block();
    if (next_fresh < BLOCKS)
      return next_fresh++;
    if (freed_blocks.size() == 0) begin
      fail("block numbering: the free list is empty");
      return 0;
    end
    return freed_blocks.pop_front();
  endfunction

  function automatic void block_started(int port, int serial);
    number_of[serial] = held_block[port];
    held_block[port]  = take_block();
  endfunction

  function automatic void block_allocated(int serial);
    int block = number_of.exists(serial) ? number_of[serial] : -1;
    int tile  = block % 4;
    int index = block / 4;
    if (block < 0) begin
      fail($sformatf("block numbering: serial %0d ended without a start", serial));
      return;
    end
    if (entry_valid[tile][index])
      fail($sformatf("block %0d allocated twice", block));
    entry_valid[tile][index]     = 1;
    entry_allocated[tile][index] = cycle;
    tile_command[tile]           = cycle;
  endfunction

  function automatic void block_freed(int serial);
    int block;
    int tile;
    int index;
    if (!number_of.exists(serial))
      return;
    block = number_of[serial];
    tile  = block % 4;
    index = block / 4;
    entry_valid[tile][index] = 0;
    entry_freed[tile][index] = cycle;
    tile_command[tile]       = cycle;
    freed_blocks.push_back(block);
    number_of.delete(serial);
  endfunction

  function automatic int entries_of(int tile);
    int count = 0;
    for (int i = 0; i < ENTRIES; i++)
      count += entry_valid[tile][i];
    return count;
  endfunction

  // Logs of the agents, taken after each rising edge
  always @(negedge clk) begin
    int serial;
    while (u_enq_north.start_log.size() > 0) begin
      serial = u_enq_north.start_log.pop_front();
      if (numbering)
        block_started(0, serial);
    end
    while (u_enq_south.start_log.size() > 0) begin
      serial = u_enq_south.start_log.pop_front();
      if (numbering)
        block_started(1, serial);
    end
    while (u_enq_north.done_log.size() > 0) begin
      serial = u_enq_north.done_log.pop_front();
      if (numbering)
        block_allocated(serial);
    end
    while (u_enq_south.done_log.size() > 0) begin
      serial = u_enq_south.done_log.pop_front();
      if (numbering)
        block_allocated(serial);
    end
    while (u_deq_north.taken_log.size() > 0) begin
      serial = u_deq_north.taken_log.pop_front();
      if (numbering)
        block_freed(serial);
    end
    while (u_deq_south.taken_log.size() > 0) begin
      serial = u_deq_south.taken_log.pop_front();
      if (numbering)
        block_freed(serial);
    end
  end

  // ==========================================================================
  // Offers
  // ==========================================================================

  longint      status_time;
  int unsigned tile_word [4];

  function automatic int tile_hop(int tile);
    return (tile < 2) ? tile : tile + 1;
  endfunction

  // TILE_STATUS of the four tiles, read on consecutive ring cycles
  task automatic read_tiles();
    int id [4];
    status_time = cycle;
    for (int t = 0; t < 4; t++)
      id[t] = u_ring.post(COMMAND_READ, tile_hop(t), TILE_STATUS, 0);
    for (int t = 0; t < 4; t++) begin
      ring_wait(id[t]);
      tile_word[t] = (u_ring.outcome[id[t]] == 1) ? u_ring.answer[id[t]] : 0;
      if (!tile_word[t][31])
        fail($sformatf("TILE_STATUS of tile %0d not ready: %08h", t, tile_word[t]));
    end
  endtask

  function automatic bit offer_valid(int tile);
    return tile_word[tile][12];
  endfunction

  function automatic int offer_age(int tile);
    return int'(tile_word[tile][11:8]);
  endfunction

  function automatic int offer_index(int tile);
    return int'(tile_word[tile][7:0]);
  endfunction

  // Every offer names a valid entry, allowing for the status lag, and no
  // entry is older than one age step for each sweep since its allocation.
  // Once a tile has seen no command for QUIET cycles, with the sweep running
  // and ageing every sweep, the count is exact and the offer is an oldest
  // entry: no valid entry may have been allocated OLDER cycles before it
  // unless the offer has saturated.
  task automatic check_tiles(string when, bit sweeping = 1);
    read_tiles();
    for (int t = 0; t < 4; t++) begin
      bit     quiet = (status_time - tile_command[t]) > QUIET;
      int     x     = offer_index(t);
      longint held  = status_time - entry_allocated[t][x];
      if (quiet && int'(tile_word[t][24:16]) != entries_of(t))
        fail($sformatf("%s: tile %0d shows %0d valid entries, expected %0d",
                       when, t, tile_word[t][24:16], entries_of(t)));
      if (offer_valid(t) && !entry_valid[t][x] && status_time - entry_freed[t][x] > STATUS_LAG + COMMAND_DELAY)
        fail($sformatf("%s: tile %0d offers entry %0d, freed %0d cycles ago", when, t, x,
                       status_time - entry_freed[t][x]));
      if (offer_valid(t) && entry_valid[t][x] && held > STATUS_LAG + COMMAND_DELAY &&
          offer_age(t) > int'(held / SWEEP) + 1)
        fail($sformatf("%s: tile %0d offers entry %0d at age %0d, %0d cycles after its allocation",
                       when, t, x, offer_age(t), held));
      if (quiet && sweeping) begin
        if (entries_of(t) > 0 && !offer_valid(t))
          fail($sformatf("%s: tile %0d holds %0d entries and makes no offer", when, t, entries_of(t)));
        if (entries_of(t) == 0 && offer_valid(t))
          fail($sformatf("%s: tile %0d holds no entry and offers entry %0d", when, t, x));
        if (offer_valid(t) && entry_valid[t][x] && offer_age(t) < 15)
          for (int i = 0; i < ENTRIES; i++)
            if (entry_valid[t][i] && entry_allocated[t][i] + OLDER < entry_allocated[t][x]) begin
              fail($sformatf("%s: tile %0d offers entry %0d at age %0d, but entry %0d is older by %0d cycles",
                             when, t, x, offer_age(t), i, entry_allocated[t][x] - entry_allocated[t][i]));
              break;
            end
      end
    end
  endtask

  task automatic expect_offer(string when, int tile, int index, int age);
    if (!offer_valid(tile) || offer_index(tile) != index || offer_age(tile) != age)
      fail($sformatf("%s: tile %0d offers valid %0d entry %0d age %0d, expected entry %0d age %0d",
                     when, tile, offer_valid(tile), offer_index(tile), offer_age(tile), index, age));
  endtask

  task automatic set_sweep(int unsigned value);
    for (int t = 0; t < 4; t++)
      ring_write(tile_hop(t), SWEEP_CONTROL, value);
    repeat (40) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic wait_ports_idle();
    wait_enqueue_idle(40000);
    wait_dequeue_idle(40000);
  endtask

  // Dequeues every block of the given queues, each on the port given, and
  // checks the offers while the blocks leave
  task automatic drain_queues(int queues [$], int ports [$]);
    bit     more = 1;
    int     left [$];
    longint deadline;
    foreach (queues[i])
      left.push_back(model.waiting(queues[i]));
    while (more) begin
      more = 0;
      foreach (queues[i])
        if (left[i] > 0) begin
          dequeue(ports[i], queues[i]);
          left[i]--;
          more = 1;
        end
    end
    deadline = cycle + 40000;
    while (!dequeue_idle() && cycle < deadline)
      check_tiles("draining");
    wait_ports_idle();
  endtask

  // AXI4 bursts seen, which must stay unchanged while eviction is off
  int age_axi_bursts = 0;

  function automatic int axi_bursts();
    return u_axi.write_bursts + u_axi.read_bursts + u_axi.write_address.size();
  endfunction

  // A main reset alone restarts the numbering, with eviction off so that
  // only the ports move blocks
  task automatic age_table_start();
    wait_ports_idle();
    ring_write(HOP_TOP, CONTROL, 0);
    ring_write(HOP_TOP, RESERVE, 0);
    set_sweep(32'h0000_0001);
    off_edge();
    main_reset_pulse(40.0);
    restart_numbering();
    numbering = 1;
    wait_ports_open();
    repeat (40) @(posedge ring_clk);
    age_axi_bursts = axi_bursts();
  endtask

  task automatic age_table_end();
    numbering = 0;
    if (axi_bursts() != age_axi_bursts)
      fail($sformatf("%0d AXI4 bursts while eviction was off", axi_bursts() - age_axi_bursts));
    check_status(0, model.free_at_rest());
  endtask

  // ==========================================================================
  // count: every entry of one tile, reuse of freed blocks, and release
  // ==========================================================================

  // Tile 2's first entries come back from the free list after its last ones,
  // so a younger entry is swept ahead of older ones.
  task automatic test_age_count();
    step("age table: north fills blocks 1 to 1000, each tile's blocks in their own queues");
    age_table_start();
    for (int n = 0; n < 1000; n++) begin
      int block = n + 1;
      int tile  = block % 4;
      int queue = (tile == 0) ? 0 : tile + 4 * ((block / 4) % 4);
      enqueue(0, queue, 1);
    end
    while (!enqueue_idle())
      check_tiles("filling");
    wait_ports_idle();
    check_tiles("after the fill");

    step("age table: tile 2's blocks are dequeued first, then tile 1's and tile 3's");
    drain_queues({2, 6, 10, 14}, {2, 3, 2, 3});
    drain_queues({1, 5, 9, 13, 3, 7, 11, 15}, {2, 3, 2, 3, 2, 3, 2, 3});
    check_tiles("after the drain");

    step("age table: north takes the last fresh blocks 1001 to 1023");
    for (int n = 0; n < 23; n++) begin
      int block = next_fresh - 1 + n;
      enqueue(0, (block % 4 == 0) ? 0 : 20, 1);
    end
    wait_ports_idle();
    wait_cycles(700);

    step("age table: north takes four freed blocks, south fills block 0");
    for (int n = 0; n < 4; n++)
      enqueue(0, 21, 1);
    wait_ports_idle();
    enqueue(1, 0, 1);
    wait_ports_idle();
    if (entries_of(0) != ENTRIES)
      fail($sformatf("numbering holds %0d entries of tile 0, expected all %0d", entries_of(0), ENTRIES));

    step("age table: ages rise with no commands");
    repeat (14) begin
      wait_cycles(300);
      check_tiles("ageing");
    end

    step("age table: every queue is dequeued");
    drain_queues({0, 20, 21}, {2, 3, 2});
    wait_cycles(QUIET + 100);
    check_tiles("after release");
    for (int t = 0; t < 4; t++)
      if (tile_word[t][24:16] != 0 || offer_valid(t))
        fail($sformatf("tile %0d still shows %0d entries, offer %0d", t, tile_word[t][24:16], offer_valid(t)));
    age_table_end();
  endtask

  // ==========================================================================
  // sweeps: saturation, sweep control, interval and a long ring reset
  // ==========================================================================

  function automatic int sweeps_between(longint from, longint till, bit upper);
    return upper ? int'((till - from + STATUS_LAG) / SWEEP) + 1 : int'((till - from - STATUS_LAG) / SWEEP) - 1;
  endfunction

  task automatic test_age_sweeps();
    longint alloc_last;
    int     age_before [4];
    longint time_before;

    step("age table: entries 97 and 130 of each tile are kept, the others released");
    age_table_start();
    for (int n = 0; n < 591; n++) begin
      int block = n + 1;
      int queue = (block >= 388 && block <= 391) ? 1 :
                  (block >= 520 && block <= 523) ? 2 : 4 + block % 4;
      enqueue(0, queue, 1);
    end
    while (!enqueue_idle())
      check_tiles("filling");
    wait_ports_idle();
    alloc_last = cycle;
    drain_queues({4, 5, 6, 7}, {2, 3, 2, 3});
    while (cycle < alloc_last + 17 * SWEEP)
      wait_cycles(64);
    check_tiles("saturated");
    for (int t = 0; t < 4; t++)
      expect_offer("two saturated entries", t, 97, 15);

    drain_queues({1}, {2});
    wait_cycles(QUIET + 100);
    check_tiles("entry 130 alone");
    for (int t = 0; t < 4; t++)
      expect_offer("entry 130 alone", t, 130, 15);

    drain_queues({2}, {3});
    wait_cycles(QUIET + 100);
    check_tiles("no entries");

    step("age table: a fresh entry ages at most once per sweep since its allocation");
    for (int n = 0; n < 8; n++)
      enqueue(0, 3, 1);
    wait_ports_idle();
    repeat (24) begin
      int unsigned value;
      bit          answered;
      ring_read(0, TILE_STATUS, value, answered);
      tile_word[0] = value;
      if (offer_valid(0)) begin
        int x     = offer_index(0);
        int bound = int'((cycle - entry_allocated[0][x]) / SWEEP) + 1;
        if (!entry_valid[0][x] || offer_age(0) > bound)
          fail($sformatf("tile 0 offers entry %0d at age %0d, %0d cycles after its allocation",
                         x, offer_age(0), cycle - entry_allocated[0][x]));
      end
    end
    drain_queues({3}, {2});
    wait_cycles(QUIET + 100);

    step("age table: with the sweep stopped, new entries are never offered");
    set_sweep(32'h0000_0000);
    for (int n = 0; n < 8; n++)
      enqueue(0, 3, 1);
    wait_ports_idle();
    wait_cycles(1200);
    check_tiles("sweep stopped", 0);
    for (int t = 0; t < 4; t++) begin
      if (offer_valid(t))
        fail($sformatf("tile %0d offers entry %0d while its sweep is stopped", t, offer_index(t)));
      if (tile_word[t][24:16] != 2)
        fail($sformatf("tile %0d shows %0d entries, expected 2", t, tile_word[t][24:16]));
    end

    step("age table: sweep restarted, the offered age only rises");
    for (int t = 0; t < 4; t++) begin
      ring_write(tile_hop(t), SWEEP_CONTROL, 1);
      age_before[t] = 0;
    end
    repeat (8) begin
      check_tiles("restarted", 0);
      for (int t = 0; t < 4; t++)
        if (offer_valid(t)) begin
          if (offer_index(t) != 150)
            fail($sformatf("tile %0d offers entry %0d, expected 150", t, offer_index(t)));
          if (offer_age(t) < age_before[t])
            fail($sformatf("tile %0d offered age fell from %0d to %0d", t, age_before[t], offer_age(t)));
          age_before[t] = offer_age(t);
        end
    end

    step("age table: ages advance once in 32 sweeps");
    set_sweep(32'h0000_0051);
    wait_cycles(2 * SWEEP + 100);
    read_tiles();
    time_before = status_time;
    for (int t = 0; t < 4; t++)
      age_before[t] = offer_age(t);
    while (cycle < time_before + 34 * SWEEP)
      wait_cycles(64);
    read_tiles();
    for (int t = 0; t < 4; t++)
      if (offer_age(t) - age_before[t] < 1 || offer_age(t) - age_before[t] > 2)
        fail($sformatf("tile %0d age went from %0d to %0d in 34 sweeps at an interval of 32",
                       t, age_before[t], offer_age(t)));

    step("age table: a long ring reset leaves the sweep running on its held control");
    drain_queues({3}, {2});
    set_sweep(32'h0000_0001);
    for (int n = 0; n < 8; n++)
      enqueue(0, 3, 1);
    wait_ports_idle();
    wait_cycles(3 * SWEEP);
    read_tiles();
    time_before = status_time;
    for (int t = 0; t < 4; t++)
      age_before[t] = offer_age(t);
    ring_reset_pulse(1000.0);
    repeat (70) @(posedge ring_clk);
    read_tiles();
    for (int t = 0; t < 4; t++) begin
      int low  = age_before[t] + sweeps_between(time_before, status_time, 0);
      int high = age_before[t] + sweeps_between(time_before, status_time, 1);
      if (low > 15)
        low = 15;
      if (high > 15)
        high = 15;
      if (offer_age(t) < low || offer_age(t) > high)
        fail($sformatf("tile %0d age went from %0d to %0d over %0d cycles across a ring reset, expected %0d to %0d",
                       t, age_before[t], offer_age(t), status_time - time_before, low, high));
    end

    // The ring reset turned eviction back on, at a threshold far below the
    // free blocks
    ring_write(HOP_TOP, CONTROL, 0);
    drain_queues({3}, {2});
    age_table_end();
  endtask

  // ==========================================================================
  // skip_marks: rejected short queues ahead of a long one
  // ==========================================================================

  localparam int SHORT_QUEUES   = 8;
  localparam int SHORT_OLD      = 80;
  localparam int SHORT_FIRST    = 200;
  localparam int LONG_QUEUE     = 210;
  localparam int LONG_BLOCKS    = 96;
  localparam int TRAFFIC_FIRST  = 211;
  localparam int TRAFFIC_QUEUES = 4;
  localparam int TRAFFIC_GAP    = 128;
  localparam int MARK_WALK      = 72;
  localparam int MARK_LEAD      = 64;

  // A walk takes at most two sweeps to its offer, a next-pointer round trip
  // of 8 cycles and 4 for the lane for each link word, and 64 for the
  // descriptor read and the skip command. Each short walk may follow one
  // walk started from a young block, and the long queue adds its walk and
  // copy reads, a slot sequence with its first burst, and 320 cycles for
  // CONTROL to reach the main domain.
  localparam int WALK_COST      = 2 * SWEEP + 12 * SHORT_OLD + 64;
  localparam int LONG_COST      = 2 * SWEEP + 12 * (MARK_WALK + 16) + 200 + 320;
  localparam int MARK_WINDOW    = 2 * SHORT_QUEUES * WALK_COST + LONG_COST;

  // Each short queue holds SHORT_OLD blocks at least two age steps old and
  // one young tail, 81 blocks, which the walk to X16 meets. Ageing once in
  // 2^15 sweeps then holds every block of the long queue younger than every
  // old short block, so the long queue is taken only once no old block is
  // offered. North appends a young block every TRAFFIC_GAP cycles, which
  // keeps an offer coming well inside the 1,024 cycles that clear every
  // mark, and holds an age lane for one cycle in four at most, which no walk
  // mark waits out. With eviction off, no old block may then be offered.
  task automatic test_skip_marks();
    longint start;
    longint next_traffic;
    longint taken = 0;
    int     first;
    int     traffic = 0;

    step("skip marks: eight short queues of old blocks, then a long queue and the short tails");
    age_table_start();
    configure_axi(10, 40, 80, 10);
    ring_write(HOP_TOP, AXI_BASE, 32'h1_2340);
    ring_write(HOP_TOP, REFILL_LEAD, MARK_LEAD);
    ring_write(HOP_TOP, WALK_DISTANCE, MARK_WALK);
    ring_write(HOP_TOP, EVICT_THRESHOLD, 1023);
    for (int q = 0; q < SHORT_QUEUES; q++)
      for (int n = 0; n < SHORT_OLD; n++)
        enqueue(0, SHORT_FIRST + q, 1);
    wait_enqueue_idle();
    wait_cycles(3 * SWEEP);
    set_sweep(32'h0000_00f1);
    wait_cycles(SWEEP + 50);
    for (int n = 0; n < LONG_BLOCKS; n++)
      enqueue(0, LONG_QUEUE, 1);
    for (int q = 0; q < SHORT_QUEUES; q++)
      enqueue(0, SHORT_FIRST + q, 1);
    wait_enqueue_idle();

    // Every tile must offer an old short block, or the case proves nothing
    read_tiles();
    for (int t = 0; t < 4; t++) begin
      int block = 4 * offer_index(t) + t;
      if (!offer_valid(t) || offer_age(t) < 2 || block < 1 || block > SHORT_QUEUES * SHORT_OLD)
        fail($sformatf("tile %0d offers valid %0d block %0d at age %0d, expected an old short block",
                       t, offer_valid(t), block, offer_age(t)));
    end
    numbering = 0;

    step($sformatf("skip marks: eviction on for %0d cycles beside north traffic", MARK_WINDOW));
    model.strict_eviction = 1;
    first = model.copy_queue.size();
    ring_write(HOP_TOP, CONTROL, 1);
    start        = cycle;
    next_traffic = cycle;
    while (cycle < start + MARK_WINDOW) begin
      if (cycle >= next_traffic) begin
        enqueue(0, TRAFFIC_FIRST + traffic % TRAFFIC_QUEUES, 1);
        traffic++;
        next_traffic = cycle + TRAFFIC_GAP;
      end
      if (taken == 0 && model.copy_queue.size() > first)
        taken = cycle;
      @(posedge clk);
    end
    ring_write(HOP_TOP, CONTROL, 0);
    model.strict_eviction = 0;
    if (taken == 0)
      fail($sformatf("long queue %0d not copied out %0d cycles after eviction was enabled",
                     LONG_QUEUE, MARK_WINDOW));
    else
      $display("long queue copied out %0d cycles after eviction was enabled", taken - start);
    for (int i = first; i < model.copy_queue.size(); i++)
      if (model.copy_queue[i] != LONG_QUEUE || model.copy_first_index[i] != model.walk())
        fail($sformatf("copy-out %0d took queue %0d from %0d blocks behind the head, expected %0d from %0d",
                       i, model.copy_queue[i], model.copy_first_index[i], LONG_QUEUE, model.walk()));

    // Every short queue has been walked and every old block marked. The
    // wait covers the copy of CONTROL, two sweeps and the status lag.
    step("skip marks: eviction off, no old short block offered");
    repeat (32) @(posedge ring_clk);
    wait_enqueue_idle();
    wait_cycles(2 * SWEEP + STATUS_LAG);
    read_tiles();
    for (int t = 0; t < 4; t++) begin
      int block = 4 * offer_index(t) + t;
      if (offer_valid(t) && (offer_age(t) >= 2 || (block >= 1 && block <= SHORT_QUEUES * SHORT_OLD)))
        fail($sformatf("tile %0d offers block %0d at age %0d after every short queue was walked",
                       t, block, offer_age(t)));
    end
    wait_segments(1, 800);

    step("skip marks: every queue dequeued, the long one through its refill");
    drain_all();
    wait_segments(0, 400);
    check_status(0, model.free_at_rest());
    set_sweep(32'h0000_0001);
    ring_write(HOP_TOP, CONTROL, 1);
  endtask
