// ============================================================================
// vqm_segment_table.sv : segment table, countdowns and segment SRAM
// ============================================================================

module vqm_segment_table (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic [10:0]  refill_lead,

  // dequeue lookup and issued dequeues
  input  logic [7:0]   lookup_queue,
  output logic         lookup_wait,
  input  logic         issue_valid,
  input  logic [7:0]   issue_queue,

  // presence check of a queue, shares the compare with the issue
  input  logic         check_request,
  input  logic [7:0]   check_queue,
  output logic         check_done,
  output logic         check_present,

  // changes of the engine's active segment, held while it is active; the
  // create word is held from the create until the next eviction's walk
  input  logic [5:0]   segment,
  input  logic         create,
  input  logic [7:0]   create_queue,
  input  logic [63:0]  create_word,
  input  logic         clear,

  // refill choice, free number and count
  output logic         due_valid,
  output logic         due_waiting,
  output logic [5:0]   due_segment,
  output logic         free_valid,
  output logic [5:0]   free_segment,
  output logic [6:0]   in_use,
  output logic [10:0]  held_blocks,

  // segment word of the active segment
  input  logic         word_request,
  output logic         word_valid,
  output logic [63:0]  word_data
);

  // Lowest set bit of eight, and of sixty-four in groups of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    casez (bits)
      8'b???????1: lowest_of_eight = 3'd0;
      8'b??????10: lowest_of_eight = 3'd1;
      8'b?????100: lowest_of_eight = 3'd2;
      8'b????1000: lowest_of_eight = 3'd3;
      8'b???10000: lowest_of_eight = 3'd4;
      8'b??100000: lowest_of_eight = 3'd5;
      8'b?1000000: lowest_of_eight = 3'd6;
      default:     lowest_of_eight = 3'd7;
    endcase
  endfunction

  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group        = lowest_of_eight(group_any);
    lowest_of_64 = {group, group_index[group]};
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [63:0]      valid;
  logic [63:0][7:0] queue;
  logic [63:0]      due;
  logic [63:0]      waiting;

  logic             issue_q;
  logic [7:0]       compare_queue;
  logic [63:0]      compare_match;
  logic [63:0]      lookup_match;
  logic [63:0]      target;
  logic [5:0]       match_number;
  logic             match_hit;
  logic [5:0]       match_segment;
  logic             match_issue;
  logic             match_check;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      compare_match[s] = valid[s] & (queue[s] == compare_queue);
      lookup_match[s]  = waiting[s] & (queue[s] == lookup_queue);
      target[s]        = (segment == 6'(s));
    end
  end

  assign lookup_wait = |lookup_match;

  // A queue has at most one segment, because a queue with one is never
  // accepted, so the match is encoded by ORs alone.
  always_comb begin
    match_number = 6'd0;
    for (int s = 0; s < 64; s++) begin
      match_number = match_number | ({6{compare_match[s]}} & 6'(s));
    end
  end

  // The queue of an issued dequeue, else that of a presence check, is
  // registered ahead of the 64 compares, so no select reaches them. Their
  // result is registered, and the countdown update follows through the
  // SRAM. The check queue arrives with its request, so a check counts only
  // from the second cycle of the request, when the compare register holds
  // that queue and not the previous check's.
  logic check_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q      <= 1'b0;
      check_loaded <= 1'b0;
      match_hit    <= 1'b0;
      match_issue  <= 1'b0;
      match_check  <= 1'b0;
    end else begin
      issue_q      <= issue_valid;
      check_loaded <= check_request & ~issue_valid;
      match_hit    <= |compare_match;
      match_issue  <= issue_q;
      match_check  <= check_request & check_loaded & ~match_check & ~check_done;
    end
  end

  always_ff @(posedge clk) begin
    compare_queue <= issue_valid ? issue_queue : check_queue;
    match_segment <= match_number;
  end

  // Presence check in a cycle without an issue
  always_ff @(posedge clk) begin
    if (rst) begin
      check_done    <= 1'b0;
      check_present <= 1'b0;
    end else begin
      check_done    <= match_check;
      check_present <= match_hit;
    end
  end

  // ==========================================================================
  // Countdown update
  // ==========================================================================

  // An issued dequeue of a queue with a segment reads the segment word,
  // decrements its countdown and writes it back, three and four cycles
  // after the decision. Decisions fall in phases 1 and 2, so the write-backs
  // take the write port in phases 0 and 1, and the word of a new segment is
  // written in the next cycle of phase 2 or 3 after its entry is created,
  // ahead of the first read for it. The refill's read of a word takes a cycle
  // without a countdown read. A countdown stops at 1, since a dequeue of the
  // block ahead of the segment waits there for the refill.
  logic [10:0] lead_floor;
  logic        update_read;
  logic        update_write;
  logic [5:0]  write_index;
  logic [63:0] read_data;
  logic [10:0] old_countdown;
  logic [10:0] new_countdown;
  logic        create_pending;
  logic        word_read;
  logic        sram_read;
  logic [5:0]  sram_read_index;
  logic        sram_write;
  logic [5:0]  sram_write_index;
  logic [63:0] sram_write_data;

  assign update_read     = match_issue & match_hit;
  assign word_read       = word_request & ~update_read & ~word_valid;
  assign sram_read       = update_read | word_read;
  assign sram_read_index = update_read ? match_segment : segment;

  assign old_countdown    = read_data[41:31];
  assign new_countdown    = (old_countdown == 11'd1) ? 11'd1 : old_countdown - 11'd1;
  assign sram_write       = update_write | (create_pending & (phase == 2'd2 | phase == 2'd3));
  assign sram_write_index = update_write ? write_index : segment;
  assign sram_write_data  = update_write ? {read_data[63:42], new_countdown, read_data[30:0]}
                                         : create_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_floor     <= 11'd1;
      update_write   <= 1'b0;
      word_valid     <= 1'b0;
      create_pending <= 1'b0;
    end else begin
      lead_floor   <= (refill_lead == 11'd0) ? 11'd1 : refill_lead;
      update_write <= update_read;
      word_valid   <= word_read;
      if (create) begin
        create_pending <= 1'b1;
      end else if (sram_write && !update_write) begin
        create_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_index <= match_segment;
  end

  // Entry bits follow the write-back a cycle later
  // The countdown leaves the SRAM late in the cycle, so the entry's due and
  // waiting bits are set from a registered copy. The next decision of the
  // queue is a loop later, so it still sees them.
  logic        update_late;
  logic [5:0]  late_index;
  logic [10:0] late_countdown;
  logic        late_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_late <= 1'b0;
    end else begin
      update_late <= update_write;
    end
  end

  always_ff @(posedge clk) begin
    late_index     <= write_index;
    late_countdown <= new_countdown;
    late_changed   <= (old_countdown != 11'd1);
  end

  assign word_data = read_data;

  // Entry control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      due     <= '0;
      waiting <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (create && target[s]) begin
          valid[s]   <= 1'b1;
          due[s]     <= (create_word[41:31] <= lead_floor);
          waiting[s] <= (create_word[41:31] == 11'd1);
        end else if (clear && target[s]) begin
          valid[s]   <= 1'b0;
          due[s]     <= 1'b0;
          waiting[s] <= 1'b0;
        end else if (update_late && late_index == 6'(s) && valid[s]) begin
          due[s]     <= (late_countdown <= lead_floor);
          waiting[s] <= (late_countdown == 11'd1);
        end
      end
    end
  end

  // Entry queues, read only while the entry is valid
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (create && target[s]) begin
        queue[s] <= create_queue;
      end
    end
  end

  // ==========================================================================
  // Blocks held for refills
  // ==========================================================================

  // A segment whose countdown c is at most 16 holds 17 - c blocks of the
  // free list, one more for each dequeue of its queue, which frees a block.
  // A request that waits at P then always finds the sixteen blocks of its
  // refill. The hold ends when the refill reads the segment word. The word
  // shows the countdown writes before its read, so a write-back of the
  // refilled segment that lands from the word's return on is not counted.
  function automatic logic [4:0] hold_of(input logic [10:0] countdown);
    hold_of = (countdown <= 11'd16) ? 5'(11'd17 - countdown) : 5'd0;
  endfunction

  logic       word_seen;
  logic       hold_step;
  logic       release_valid;
  logic [4:0] release_count;
  logic [4:0] create_hold;

  assign hold_step   = update_late
                     & late_changed
                     & (late_countdown <= 11'd16)
                     & valid[late_index]
                     & ~((late_index == segment) & (word_valid | word_seen));
  assign create_hold = create ? hold_of(create_word[41:31]) : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_seen     <= 1'b0;
      release_valid <= 1'b0;
      held_blocks   <= 11'd0;
    end else begin
      if (word_valid) begin
        word_seen <= 1'b1;
      end else if (clear) begin
        word_seen <= 1'b0;
      end
      release_valid <= word_valid;
      held_blocks   <= held_blocks
                     + {6'd0, create_hold}
                     + {10'd0, hold_step}
                     - (release_valid ? {6'd0, release_count} : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    release_count <= hold_of(read_data[41:31]);
  end

  // Segments in use
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= 7'd0;
    end else begin
      in_use <= in_use + {6'd0, create} - {6'd0, clear};
    end
  end

  // Lowest free segment number
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid   <= 1'b0;
      free_segment <= 6'd0;
    end else begin
      free_valid   <= ~&valid;
      free_segment <= lowest_of_64(~valid);
    end
  end

  // ==========================================================================
  // Refill choice
  // ==========================================================================

  // Due segments are served in rotating order of their numbers, starting
  // after the last one served. The numbers above it are decoded from its
  // upper and lower three bits, one gate level after two eight-way decodes.
  logic [5:0]  last_served;
  logic [63:0] above_last;
  logic [7:0]  upper_above;
  logic [7:0]  upper_equal;
  logic [7:0]  lower_above;
  logic [63:0] due_ahead;
  logic [63:0] due_at_head;
  logic [63:0] choice;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      upper_above[i] = (3'(i) > last_served[5:3]);
      upper_equal[i] = (3'(i) == last_served[5:3]);
      lower_above[i] = (3'(i) > last_served[2:0]);
    end
    for (int s = 0; s < 64; s++) begin
      above_last[s] = upper_above[s / 8] | (upper_equal[s / 8] & lower_above[s % 8]);
    end
  end

  // Segments whose head is at P go first, since a request may wait there.
  assign due_at_head = due & waiting;
  assign choice      = (|due_at_head) ? due_at_head : due;
  assign due_ahead   = choice & above_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 6'd63;
      due_valid   <= 1'b0;
      due_waiting <= 1'b0;
      due_segment <= 6'd0;
    end else begin
      if (clear) begin
        last_served <= segment;
      end
      due_valid   <= |due & ~clear;
      due_waiting <= |due_at_head & ~clear;
      due_segment <= (|due_ahead) ? lowest_of_64(due_ahead) : lowest_of_64(choice);
    end
  end

  // ==========================================================================
  // Segment SRAM
  // ==========================================================================

  vqm_segment_rf u_segment_rf (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (sram_read_index),
    .read_data     (read_data),
    .write_enable  (sram_write),
    .write_address (sram_write_index),
    .write_data    (sram_write_data)
  );

endmodule
