// ============================================================================
// vqm_enqueue_port.sv : skid buffer, block prefetch, beat writes, append
// ============================================================================

module vqm_enqueue_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         open,

  // Port pins
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [7:0]   enq_queue,
  input  logic [127:0] enq_data,
  input  logic         enq_last,

  // Block prefetch
  input  logic [10:0]  free_count,
  input  logic [10:0]  free_next,
  input  logic [10:0]  reserve,
  input  logic         other_waiting,
  output logic         waiting,
  output logic         pop_valid,
  input  logic         pop_grant,
  input  logic [9:0]   pop_block,

  // Beat writes
  output logic         write_valid,
  output logic [10:0]  write_addr,
  output logic [127:0] write_data,

  // Append
  output logic         next_candidate,
  output logic [9:0]   next_block,
  output logic [2:0]   next_count,
  output logic         lookahead_buffered,
  output logic         lookahead_chance,
  output logic         lookahead_end,
  output logic         lookahead_possible,
  output logic [7:0]   lookahead_queue,
  input  logic         append_ready,
  input  logic         append_commit,
  input  logic         tail_drained,
  input  logic         head_room,

  // Engine slot sequences
  input  logic         borrow_request,
  input  logic         borrow_urgent,
  input  logic         other_busy,
  output logic         borrow_start,
  output logic         borrow_active,
  output logic [2:0]   borrow_beat,
  output logic         borrow_busy
);

  localparam logic [1:0] MANAGEMENT_PHASE = 2'((3 + PORT) % 4);
  localparam logic [1:0] PRE_SLOT_PHASE   = 2'((3 + 4 - PORT) % 4);
  localparam int         DEPTH            = 8;

  // Phase decodes a cycle ahead
  // The phase counter fans out over the whole top, so each port keeps its
  // own registered copies of the decodes it needs.
  logic [1:0] owned_bank;
  logic       management;
  logic       pre_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      owned_bank <= 2'(PORT);
      management <= (MANAGEMENT_PHASE == 2'd0);
      pre_slot   <= (PRE_SLOT_PHASE == 2'd0);
    end else begin
      owned_bank <= phase + 2'd1 + 2'(PORT);
      management <= (phase + 2'd1 == MANAGEMENT_PHASE);
      pre_slot   <= (phase + 2'd1 == PRE_SLOT_PHASE);
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [127:0] entry_data  [DEPTH];
  logic [7:0]   entry_queue [DEPTH];
  logic [9:0]   entry_block [DEPTH];
  logic [2:0]   entry_beat  [DEPTH];
  logic         entry_end   [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   used;

  // Incoming transfer
  logic       accept;
  logic [2:0] in_beat;
  logic [7:0] in_queue;
  logic [9:0] in_block;
  logic       in_first;
  logic       in_end;
  logic [7:0] beat_queue;
  logic [9:0] beat_block;

  // Block held for the next transfer
  logic       held_valid;
  logic [9:0] held_block;

  assign accept     = enq_valid & enq_ready;
  assign in_first   = (in_beat == 3'd0);
  assign in_end     = enq_last | (in_beat == 3'd7);
  assign beat_queue = in_first ? enq_queue : in_queue;
  assign beat_block = in_first ? held_block : in_block;

  // The entry at the write pointer is free whenever ready is high, so it is
  // loaded from the pins without waiting for valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_beat[i] <= '0;
        entry_end[i]  <= 1'b0;
      end
    end else if (enq_ready) begin
      entry_beat[write_pointer] <= in_beat;
      entry_end[write_pointer]  <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_ready) begin
      entry_data[write_pointer]  <= enq_data;
      entry_queue[write_pointer] <= beat_queue;
      entry_block[write_pointer] <= beat_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
    end else if (accept) begin
      in_beat <= in_end ? 3'd0 : in_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      in_queue <= enq_queue;
      in_block <= held_block;
    end
  end

  // ==========================================================================
  // Block prefetch
  // ==========================================================================

  assign pop_valid = management & ~held_valid & (free_count > reserve);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (pop_valid && pop_grant) begin
      held_valid <= 1'b1;
    end else if (accept && in_first) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid && pop_grant) begin
      held_block <= pop_block;
    end
  end

  // ==========================================================================
  // Beat writes
  // ==========================================================================

  logic [127:0] head_data;
  logic [7:0]   head_queue;
  logic [9:0]   head_block;
  logic [2:0]   head_beat;
  logic         head_end;
  logic         writing;

  assign head_queue = entry_queue[read_pointer];
  assign head_block = entry_block[read_pointer];
  assign head_beat  = entry_beat[read_pointer];
  assign head_end   = entry_end[read_pointer];

  // Beat k waits for the port's slot of bank k mod 4. A block's last beat
  // waits while the block before it is still to be appended, except in the
  // management cycle that appends it.
  logic slot_ready;
  logic end_allowed;
  logic held_append;
  logic append_pending;
  logic append_ending;

  assign slot_ready  = (used != 4'd0) & ~borrow_active & (owned_bank == head_beat[1:0]);
  assign end_allowed = ~append_pending | (management & append_ready);
  assign writing     = slot_ready & (~head_end | end_allowed);

  // Head beat data register
  // The head entry's data is held in its own register, loaded from the entry
  // or the pins that the read pointer will point at, so the bank lanes start
  // from a flip-flop instead of the entry mux.
  logic [2:0]   read_pointer_plus;
  logic [127:0] stay_data;
  logic [127:0] advance_data;
  logic [127:0] head_data_next;

  assign read_pointer_plus = read_pointer + 3'd1;
  assign stay_data         = (enq_ready && write_pointer == read_pointer) ? enq_data : head_data;
  assign advance_data      = (enq_ready && write_pointer == read_pointer_plus) ? enq_data
                                                                               : entry_data[read_pointer_plus];
  assign head_data_next    = writing ? advance_data : stay_data;

  always_ff @(posedge clk) begin
    head_data <= head_data_next;
  end

  assign write_valid = writing;
  assign write_addr  = {head_block, head_beat[2]};
  assign write_data  = head_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (writing) begin
        read_pointer <= read_pointer + 3'd1;
      end
      used <= used + 4'(accept ? 1 : 0) - 4'(writing ? 1 : 0);
    end
  end

  // ==========================================================================
  // Write schedule
  // ==========================================================================

  // The cycle in which the newest entry will be written is tracked, so that
  // no beat is taken whose block could then commit more than eight cycles
  // after it. A head entry that misses its slot waits one frame, and so
  // does every entry behind it.
  logic [4:0] tail_wait;
  logic       missed;
  logic       drained;
  logic [4:0] tail_after;
  logic [4:0] entry_base;
  logic [4:0] entry_wait;
  logic [4:0] tail_wait_next;

  assign missed     = (used != 4'd0) & (owned_bank == head_beat[1:0]) & ~writing;
  assign drained    = (used == 4'(writing ? 1 : 0));
  assign tail_after = tail_wait - 5'd1 + (missed ? 5'd4 : 5'd0);
  assign entry_base = drained ? 5'd0 : tail_after + 5'd1;
  assign entry_wait = entry_base + 5'(2'(in_beat[1:0] - owned_bank - 2'd1 - entry_base[1:0]));

  assign tail_wait_next = accept ? entry_wait : tail_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_wait <= '0;
    end else begin
      tail_wait <= tail_wait_next;
    end
  end

  // The same for a beat taken in the next cycle, which waits for its slot
  // and then for the management cycle that appends it. In the south port a
  // block of one or two beats can find the block before it still waiting,
  // which costs it one frame more.
  // The pins arrive late in the cycle, so this is worked out for each
  // outcome of the current beat (none, a middle beat, an end beat) and the
  // beat at the pins picks one at the end.
  localparam int OUTCOMES = 3;

  // Every block holds a tail buffer entry from its last beat until the
  // entry is drained, and each port keeps to two of the four entries, so
  // that its append always finds one and commits in the cycle counted
  // here. A beat is taken only while one entry is left for it and the
  // queue manager reports room in the head buffer.
  logic [1:0] tail_entries;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_entries <= '0;
    end else begin
      tail_entries <= tail_entries + 2'((accept && in_end) ? 1 : 0) - 2'(tail_drained ? 1 : 0);
    end
  end

  logic [OUTCOMES-1:0]      case_accept;
  logic [OUTCOMES-1:0]      case_end;
  logic [OUTCOMES-1:0][3:0] case_used;
  logic [OUTCOMES-1:0][4:0] case_tail_wait;
  logic [OUTCOMES-1:0][1:0] case_beat;
  logic [OUTCOMES-1:0]      case_drained;
  logic [OUTCOMES-1:0][4:0] case_base;
  logic [OUTCOMES-1:0][4:0] case_wait;
  logic [OUTCOMES-1:0][2:0] case_commit;
  logic [OUTCOMES-1:0]      case_room;
  logic [OUTCOMES-1:0]      case_in_time;
  logic [4:0]               base;
  logic [1:0]               beat;
  logic [1:0]               outcome;

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      case_accept[c]    = (c != 0);
      case_end[c]       = (c == 2);
      case_used[c]      = used + 4'(case_accept[c] ? 1 : 0) - 4'(writing ? 1 : 0);
      case_tail_wait[c] = case_accept[c] ? entry_wait : tail_after;
      case_beat[c]      = case_accept[c] ? (case_end[c] ? 2'd0 : in_beat[1:0] + 2'd1) : in_beat[1:0];
      case_drained[c]   = (case_used[c] == 4'd0) | ((case_used[c] == 4'd1) & (case_tail_wait[c] == 5'd0));
      case_base[c]      = case_drained[c] ? 5'd0 : case_tail_wait[c];
      base              = case_base[c];
      beat              = case_beat[c];
      case_wait[c]      = base + 5'(2'(beat - owned_bank - 2'd2 - base[1:0]));
      case_commit[c]    = 3'(2'(MANAGEMENT_PHASE + 2'(PORT) - beat))
                        + ((PORT == 1 && beat[1] == 1'b0) ? 3'd4 : 3'd0);
      case_room[c]      = head_room & ((3'(tail_entries) - 3'(tail_drained ? 1 : 0) + 3'(case_end[c] ? 1 : 0)) <= 3'd1);
      case_in_time[c]   = ((case_wait[c] + 5'(case_commit[c])) <= 5'd7) & case_room[c];
    end
  end

  assign outcome = accept ? (in_end ? 2'd2 : 2'd1) : 2'd0;

  // ==========================================================================
  // Append
  // ==========================================================================

  // A block whose last beat is written in the management cycle commits in
  // that cycle. The data write reaches its SRAM three cycles later, before
  // any read that a later decision can launch.
  logic [7:0] held_queue;
  logic [9:0] held_number;
  logic [2:0] held_count;
  logic       keep_ending;

  logic       held_append_next;
  logic [9:0] held_number_next;
  logic [2:0] held_count_next;

  assign append_ending    = slot_ready & head_end & end_allowed;
  assign append_pending   = held_append;
  assign keep_ending      = append_ending & ~(append_commit & ~held_append);
  assign held_append_next = (held_append & ~append_commit) | keep_ending;
  assign held_number_next = keep_ending ? head_block : held_number;
  assign held_count_next  = keep_ending ? head_beat : held_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_append <= 1'b0;
    end else begin
      held_append <= held_append_next;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_ending) begin
      held_queue  <= head_queue;
      held_number <= head_block;
      held_count  <= head_beat;
    end
  end

  // ==========================================================================
  // Engine slot sequences
  // ==========================================================================

  logic                     start_next;
  logic [3:0]               ends_held;
  logic [3:0]               ends_next;
  logic [OUTCOMES-1:0]      case_first;
  logic [OUTCOMES-1:0][3:0] case_ends;
  logic [OUTCOMES-1:0]      case_start;

  assign ends_next   = ends_held + 4'((accept && in_end) ? 1 : 0) - 4'((writing && head_end) ? 1 : 0);
  assign borrow_busy = borrow_active & (borrow_beat != 3'd7);

  // The valid bit and tail reads of an append are set up a cycle ahead,
  // before its last beat has been written, and only when an append is held
  // or a block's last beat is in the buffer or at the pins. A beat taken
  // into an empty buffer in that cycle belongs to the transfer already under
  // way, because a first beat is never written in the management cycle.
  // A last beat at the pins can append in the next cycle only if it is
  // written there, so it calls for a read only when the buffer drains and
  // its bank owns that cycle's slot. That chance is known from flip-flops.
  assign lookahead_buffered = held_append | (ends_held != 4'd0);
  assign lookahead_chance   = enq_ready & drained & (in_beat[1:0] == owned_bank + 2'd1);
  assign lookahead_end      = accept & in_end & lookahead_chance;
  assign lookahead_possible = held_append | (ends_held != 4'd0) | enq_ready;
  assign lookahead_queue    = held_append ? held_queue : ((used != 4'd0) ? head_queue : in_queue);

  // A sequence starts at the bank-0 slot. An urgent one goes ahead of the
  // next transfer, and may also fall inside a block whose source pauses,
  // but it waits for any complete block held, so that the block keeps its
  // commit time. Any other sequence waits until the port holds no beat.
  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      case_first[c] = case_accept[c] ? case_end[c] : in_first;
      case_ends[c]  = ends_held + 4'(case_end[c] ? 1 : 0) - 4'((writing && head_end) ? 1 : 0);
      case_start[c] = pre_slot
                    & open
                    & borrow_request
                    & ~borrow_busy
                    & ~other_busy
                    & (case_ends[c] == 4'd0)
                    & (borrow_urgent | ((case_used[c] == 4'd0) & case_first[c]));
    end
  end

  assign start_next = case_start[outcome];

  always_ff @(posedge clk) begin
    if (rst) begin
      borrow_start  <= 1'b0;
      borrow_active <= 1'b0;
      borrow_beat   <= '0;
      ends_held     <= '0;
    end else begin
      ends_held     <= ends_next;
      borrow_start  <= start_next;
      borrow_active <= start_next | borrow_busy;
      borrow_beat   <= start_next ? 3'd0 : borrow_beat + 3'd1;
    end
  end

  // ==========================================================================
  // Append request, a cycle ahead
  // ==========================================================================

  // The block, beat count and candidate flag of an append are given for the
  // next cycle, so that the queue manager registers the owner's, and the
  // link write data, the age command and the lane selects that they drive to
  // the tiles start from flip-flops. The head entry of the next cycle is the
  // one after this cycle's write, or the beat at the pins when the buffer
  // drains. Only the candidate flag needs the pins, which pick one of its
  // outcomes at the end.
  logic [2:0]               read_pointer_next;
  logic [9:0]               head_block_next;
  logic [2:0]               head_beat_next;
  logic                     head_end_kept;
  logic                     head_slot_next;
  logic [OUTCOMES-1:0]      case_candidate;

  assign read_pointer_next = writing ? read_pointer_plus : read_pointer;
  assign head_block_next   = drained ? beat_block : entry_block[read_pointer_next];
  assign head_beat_next    = drained ? in_beat : entry_beat[read_pointer_next];
  assign head_end_kept     = ~drained & entry_end[read_pointer_next];
  assign head_slot_next    = (phase + 2'd1 + 2'(PORT) == head_beat_next[1:0]);

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      case_candidate[c] = held_append_next
                        | ((case_used[c] != 4'd0)
                           & ~(case_start[c] | borrow_busy)
                           & head_slot_next
                           & (head_end_kept | (drained & case_end[c])));
    end
  end

  assign next_candidate = case_candidate[outcome];
  assign next_block     = held_append_next ? held_number_next : head_block_next;
  assign next_count     = held_append_next ? held_count_next : head_beat_next;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // A transfer starts only while the port can take the next block for the
  // one after it, counting the block the other port still has to take. The
  // last block above the reserve goes to one port a cycle, in turn, so the
  // two ports never both start on it. No transfer starts while an urgent
  // sequence waits for either port, so that a source streaming short blocks
  // cannot keep a complete block in the buffer at every bank-0 slot.
  logic                urgent_waiting;
  logic                held_valid_next;
  logic                last_turn;
  logic                room_alone;
  logic                room_shared;
  logic                block_room;
  logic [OUTCOMES-1:0] case_held;
  logic [OUTCOMES-1:0] case_ready;

  // The turn follows phase parity, registered a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      last_turn <= (PORT == 1);
    end else begin
      last_turn <= (phase[0] == 1'(PORT));
    end
  end

  assign urgent_waiting  = borrow_request & borrow_urgent & ~other_busy;
  assign held_valid_next = (pop_valid & pop_grant) | (held_valid & ~(accept & in_first));
  assign waiting         = ~held_valid_next;
  assign room_alone      = {1'b0, free_next} > ({1'b0, reserve} + 12'(last_turn ? 0 : 1));
  assign room_shared     = {1'b0, free_next} > ({1'b0, reserve} + 12'(last_turn ? 1 : 2));
  assign block_room      = other_waiting ? room_shared : room_alone;

  always_comb begin
    for (int c = 0; c < OUTCOMES; c++) begin
      case_held[c]  = (pop_valid & pop_grant) | (held_valid & ~(case_accept[c] & in_first));
      case_ready[c] = open
                    & ~(case_start[c] | borrow_busy | (case_first[c] & urgent_waiting))
                    & (case_used[c] < 4'(DEPTH))
                    & (~case_first[c] | (case_held[c] & block_room))
                    & case_in_time[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= case_ready[outcome];
    end
  end

endmodule
