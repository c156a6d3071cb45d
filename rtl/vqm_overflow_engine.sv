// ============================================================================
// vqm_overflow_engine.sv : eviction, copy-out, relink and refill control
// ============================================================================

module vqm_overflow_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,

  // configuration copies and status
  input  logic [10:0]  cfg_evict_threshold,
  input  logic [10:0]  cfg_reserve,
  input  logic [10:0]  cfg_walk_distance,
  input  logic [10:0]  cfg_refill_lead,
  input  logic [21:0]  cfg_axi_base,
  input  logic         cfg_evict_enable,
  input  logic [10:0]  free_count,
  output logic [6:0]   segments_in_use,
  output logic [10:0]  refill_held,
  output logic [15:0]  axi_error_count,

  // candidate offers
  input  logic [3:0]       cand_valid,
  input  logic [3:0][7:0]  cand_index,
  input  logic [3:0][3:0]  cand_age,

  // age commands
  output logic [3:0]       age_valid,
  output logic [3:0][1:0]  age_op,
  output logic [3:0][7:0]  age_index,
  input  logic [3:0]       age_grant,

  // link requests
  output logic [3:0]       lnk_valid,
  output logic [3:0]       lnk_write,
  output logic [3:0][7:0]  lnk_index,
  output logic [3:0][31:0] lnk_wdata,
  input  logic [3:0]       lnk_grant,
  input  logic [3:0]       lnk_rsp_valid,
  input  logic [3:0][31:0] lnk_rsp_rdata,

  // descriptor read: head word, tail word and valid bit of one queue
  output logic         desc_valid,
  output logic [7:0]   desc_queue,
  input  logic         desc_grant,
  input  logic         desc_rsp_valid,
  input  logic [9:0]   desc_rsp_head,
  input  logic [9:0]   desc_rsp_tail,
  input  logic         desc_rsp_nonempty,

  // dequeue decisions
  input  logic [7:0]   deq_lookup_queue,
  output logic         deq_lookup_wait,
  input  logic         deq_issue_valid,
  input  logic [7:0]   deq_issue_queue,

  // free list
  output logic         free_pop_valid,
  input  logic         free_pop_grant,
  input  logic [9:0]   free_pop_block,
  output logic         free_push_valid,
  output logic [9:0]   free_push_block,
  input  logic         free_push_grant,

  // engine slot sequences
  output logic [1:0]   borrow_request,
  output logic         borrow_urgent,
  input  logic [1:0]   borrow_start,
  output logic         slot_write,
  output logic [9:0]   slot_block,
  output logic [127:0] slot_wdata,
  input  logic         slot_rsp_valid,
  input  logic [127:0] slot_rsp_rdata,

  // AXI4 master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam logic [1:0] AGE_ALLOCATE   = 2'd0;
  localparam logic [1:0] AGE_FREE       = 2'd1;
  localparam logic [1:0] AGE_SKIP       = 2'd2;
  localparam logic [1:0] AGE_CLEAR_SKIP = 2'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CANDIDATE,
    STATE_DESCRIPTOR,
    STATE_SKIP,
    STATE_COPY,
    STATE_RELINK,
    STATE_RELEASE,
    STATE_DRAIN,
    STATE_REFILL_READ,
    STATE_REFILL_MOVE,
    STATE_REFILL_LINK,
    STATE_CLEAR
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t           state;
  logic [5:0]       active_segment;
  logic [7:0]       evict_queue;
  logic [9:0]       pred_block;
  logic [9:0]       tail_block;
  logic [9:0]       succ_block;
  logic [2:0]       succ_count;
  logic [15:0][9:0] block_list;
  logic [15:0][2:0] count_list;

  // registered conditions
  logic             evict_open;
  logic             copy_urgent;
  logic             refill_blocks_ready;
  logic             refill_spare_ready;
  logic [21:0]      segment_base;
  logic [11:0]      lead_floor;
  logic [11:0]      lead_plus_one;
  logic [11:0]      lead_plus_two;
  logic             issue_valid;
  logic [7:0]       issue_queue;
  logic [7:0]       match_queue;

  // link channel
  logic             link_valid_q;
  logic             link_write_q;
  logic             link_relink_q;
  logic             link_timed_q;
  logic [1:0]       link_phase_q;
  logic [1:0]       link_bank_q;
  logic [7:0]       link_index_q;
  logic [31:0]      link_data_q;
  logic             link_waiting;
  logic [1:0]       link_response_bank;
  logic             link_launch;
  logic             link_idle;
  logic             response_now;
  logic [31:0]      response_word;
  logic [9:0]       response_next;
  logic [7:0]       response_tag;
  logic             record_valid;
  logic [21:0]      record_word;
  logic [9:0]       record_next;
  logic [2:0]       record_count;
  logic [7:0]       record_tag;
  logic             record_segment;

  // dequeue counting and relink gate
  logic             counting;
  logic             issue_match;
  logic             walk_load;
  logic [11:0]      distance;
  logic [11:0]      distance_next;
  logic             distance_above_lead;
  logic             distance_above_lead_plus;
  logic             phase_match;
  logic [11:0]      walk_margin;
  logic             walk_overtaken;
  logic             walk_step;
  logic             issue_match_q;

  // candidate
  logic [1:0]       rotate_pointer;
  logic [3:0]       oldest_mask;
  logic [3:0]       rotated_mask;
  logic [7:0]       rotated_pair;
  logic [1:0]       pick_offset;
  logic             pick_valid;
  logic [1:0]       pick_bank;
  logic [7:0]       pick_index;
  logic             pick_start;
  logic [1:0]       cand_bank_q;
  logic [7:0]       cand_index_q;
  logic [3:0]       cooldown;
  logic [9:0]       offer_wait;
  logic             offer_timeout;
  logic             check_request;
  logic [7:0]       check_queue;
  logic             check_have;
  logic             check_present_q;
  logic             check_done;
  logic             check_present;

  // descriptor read
  logic             desc_valid_q;
  logic             desc_taken;
  logic             desc_waiting;
  logic             desc_have;
  logic             desc_nonempty_q;
  logic             desc_single;
  logic             desc_decide;
  logic             desc_cancel;
  logic             desc_reject;

  // walk and chain
  logic [10:0]      chain_remaining;
  logic [4:0]       chain_copy;
  logic             chain_bad;
  logic             chain_tail;
  logic             chain_response;
  logic             skip_pending;
  logic             mark_pending;
  logic [9:0]       mark_block;
  logic             abandon_now;
  logic             refill_ready;

  // copy-out
  logic [4:0]       write_index;
  logic             write_request_q;
  logic             write_taken;
  logic             write_idle;
  logic [4:0]       write_responses;
  logic             write_error;
  logic             write_begin;
  logic             copy_finished;
  logic [4:0]       read_index;
  logic [3:0]       sequence_index;
  logic [3:0]       response_index_q;
  logic [3:0]       response_index;
  logic [2:0]       response_beat;
  logic [4:0]       responses_due;
  logic [7:0]       kept_beats;
  logic             response_match;
  logic             copy_push;
  logic             copy_miss;

  // slot sequences
  logic             borrow_want;
  logic [9:0]       borrow_want_block;
  logic             borrow_want_copy;
  logic             borrow_want_refill;
  logic             borrow_pending;
  logic             borrow_urgent_q;
  logic             borrow_started;
  logic             sequence_active;
  logic [2:0]       sequence_cycle;
  logic             sequence_end;
  logic             sequence_free;
  logic             slot_write_q;
  logic [9:0]       slot_block_q;
  logic             slot_pop;

  // block buffer
  logic             refill_mode;
  logic             buffer_push;
  logic [127:0]     buffer_push_data;
  logic             buffer_pop;
  logic             buffer_pop_axi;
  logic             buffer_room;
  logic [127:0]     buffer_head_data;
  logic [3:0]       buffer_occupancy;

  // refill
  logic             read_begin;
  logic             read_done;
  logic             read_push;
  logic             read_count_capture;
  logic             read_count_known;
  logic             read_block_done;
  logic             read_block_flush;
  logic [3:0]       read_block_index;
  logic [4:0]       pop_count;
  logic [4:0]       written_count;
  logic             meta_valid;
  logic [3:0]       meta_index;
  logic [3:0]       refill_index;

  // link steps, release and skip clearing
  logic [4:0]       step;
  logic             step_settled;
  logic             step_ready;
  logic [9:0]       step_block;
  logic [31:0]      step_data;
  logic             counts_known;
  logic             step_issued;
  logic             step_age_done;
  logic [3:0]       clear_loaded;
  logic [31:0]      refill_link_data;
  logic [9:0]       refill_link_block;

  // age commands
  logic [3:0]       age_valid_q;
  logic [1:0]       age_op_q;
  logic [7:0]       age_index_q;
  logic             age_lane_free;
  logic [3:0]       age_load;
  logic [1:0]       age_load_op;
  logic [7:0]       age_load_index;
  logic [9:0]       age_block;

  // free list
  logic             free_push_valid_q;
  logic [9:0]       free_push_block_q;

  // segment table
  logic             due_valid;
  logic             due_waiting;
  logic [5:0]       due_segment;
  logic             free_segment_valid;
  logic [5:0]       free_segment;
  logic             create_now;
  logic             clear_now;
  logic             table_create;
  logic             table_clear;
  logic [10:0]      create_countdown;
  logic             word_request;
  logic             word_valid;
  logic [63:0]      word_data;

  // The reserve binds only the enqueue ports, and IDs are always 0.
  // verilator lint_off UNUSEDSIGNAL
  logic             unused_inputs;
  assign unused_inputs = ^{cfg_reserve, axi_bid, axi_rid, axi_rlast, response_word[31:22], word_data[63:31], rotated_pair[7:4]};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Registered conditions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_open          <= 1'b0;
      copy_urgent         <= 1'b0;
      refill_blocks_ready <= 1'b0;
      refill_spare_ready  <= 1'b0;
      lead_floor          <= 12'd1;
      lead_plus_one       <= 12'd2;
      lead_plus_two       <= 12'd3;
      issue_valid         <= 1'b0;
    end else begin
      evict_open          <= cfg_evict_enable & (free_count < cfg_evict_threshold);
      copy_urgent         <= (free_count < cfg_evict_threshold);
      refill_blocks_ready <= (free_count >= 11'd16);
      refill_spare_ready  <= ({1'b0, free_count} >= {1'b0, refill_held} + 12'd16);
      lead_floor          <= (cfg_refill_lead == 11'd0) ? 12'd1 : {1'b0, cfg_refill_lead};
      lead_plus_one       <= (cfg_refill_lead == 11'd0) ? 12'd2 : {1'b0, cfg_refill_lead} + 12'd1;
      lead_plus_two       <= (cfg_refill_lead == 11'd0) ? 12'd3 : {1'b0, cfg_refill_lead} + 12'd2;
      issue_valid         <= deq_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_queue <= deq_issue_queue;
    match_queue <= evict_queue;
  end

  // Segment area base
  // AXI_BASE is taken only while no segment is in use and no eviction runs,
  // so that every segment is read back from the area that it was written
  // to, also after a ring reset or a write of AXI_BASE with segments out.
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_base <= 22'd0;
    end else if (state == STATE_IDLE && segments_in_use == 7'd0) begin
      segment_base <= cfg_axi_base;
    end
  end

  // ==========================================================================
  // Segment table
  // ==========================================================================

  // Entries are created and cleared one cycle after the launch of their
  // link[P] write, which keeps the grant off the table's enables.
  assign create_now = (state == STATE_RELINK) & link_launch;
  assign clear_now  = (state == STATE_REFILL_LINK) & (step == 5'd16) & link_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_create <= 1'b0;
      table_clear  <= 1'b0;
    end else begin
      table_create <= create_now;
      table_clear  <= clear_now;
    end
  end

  // The create word's fields stay in place until the next eviction's walk,
  // well after the table has written it.
  always_ff @(posedge clk) begin
    if (create_now) begin
      create_countdown <= distance_next[10:0];
    end
  end

  assign word_request = (state == STATE_REFILL_READ);

  vqm_segment_table u_segment_table (
    .clk                (clk),
    .rst                (rst),
    .phase              (phase),
    .refill_lead        (cfg_refill_lead),
    .lookup_queue       (deq_lookup_queue),
    .lookup_wait        (deq_lookup_wait),
    .issue_valid        (deq_issue_valid),
    .issue_queue        (deq_issue_queue),
    .check_request      (check_request),
    .check_queue        (check_queue),
    .check_done         (check_done),
    .check_present      (check_present),
    .segment            (active_segment),
    .create             (table_create),
    .create_queue       (evict_queue),
    .create_word        ({22'd0, create_countdown, evict_queue, succ_count, succ_block, pred_block}),
    .clear              (table_clear),
    .due_valid          (due_valid),
    .due_waiting        (due_waiting),
    .due_segment        (due_segment),
    .free_valid         (free_segment_valid),
    .free_segment       (free_segment),
    .in_use             (segments_in_use),
    .held_blocks        (refill_held),
    .word_request       (word_request),
    .word_valid         (word_valid),
    .word_data          (word_data)
  );

  // ==========================================================================
  // Block buffer and AXI4 master
  // ==========================================================================

  // Copy-out fills the buffer from slot reads and drains it to W, a refill
  // fills it from R and drains it to slot writes, both at once. The data
  // source is chosen by the slot response itself, which a refill never
  // sees, to keep the mode's fanout off the 128 selects.
  assign slot_pop         = slot_write_q & (borrow_started | sequence_active);
  assign buffer_push      = refill_mode ? read_push : copy_push;
  assign buffer_push_data = slot_rsp_valid ? slot_rsp_rdata : axi_rdata;
  assign buffer_pop       = buffer_pop_axi | slot_pop;
  assign write_begin      = desc_decide & ~desc_cancel & ~desc_reject;
  assign read_begin       = (state == STATE_IDLE) & refill_ready & link_idle;

  vqm_engine_buffer u_buffer (
    .clk        (clk),
    .rst        (rst),
    .push       (buffer_push),
    .push_data  (buffer_push_data),
    .pop        (buffer_pop),
    .pop_slot   (slot_pop),
    .flush      (read_block_flush),
    .room       (buffer_room),
    .head_data  (buffer_head_data),
    .occupancy  (buffer_occupancy)
  );

  vqm_axi_master u_axi_master (
    .clk                (clk),
    .rst                (rst),
    .cfg_axi_base       (segment_base),
    .segment            (active_segment),
    .write_begin        (write_begin),
    .write_request      (write_request_q),
    .write_index        (write_index),
    .write_taken        (write_taken),
    .count_beat         (count_list),
    .buffer_occupancy   (buffer_occupancy),
    .buffer_head_data   (buffer_head_data),
    .buffer_pop         (buffer_pop_axi),
    .write_idle         (write_idle),
    .write_responses    (write_responses),
    .write_error        (write_error),
    .read_begin         (read_begin),
    .buffer_room        (buffer_room),
    .read_done          (read_done),
    .read_push          (read_push),
    .read_count_capture (read_count_capture),
    .read_count_known   (read_count_known),
    .read_block_done    (read_block_done),
    .read_block_flush   (read_block_flush),
    .read_block_index   (read_block_index),
    .error_count        (axi_error_count),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rresp          (axi_rresp)
  );

  // ==========================================================================
  // Link channel
  // ==========================================================================

  // The two writes of link[P] are offered only in a management cycle of an
  // enqueue port, where no dequeue is decided, and the segment entry follows
  // a cycle later. The relink goes in phase 0, so its entry is in place for
  // the decision of phase 1 and every dequeue of phase 2 has reached the
  // distance flag. The final write goes in phase 3, so the entry is cleared
  // in phase 0 and a waiting dequeue is released in phase 1.
  assign phase_match = (phase == link_phase_q);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lnk_valid[b] = link_valid_q
                   & (link_bank_q == 2'(b))
                   & (~link_timed_q | (phase_match & (~link_relink_q | distance_above_lead)));
      lnk_write[b] = link_write_q;
      lnk_index[b] = link_index_q;
      lnk_wdata[b] = link_data_q;
    end
  end

  assign link_launch      = |(lnk_valid & lnk_grant);
  assign link_idle        = ~link_valid_q & ~link_waiting;
  assign response_now     = link_waiting & lnk_rsp_valid[link_response_bank];
  assign response_word    = lnk_rsp_rdata[link_response_bank];
  assign response_next    = response_word[9:0];
  assign response_tag     = response_word[20:13];

  // One engine read is in flight at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      link_waiting <= 1'b0;
    end else if (link_launch && !link_write_q) begin
      link_waiting <= 1'b1;
    end else if (response_now) begin
      link_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_launch && !link_write_q) begin
      link_response_bank <= link_bank_q;
    end
  end

  // Walk responses recorded for their bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= chain_response;
    end
  end

  always_ff @(posedge clk) begin
    record_word <= response_word[21:0];
  end

  assign record_next    = record_word[9:0];
  assign record_count   = record_word[12:10];
  assign record_tag     = record_word[20:13];
  assign record_segment = record_word[21];

  // Walk marks
  // Every block whose link word the walk reads is marked skip, so that a
  // queue found short is walked once and not again for each of its blocks.
  // A mark still waiting for the age lanes when the next response arrives
  // is dropped, which costs only a later walk.
  always_ff @(posedge clk) begin
    if (response_now) begin
      mark_block <= {link_index_q, link_bank_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pending <= 1'b0;
    end else begin
      mark_pending <= (state == STATE_COPY) & (record_valid | (mark_pending & ~|age_load));
    end
  end

  // ==========================================================================
  // Dequeue counting
  // ==========================================================================

  // The distance from the head to P starts at WALK_DISTANCE and falls with
  // every dequeue of the queue issued from the descriptor read on. It is
  // held against the lead, taken as at least 1 so that a relink never
  // leaves the head at P. Both flags are compared ahead for one more
  // dequeue, so the issue only selects between them. The walk margin is
  // the link words read plus one, less those dequeues; once it falls to 0
  // the head has passed the block whose link word the walk needs. It
  // counts both from registered copies, which keeps the response select
  // out of its adder, so the flag lags a dequeue's decision by four
  // cycles. A read launched by then reaches the link SRAM before the
  // dequeued block can be freed, at the earliest nine cycles after the
  // decision.
  logic distance_above_lead_two;
  logic walk_above_lead;
  logic walk_above_lead_plus;

  assign issue_match             = counting & issue_valid & (issue_queue == match_queue);
  assign walk_load               = desc_taken;
  assign distance_next           = walk_load ? {1'b0, cfg_walk_distance}
                                             : distance - {11'd0, issue_match & (distance != 12'd0)};
  assign distance_above_lead_two = distance > lead_plus_two;
  assign walk_above_lead         = {1'b0, cfg_walk_distance} > lead_floor;
  assign walk_above_lead_plus    = {1'b0, cfg_walk_distance} > lead_plus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      distance                 <= 12'd0;
      distance_above_lead      <= 1'b0;
      distance_above_lead_plus <= 1'b0;
      walk_margin              <= 12'd0;
      walk_overtaken           <= 1'b0;
      issue_match_q            <= 1'b0;
    end else begin
      distance <= distance_next;
      if (walk_load) begin
        distance_above_lead      <= walk_above_lead;
        distance_above_lead_plus <= walk_above_lead_plus;
      end else if (issue_match) begin
        distance_above_lead      <= distance_above_lead_plus;
        distance_above_lead_plus <= distance_above_lead_two;
      end
      issue_match_q <= issue_match & ~walk_load;
      if (walk_load) begin
        walk_margin <= 12'd1;
      end else begin
        walk_margin <= walk_margin + {11'd0, walk_step} - {11'd0, issue_match_q};
      end
      walk_overtaken <= walk_margin[11] | (walk_margin == 12'd0);
    end
  end

  // ==========================================================================
  // Candidate choice
  // ==========================================================================

  // Oldest offer, ties taken in rotating bank order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      oldest_mask[b] = cand_valid[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && cand_valid[c] && cand_age[c] > cand_age[b]) begin
          oldest_mask[b] = 1'b0;
        end
      end
    end
  end

  assign rotated_pair = {oldest_mask, oldest_mask} >> rotate_pointer;
  assign rotated_mask = rotated_pair[3:0];

  always_comb begin
    casez (rotated_mask)
      4'b???1: pick_offset = 2'd0;
      4'b??10: pick_offset = 2'd1;
      4'b?100: pick_offset = 2'd2;
      default: pick_offset = 2'd3;
    endcase
  end

  // The pick is registered, one cycle behind the offers
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_bank  <= rotate_pointer + pick_offset;
    pick_index <= cand_index[rotate_pointer + pick_offset];
  end

  assign pick_start = (state == STATE_IDLE)
                    & ~refill_ready
                    & evict_open
                    & free_segment_valid
                    & pick_valid
                    & link_idle
                    & (age_valid_q == 4'd0)
                    & (cooldown == 4'd0);

  // Eviction that finds no offer for 1,024 cycles clears every skip mark.
  // A mark set while its queue was short, or by a tail's stale tag, would
  // otherwise hold until a refill ends, and a queue whose blocks are all
  // marked would never be offered. That is four sweeps at 256 blocks per
  // bank, and two at 512.
  assign offer_timeout = (offer_wait == 10'h3ff);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_wait <= 10'd0;
    end else if ((state == STATE_IDLE) && evict_open && free_segment_valid && !refill_ready && !pick_valid) begin
      offer_wait <= offer_wait + 10'd1;
    end else begin
      offer_wait <= 10'd0;
    end
  end

  // ==========================================================================
  // Descriptor read and acceptance
  // ==========================================================================

  // Head, tail and valid bit come from one grant, so they agree, and the
  // dequeues of the queue are counted from that grant on. The queue is
  // taken once its presence check is also back: it is rejected when it is
  // not valid, already has a segment or holds a single block, and the
  // eviction is cancelled without a skip mark when it should no longer run.
  assign desc_valid  = desc_valid_q;
  assign desc_queue  = evict_queue;
  assign desc_taken  = desc_valid_q & desc_grant;
  assign desc_decide = (state == STATE_DESCRIPTOR) & desc_have & check_have;
  assign desc_cancel = ~evict_open
                     | refill_ready
                     | ~free_segment_valid
                     | ~distance_above_lead
                     | walk_overtaken;
  assign desc_reject = ~desc_nonempty_q | check_present_q | desc_single;

  // ==========================================================================
  // Abandon
  // ==========================================================================

  // Before the relink nothing on chip has changed, so an eviction is given
  // up when a due refill can start, eviction is disabled, the head has come
  // within the lead of P or has overtaken the walk, or a walked link word
  // does not belong to the queue. Meeting the tail rejects the queue and
  // marks its candidate skip. Work in flight then drains first.
  //
  // A refill whose head is at P takes the blocks held for it. Any other
  // refill leaves the held blocks in place.
  assign refill_ready = due_valid & (due_waiting ? refill_blocks_ready : refill_spare_ready);

  assign abandon_now = (state == STATE_COPY)
                     & (refill_ready
                        | ~cfg_evict_enable
                        | ~distance_above_lead
                        | walk_overtaken
                        | chain_bad
                        | chain_tail);

  assign chain_response = (state == STATE_COPY) & response_now;
  assign walk_step      = record_valid;
  assign copy_finished  = (state == STATE_COPY)
                        & (write_index == 5'd17)
                        & write_idle
                        & (write_responses == 5'd17);

  // ==========================================================================
  // Age commands
  // ==========================================================================

  // The four lanes share one command register, loaded only when no lane
  // holds an earlier command.
  assign age_lane_free = &(~age_valid_q | age_grant);

  always_comb begin
    age_load       = 4'd0;
    age_load_op    = AGE_SKIP;
    age_load_index = cand_index_q;
    age_block      = step_block;
    case (state)
      STATE_SKIP: begin
        age_load[cand_bank_q] = age_lane_free;
      end
      STATE_COPY: begin
        age_load_index            = mark_block[9:2];
        age_load[mark_block[1:0]] = mark_pending & (age_valid_q == 4'd0);
      end
      STATE_RELEASE: begin
        age_load_op    = AGE_FREE;
        age_load_index = age_block[9:2];
        if (!step[4] && !step_age_done && step_settled) begin
          age_load[age_block[1:0]] = age_lane_free;
        end
      end
      STATE_REFILL_MOVE,
      STATE_REFILL_LINK: begin
        age_load_op    = AGE_ALLOCATE;
        age_load_index = age_block[9:2];
        if (!step[4] && !step_age_done && step_settled && pop_count > step) begin
          age_load[age_block[1:0]] = age_lane_free;
        end
      end
      STATE_CLEAR: begin
        age_load_op    = AGE_CLEAR_SKIP;
        age_load_index = 8'd0;
        age_load       = {4{(clear_loaded == 4'd0) & age_lane_free}};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid_q <= 4'd0;
      cooldown    <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (age_load[b]) begin
          age_valid_q[b] <= 1'b1;
        end else if (age_grant[b]) begin
          age_valid_q[b] <= 1'b0;
        end
      end

      // Offers reach the engine a few cycles after a command changes them
      if (|(age_valid_q & age_grant)) begin
        cooldown <= 4'd12;
      end else if (cooldown != 4'd0) begin
        cooldown <= cooldown - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|age_load) begin
      age_op_q    <= age_load_op;
      age_index_q <= age_load_index;
    end
  end

  assign age_valid = age_valid_q;
  assign age_op    = {4{age_op_q}};
  assign age_index = {4{age_index_q}};

  // ==========================================================================
  // Slot sequences
  // ==========================================================================

  // A sequence is offered to both enqueue ports, and the first one free
  // starts it; the ports never run two at once. The next sequence may be
  // requested in the last cycle of the running one, because the slot block
  // changes only after that cycle.
  //
  // Copy-out reads a block once its write address has been taken, without
  // waiting for the buffer to empty, as long as the buffer and the beats
  // still due fit eight. Beats are kept strictly in block order: a beat
  // that finds the buffer full is dropped with every later one, and the
  // reads go back to its block, so a W channel that stalls costs only
  // repeated reads.
  assign sequence_end  = sequence_active & (sequence_cycle == 3'd7);
  assign sequence_free = ~borrow_pending & (~sequence_active | sequence_end);

  assign response_index = (response_beat == 3'd0) ? sequence_index : response_index_q;
  assign response_match = slot_rsp_valid & ({1'b0, response_index, response_beat} == kept_beats);
  assign copy_push      = response_match & buffer_room;
  assign copy_miss      = response_match & ~buffer_room;

  assign borrow_want_copy = (state == STATE_COPY || state == STATE_DRAIN)
                          & sequence_free
                          & ~read_index[4]
                          & (read_index < write_index)
                          & ({1'b0, buffer_occupancy} + responses_due <= 5'd8)
                          & ~copy_miss;

  // A refill block is requested in the cycle its burst is seen to end
  // whole, or later from the held index while its Y is still missing.
  assign refill_index       = meta_valid ? meta_index : read_block_index;
  assign borrow_want_refill = refill_mode
                            & sequence_free
                            & (meta_valid | read_block_done)
                            & (pop_count > {1'b0, refill_index});

  assign borrow_want       = borrow_want_copy | borrow_want_refill;
  assign borrow_want_block = refill_mode ? block_list[refill_index] : block_list[read_index[3:0]];

  assign borrow_started = borrow_pending & (borrow_start != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      borrow_pending  <= 1'b0;
      borrow_urgent_q <= 1'b0;
      sequence_active <= 1'b0;
      sequence_cycle  <= 3'd0;
      slot_write_q    <= 1'b0;
      responses_due   <= 5'd0;
      response_beat   <= 3'd0;
    end else begin
      borrow_urgent_q <= refill_mode | copy_urgent;

      if (sequence_active) begin
        sequence_cycle <= sequence_cycle + 3'd1;
        if (sequence_end) begin
          sequence_active <= 1'b0;
        end
      end

      // The direction and block follow the mode while no sequence holds
      // them, so the late R handshake reaches only the request bit.
      if (sequence_free) begin
        slot_write_q <= refill_mode;
      end

      if (borrow_want) begin
        borrow_pending <= 1'b1;
      end else if (borrow_started) begin
        borrow_pending  <= 1'b0;
        sequence_active <= 1'b1;
        sequence_cycle  <= 3'd1;
      end

      responses_due <= responses_due
                     + ((borrow_started && !slot_write_q) ? 5'd8 : 5'd0)
                     - {4'd0, slot_rsp_valid};
      if (slot_rsp_valid) begin
        response_beat <= response_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_free) begin
      slot_block_q <= borrow_want_block;
    end
    if (borrow_want_copy) begin
      sequence_index <= read_index[3:0];
    end
    if (slot_rsp_valid && response_beat == 3'd0) begin
      response_index_q <= sequence_index;
    end
  end

  assign borrow_request = borrow_pending ? 2'b11 : 2'b00;
  assign borrow_urgent  = borrow_urgent_q;
  assign slot_write     = slot_write_q;
  assign slot_block     = slot_block_q;
  assign slot_wdata     = buffer_head_data;

  // ==========================================================================
  // Free list
  // ==========================================================================

  assign free_pop_valid  = refill_mode & ~pop_count[4];
  assign free_push_valid = free_push_valid_q;
  assign free_push_block = free_push_block_q;

  // ==========================================================================
  // Refill link words
  // ==========================================================================

  // Y(i) to Y(i+1), Y16 to Z, and last P to Y1. Each step's block and word
  // are registered, and a step acts only once they have settled after a
  // change of the step, a pop or the count beat. The links of Y1 to Y16 go
  // out while the data is still being read, since no dequeue can reach
  // them before link[P] is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= counts_known & ((step[3:0] == 4'd15) ? pop_count[4] : (pop_count > step + 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    step_block <= refill_link_block;
    step_data  <= refill_link_data;
  end

  always_comb begin
    refill_link_block = block_list[step[3:0]];
    if (step[4]) begin
      refill_link_block = pred_block;
      refill_link_data  = {10'd0, 1'b0, evict_queue, count_list[0], block_list[0]};
    end else if (step[3:0] == 4'd15) begin
      refill_link_data  = {10'd0, 1'b0, evict_queue, succ_count, succ_block};
    end else begin
      refill_link_data  = {10'd0, 1'b0, evict_queue, count_list[step[3:0] + 4'd1], block_list[step[3:0] + 4'd1]};
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Block numbers, counts and words are used only in the states that load
  // them, so they carry no reset.
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        cand_bank_q  <= pick_bank;
        cand_index_q <= pick_index;
        if (read_begin) begin
          active_segment <= due_segment;
        end
      end
      STATE_CANDIDATE: begin
        if (response_now) begin
          evict_queue <= response_tag;
          check_queue <= response_tag;
        end
      end
      STATE_DESCRIPTOR: begin
        if (desc_waiting && desc_rsp_valid) begin
          pred_block  <= desc_rsp_head;
          tail_block  <= desc_rsp_tail;
          desc_single <= (desc_rsp_head == desc_rsp_tail);
        end
        if (desc_decide) begin
          active_segment <= free_segment;
        end
      end
      STATE_COPY: begin
        if (record_valid) begin
          if (chain_remaining != 11'd0) begin
            pred_block <= record_next;
          end else if (chain_copy[4]) begin
            succ_block <= record_next;
            succ_count <= record_count;
          end else begin
            block_list[chain_copy[3:0]] <= record_next;
            count_list[chain_copy[3:0]] <= record_count;
          end
        end
      end
      STATE_REFILL_READ: begin
        pred_block  <= word_data[9:0];
        succ_block  <= word_data[19:10];
        succ_count  <= word_data[22:20];
        evict_queue <= word_data[30:23];
      end
      STATE_REFILL_MOVE: begin
        if (free_pop_valid && free_pop_grant) begin
          block_list[pop_count[3:0]] <= free_pop_block;
        end
        if (read_count_capture) begin
          count_list <= axi_rdata[47:0];
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= STATE_IDLE;
      refill_mode       <= 1'b0;
      link_valid_q      <= 1'b0;
      link_write_q      <= 1'b0;
      link_relink_q     <= 1'b0;
      link_timed_q      <= 1'b0;
      link_phase_q      <= 2'd0;
      counting          <= 1'b0;
      rotate_pointer    <= 2'd0;
      check_request     <= 1'b0;
      check_have        <= 1'b0;
      check_present_q   <= 1'b0;
      desc_valid_q      <= 1'b0;
      desc_waiting      <= 1'b0;
      desc_have         <= 1'b0;
      desc_nonempty_q   <= 1'b0;
      chain_remaining   <= 11'd0;
      chain_copy        <= 5'd0;
      chain_bad         <= 1'b0;
      chain_tail        <= 1'b0;
      skip_pending      <= 1'b0;
      write_index       <= 5'd0;
      write_request_q   <= 1'b0;
      read_index        <= 5'd0;
      kept_beats        <= 8'd0;
      pop_count         <= 5'd0;
      written_count     <= 5'd0;
      meta_valid        <= 1'b0;
      meta_index        <= 4'd0;
      step              <= 5'd0;
      step_settled      <= 1'b0;
      counts_known      <= 1'b0;
      step_issued       <= 1'b0;
      step_age_done     <= 1'b0;
      clear_loaded      <= 4'd0;
      free_push_valid_q <= 1'b0;
    end else begin
      step_settled <= 1'b1;

      // Request handshakes
      if (link_launch) begin
        link_valid_q <= 1'b0;
      end
      if (check_request && check_done) begin
        check_request   <= 1'b0;
        check_have      <= 1'b1;
        check_present_q <= check_present;
      end
      if (desc_taken) begin
        desc_valid_q <= 1'b0;
        desc_waiting <= 1'b1;
        counting     <= 1'b1;
      end
      if (desc_waiting && desc_rsp_valid) begin
        desc_waiting    <= 1'b0;
        desc_have       <= 1'b1;
        desc_nonempty_q <= desc_rsp_nonempty;
      end
      if (free_push_valid_q && free_push_grant) begin
        free_push_valid_q <= 1'b0;
      end
      if (write_taken) begin
        write_request_q <= 1'b0;
        write_index     <= write_index + 5'd1;
      end

      // Copy-out reads and the beats kept from them
      if (borrow_want_copy) begin
        read_index <= read_index + 5'd1;
      end
      if (copy_push) begin
        kept_beats <= kept_beats + 8'd1;
      end
      if (copy_miss) begin
        read_index <= {1'b0, kept_beats[6:3]};
      end

      case (state)

        // --------------------------------------------------------------------
        STATE_IDLE: begin
          if (read_begin) begin
            state <= STATE_REFILL_READ;
          end else if (pick_start) begin
            rotate_pointer <= pick_bank + 2'd1;
            link_valid_q   <= 1'b1;
            link_write_q   <= 1'b0;
            link_relink_q  <= 1'b0;
            link_timed_q   <= 1'b0;
            link_bank_q    <= pick_bank;
            link_index_q   <= pick_index;
            state          <= STATE_CANDIDATE;
          end else if (offer_timeout) begin
            clear_loaded <= 4'd0;
            state        <= STATE_CLEAR;
          end
        end

        // --------------------------------------------------------------------
        STATE_CANDIDATE: begin
          if (response_now) begin
            check_request <= 1'b1;
            check_have    <= 1'b0;
            desc_valid_q  <= 1'b1;
            desc_have     <= 1'b0;
            state         <= STATE_DESCRIPTOR;
          end
        end

        // --------------------------------------------------------------------
        // A grant can take long under traffic, so a due refill or a
        // disabled eviction withdraws the read while it waits.
        STATE_DESCRIPTOR: begin
          if (desc_decide) begin
            desc_have  <= 1'b0;
            check_have <= 1'b0;
            if (desc_cancel) begin
              counting <= 1'b0;
              state    <= STATE_IDLE;
            end else if (desc_reject) begin
              counting <= 1'b0;
              state    <= STATE_SKIP;
            end else begin
              chain_remaining <= cfg_walk_distance - 11'd1;
              chain_copy      <= 5'd0;
              chain_bad       <= 1'b0;
              chain_tail      <= 1'b0;
              write_index     <= 5'd0;
              read_index      <= 5'd0;
              kept_beats      <= 8'd0;
              link_valid_q    <= 1'b1;
              link_write_q    <= 1'b0;
              link_relink_q   <= 1'b0;
              link_timed_q    <= 1'b0;
              link_bank_q     <= pred_block[1:0];
              link_index_q    <= pred_block[9:2];
              state           <= STATE_COPY;
            end
          end else if (desc_valid_q && !desc_grant && (refill_ready || !cfg_evict_enable)) begin
            desc_valid_q <= 1'b0;
            skip_pending <= 1'b0;
            state        <= STATE_DRAIN;
          end
        end

        // --------------------------------------------------------------------
        STATE_SKIP: begin
          if (age_load[cand_bank_q]) begin
            state <= STATE_IDLE;
          end
        end

        // --------------------------------------------------------------------
        STATE_COPY: begin

          // Walk to P, then the sixteen blocks and Z. The next read leaves
          // straight from the response, and its bookkeeping follows a cycle
          // later from the recorded word. Every block from H to X16 is held
          // against the tail read with H.
          if (chain_response
              && !abandon_now
              && (chain_remaining != 11'd0 || !chain_copy[4])) begin
            link_valid_q  <= 1'b1;
            link_write_q  <= 1'b0;
            link_relink_q <= 1'b0;
            link_timed_q  <= 1'b0;
            link_bank_q   <= response_next[1:0];
            link_index_q  <= response_next[9:2];
          end
          if (record_valid) begin
            if (record_tag != evict_queue || record_segment) begin
              chain_bad <= 1'b1;
            end
            if ((chain_remaining != 11'd0 || !chain_copy[4]) && record_next == tail_block) begin
              chain_tail <= 1'b1;
            end
            if (chain_remaining != 11'd0) begin
              chain_remaining <= chain_remaining - 11'd1;
            end else begin
              chain_copy <= chain_copy + 5'd1;
            end
          end

          // The copy starts once X16 has been found clear of the tail, so a
          // queue that is rejected costs no slot sequence or DRAM write.
          // Only the read of Z overlaps it.
          if (!abandon_now
              && !write_request_q
              && write_index != 5'd17
              && (write_index[4] ? (chain_copy == 5'd17) : chain_copy[4])) begin
            write_request_q <= 1'b1;
          end

          if (abandon_now) begin
            write_request_q <= 1'b0;
            skip_pending    <= chain_tail;
            if (!link_launch) begin
              link_valid_q <= 1'b0;
            end
            state <= STATE_DRAIN;
          end else if (copy_finished) begin
            if (write_error) begin
              counting <= 1'b0;
              state    <= STATE_IDLE;
            end else begin
              link_valid_q  <= 1'b1;
              link_write_q  <= 1'b1;
              link_relink_q <= 1'b1;
              link_timed_q  <= 1'b1;
              link_phase_q  <= 2'd0;
              link_bank_q   <= pred_block[1:0];
              link_index_q  <= pred_block[9:2];
              link_data_q   <= {10'd0, 1'b1, evict_queue, 3'd0, 4'd0, active_segment};
              state         <= STATE_RELINK;
            end
          end
        end

        // --------------------------------------------------------------------
        STATE_RELINK: begin
          if (link_launch) begin
            link_relink_q <= 1'b0;
            counting      <= 1'b0;
            step          <= 5'd0;
            step_settled  <= 1'b0;
            step_issued   <= 1'b0;
            step_age_done <= 1'b0;
            state         <= STATE_RELEASE;
          end else if (!distance_above_lead || refill_ready) begin
            link_valid_q  <= 1'b0;
            link_relink_q <= 1'b0;
            counting      <= 1'b0;
            state         <= STATE_IDLE;
          end
        end

        // --------------------------------------------------------------------
        // Each copied block's age free is granted before the block re-enters
        // the free list, so a new allocation of it cannot be overtaken.
        STATE_RELEASE: begin
          if (step[4]) begin
            state <= STATE_IDLE;
          end else begin
            if (|age_load) begin
              step_age_done <= 1'b1;
            end
            if (step_age_done && !step_issued && !age_valid_q[age_block[1:0]]) begin
              free_push_valid_q <= 1'b1;
              free_push_block_q <= step_block;
              step_issued       <= 1'b1;
            end
            if (free_push_valid_q && free_push_grant) begin
              step_settled  <= 1'b0;
              step          <= step + 5'd1;
              step_issued   <= 1'b0;
              step_age_done <= 1'b0;
            end
          end
        end

        // --------------------------------------------------------------------
        // Every block whose write address was taken is still read and
        // written, so that the AXI4 bursts complete.
        STATE_DRAIN: begin
          if (link_valid_q && !link_launch) begin
            link_valid_q <= 1'b0;
          end
          write_request_q <= 1'b0;
          if (!link_valid_q
              && !link_waiting
              && !desc_waiting
              && !check_request
              && !write_request_q
              && !borrow_pending
              && !sequence_active
              && responses_due == 5'd0
              && (read_index[4] || read_index >= write_index)
              && buffer_occupancy == 4'd0
              && write_idle) begin
            counting   <= 1'b0;
            desc_have  <= 1'b0;
            check_have <= 1'b0;
            if (skip_pending) begin
              state <= STATE_SKIP;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        // --------------------------------------------------------------------
        STATE_REFILL_READ: begin
          pop_count     <= 5'd0;
          written_count <= 5'd0;
          meta_valid    <= 1'b0;
          counts_known  <= 1'b0;
          step          <= 5'd0;
          step_settled  <= 1'b0;
          step_issued   <= 1'b0;
          step_age_done <= 1'b0;
          if (word_valid) begin
            refill_mode <= 1'b1;
            state       <= STATE_REFILL_MOVE;
          end
        end

        // --------------------------------------------------------------------
        STATE_REFILL_MOVE: begin
          if (free_pop_valid && free_pop_grant) begin
            pop_count    <= pop_count + 5'd1;
            step_settled <= 1'b0;
          end
          if (read_count_known) begin
            counts_known <= 1'b1;
            step_settled <= 1'b0;
          end
          if (!step[4]) begin
            if (step_settled && step_ready && !step_issued && !link_valid_q) begin
              link_valid_q  <= 1'b1;
              link_write_q  <= 1'b1;
              link_relink_q <= 1'b0;
              link_timed_q  <= 1'b0;
              link_bank_q   <= step_block[1:0];
              link_index_q  <= step_block[9:2];
              link_data_q   <= step_data;
              step_issued   <= 1'b1;
            end
            if (|age_load) begin
              step_age_done <= 1'b1;
            end
            if (step_issued && !link_valid_q && step_age_done) begin
              step          <= step + 5'd1;
              step_settled  <= 1'b0;
              step_issued   <= 1'b0;
              step_age_done <= 1'b0;
            end
          end
          if (borrow_want_refill) begin
            meta_valid <= 1'b0;
          end else if (read_block_done) begin
            meta_valid <= 1'b1;
          end
          if (!meta_valid) begin
            meta_index <= read_block_index;
          end
          if (sequence_end) begin
            written_count <= written_count + 5'd1;
          end
          if (read_done && written_count == 5'd16 && step[4]) begin
            refill_mode <= 1'b0;
            state       <= STATE_REFILL_LINK;
          end
        end

        // --------------------------------------------------------------------
        // The segment is cleared after the write of link[P] is launched, so a
        // dequeue waiting at P is decided after that write. That write waits
        // for every allocate of Y1 to Y16 to be granted, so no free of them
        // can overtake it, and for the data, so that no read of Y1 to Y16
        // can overtake its beats.
        STATE_REFILL_LINK: begin
          if (!step_issued && !link_valid_q && step_settled && age_valid_q == 4'd0) begin
            link_valid_q  <= 1'b1;
            link_write_q  <= 1'b1;
            link_relink_q <= 1'b0;
            link_timed_q  <= 1'b1;
            link_phase_q  <= 2'd3;
            link_bank_q   <= step_block[1:0];
            link_index_q  <= step_block[9:2];
            link_data_q   <= step_data;
            step_issued   <= 1'b1;
          end
          if (link_launch) begin
            clear_loaded <= 4'd0;
            state        <= STATE_CLEAR;
          end
        end

        // --------------------------------------------------------------------
        STATE_CLEAR: begin
          clear_loaded <= clear_loaded | age_load;
          if ((clear_loaded | age_load) == 4'hf) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

endmodule
