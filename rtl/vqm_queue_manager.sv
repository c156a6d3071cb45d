// ============================================================================
// vqm_queue_manager.sv : valid bits, descriptors, loop table and commits
// ============================================================================

module vqm_queue_manager (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            phase,

  // Enqueue ports, index 0 north and 1 south
  input  logic [1:0]            next_candidate,
  input  logic [1:0][9:0]       next_block,
  input  logic [1:0][2:0]       next_count,
  input  logic [1:0]            lookahead_buffered,
  input  logic [1:0]            lookahead_chance,
  input  logic [1:0]            lookahead_end,
  input  logic [1:0]            lookahead_possible,
  input  logic [1:0][7:0]       lookahead_queue,
  output logic                  append_ready,
  output logic [1:0]            append_commit,
  output logic [1:0]            tail_drained,
  output logic                  head_room,

  // Dequeue ports, index 0 north and 1 south
  input  logic [1:0]            head_read,
  input  logic [1:0]            head_read_slot,
  input  logic [1:0]            head_read_held,
  input  logic [1:0][7:0]       head_read_queue,
  input  logic [1:0]            decide,
  input  logic [1:0][7:0]       decide_queue,
  input  logic [1:0]            credit,
  input  logic [1:0]            free_valid,
  input  logic [1:0][9:0]       free_block,
  output logic                  issue,
  output logic                  empty,
  output logic [9:0]            head_block,
  output logic [2:0]            head_count,

  // Owner's link request and age command
  output logic                  own_lnk_select,
  output logic                  own_lnk_valid,
  output logic                  own_lnk_write,
  output logic [1:0]            own_lnk_bank,
  output logic [7:0]            own_lnk_index,
  output logic [31:0]           own_lnk_wdata,
  output logic                  own_age_select,
  output logic                  own_age_valid,
  output logic [1:0]            own_age_op,
  output logic [1:0]            own_age_bank,
  output logic [7:0]            own_age_index,

  // Link words at the edge-5 registers
  input  logic [3:0][31:0]      lnk_rsp_rdata,

  // Overflow engine
  output logic [7:0]            deq_lookup_queue,
  input  logic                  deq_lookup_wait,
  output logic                  deq_issue_valid,
  output logic [7:0]            deq_issue_queue,
  input  logic                  desc_valid,
  input  logic [7:0]            desc_queue,
  output logic                  desc_grant,
  output logic                  desc_rsp_valid,
  output logic [9:0]            desc_rsp_head,
  output logic [9:0]            desc_rsp_tail,
  output logic                  desc_rsp_nonempty
);

  localparam logic [1:0] AGE_ALLOCATE = 2'd0;
  localparam logic [1:0] AGE_FREE     = 2'd1;

  // ==========================================================================
  // Owners by phase
  // ==========================================================================

  // Phase 0 belongs to south enqueue, 1 to south dequeue, 2 to north dequeue
  // and 3 to north enqueue.
  logic enq_cycle;
  logic deq_cycle;
  logic enq_owner;
  logic deq_owner;
  logic deq_other;

  // Both decodes are registered a cycle ahead, from the phase of the cycle
  // before, so the owner selects do not wait on the phase counter's fanout.
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_cycle <= 1'b1;
      enq_owner <= 1'b1;
    end else begin
      enq_cycle <= phase[1];
      enq_owner <= phase[0];
    end
  end

  assign deq_cycle = ~enq_cycle;
  assign deq_owner = ~enq_owner;
  assign deq_other = enq_owner;

  logic [7:0] append_q;
  logic [9:0] append_n;
  logic [2:0] append_c;
  logic       append_candidate;
  logic       appending;
  logic [7:0] decide_q;
  logic       deciding;

  // The queue of an append is the one its reads were set up for in the
  // cycle before, so it is taken from a register instead of the port's
  // entry mux, and so are its block, count and candidate flag, from the
  // next owner's values. Whether the port appends is decided without the
  // append's own readiness, which joins at the commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      append_candidate <= 1'b0;
    end else begin
      append_candidate <= next_candidate[phase[0]];
    end
  end

  always_ff @(posedge clk) begin
    append_q <= lookahead_queue[phase[0]];
    append_n <= next_block[phase[0]];
    append_c <= next_count[phase[0]];
  end

  assign appending = enq_cycle & append_candidate;
  assign decide_q  = decide_queue[deq_owner];
  assign deciding  = deq_cycle & decide[deq_owner];

  localparam int LOOPS = 4;

  logic [LOOPS-1:0]      loop_valid;
  logic [LOOPS-1:0][2:0] loop_timer;
  logic [LOOPS-1:0][7:0] loop_queue;

  // ==========================================================================
  // Descriptor reads
  // ==========================================================================

  // Reads are set up a cycle ahead of the owner's management cycle. The
  // dequeue ports read both SRAMs, the enqueue ports the tail SRAM alone.
  logic [12:0] head_word;
  logic [9:0]  tail_word;
  logic [3:0]  head_free_entries;
  logic [2:0]  tail_free_entries;
  logic        head_buffer_empty;
  logic        tail_buffer_empty;
  logic        port_tail_read;
  logic        port_head_select;
  logic        port_head_late;
  logic        port_tail_select;
  logic        port_tail_enable;
  logic        port_tail_late;
  logic        port_read_slot;
  logic [7:0]  port_read_queue;
  logic        port_read_held;
  logic [1:0]  deq_read;
  logic [1:0]  deq_slot;
  logic [1:0]  deq_sure;
  logic [1:0]  deq_late;
  logic [1:0]  loop_ahead;
  logic [1:0]  lookahead_valid;
  logic [1:0]  enq_read;
  logic [1:0]  enq_slot;

  // A waiting request whose queue's loop is still running at its decision
  // reads neither SRAM: that decision can only wait or answer empty, and
  // the tail SRAM has no cycle to spare under short blocks.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      loop_ahead[d] = 1'b0;
      for (int i = 0; i < LOOPS; i++) begin
        if (loop_valid[i] && loop_timer[i] <= 3'd5 && loop_queue[i] == decide_queue[d]) begin
          loop_ahead[d] = 1'b1;
        end
      end
      deq_read[d] = head_read[d] & ~(head_read_held[d] & loop_ahead[d]);
      deq_slot[d] = head_read_slot[d] & ~(head_read_held[d] & loop_ahead[d]);
      deq_sure[d] = head_read_held[d] & ~loop_ahead[d];
      deq_late[d] = head_read[d] & ~head_read_held[d];
    end
  end

  // Each enqueue port keeps to two tail buffer entries, so its append
  // always finds one and always reads. A read that only a last beat at the
  // pins calls for is kept apart from the rest, so that the pins enter at
  // the store's last selects.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      lookahead_valid[e] = lookahead_buffered[e] | lookahead_end[e];
      enq_read[e]        = lookahead_valid[e];
      enq_slot[e]        = lookahead_buffered[e] | lookahead_chance[e];
    end
  end

  // The SRAM address follows the reads that are known from flip-flops: a
  // dequeue port's waiting request, or an enqueue port's held append,
  // buffered last beat or chance of a last beat at the pins, whose pins
  // then qualify only the enable. A request at a dequeue port's pins is a
  // late read, which enters at the store's last selects and takes its cycle
  // from the drain. The slot, in which a late read is possible, keeps the
  // engine's read out of that cycle.
  always_comb begin
    case (phase)
      2'd0: begin
        port_tail_read   = deq_read[1];
        port_head_select = deq_sure[1];
        port_head_late   = deq_late[1];
        port_tail_select = deq_sure[1];
        port_tail_enable = deq_sure[1];
        port_tail_late   = deq_late[1];
        port_read_slot   = deq_slot[1];
        port_read_queue  = head_read_queue[1];
      end
      2'd1: begin
        port_tail_read   = deq_read[0];
        port_head_select = deq_sure[0];
        port_head_late   = deq_late[0];
        port_tail_select = deq_sure[0];
        port_tail_enable = deq_sure[0];
        port_tail_late   = deq_late[0];
        port_read_slot   = deq_slot[0];
        port_read_queue  = head_read_queue[0];
      end
      2'd2: begin
        port_tail_read   = enq_read[0];
        port_head_select = 1'b0;
        port_head_late   = 1'b0;
        port_tail_select = enq_slot[0];
        port_tail_enable = enq_read[0];
        port_tail_late   = 1'b0;
        port_read_slot   = lookahead_possible[0];
        port_read_queue  = lookahead_queue[0];
      end
      default: begin
        port_tail_read   = enq_read[1];
        port_head_select = 1'b0;
        port_head_late   = 1'b0;
        port_tail_select = enq_slot[1];
        port_tail_enable = enq_read[1];
        port_tail_late   = 1'b0;
        port_read_slot   = lookahead_possible[1];
        port_read_queue  = lookahead_queue[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_read_held <= 1'b0;
    end else begin
      port_read_held <= port_tail_read;
    end
  end

  // ==========================================================================
  // Head and tail stores
  // ==========================================================================

  logic        head_sram_select;
  logic        tail_sram_select;
  logic [7:0]  head_sram_queue;
  logic [7:0]  tail_sram_queue;
  logic        commit;
  logic        append_head_push;
  logic        loop_push;
  logic [7:0]  loop_push_queue;
  logic [12:0] loop_push_word;
  logic        tail_drain;

  assign head_sram_select = port_head_select | desc_grant;
  assign tail_sram_select = port_tail_select | desc_grant;
  assign head_sram_queue  = desc_grant ? desc_queue : port_read_queue;
  assign tail_sram_queue = desc_grant ? desc_queue : port_read_queue;

  vqm_descriptor_store #(
    .WIDTH   (13),
    .ENTRIES (8)
  ) u_head (
    .clk           (clk),
    .rst           (rst),
    .read_select   (head_sram_select),
    .read_enable   (head_sram_select),
    .read_late     (port_head_late),
    .read_queue    (head_sram_queue),
    .read_word     (head_word),
    .push_a_valid  (append_head_push),
    .push_a_queue  (append_q),
    .push_a_word   ({append_c, append_n}),
    .push_b_valid  (loop_push),
    .push_b_queue  (loop_push_queue),
    .push_b_word   (loop_push_word),
    .free_entries  (head_free_entries),
    .buffer_empty  (head_buffer_empty),
    .drained       ()
  );

  vqm_descriptor_store #(
    .WIDTH   (10),
    .ENTRIES (4)
  ) u_tail (
    .clk           (clk),
    .rst           (rst),
    .read_select   (tail_sram_select),
    .read_enable   (port_tail_enable | desc_grant),
    .read_late     (port_tail_late),
    .read_queue    (tail_sram_queue),
    .read_word     (tail_word),
    .push_a_valid  (commit),
    .push_a_queue  (append_q),
    .push_a_word   (append_n),
    .push_b_valid  (1'b0),
    .push_b_queue  (8'd0),
    .push_b_word   (10'd0),
    .free_entries  (tail_free_entries),
    .buffer_empty  (tail_buffer_empty),
    .drained       (tail_drain)
  );

  // Tail buffer entries by enqueue port
  // The port of each entry is kept beside the buffer, oldest first, and
  // each drain is reported to its port a cycle later.
  logic [3:0] tail_owner;
  logic [1:0] tail_oldest;
  logic [1:0] tail_place;

  assign tail_place = tail_oldest + 2'(3'd4 - tail_free_entries);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_oldest  <= '0;
      tail_drained <= '0;
    end else begin
      tail_oldest  <= tail_oldest + 2'(tail_drain ? 1 : 0);
      tail_drained <= {tail_drain & tail_owner[tail_oldest], tail_drain & ~tail_owner[tail_oldest]};
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      tail_owner[tail_place] <= enq_owner;
    end
  end

  assign head_block = head_word[9:0];
  assign head_count = head_word[12:10];

  // ==========================================================================
  // Queue valid bits
  // ==========================================================================

  logic [255:0] queue_valid;
  logic         valid_write;
  logic [7:0]   valid_write_queue;
  logic         valid_write_value;
  logic         decide_valid;
  logic         lookahead_bit;
  logic         last_block;
  logic [1:0]   port_valid_bit;
  logic         decide_forward;

  // A write to the valid bits is registered and lands in the array a cycle
  // later, so the issue decision does not also drive the decode of 256
  // enables in its own cycle. Every read compares its queue with the
  // registered write and takes that write's value on a match, so each read
  // returns what the array would hold had the write landed at once.
  logic       last_write_valid;
  logic [7:0] last_write_queue;
  logic       last_write_value;

  // Each dequeue port's bit is read before the owner's is picked
  assign port_valid_bit[0] = queue_valid[decide_queue[0]];
  assign port_valid_bit[1] = queue_valid[decide_queue[1]];
  assign decide_forward    = last_write_valid & (last_write_queue == decide_q);
  assign decide_valid      = decide_forward ? last_write_value : port_valid_bit[deq_owner];
  assign lookahead_bit     = queue_valid[lookahead_queue[phase[0]]];
  assign last_block        = (head_word[9:0] == tail_word);

  assign valid_write       = enq_cycle ? append_head_push : (issue & last_block);
  assign valid_write_queue = enq_cycle ? append_q : decide_q;
  assign valid_write_value = enq_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= valid_write;
    end
  end

  always_ff @(posedge clk) begin
    last_write_queue <= valid_write_queue;
    last_write_value <= valid_write_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (last_write_valid) begin
      queue_valid[last_write_queue] <= last_write_value;
    end
  end

  // The appended queue's bit is read a cycle early, straight from the
  // flip-flops, so the append need not wait for the wide read. The two
  // writes that the early read cannot see, the one landing in that cycle
  // and the one made in it, are forwarded from their registers, the later
  // one first.
  logic       lookahead_held;
  logic       prev_write_valid;
  logic [7:0] prev_write_queue;
  logic       prev_write_value;
  logic       append_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookahead_held   <= 1'b0;
      prev_write_valid <= 1'b0;
    end else begin
      lookahead_held   <= lookahead_bit;
      prev_write_valid <= last_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    prev_write_queue <= last_write_queue;
    prev_write_value <= last_write_value;
  end

  assign append_valid = (last_write_valid && last_write_queue == append_q) ? last_write_value
                      : (prev_write_valid && prev_write_queue == append_q) ? prev_write_value
                                                                          : lookahead_held;

  // ==========================================================================
  // Append
  // ==========================================================================

  // Appending to an empty queue needs two free head buffer entries, its
  // own and one for a loop update in the same cycle. The buffer drains in
  // phases 2 and 3, so the loop updates, which cannot wait, still always
  // find an entry. Every append needs its tail word read and a free tail
  // buffer entry.
  assign append_ready     = port_read_held
                          & (tail_free_entries != 3'd0)
                          & (append_valid | (head_free_entries >= 4'd2));
  assign commit           = appending & append_ready;
  assign append_head_push = commit & ~append_valid;
  assign append_commit    = {commit & enq_owner, commit & ~enq_owner};

  // Head buffer room for new blocks
  // The enqueue ports take beats only while the head buffer holds at most
  // three entries, counting this cycle's pushes. Loop updates alone never
  // raise it past that level between appends, and each port has at most
  // two blocks open, so an append to an empty queue always finds its two
  // entries, even while both dequeue ports start a loop every frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_room <= 1'b1;
    end else begin
      head_room <= (5'(4'd8 - head_free_entries) + 5'(loop_push ? 1 : 0) + 5'(appending ? 1 : 0)) <= 5'd3;
    end
  end

  // ==========================================================================
  // Loop table
  // ==========================================================================

  // Entry 2d + s is slot s of dequeue port d. A port's issues are at least
  // four cycles apart and a loop lasts seven, so each port takes its two
  // slots in turn and a slot is always free again when its turn comes.
  logic [LOOPS-1:0][1:0] loop_bank;
  logic [LOOPS-1:0]      loop_keep;
  logic [LOOPS-1:0][9:0] loop_next;
  logic [LOOPS-1:0][2:0] loop_next_count;
  logic [LOOPS-1:0]      loop_match;
  logic [LOOPS-1:0]      loop_start;
  logic [31:0]           loop_word [LOOPS];
  logic [1:0]            loop_turn;

  logic [LOOPS-1:0] north_loop_match;
  logic [LOOPS-1:0] south_loop_match;

  always_comb begin
    for (int i = 0; i < LOOPS; i++) begin
      north_loop_match[i] = loop_valid[i] & (loop_queue[i] == decide_queue[0]);
      south_loop_match[i] = loop_valid[i] & (loop_queue[i] == decide_queue[1]);
      loop_match[i]       = deq_owner ? south_loop_match[i] : north_loop_match[i];
      loop_word[i]        = lnk_rsp_rdata[loop_bank[i]];
      loop_start[i]       = issue & (deq_owner == 1'(i / 2)) & (loop_turn[i / 2] == 1'(i % 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_turn  <= '0;
      loop_valid <= '0;
      loop_timer <= '0;
      loop_keep  <= '0;
    end else begin
      if (issue) begin
        loop_turn[deq_owner] <= ~loop_turn[deq_owner];
      end
      for (int i = 0; i < LOOPS; i++) begin
        if (loop_start[i]) begin
          loop_valid[i] <= 1'b1;
          loop_timer[i] <= 3'd1;
          loop_keep[i]  <= ~last_block;
        end else if (loop_valid[i]) begin
          loop_timer[i] <= loop_timer[i] + 3'd1;
          if (loop_timer[i] == 3'd6) begin
            loop_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOPS; i++) begin
      if (loop_start[i]) begin
        loop_queue[i] <= decide_q;
        loop_bank[i]  <= head_word[1:0];
      end
      if (loop_valid[i] && loop_timer[i] == 3'd5) begin
        loop_next[i]       <= loop_word[i][9:0];
        loop_next_count[i] <= loop_word[i][12:10];
      end
    end
  end

  // The north port's updates fall in phase 0 and the south port's in phase
  // 3, each at most one a cycle
  always_comb begin
    loop_push       = 1'b0;
    loop_push_queue = '0;
    loop_push_word  = '0;
    for (int i = 0; i < LOOPS; i++) begin
      if (loop_valid[i] && loop_timer[i] == 3'd6 && loop_keep[i]) begin
        loop_push       = 1'b1;
        loop_push_queue = loop_queue[i];
        loop_push_word  = {loop_next_count[i], loop_next[i]};
      end
    end
  end

  // ==========================================================================
  // Dequeue decision
  // ==========================================================================

  logic       loop_busy;
  logic       other_loop;
  logic       same_queue;
  logic       yield;
  logic [1:0] turn_owed;

  assign loop_busy  = |loop_match;
  assign other_loop = deq_owner ? (loop_match[0] | loop_match[1]) : (loop_match[2] | loop_match[3]);
  assign same_queue = (decide_queue[0] == decide_queue[1]);

  // A waiting request is owed the next turn when the loop that holds it
  // belongs to the other port, which then took the queue's last block.
  // Each decision of the request takes this again from the loop table, so
  // issues of other queues in between cannot lose it.
  assign yield = turn_owed[deq_other] & same_queue;

  assign issue = deciding
               & credit[deq_owner]
               & decide_valid
               & ~loop_busy
               & ~deq_lookup_wait
               & ~yield;
  assign empty = deciding & credit[deq_owner] & ~decide_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_owed <= '0;
    end else if (deciding) begin
      turn_owed[deq_owner] <= other_loop & ~empty;
    end
  end

  assign deq_lookup_queue = decide_q;
  assign deq_issue_valid  = issue;
  assign deq_issue_queue  = decide_q;

  // ==========================================================================
  // Owner's link request and age command
  // ==========================================================================

  // Bank and index come from the descriptor SRAM outputs, late in the cycle,
  // and the valid from flip-flops, so the engine's grant waits for nothing.
  logic [9:0] freed_block;

  assign freed_block = free_block[deq_owner];

  // The lanes are switched between owner and engine by the owner's intent,
  // which comes from flip-flops, and the commit only qualifies the valid.
  assign own_lnk_select = enq_cycle ? (appending & append_valid) : deciding;
  assign own_age_select = enq_cycle ? appending : free_valid[deq_owner];

  always_comb begin
    if (enq_cycle) begin
      own_lnk_valid = commit & append_valid;
      own_lnk_write = 1'b1;
      own_lnk_bank  = tail_word[1:0];
      own_lnk_index = tail_word[9:2];
      own_lnk_wdata = {10'd0, 1'b0, append_q, append_c, append_n};
      own_age_valid = commit;
      own_age_op    = AGE_ALLOCATE;
      own_age_bank  = append_n[1:0];
      own_age_index = append_n[9:2];
    end else begin
      own_lnk_valid = deciding;
      own_lnk_write = 1'b0;
      own_lnk_bank  = head_word[1:0];
      own_lnk_index = head_word[9:2];
      own_lnk_wdata = '0;
      own_age_valid = free_valid[deq_owner];
      own_age_op    = AGE_FREE;
      own_age_bank  = freed_block[1:0];
      own_age_index = freed_block[9:2];
    end
  end

  // ==========================================================================
  // Engine descriptor reads
  // ==========================================================================

  // Granted only between two cycles without a port read and with both
  // buffers empty, so no valid bit changes at the grant and the words agree,
  // and never while a loop of the queue could still change its head.
  logic desc_loop_conflict;

  always_comb begin
    desc_loop_conflict = 1'b0;
    for (int i = 0; i < LOOPS; i++) begin
      if (loop_valid[i] && loop_queue[i] == desc_queue) begin
        desc_loop_conflict = 1'b1;
      end
    end
  end

  // In an enqueue port's lookahead cycle the grant also waits while the
  // port could read at all, because its read depends on the pins.
  logic port_read_possible;

  assign port_read_possible = port_read_slot;

  assign desc_grant = desc_valid
                    & ~port_read_possible
                    & ~port_read_held
                    & head_buffer_empty
                    & tail_buffer_empty
                    & ~desc_loop_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_rsp_valid    <= 1'b0;
      desc_rsp_nonempty <= 1'b0;
    end else begin
      desc_rsp_valid    <= desc_grant;
      desc_rsp_nonempty <= (last_write_valid && last_write_queue == desc_queue) ? last_write_value
                                                                               : queue_valid[desc_queue];
    end
  end

  assign desc_rsp_head = head_word[9:0];
  assign desc_rsp_tail = tail_word;

endmodule
