// ============================================================================
// engine_top_model.sv : behavioral top around the overflow engine
// ============================================================================

module engine_top_model (
  input  logic         clk,
  input  logic         rst,
  input  int           workload,
  input  int           grant_percent,
  input  logic [10:0]  reserve,
  input  logic [10:0]  refill_lead,
  input  logic [10:0]  walk_distance,
  output logic [1:0]   phase,
  output logic [10:0]  free_count,
  output int           checks_failed,
  output int           blocks_dequeued,
  output int           relinks,
  output int           refills,
  output int           waits,
  output int           queued_blocks,
  output int           probes,
  output int           walk_reads,
  output int           skip_clears,
  output int           refill_time_sum,
  output int           refill_time_max,
  output int           refill_span_sum,
  output bit           drained,

  input  logic [6:0]       segments_in_use,
  output logic [3:0]       cand_valid,
  output logic [3:0][7:0]  cand_index,
  output logic [3:0][3:0]  cand_age,
  input  logic [3:0]       age_valid,
  input  logic [3:0][1:0]  age_op,
  input  logic [3:0][7:0]  age_index,
  output logic [3:0]       age_grant,
  input  logic [3:0]       lnk_valid,
  input  logic [3:0]       lnk_write,
  input  logic [3:0][7:0]  lnk_index,
  input  logic [3:0][31:0] lnk_wdata,
  output logic [3:0]       lnk_grant,
  output logic [3:0]       lnk_rsp_valid,
  output logic [3:0][31:0] lnk_rsp_rdata,
  input  logic         desc_valid,
  input  logic [7:0]   desc_queue,
  output logic         desc_grant,
  output logic         desc_rsp_valid,
  output logic [9:0]   desc_rsp_head,
  output logic [9:0]   desc_rsp_tail,
  output logic         desc_rsp_nonempty,
  output logic [7:0]   deq_lookup_queue,
  input  logic         deq_lookup_wait,
  output logic         deq_issue_valid,
  output logic [7:0]   deq_issue_queue,
  input  logic         free_pop_valid,
  output logic         free_pop_grant,
  output logic [9:0]   free_pop_block,
  input  logic         free_push_valid,
  input  logic [9:0]   free_push_block,
  output logic         free_push_grant,
  input  logic [1:0]   borrow_request,
  input  logic         borrow_urgent,
  output logic [1:0]   borrow_start,
  input  logic         slot_write,
  input  logic [9:0]   slot_block,
  input  logic [127:0] slot_wdata,
  output logic         slot_rsp_valid,
  output logic [127:0] slot_rsp_rdata
);

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int BLOCKS = 1024;
  localparam int FREE   = 0;
  localparam int QUEUED = 1;
  localparam int HELD   = 2;
  localparam int COPIED = 3;

  typedef struct {
    int block;
    int beats;
    int order;
    bit dram;
  } element_t;

  typedef struct {
    longint      due;
    int          kind;
    int          bank;
    int          block;
    logic [31:0] word;
    int          queue;
    bit          emptied;
  } event_t;

  localparam int EVENT_LINK_WRITE  = 0;
  localparam int EVENT_LINK_READ   = 1;
  localparam int EVENT_LINK_REPLY  = 2;
  localparam int EVENT_LOOP_READ   = 3;
  localparam int EVENT_LOOP_HEAD   = 4;
  localparam int EVENT_FREE        = 5;
  localparam int EVENT_SLOT_REPLY  = 6;

  logic [31:0]  link_memory [BLOCKS];
  logic [31:0]  engine_shadow [BLOCKS];
  logic [127:0] data_memory [BLOCKS][8];
  int           state       [BLOCKS];
  bit           age_live    [BLOCKS];
  bit           age_skipped [BLOCKS];
  longint       age_time    [BLOCKS];

  int           count       [256];
  int           head_block  [256];
  int           head_count  [256];
  int           tail_block  [256];
  longint       loop_until  [256];
  int           sequence_in [256];
  int           loop_next   [256];
  int           loop_next_count [256];
  element_t     queue_list  [256][$];

  int           free_list   [$];
  event_t       events      [$];
  longint       now;

  // enqueue ports 0 and 1
  bit           port_has_block [2];
  int           port_block     [2];
  longint       port_busy      [2];
  bit           port_append    [2];
  longint       port_append_at [2];
  int           port_queue     [2];
  int           port_beats     [2];
  int           port_sequence  [2];

  // dequeue ports 2 and 3
  bit           request_valid  [2];
  int           request_queue  [2];

  // engine descriptor read
  bit           desc_pending;
  int           desc_reply_head;
  int           desc_reply_tail;
  bit           desc_reply_nonempty;
  bit [1:0]     borrow_before;

  // engine slot order
  bit           sequence_on;
  int           sequence_cycle;
  bit           sequence_write;
  int           sequence_block;

  // pending frees that a copy-out left for the engine
  int           copied_pending;
  longint       refill_started;
  longint       refill_first_write;
  longint       refill_last_write;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [127:0] pattern(input int queue, input int order, input int beat);
    pattern = {8'hc5, 8'(queue), 16'(order), 8'(beat), 32'(queue * 7919 + order * 104729 + beat),
               24'(order ^ 24'h5a5a5a), 32'(~(order * 31 + beat))};
  endfunction

  function automatic bit chance(input int percent);
    chance = ($urandom_range(99) < percent);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", now, message);
    checks_failed++;
  endfunction

  function automatic void schedule(input longint due, input int kind, input int bank, input int block,
                                   input logic [31:0] word, input int queue, input bit emptied);
    event_t e;
    e.due     = due;
    e.kind    = kind;
    e.bank    = bank;
    e.block   = block;
    e.word    = word;
    e.queue   = queue;
    e.emptied = emptied;
    events.push_back(e);
  endfunction

  function automatic int find_block(input int queue, input int block);
    find_block = -1;
    for (int i = 0; i < queue_list[queue].size(); i++) begin
      if (!queue_list[queue][i].dram && queue_list[queue][i].block == block) begin
        find_block = i;
      end
    end
  endfunction

  // The relink, checked at its launch against the reference list
  function automatic void engine_relink(input int block, input logic [31:0] word);
    int queue;
    int position;
    queue = int'(word[20:13]);
    begin
      position = find_block(queue, block);
      if (position < 0 || position + 17 >= queue_list[queue].size()) begin
        fail($sformatf("relink of block %0d, not a predecessor in queue %0d", block, queue));
        return;
      end
      if (position + 1 <= int'(refill_lead)) begin
        fail($sformatf("relink of queue %0d with the head %0d blocks from P", queue, position + 1));
      end
      for (int i = position + 1; i <= position + 16; i++) begin
        if (queue_list[queue][i].dram) begin
          fail("relink over blocks already copied");
        end
        if (state[queue_list[queue][i].block] != QUEUED) begin
          fail($sformatf("copied block %0d is not queued", queue_list[queue][i].block));
        end
        state[queue_list[queue][i].block] = COPIED;
        queue_list[queue][i].dram = 1'b1;
      end
      if (link_memory[block][9:0] != 10'(queue_list[queue][position + 1].block)) begin
        fail("relink of a block whose link word does not lead to the copied run");
      end
      copied_pending += 16;
      relinks++;
      if (workload == 5 && queue == 0) begin
        tail_relinks++;
        probes++;
      end
    end
  endfunction

  // The refill's link writes, checked at their launch. The links of Y1 to
  // Y16 are launched first and held in a shadow until link[P] is written.
  function automatic void engine_link_write(input int block, input logic [31:0] word);
    int queue;
    int position;
    queue = int'(word[20:13]);
    if (state[block] == HELD) begin
      engine_shadow[block] = word;
    end else begin
      position = find_block(queue, block);
      if (position < 0 || position + 1 >= queue_list[queue].size()
          || !queue_list[queue][position + 1].dram) begin
        fail($sformatf("engine link write to block %0d, neither refilled nor ahead of a segment (queue %0d position %0d size %0d next dram %0d)", block, queue, position, queue_list[queue].size(), (position >= 0 && position + 1 < queue_list[queue].size()) ? queue_list[queue][position + 1].dram : 0));
        return;
      end
      begin
        int y;
        y = int'(word[9:0]);
        if (int'(word[12:10]) + 1 != queue_list[queue][position + 1].beats) begin
          fail("refill link[P] carries a wrong beat count");
        end
        for (int i = position + 1; i <= position + 16; i++) begin
          if (state[y] != HELD) begin
            fail($sformatf("refilled block %0d was not taken by the engine", y));
          end
          state[y] = QUEUED;
          queue_list[queue][i].block = y;
          queue_list[queue][i].dram  = 1'b0;
          if (i < position + 16) begin
            if (int'(engine_shadow[y][12:10]) + 1 != queue_list[queue][i + 1].beats
                || int'(engine_shadow[y][20:13]) != queue || engine_shadow[y][21]) begin
              fail($sformatf("refill link word of block %0d is wrong", y));
            end
            y = int'(engine_shadow[y][9:0]);
          end else if (position + 17 < queue_list[queue].size()
                       && int'(engine_shadow[y][9:0]) != queue_list[queue][position + 17].block) begin
            fail("refill link of Y16 does not lead to the successor");
          end
        end
        refills++;
        if ($test$plusargs("trace")) $display("TRACE %0d refill of queue %0d took %0d cycles", now, queue, now - refill_started);
        refill_time_sum += int'(now - refill_started);
        refill_span_sum += int'(refill_last_write - refill_first_write);
        if (int'(now - refill_started) > refill_time_max) begin
          refill_time_max = int'(now - refill_started);
        end
        refill_started     = 0;
        refill_first_write = 0;
      end
    end
  endfunction

  // Age offers: the oldest live entry without a skip mark, per bank
  function automatic void refresh_offers();
    for (int b = 0; b < 4; b++) begin
      longint oldest;
      int     pick;
      oldest = now + 1;
      pick   = -1;
      for (int i = 0; i < 256; i++) begin
        int block;
        block = i * 4 + b;
        if (age_live[block] && !age_skipped[block] && age_time[block] < oldest) begin
          oldest = age_time[block];
          pick   = i;
        end
      end
      cand_valid[b] = (pick >= 0);
      cand_index[b] = (pick >= 0) ? 8'(pick) : 8'd0;
      cand_age[b]   = (pick >= 0) ? 4'((now - oldest) / 64 > 15 ? 15 : (now - oldest) / 64) : 4'd0;
    end
  endfunction

  function automatic void age_command(input int bank, input int op, input int index);
    int block;
    block = index * 4 + bank;
    case (op)
      0: begin
        age_live[block]    = 1'b1;
        age_skipped[block] = 1'b0;
        age_time[block]    = now;
      end
      1: begin
        age_live[block]    = 1'b0;
        age_skipped[block] = 1'b0;
      end
      2: begin
        age_skipped[block] = 1'b1;
      end
      default: begin
        for (int i = 0; i < BLOCKS; i++) begin
          age_skipped[i] = 1'b0;
        end
        if (bank == 0) begin
          skip_clears++;
          if (walk_counting && filled_at != 0 && now > filled_at) begin
            walk_counting = 1'b0;
          end
        end
      end
    endcase
    if (op != 3 && cand_valid[bank] && int'(cand_index[bank]) == index) begin
      cand_valid[bank] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Queues 0 to 3 are long and cold, 8 to 39 short. Evicted queues are
  // dequeued once the copies have been made, and everything is drained at
  // the end. Workloads 5 to 7 steer the queues into the engine's windows:
  // queue 0 one block short, so that the copy meets its tail at X16, and
  // one block longer once that was rejected (5), a head that overtakes a
  // slow walk while freed blocks return to the same queue (6), and a
  // dequeue in phase 2 under a relink offered with d = lead + 1 (7).
  // Workload 8 fills eight queues that stay a few blocks short of an
  // eviction, and counts the engine's link reads from the last fill to the
  // first clear of the skip marks after it. Workload 9 grows queue 0 by one
  // block every 300 cycles, so that each of its blocks is marked while the
  // queue is short or while it is the tail, and only a clear of the marks
  // lets the long queue be evicted. In both, a block's link word holds
  // queue 255 until it is written, so that a tail's tag is stale.
  // In workload 6 queues 0 and 5 hold nearly every block. While the walk
  // is held back, every dequeued block goes to the front of the free list,
  // so the next block of queue 0 reuses it at the tail and its new link
  // word, of the right tag, leads the walk past the tail it read.
  int     long_blocks;
  bit     draining;
  bit     streaming;
  int     stream_queue;
  int     forced    [256];
  bit     race_force;
  int     race_queue;
  bit     tail_armed;
  int     tail_rejects;
  int     tail_relinks;
  longint throttle_until;
  longint filled_at;
  longint next_growth;
  bit     walk_counting;

  function automatic void choose_transfer(input int port);
    int queue;
    if (workload == 3 && sequence_in[0] < 400) begin
      queue = 0;
    end else if (workload == 8) begin
      queue = -1;
      for (int q = 8; q < 16; q++) begin
        if (queue < 0 && sequence_in[q] < int'(walk_distance) + 8 && chance(50)) begin
          queue = q;
        end
      end
    end else if (workload == 9) begin
      queue = -1;
      if (port == 0 && now >= next_growth && sequence_in[0] < int'(walk_distance) + 40) begin
        queue       = 0;
        next_growth = now + 300;
      end
    end else if (workload == 5) begin
      queue = (sequence_in[0] < int'(walk_distance) + ((tail_rejects != 0) ? 17 : 16)) ? 0
            : (!draining && chance(30)) ? 8 + int'($urandom_range(31)) : -1;
    end else if (workload == 6) begin
      queue = draining ? -1 : (port == 0 || sequence_in[0] < 700 || now < throttle_until) ? 0 : 5;
    end else if (sequence_in[port] < long_blocks) begin
      queue = port;
    end else if (sequence_in[port + 2] < long_blocks) begin
      queue = port + 2;
    end else if (!draining && chance(30)) begin
      queue = 8 + int'($urandom_range(31));
    end else begin
      queue = -1;
    end
    port_queue[port] = queue;
    port_beats[port] = 1 + int'($urandom_range(7));
  endfunction

  function automatic void choose_request(input int port);
    int queue;
    queue = -1;
    for (int q = 0; q < 256; q++) begin
      if (forced[q] > 0 && queue < 0 && (workload != 7 || chance(10))) begin
        queue = q;
      end
    end
    if (race_force && port == 0) begin
      queue = race_queue;
    end else if (queue >= 0) begin
    end else if (draining) begin
      for (int q = 0; q < 256; q++) begin
        if (count[q] != 0 && queue < 0 && chance(50)) begin
          queue = q;
        end
      end
    end else if (streaming) begin
      queue = stream_queue;
    end else if (relinks != 0 && workload < 5 && chance(20)) begin
      queue = int'($urandom_range(3));
    end else if (workload != 6 && workload < 8 && chance(5)) begin
      queue = 8 + int'($urandom_range(31));
    end
    if (queue >= 0 && count[queue] != 0) begin
      request_valid[port] = 1'b1;
      request_queue[port] = queue;
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  bit [3:0] link_used;
  bit [3:0] age_used;
  bit       count_used;
  bit       pop_used;
  bit       push_used;
  bit       head_sram_used;

  always @(negedge clk) begin
    if (rst) begin
      now             = 0;
      phase           = 2'd0;
      events.delete();
      free_list.delete();
      for (int i = 0; i < BLOCKS; i++) begin
        free_list.push_back(i);
        state[i]       = FREE;
        age_live[i]    = 1'b0;
        age_skipped[i] = 1'b0;
        age_time[i]    = 0;
      end
      for (int q = 0; q < 256; q++) begin
        count[q]       = 0;
        loop_until[q]  = 0;
        sequence_in[q] = 0;
        queue_list[q].delete();
      end
      for (int p = 0; p < 2; p++) begin
        port_has_block[p] = 1'b0;
        port_busy[p]      = 0;
        port_append[p]    = 1'b0;
        request_valid[p]  = 1'b0;
        port_queue[p]     = -1;
      end
      relinks          = 0;
      refills          = 0;
      refill_time_sum  = 0;
      refill_time_max  = 0;
      refill_span_sum  = 0;
      for (int q = 0; q < 256; q++) begin
        forced[q] = 0;
      end
      race_force       = 1'b0;
      race_queue       = 0;
      throttle_until   = 0;
      sequence_on      = 1'b0;
      desc_pending     = 1'b0;
      borrow_before    = 2'd0;
      tail_armed       = 1'b0;
      tail_rejects     = 0;
      tail_relinks     = 0;
      filled_at        = 0;
      next_growth      = 0;
      walk_counting    = 1'b1;
      walk_reads       = 0;
      skip_clears      = 0;
      if (workload >= 8) begin
        for (int i = 0; i < BLOCKS; i++) begin
          link_memory[i] = {10'd0, 1'b0, 8'd255, 3'd0, 10'd0};
        end
      end
      copied_pending   = 0;
      refill_started   = 0;
      refill_first_write = 0;
      refill_last_write  = 0;
      draining         = 1'b0;
      streaming        = 1'b0;
      stream_queue     = 0;
      long_blocks      = (workload == 4) ? 120 : 60;
      cand_valid       = 4'd0;
      cand_index       = '0;
      cand_age         = '0;
      age_grant        = 4'd0;
      lnk_grant        = 4'd0;
      lnk_rsp_valid    = 4'd0;
      lnk_rsp_rdata    = '0;
      desc_grant        = 1'b0;
      desc_rsp_valid    = 1'b0;
      desc_rsp_head     = 10'd0;
      desc_rsp_tail     = 10'd0;
      desc_rsp_nonempty = 1'b0;
      deq_lookup_queue = 8'd0;
      deq_issue_valid  = 1'b0;
      deq_issue_queue  = 8'd0;
      free_pop_grant   = 1'b0;
      free_pop_block   = 10'd0;
      free_push_grant  = 1'b0;
      borrow_start     = 2'd0;
      slot_rsp_valid   = 1'b0;
      slot_rsp_rdata   = '0;
      free_count       = 11'(BLOCKS);
    end else begin

      // ----------------------------------------------------------------------
      // Cycle start: phase, scheduled events, defaults
      // ----------------------------------------------------------------------
      phase           = 2'(now);
      desc_rsp_valid    = desc_pending;
      desc_rsp_head     = desc_pending ? 10'(desc_reply_head) : 10'bx;
      desc_rsp_tail     = desc_pending ? 10'(desc_reply_tail) : 10'bx;
      desc_rsp_nonempty = desc_pending ? desc_reply_nonempty : 1'bx;
      desc_pending      = 1'b0;
      lnk_rsp_valid   = 4'd0;
      slot_rsp_valid  = 1'b0;
      age_grant       = 4'd0;
      lnk_grant       = 4'd0;
      desc_grant      = 1'b0;
      free_pop_grant  = 1'b0;
      free_push_grant = 1'b0;
      borrow_start    = 2'd0;
      deq_issue_valid = 1'b0;
      link_used       = 4'd0;
      age_used        = 4'd0;
      count_used      = 1'b0;
      pop_used        = 1'b0;
      push_used       = 1'b0;
      head_sram_used  = 1'b0;

      for (int i = 0; i < events.size(); i++) begin
        if (events[i].due == now) begin
          event_t e;
          e = events[i];
          case (e.kind)
            EVENT_LINK_WRITE: begin
              link_memory[e.block] = e.word;
            end
            EVENT_LINK_READ: begin
              schedule(now + 3, EVENT_LINK_REPLY, e.bank, e.block, link_memory[e.block], -1, 1'b0);
            end
            EVENT_LINK_REPLY: begin
              lnk_rsp_valid[e.bank] = 1'b1;
              lnk_rsp_rdata[e.bank] = e.word;
            end
            EVENT_LOOP_READ: begin
              loop_next[e.queue]       = int'(link_memory[e.block][9:0]);
              loop_next_count[e.queue] = int'(link_memory[e.block][12:10]);
              if (!e.emptied && link_memory[e.block][21]) begin
                fail($sformatf("the loop of queue %0d read a segment link at block %0d", e.queue, e.block));
              end
            end
            EVENT_LOOP_HEAD: begin
              if (!e.emptied) begin
                head_block[e.queue] = loop_next[e.queue];
                head_count[e.queue] = loop_next_count[e.queue];
              end
            end
            EVENT_SLOT_REPLY: begin
              slot_rsp_valid = 1'b1;
              slot_rsp_rdata = data_memory[e.block][e.bank];
            end
            default: begin
            end
          endcase
        end
      end
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].due <= now && events[i].kind != EVENT_FREE) begin
          events.delete(i);
        end
      end

      if (now % 32 == 0) begin
        refresh_offers();
      end

      // ----------------------------------------------------------------------
      // Workload phases
      // ----------------------------------------------------------------------
      if (workload == 3) begin
        streaming    = (now > 3000 && now < 9000);
        stream_queue = 0;
      end
      if (now > 60000 || (workload < 5 && relinks >= 4 && refills >= relinks && now > 20000)) begin
        draining = 1'b1;
      end

      // ----------------------------------------------------------------------
      // Enqueue ports: management cycles phase 3 (port 0) and 0 (port 1)
      // ----------------------------------------------------------------------
      for (int p = 0; p < 2; p++) begin
        if (phase == ((p == 0) ? 2'd3 : 2'd0)) begin
          if (port_append[p] && now >= port_append_at[p]) begin
            int q;
            int n;
            element_t e;
            q = port_queue[p];
            n = port_block[p];
            count_used = 1'b1;
            if (count[q] == 0) begin
              head_block[q] = n;
              head_count[q] = port_beats[p] - 1;
            end else begin
              link_used[tail_block[q] % 4] = 1'b1;
              schedule(now + 3, EVENT_LINK_WRITE, tail_block[q] % 4, tail_block[q],
                       {10'd0, 1'b0, 8'(q), 3'(port_beats[p] - 1), 10'(n)}, q, 1'b0);
            end
            tail_block[q] = n;
            count[q]++;
            age_used[n % 4] = 1'b1;
            age_command(n % 4, 0, n / 4);
            e.block    = n;
            e.beats    = port_beats[p];
            e.order = port_sequence[p];
            e.dram     = 1'b0;
            queue_list[q].push_back(e);
            port_append[p]    = 1'b0;
            port_has_block[p] = 1'b0;
            port_queue[p]     = -1;
          end
          if (!port_has_block[p] && free_list.size() > int'(reserve) && !pop_used) begin
            pop_used          = 1'b1;
            port_block[p]     = free_list.pop_front();
            port_has_block[p] = 1'b1;
            if (state[port_block[p]] != FREE) begin
              fail($sformatf("block %0d popped twice", port_block[p]));
            end
            state[port_block[p]] = QUEUED;
          end
          if (port_has_block[p] && !port_append[p] && port_queue[p] < 0) begin
            choose_transfer(p);
          end
        end
      end

      // ----------------------------------------------------------------------
      // Dequeue ports: management cycles phase 2 (port 2) and 1 (port 3)
      // ----------------------------------------------------------------------
      for (int p = 0; p < 2; p++) begin
        if (phase == ((p == 0) ? 2'd2 : 2'd1)) begin
          if (!request_valid[p] || (race_force && p == 0 && request_queue[p] != race_queue)) begin
            request_valid[p] = 1'b0;
            choose_request(p);
          end
          if (request_valid[p]) begin
            int q;
            head_sram_used = 1'b1;
            q = request_queue[p];
            deq_lookup_queue = 8'(q);
            #0.05;
            if (deq_lookup_wait) begin
              waits++;
              if (queue_list[q].size() < 2 || !queue_list[q][1].dram) begin
                fail($sformatf("dequeue of queue %0d told to wait with its head not at P", q));
              end
            end
            count_used = 1'b1;
            if (count[q] == 0) begin
              request_valid[p] = 1'b0;
            end else if (loop_until[q] <= now && !deq_lookup_wait) begin
              int h;
              element_t e;
              h = head_block[q];
              e = queue_list[q].pop_front();
              if ($test$plusargs("trace")) $display("TRACE %0d dequeue queue %0d block %0d expected %0d dram %0d", now, q, h, e.block, e.dram);
              if (e.dram || e.block != h || e.beats != head_count[q] + 1) begin
                fail($sformatf("queue %0d dequeued block %0d (%0d beats), expected %0d (%0d beats)",
                               q, h, head_count[q] + 1, e.block, e.beats));
              end
              for (int k = 0; k < e.beats; k++) begin
                if (data_memory[h][k] != pattern(q, e.order, k)) begin
                  fail($sformatf("queue %0d block %0d beat %0d data differs", q, h, k));
                end
              end
              count[q]--;
              deq_issue_valid = 1'b1;
              deq_issue_queue = 8'(q);
              link_used[h % 4] = 1'b1;
              schedule(now + 3, EVENT_LOOP_READ, h % 4, h, 32'd0, q, count[q] == 0);
              schedule(now + 7, EVENT_LOOP_HEAD, h % 4, h, 32'd0, q, count[q] == 0);
              schedule(now + 8, EVENT_FREE, h % 4, h, 32'd0, q, 1'b0);
              loop_until[q]    = now + 8;
              request_valid[p] = 1'b0;
              if (forced[q] > 0) begin
                forced[q]--;
              end
              if (race_force && p == 0 && q == race_queue) begin
                race_force = 1'b0;
              end
              blocks_dequeued++;
            end
          end
        end
      end

      // Frees of dequeued blocks, in the port's management cycle after edge 8
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].kind == EVENT_FREE && events[i].due <= now && !push_used
            && !age_used[events[i].bank]) begin
          push_used = 1'b1;
          age_used[events[i].bank] = 1'b1;
          age_command(events[i].bank, 1, events[i].block / 4);
          state[events[i].block] = FREE;
          if (workload == 6 && now < throttle_until) begin
            free_list.push_front(events[i].block);
          end else begin
            free_list.push_back(events[i].block);
          end
          events.delete(i);
        end
      end

      // ----------------------------------------------------------------------
      // Engine requests in the resources left free
      // ----------------------------------------------------------------------
      #0.05;

      for (int b = 0; b < 4; b++) begin
        bit hold;
        hold = 1'b0;
        if (workload == 7 && lnk_valid[b] && lnk_write[b] && lnk_wdata[b][21]) begin
          int q;
          int position;
          q        = int'(lnk_wdata[b][20:13]);
          position = find_block(q, int'(lnk_index[b]) * 4 + b);
          if (race_force && q == race_queue) begin
            hold = 1'b1;
          end else if (position + 1 == int'(refill_lead) + 1) begin
            hold       = 1'b1;
            race_force = 1'b1;
            race_queue = q;
            probes++;
          end
        end
        if (lnk_valid[b] && !link_used[b] && !hold
            && chance((now < throttle_until && !lnk_write[b]) ? 0 : grant_percent)) begin
          lnk_grant[b] = 1'b1;
          if ($test$plusargs("trace")) $display("TRACE %0d link %s bank %0d block %0d data %h", now, lnk_write[b] ? "write" : "read", b, int'(lnk_index[b]) * 4 + b, lnk_wdata[b]);
          if (lnk_write[b]) begin
            if (lnk_wdata[b][21]) begin
              if (!(phase == 2'd3 || phase == 2'd0)) begin
                fail("relink launched outside phases 3 and 0");
              end
              engine_relink(int'(lnk_index[b]) * 4 + b, lnk_wdata[b]);
            end else begin
              engine_link_write(int'(lnk_index[b]) * 4 + b, lnk_wdata[b]);
            end
            schedule(now + 3, EVENT_LINK_WRITE, b, int'(lnk_index[b]) * 4 + b, lnk_wdata[b], -1, 1'b0);
          end else begin
            schedule(now + 3, EVENT_LINK_READ, b, int'(lnk_index[b]) * 4 + b, 32'd0, -1, 1'b0);
            if (walk_counting && filled_at != 0) begin
              walk_reads++;
            end
          end
        end
        if (age_valid[b] && !age_used[b] && chance(grant_percent)) begin
          int block;
          age_grant[b] = 1'b1;
          block = int'(age_index[b]) * 4 + b;
          if ($test$plusargs("trace")) $display("TRACE %0d age op %0d block %0d state %0d", now, age_op[b], block, state[block]);
          if (age_op[b] == 2'd0 && state[block] != HELD) begin
            fail($sformatf("engine allocates block %0d that it does not hold", block));
          end
          if (age_op[b] == 2'd1 && state[block] != COPIED) begin
            fail($sformatf("engine frees the age entry of block %0d that was not copied", block));
          end
          if (age_op[b] == 2'd2 && tail_armed && find_block(0, block) >= 0) begin
            tail_armed = 1'b0;
            tail_rejects++;
            probes++;
          end
          age_command(b, int'(age_op[b]), int'(age_index[b]));
        end
      end

      // The descriptor read is granted in a cycle in which no port reads
      // the head or tail SRAM, and never while a loop of the queue runs.
      if (desc_valid && !count_used && !head_sram_used
          && loop_until[desc_queue] <= now + 1 && chance(grant_percent)) begin
        int q;
        q = int'(desc_queue);
        desc_grant          = 1'b1;
        desc_pending        = 1'b1;
        desc_reply_head     = head_block[q];
        desc_reply_tail     = tail_block[q];
        desc_reply_nonempty = (count[q] != 0);
        if (workload == 5 && q == 0 && count[0] == int'(walk_distance) + 16) begin
          tail_armed = 1'b1;
        end
        if (workload == 6 && q == 0 && forced[0] == 0
            && now > throttle_until + 1000 && free_list.size() <= int'(reserve) + 8) begin
          forced[0]      = 30;
          throttle_until = now + 1200;
          probes++;
        end
        if (workload == 7 && q < 4) begin
          forced[q] = int'(walk_distance) - int'(refill_lead) - 1;
        end
      end

      if (free_pop_valid && !pop_used && free_list.size() != 0 && chance(grant_percent)) begin
        free_pop_grant = 1'b1;
        if (refill_started == 0) begin
          refill_started = now;
        end
        free_pop_block = 10'(free_list.pop_front());
        if (state[free_pop_block] != FREE) begin
          fail($sformatf("engine popped block %0d that is not free", free_pop_block));
        end
        state[free_pop_block] = HELD;
      end

      if (free_push_valid && !push_used && chance(grant_percent)) begin
        free_push_grant = 1'b1;
        if (state[free_push_block] != COPIED) begin
          fail($sformatf("engine freed block %0d that was not copied", free_push_block));
        end
        state[free_push_block] = FREE;
        free_list.push_back(int'(free_push_block));
        copied_pending--;
      end

      // ----------------------------------------------------------------------
      // Bank-0 slots of the enqueue ports: phase 0 (port 0) and 3 (port 1)
      // ----------------------------------------------------------------------
      for (int p = 0; p < 2; p++) begin
        if (phase == ((p == 0) ? 2'd0 : 2'd3) && now >= port_busy[p]) begin
          bit wants;
          wants = port_has_block[p] && !port_append[p] && port_queue[p] >= 0;
          if (borrow_before[p] && borrow_request[p] && !sequence_on && (borrow_urgent || !wants)) begin
            borrow_start[p] = 1'b1;
            if ($test$plusargs("trace") && slot_write) $display("TRACE %0d write sequence %0d block %0d", now, now - refill_started, slot_block);
            if (slot_write) begin
              if (refill_first_write == 0) begin
                refill_first_write = now;
              end
              refill_last_write = now;
            end
            sequence_on     = 1'b1;
            sequence_cycle  = 0;
            sequence_write  = slot_write;
            sequence_block  = int'(slot_block);
            port_busy[p]    = now + 8;
            if (slot_write && state[slot_block] != HELD) begin
              fail($sformatf("engine writes block %0d that it does not hold", slot_block));
            end
          end else if (wants) begin
            port_sequence[p] = sequence_in[port_queue[p]];
            sequence_in[port_queue[p]]++;
            for (int k = 0; k < port_beats[p]; k++) begin
              data_memory[port_block[p]][k] = pattern(port_queue[p], port_sequence[p], k);
            end
            port_busy[p]      = now + 8;
            port_append[p]    = 1'b1;
            port_append_at[p] = now + 8;
          end
        end
      end

      if (sequence_on) begin
        if (slot_write != sequence_write || int'(slot_block) != sequence_block) begin
          fail("slot block or direction changed inside a order");
        end
        if (sequence_write) begin
          data_memory[sequence_block][sequence_cycle] = slot_wdata;
        end else begin
          schedule(now + 5, EVENT_SLOT_REPLY, sequence_cycle, sequence_block, 32'd0, -1, 1'b0);
        end
        sequence_cycle++;
        if (sequence_cycle == 8) begin
          sequence_on = 1'b0;
        end
      end

      // ----------------------------------------------------------------------
      // Status
      // ----------------------------------------------------------------------
      free_count    = 11'(free_list.size());
      queued_blocks = 0;
      for (int q = 0; q < 256; q++) begin
        queued_blocks += count[q];
      end
      if (workload == 8 && filled_at == 0 && queued_blocks >= 8 * (int'(walk_distance) + 8)) begin
        filled_at = now;
      end
      if ($test$plusargs("trace") && now % 10000 == 0) begin
        $display("TRACE %0d free %0d copied %0d queued %0d segments %0d draining %0d", now, free_list.size(), copied_pending, queued_blocks, segments_in_use, draining);
      end
      borrow_before = borrow_request;
      drained = draining && queued_blocks == 0 && segments_in_use == 7'd0
              && copied_pending == 0
              && free_list.size() + int'(port_has_block[0]) + int'(port_has_block[1]) == BLOCKS;
      now++;
    end
  end

  initial begin
    checks_failed   = 0;
    blocks_dequeued = 0;
    relinks         = 0;
    refills         = 0;
    waits           = 0;
    probes          = 0;
    refill_time_sum = 0;
    refill_time_max = 0;
    refill_span_sum = 0;
  end

endmodule
