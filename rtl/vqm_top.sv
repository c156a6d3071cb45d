// ============================================================================
// vqm_top.sv : Zoanthid-VQM queue buffer top level
// ============================================================================

module vqm_top #(
  localparam int TOP_SCAN_CHAINS  = 24,
  localparam int TILE_SCAN_CHAINS = 8,
  localparam int SCAN_CHAINS      = 4 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  // Clocks, resets and scan
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // North enqueue
  input  logic                   n_enq_valid,
  output logic                   n_enq_ready,
  input  logic [7:0]             n_enq_queue,
  input  logic [127:0]           n_enq_data,
  input  logic                   n_enq_last,

  // North dequeue
  input  logic                   n_deq_req_valid,
  output logic                   n_deq_req_ready,
  input  logic [7:0]             n_deq_req_queue,
  output logic                   n_deq_valid,
  input  logic                   n_deq_ready,
  output logic [127:0]           n_deq_data,
  output logic                   n_deq_last,
  output logic                   n_deq_empty,

  // South enqueue
  input  logic                   s_enq_valid,
  output logic                   s_enq_ready,
  input  logic [7:0]             s_enq_queue,
  input  logic [127:0]           s_enq_data,
  input  logic                   s_enq_last,

  // South dequeue
  input  logic                   s_deq_req_valid,
  output logic                   s_deq_req_ready,
  input  logic [7:0]             s_deq_req_queue,
  output logic                   s_deq_valid,
  input  logic                   s_deq_ready,
  output logic [127:0]           s_deq_data,
  output logic                   s_deq_last,
  output logic                   s_deq_empty,

  // AXI4 master
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [3:0]             axi_awid,
  output logic [39:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [127:0]           axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [3:0]             axi_arid,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [3:0]             axi_rid,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // Ring
  input  logic                   ring_in_valid,
  input  logic [1:0]             ring_in_command,
  input  logic [2:0]             ring_in_hop,
  input  logic [9:0]             ring_in_address,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [1:0]             ring_out_command,
  output logic [2:0]             ring_out_hop,
  output logic [9:0]             ring_out_address,
  output logic [31:0]            ring_out_data
);

  localparam int TOP = 4;

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  logic       main_reset_async;
  logic       ring_reset_async;
  logic [4:0] sink_rst;
  logic [4:0] sink_ring_rst_main;
  logic [4:0] sink_ring_rst;
  logic [4:0] sink_rst_ring;
  logic       rst;

  vqm_reset_tree #(
    .SINKS (5)
  ) u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .main_reset_async (main_reset_async),
    .ring_reset_async (ring_reset_async),
    .rst              (sink_rst),
    .ring_rst_main    (sink_ring_rst_main),
    .ring_rst         (sink_ring_rst),
    .rst_ring         (sink_rst_ring)
  );

  assign rst = sink_rst[TOP];

  // ==========================================================================
  // Phase and port opening
  // ==========================================================================

  logic [1:0] phase;
  logic [4:0] synced;
  logic       open;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      open  <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      open  <= &synced;
    end
  end

  // ==========================================================================
  // Ring node and configuration
  // ==========================================================================

  // CONTROL, AXI_BASE, REFILL_LEAD, WALK_DISTANCE, RESERVE, EVICT_THRESHOLD
  localparam logic [191:0] CONFIG_RESET = {32'd1, 32'd0, 32'd256, 32'd272, 32'd32, 32'd64};
  localparam logic [191:0] CONFIG_MASK  = {32'h0000_0001, 32'h003f_ffff, 32'h0000_07ff,
                                          32'h0000_07ff, 32'h0000_07ff, 32'h0000_07ff};

  logic             ring_mid_valid;
  logic [1:0]       ring_mid_command;
  logic [2:0]       ring_mid_hop;
  logic [9:0]       ring_mid_address;
  logic [31:0]      ring_mid_data;
  logic             ring_top_valid;
  logic [1:0]       ring_top_command;
  logic [2:0]       ring_top_hop;
  logic [9:0]       ring_top_address;
  logic [31:0]      ring_top_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][31:0] config_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][30:0] status_value;
  logic [10:0]      free_count;
  logic [6:0]       segments_in_use;
  logic [10:0]      refill_held;
  logic [15:0]      axi_error_count;

  always_comb begin
    status_value           = '0;
    status_value[0][26:16] = 11'(segments_in_use);
    status_value[0][10:0]  = free_count;
    status_value[1][15:0]  = axi_error_count;
  end

  vqm_ring_node #(
    .RW_COUNT (6),
    .RW_RESET (CONFIG_RESET),
    .RW_MASK  (CONFIG_MASK),
    .RO_COUNT (2)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (sink_ring_rst[TOP]),
    .rst_ring         (sink_rst_ring[TOP]),
    .ring_in_valid    (ring_mid_valid),
    .ring_in_command  (ring_mid_command),
    .ring_in_hop      (ring_mid_hop),
    .ring_in_address  (ring_mid_address),
    .ring_in_data     (ring_mid_data),
    .ring_out_valid   (ring_top_valid),
    .ring_out_command (ring_top_command),
    .ring_out_hop     (ring_top_hop),
    .ring_out_address (ring_top_address),
    .ring_out_data    (ring_top_data),
    .clk              (clk),
    .rst              (rst),
    .ring_rst_main    (sink_ring_rst_main[TOP]),
    .copy_value       (config_copy),
    .synced           (synced[TOP]),
    .status_value     (status_value)
  );

  // Register values below their floor act as the floor
  logic [10:0] cfg_evict_threshold;
  logic [10:0] cfg_reserve;
  logic [10:0] cfg_walk_distance;
  logic [10:0] cfg_refill_lead;
  logic [21:0] cfg_axi_base;
  logic        cfg_evict_enable;
  logic [10:0] reserve_value;
  logic [10:0] walk_value;
  logic [10:0] lead_value;
  logic [10:0] lead_limited;
  logic [10:0] walk_floor;

  assign reserve_value = config_copy[1][10:0];
  assign walk_value    = config_copy[2][10:0];
  assign lead_value    = config_copy[3][10:0];
  // A lead of 0 acts as 1, and the top value as one less, so that the walk's
  // floor of lead plus one always fits.
  assign lead_limited  = (lead_value == 11'd0)    ? 11'd1    :
                         (lead_value == 11'h7ff)  ? 11'h7fe  : lead_value;
  assign walk_floor    = lead_limited + 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_evict_threshold <= 11'd64;
      cfg_reserve         <= 11'd32;
      cfg_walk_distance   <= 11'd272;
      cfg_refill_lead     <= 11'd256;
      cfg_axi_base        <= '0;
      cfg_evict_enable    <= 1'b1;
    end else begin
      cfg_evict_threshold <= config_copy[0][10:0];
      cfg_reserve         <= (reserve_value < 11'd16) ? 11'd16 : reserve_value;
      cfg_walk_distance   <= (walk_value < walk_floor) ? walk_floor : walk_value;
      cfg_refill_lead     <= lead_limited;
      cfg_axi_base        <= config_copy[4][21:0];
      cfg_evict_enable    <= config_copy[5][0];
    end
  end

  // Enqueue reserve
  // The enqueue ports also leave the blocks that the overflow engine holds
  // for refills near their P.
  logic [10:0] enqueue_reserve;
  logic [11:0] reserve_sum;

  assign reserve_sum = {1'b0, cfg_reserve} + {1'b0, refill_held};

  always_ff @(posedge clk) begin
    if (rst) begin
      enqueue_reserve <= 11'd32;
    end else begin
      enqueue_reserve <= reserve_sum[11] ? 11'h7ff : reserve_sum[10:0];
    end
  end

  // ==========================================================================
  // Enqueue ports
  // ==========================================================================

  logic [1:0]         enq_ready;
  logic [10:0]        free_next;
  logic [1:0]         block_waiting;
  logic [1:0]         pop_valid;
  logic [1:0]         pop_grant;
  logic [9:0]         pop_block;
  logic [1:0]         write_valid;
  logic [1:0][10:0]   write_addr;
  logic [1:0][127:0]  write_data;
  logic [1:0]         next_candidate;
  logic               append_ready;
  logic [1:0][9:0]    next_block;
  logic [1:0][2:0]    next_count;
  logic [1:0]         lookahead_buffered;
  logic [1:0]         lookahead_chance;
  logic [1:0]         lookahead_end;
  logic [1:0]         lookahead_possible;
  logic [1:0][7:0]    lookahead_queue;
  logic [1:0]         append_commit;
  logic [1:0]         tail_drained;
  logic               head_room;
  logic [1:0]         borrow_request;
  logic               borrow_urgent;
  logic [1:0]         borrow_start;
  logic [1:0]         borrow_active;
  logic [1:0][2:0]    borrow_beat;
  logic [1:0]         borrow_busy;
  logic               owner_pop_grant;

  logic [1:0]         enq_valid_pins;
  logic [1:0][7:0]    enq_queue_pins;
  logic [1:0][127:0]  enq_data_pins;
  logic [1:0]         enq_last_pins;

  assign enq_valid_pins = {s_enq_valid, n_enq_valid};
  assign enq_queue_pins = {s_enq_queue, n_enq_queue};
  assign enq_data_pins  = {s_enq_data, n_enq_data};
  assign enq_last_pins  = {s_enq_last, n_enq_last};

  for (genvar e = 0; e < 2; e++) begin : g_enqueue
    vqm_enqueue_port #(
      .PORT (e)
    ) u_port (
      .clk                (clk),
      .rst                (rst),
      .phase              (phase),
      .open               (open),
      .enq_valid          (enq_valid_pins[e]),
      .enq_ready          (enq_ready[e]),
      .enq_queue          (enq_queue_pins[e]),
      .enq_data           (enq_data_pins[e]),
      .enq_last           (enq_last_pins[e]),
      .free_count         (free_count),
      .free_next          (free_next),
      .reserve            (enqueue_reserve),
      .other_waiting      (block_waiting[1-e]),
      .waiting            (block_waiting[e]),
      .pop_valid          (pop_valid[e]),
      .pop_grant          (pop_grant[e]),
      .pop_block          (pop_block),
      .write_valid        (write_valid[e]),
      .write_addr         (write_addr[e]),
      .write_data         (write_data[e]),
      .next_candidate     (next_candidate[e]),
      .next_block         (next_block[e]),
      .next_count         (next_count[e]),
      .lookahead_buffered (lookahead_buffered[e]),
      .lookahead_chance   (lookahead_chance[e]),
      .lookahead_end      (lookahead_end[e]),
      .lookahead_possible (lookahead_possible[e]),
      .lookahead_queue    (lookahead_queue[e]),
      .append_ready       (append_ready),
      .append_commit      (append_commit[e]),
      .tail_drained       (tail_drained[e]),
      .head_room          (head_room),
      .borrow_request     (borrow_request[e]),
      .borrow_urgent      (borrow_urgent),
      .other_busy         (borrow_busy[1-e]),
      .borrow_start       (borrow_start[e]),
      .borrow_active      (borrow_active[e]),
      .borrow_beat        (borrow_beat[e]),
      .borrow_busy        (borrow_busy[e])
    );
  end

  // The two ports pop in different phases
  assign pop_grant = pop_valid & {2{owner_pop_grant}};

  // ==========================================================================
  // Dequeue ports
  // ==========================================================================

  logic [1:0]         deq_req_ready;
  logic [1:0]         deq_valid;
  logic [1:0][127:0]  deq_data;
  logic [1:0]         deq_last;
  logic [1:0]         deq_empty;
  logic [1:0]         head_read;
  logic [1:0]         head_read_slot;
  logic [1:0]         head_read_held;
  logic [1:0][7:0]    head_read_queue;
  logic [1:0]         decide;
  logic [1:0][7:0]    decide_queue;
  logic [1:0]         credit;
  logic               issue;
  logic               empty;
  logic [9:0]         head_block;
  logic [2:0]         head_count;
  logic [1:0]         beat_valid;
  logic [1:0][10:0]   beat_addr;
  logic [1:0]         first_beat;
  logic [1:0]         return_empty;
  logic [1:0][127:0]  return_data;
  logic [1:0]         free_valid;
  logic [1:0][9:0]    free_block;

  logic [1:0]         deq_req_valid_pins;
  logic [1:0][7:0]    deq_req_queue_pins;
  logic [1:0]         deq_ready_pins;

  assign deq_req_valid_pins = {s_deq_req_valid, n_deq_req_valid};
  assign deq_req_queue_pins = {s_deq_req_queue, n_deq_req_queue};
  assign deq_ready_pins     = {s_deq_ready, n_deq_ready};

  for (genvar d = 0; d < 2; d++) begin : g_dequeue
    vqm_dequeue_port #(
      .PORT (2 + d)
    ) u_port (
      .clk             (clk),
      .rst             (rst),
      .phase           (phase),
      .open            (open),
      .deq_req_valid   (deq_req_valid_pins[d]),
      .deq_req_ready   (deq_req_ready[d]),
      .deq_req_queue   (deq_req_queue_pins[d]),
      .deq_valid       (deq_valid[d]),
      .deq_ready       (deq_ready_pins[d]),
      .deq_data        (deq_data[d]),
      .deq_last        (deq_last[d]),
      .deq_empty       (deq_empty[d]),
      .head_read       (head_read[d]),
      .head_read_slot  (head_read_slot[d]),
      .head_read_held  (head_read_held[d]),
      .head_read_queue (head_read_queue[d]),
      .decide          (decide[d]),
      .decide_queue    (decide_queue[d]),
      .credit          (credit[d]),
      .issue           (issue),
      .empty           (empty),
      .head_block      (head_block),
      .head_count      (head_count),
      .beat_valid      (beat_valid[d]),
      .beat_addr       (beat_addr[d]),
      .first_beat      (first_beat[d]),
      .return_empty    (return_empty[d]),
      .return_data     (return_data[d]),
      .free_valid      (free_valid[d]),
      .free_block      (free_block[d])
    );
  end

  // ==========================================================================
  // Port pins
  // ==========================================================================

  // Every ready and valid output drops as soon as rst_n falls
  logic port_enable;

  assign port_enable = ~main_reset_async;

  assign n_enq_ready     = enq_ready[0] & port_enable;
  assign s_enq_ready     = enq_ready[1] & port_enable;
  assign n_deq_req_ready = deq_req_ready[0] & port_enable;
  assign s_deq_req_ready = deq_req_ready[1] & port_enable;
  assign n_deq_valid     = deq_valid[0] & port_enable;
  assign s_deq_valid     = deq_valid[1] & port_enable;
  assign n_deq_data      = deq_data[0];
  assign s_deq_data      = deq_data[1];
  assign n_deq_last      = deq_last[0];
  assign s_deq_last      = deq_last[1];
  assign n_deq_empty     = deq_empty[0];
  assign s_deq_empty     = deq_empty[1];

  // ==========================================================================
  // Queue manager
  // ==========================================================================

  logic             own_lnk_select;
  logic             own_lnk_valid;
  logic             own_lnk_write;
  logic [1:0]       own_lnk_bank;
  logic [7:0]       own_lnk_index;
  logic [31:0]      own_lnk_wdata;
  logic             own_age_select;
  logic             own_age_valid;
  logic [1:0]       own_age_op;
  logic [1:0]       own_age_bank;
  logic [7:0]       own_age_index;
  logic [3:0][31:0] bank_lnk_rsp_rdata;
  logic [7:0]       deq_lookup_queue;
  logic             deq_lookup_wait;
  logic             deq_issue_valid;
  logic [7:0]       deq_issue_queue;
  logic             desc_valid;
  logic [7:0]       desc_queue;
  logic             desc_grant;
  logic             desc_rsp_valid;
  logic [9:0]       desc_rsp_head;
  logic [9:0]       desc_rsp_tail;
  logic             desc_rsp_nonempty;

  vqm_queue_manager u_queue_manager (
    .clk                (clk),
    .rst                (rst),
    .phase              (phase),
    .next_candidate     (next_candidate),
    .next_block         (next_block),
    .next_count         (next_count),
    .lookahead_buffered (lookahead_buffered),
    .lookahead_chance   (lookahead_chance),
    .lookahead_end      (lookahead_end),
    .lookahead_possible (lookahead_possible),
    .lookahead_queue    (lookahead_queue),
    .append_ready       (append_ready),
    .append_commit      (append_commit),
    .tail_drained       (tail_drained),
    .head_room          (head_room),
    .head_read          (head_read),
    .head_read_slot     (head_read_slot),
    .head_read_held     (head_read_held),
    .head_read_queue    (head_read_queue),
    .decide             (decide),
    .decide_queue       (decide_queue),
    .credit             (credit),
    .free_valid         (free_valid),
    .free_block         (free_block),
    .issue              (issue),
    .empty              (empty),
    .head_block         (head_block),
    .head_count         (head_count),
    .own_lnk_select     (own_lnk_select),
    .own_lnk_valid      (own_lnk_valid),
    .own_lnk_write      (own_lnk_write),
    .own_lnk_bank       (own_lnk_bank),
    .own_lnk_index      (own_lnk_index),
    .own_lnk_wdata      (own_lnk_wdata),
    .own_age_select     (own_age_select),
    .own_age_valid      (own_age_valid),
    .own_age_op         (own_age_op),
    .own_age_bank       (own_age_bank),
    .own_age_index      (own_age_index),
    .lnk_rsp_rdata      (bank_lnk_rsp_rdata),
    .deq_lookup_queue   (deq_lookup_queue),
    .deq_lookup_wait    (deq_lookup_wait),
    .deq_issue_valid    (deq_issue_valid),
    .deq_issue_queue    (deq_issue_queue),
    .desc_valid         (desc_valid),
    .desc_queue         (desc_queue),
    .desc_grant         (desc_grant),
    .desc_rsp_valid     (desc_rsp_valid),
    .desc_rsp_head      (desc_rsp_head),
    .desc_rsp_tail      (desc_rsp_tail),
    .desc_rsp_nonempty  (desc_rsp_nonempty)
  );

  // ==========================================================================
  // Free list
  // ==========================================================================

  logic       free_pop_valid;
  logic       free_pop_grant;
  logic       free_push_valid;
  logic [9:0] free_push_block;
  logic       free_push_grant;

  vqm_free_list u_free_list (
    .clk               (clk),
    .rst               (rst),
    .free_count        (free_count),
    .free_next         (free_next),
    .push_valid        (|free_valid),
    .push_block        (free_valid[1] ? free_block[1] : free_block[0]),
    .pop_valid         (|pop_valid),
    .pop_grant         (owner_pop_grant),
    .pop_block         (pop_block),
    .engine_push_valid (free_push_valid),
    .engine_push_block (free_push_block),
    .engine_push_grant (free_push_grant),
    .engine_pop_valid  (free_pop_valid),
    .engine_pop_grant  (free_pop_grant)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic               slot_write;
  logic [9:0]         slot_block;
  logic [127:0]       slot_wdata;
  logic               slot_rsp_valid;
  logic [127:0]       slot_rsp_rdata;
  logic [3:0]         engine_lnk_valid;
  logic [3:0]         engine_lnk_write;
  logic [3:0][7:0]    engine_lnk_index;
  logic [3:0][31:0]   engine_lnk_wdata;
  logic [3:0]         engine_lnk_grant;
  logic [3:0]         engine_lnk_rsp_valid;
  logic [3:0][31:0]   engine_lnk_rsp_rdata;
  logic [3:0]         engine_age_valid;
  logic [3:0][1:0]    engine_age_op;
  logic [3:0][7:0]    engine_age_index;
  logic [3:0]         engine_age_grant;

  // Lanes leaving the crossbar
  logic [3:0]         lane_req_valid;
  logic [3:0]         lane_req_write;
  logic [3:0][10:0]   lane_req_addr;
  logic [3:0][127:0]  lane_req_wdata;
  logic [3:0]         lane_lnk_req_valid;
  logic [3:0]         lane_lnk_req_write;
  logic [3:0][7:0]    lane_lnk_req_index;
  logic [3:0][31:0]   lane_lnk_req_wdata;
  logic [3:0]         lane_cand_cmd_valid;
  logic [3:0][1:0]    lane_cand_cmd_op;
  logic [3:0][7:0]    lane_cand_cmd_index;

  // Responses at the edge-5 registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] bank_rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][127:0]  bank_rsp_rdata;
  logic [3:0]         bank_lnk_rsp_valid;
  logic [3:0]         bank_cand_valid;
  logic [3:0][7:0]    bank_cand_index;
  logic [3:0][3:0]    bank_cand_age;

  vqm_crossbar u_crossbar (
    .clk                  (clk),
    .rst                  (rst),
    .phase                (phase),
    .enq_valid            (write_valid),
    .enq_addr             (write_addr),
    .enq_wdata            (write_data),
    .borrow_active        (borrow_active),
    .borrow_beat          (borrow_beat),
    .slot_write           (slot_write),
    .slot_block           (slot_block),
    .slot_wdata           (slot_wdata),
    .slot_rsp_valid       (slot_rsp_valid),
    .slot_rsp_rdata       (slot_rsp_rdata),
    .deq_valid            (beat_valid),
    .deq_addr             (beat_addr),
    .deq_first            (first_beat),
    .deq_return_empty     (return_empty),
    .head_block           (head_block),
    .deq_rdata            (return_data),
    .own_lnk_select       (own_lnk_select),
    .own_lnk_valid        (own_lnk_valid),
    .own_lnk_write        (own_lnk_write),
    .own_lnk_bank         (own_lnk_bank),
    .own_lnk_index        (own_lnk_index),
    .own_lnk_wdata        (own_lnk_wdata),
    .engine_lnk_valid     (engine_lnk_valid),
    .engine_lnk_write     (engine_lnk_write),
    .engine_lnk_index     (engine_lnk_index),
    .engine_lnk_wdata     (engine_lnk_wdata),
    .engine_lnk_grant     (engine_lnk_grant),
    .engine_lnk_rsp_valid (engine_lnk_rsp_valid),
    .engine_lnk_rsp_rdata (engine_lnk_rsp_rdata),
    .own_age_select       (own_age_select),
    .own_age_valid        (own_age_valid),
    .own_age_op           (own_age_op),
    .own_age_bank         (own_age_bank),
    .own_age_index        (own_age_index),
    .engine_age_valid     (engine_age_valid),
    .engine_age_op        (engine_age_op),
    .engine_age_index     (engine_age_index),
    .engine_age_grant     (engine_age_grant),
    .bank_req_valid       (lane_req_valid),
    .bank_req_write       (lane_req_write),
    .bank_req_addr        (lane_req_addr),
    .bank_req_wdata       (lane_req_wdata),
    .bank_lnk_req_valid   (lane_lnk_req_valid),
    .bank_lnk_req_write   (lane_lnk_req_write),
    .bank_lnk_req_index   (lane_lnk_req_index),
    .bank_lnk_req_wdata   (lane_lnk_req_wdata),
    .bank_cand_cmd_valid  (lane_cand_cmd_valid),
    .bank_cand_cmd_op     (lane_cand_cmd_op),
    .bank_cand_cmd_index  (lane_cand_cmd_index),
    .bank_rsp_rdata       (bank_rsp_rdata),
    .bank_lnk_rsp_valid   (bank_lnk_rsp_valid),
    .bank_lnk_rsp_rdata   (bank_lnk_rsp_rdata)
  );

  // ==========================================================================
  // Alignment registers of the inner banks
  // ==========================================================================

  // Inner tiles' own request lanes, and every tile's own responses
  logic [2:1]           tile_req_valid;
  logic [2:1]           tile_req_write;
  logic [2:1][10:0]     tile_req_addr;
  logic [2:1][127:0]    tile_req_wdata;
  logic [2:1]           tile_lnk_req_valid;
  logic [2:1]           tile_lnk_req_write;
  logic [2:1][7:0]      tile_lnk_req_index;
  logic [2:1][31:0]     tile_lnk_req_wdata;
  logic [2:1]           tile_cand_cmd_valid;
  logic [2:1][1:0]      tile_cand_cmd_op;
  logic [2:1][7:0]      tile_cand_cmd_index;
  logic [3:0]           tile_rsp_valid;
  logic [3:0][127:0]    tile_rsp_rdata;
  logic [3:0]           tile_lnk_rsp_valid;
  logic [3:0][31:0]     tile_lnk_rsp_rdata;
  logic [3:0]           tile_cand_valid;
  logic [3:0][7:0]      tile_cand_index;
  logic [3:0][3:0]      tile_cand_age;

  for (genvar b = 1; b < 3; b++) begin : g_align
    vqm_alignment u_align (
      .clk                 (clk),
      .rst                 (rst),
      .req_valid           (lane_req_valid[b]),
      .req_write           (lane_req_write[b]),
      .req_addr            (lane_req_addr[b]),
      .req_wdata           (lane_req_wdata[b]),
      .lnk_req_valid       (lane_lnk_req_valid[b]),
      .lnk_req_write       (lane_lnk_req_write[b]),
      .lnk_req_index       (lane_lnk_req_index[b]),
      .lnk_req_wdata       (lane_lnk_req_wdata[b]),
      .cand_cmd_valid      (lane_cand_cmd_valid[b]),
      .cand_cmd_op         (lane_cand_cmd_op[b]),
      .cand_cmd_index      (lane_cand_cmd_index[b]),
      .tile_req_valid      (tile_req_valid[b]),
      .tile_req_write      (tile_req_write[b]),
      .tile_req_addr       (tile_req_addr[b]),
      .tile_req_wdata      (tile_req_wdata[b]),
      .tile_lnk_req_valid  (tile_lnk_req_valid[b]),
      .tile_lnk_req_write  (tile_lnk_req_write[b]),
      .tile_lnk_req_index  (tile_lnk_req_index[b]),
      .tile_lnk_req_wdata  (tile_lnk_req_wdata[b]),
      .tile_cand_cmd_valid (tile_cand_cmd_valid[b]),
      .tile_cand_cmd_op    (tile_cand_cmd_op[b]),
      .tile_cand_cmd_index (tile_cand_cmd_index[b]),
      .tile_rsp_valid      (tile_rsp_valid[b]),
      .tile_rsp_rdata      (tile_rsp_rdata[b]),
      .tile_lnk_rsp_valid  (tile_lnk_rsp_valid[b]),
      .tile_lnk_rsp_rdata  (tile_lnk_rsp_rdata[b]),
      .tile_cand_valid     (tile_cand_valid[b]),
      .tile_cand_index     (tile_cand_index[b]),
      .tile_cand_age       (tile_cand_age[b]),
      .rsp_valid           (bank_rsp_valid[b]),
      .rsp_rdata           (bank_rsp_rdata[b]),
      .lnk_rsp_valid       (bank_lnk_rsp_valid[b]),
      .lnk_rsp_rdata       (bank_lnk_rsp_rdata[b]),
      .cand_valid          (bank_cand_valid[b]),
      .cand_index          (bank_cand_index[b]),
      .cand_age            (bank_cand_age[b])
    );
  end

  // ==========================================================================
  // Bank tiles
  // ==========================================================================

  // Ring order west to east: u_tile0, u_tile1, the top node, u_tile2, u_tile3
  logic [3:0]         ring_valid;
  logic [3:0][1:0]    ring_command;
  logic [3:0][2:0]    ring_hop;
  logic [3:0][9:0]    ring_address;
  logic [3:0][31:0]   ring_data;
  logic               ring_last_valid;

  assign ring_valid[0]   = ring_in_valid;
  assign ring_command[0] = ring_in_command;
  assign ring_hop[0]     = ring_in_hop;
  assign ring_address[0] = ring_in_address;
  assign ring_data[0]    = ring_in_data;

  assign ring_mid_valid   = ring_valid[2];
  assign ring_mid_command = ring_command[2];
  assign ring_mid_hop     = ring_hop[2];
  assign ring_mid_address = ring_address[2];
  assign ring_mid_data    = ring_data[2];

  // Outer tiles' own requests, out of the inner tiles' forward lanes
  // (index 0 for u_tile0, 1 for u_tile3)
  logic [1:0]           outer_req_valid;
  logic [1:0]           outer_req_write;
  logic [1:0][10:0]     outer_req_addr;
  logic [1:0][127:0]    outer_req_wdata;
  logic [1:0]           outer_lnk_req_valid;
  logic [1:0]           outer_lnk_req_write;
  logic [1:0][7:0]      outer_lnk_req_index;
  logic [1:0][31:0]     outer_lnk_req_wdata;
  logic [1:0]           outer_cand_cmd_valid;
  logic [1:0][1:0]      outer_cand_cmd_op;
  logic [1:0][7:0]      outer_cand_cmd_index;

  /* verilator lint_off PINCONNECTEMPTY */
  vqm_tile u_tile0 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst                    (sink_rst[0]),
    .ring_rst_main          (sink_ring_rst_main[0]),
    .ring_rst               (sink_ring_rst[0]),
    .rst_ring               (sink_rst_ring[0]),
    .req_valid              (outer_req_valid[0]),
    .req_write              (outer_req_write[0]),
    .req_addr               (outer_req_addr[0]),
    .req_wdata              (outer_req_wdata[0]),
    .rsp_valid              (tile_rsp_valid[0]),
    .rsp_rdata              (tile_rsp_rdata[0]),
    .lnk_req_valid          (outer_lnk_req_valid[0]),
    .lnk_req_write          (outer_lnk_req_write[0]),
    .lnk_req_index          (outer_lnk_req_index[0]),
    .lnk_req_wdata          (outer_lnk_req_wdata[0]),
    .lnk_rsp_valid          (tile_lnk_rsp_valid[0]),
    .lnk_rsp_rdata          (tile_lnk_rsp_rdata[0]),
    .cand_cmd_valid         (outer_cand_cmd_valid[0]),
    .cand_cmd_op            (outer_cand_cmd_op[0]),
    .cand_cmd_index         (outer_cand_cmd_index[0]),
    .cand_valid             (tile_cand_valid[0]),
    .cand_index             (tile_cand_index[0]),
    .cand_age               (tile_cand_age[0]),
    .fwd_in_req_valid       (1'b0),
    .fwd_in_req_write       (1'b0),
    .fwd_in_req_addr        (11'd0),
    .fwd_in_req_wdata       (128'd0),
    .fwd_in_lnk_req_valid   (1'b0),
    .fwd_in_lnk_req_write   (1'b0),
    .fwd_in_lnk_req_index   (8'd0),
    .fwd_in_lnk_req_wdata   (32'd0),
    .fwd_in_cand_cmd_valid  (1'b0),
    .fwd_in_cand_cmd_op     (2'd0),
    .fwd_in_cand_cmd_index  (8'd0),
    .fwd_out_req_valid      (),
    .fwd_out_req_write      (),
    .fwd_out_req_addr       (),
    .fwd_out_req_wdata      (),
    .fwd_out_lnk_req_valid  (),
    .fwd_out_lnk_req_write  (),
    .fwd_out_lnk_req_index  (),
    .fwd_out_lnk_req_wdata  (),
    .fwd_out_cand_cmd_valid (),
    .fwd_out_cand_cmd_op    (),
    .fwd_out_cand_cmd_index (),
    .ret_in_rsp_valid       (1'b0),
    .ret_in_rsp_rdata       (128'd0),
    .ret_in_lnk_rsp_valid   (1'b0),
    .ret_in_lnk_rsp_rdata   (32'd0),
    .ret_in_cand_valid      (1'b0),
    .ret_in_cand_index      (8'd0),
    .ret_in_cand_age        (4'd0),
    .ret_out_rsp_valid      (),
    .ret_out_rsp_rdata      (),
    .ret_out_lnk_rsp_valid  (),
    .ret_out_lnk_rsp_rdata  (),
    .ret_out_cand_valid     (),
    .ret_out_cand_index     (),
    .ret_out_cand_age       (),
    .ring_in_valid          (ring_valid[0]),
    .ring_in_command        (ring_command[0]),
    .ring_in_hop            (ring_hop[0]),
    .ring_in_address        (ring_address[0]),
    .ring_in_data           (ring_data[0]),
    .ring_out_valid         (ring_valid[1]),
    .ring_out_command       (ring_command[1]),
    .ring_out_hop           (ring_hop[1]),
    .ring_out_address       (ring_address[1]),
    .ring_out_data          (ring_data[1]),
    .ring_synced            (synced[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[0 +: TILE_SCAN_CHAINS])
  );

  vqm_tile u_tile1 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst                    (sink_rst[1]),
    .ring_rst_main          (sink_ring_rst_main[1]),
    .ring_rst               (sink_ring_rst[1]),
    .rst_ring               (sink_rst_ring[1]),
    .req_valid              (tile_req_valid[1]),
    .req_write              (tile_req_write[1]),
    .req_addr               (tile_req_addr[1]),
    .req_wdata              (tile_req_wdata[1]),
    .rsp_valid              (tile_rsp_valid[1]),
    .rsp_rdata              (tile_rsp_rdata[1]),
    .lnk_req_valid          (tile_lnk_req_valid[1]),
    .lnk_req_write          (tile_lnk_req_write[1]),
    .lnk_req_index          (tile_lnk_req_index[1]),
    .lnk_req_wdata          (tile_lnk_req_wdata[1]),
    .lnk_rsp_valid          (tile_lnk_rsp_valid[1]),
    .lnk_rsp_rdata          (tile_lnk_rsp_rdata[1]),
    .cand_cmd_valid         (tile_cand_cmd_valid[1]),
    .cand_cmd_op            (tile_cand_cmd_op[1]),
    .cand_cmd_index         (tile_cand_cmd_index[1]),
    .cand_valid             (tile_cand_valid[1]),
    .cand_index             (tile_cand_index[1]),
    .cand_age               (tile_cand_age[1]),
    .fwd_in_req_valid       (lane_req_valid[0]),
    .fwd_in_req_write       (lane_req_write[0]),
    .fwd_in_req_addr        (lane_req_addr[0]),
    .fwd_in_req_wdata       (lane_req_wdata[0]),
    .fwd_in_lnk_req_valid   (lane_lnk_req_valid[0]),
    .fwd_in_lnk_req_write   (lane_lnk_req_write[0]),
    .fwd_in_lnk_req_index   (lane_lnk_req_index[0]),
    .fwd_in_lnk_req_wdata   (lane_lnk_req_wdata[0]),
    .fwd_in_cand_cmd_valid  (lane_cand_cmd_valid[0]),
    .fwd_in_cand_cmd_op     (lane_cand_cmd_op[0]),
    .fwd_in_cand_cmd_index  (lane_cand_cmd_index[0]),
    .fwd_out_req_valid      (outer_req_valid[0]),
    .fwd_out_req_write      (outer_req_write[0]),
    .fwd_out_req_addr       (outer_req_addr[0]),
    .fwd_out_req_wdata      (outer_req_wdata[0]),
    .fwd_out_lnk_req_valid  (outer_lnk_req_valid[0]),
    .fwd_out_lnk_req_write  (outer_lnk_req_write[0]),
    .fwd_out_lnk_req_index  (outer_lnk_req_index[0]),
    .fwd_out_lnk_req_wdata  (outer_lnk_req_wdata[0]),
    .fwd_out_cand_cmd_valid (outer_cand_cmd_valid[0]),
    .fwd_out_cand_cmd_op    (outer_cand_cmd_op[0]),
    .fwd_out_cand_cmd_index (outer_cand_cmd_index[0]),
    .ret_in_rsp_valid       (tile_rsp_valid[0]),
    .ret_in_rsp_rdata       (tile_rsp_rdata[0]),
    .ret_in_lnk_rsp_valid   (tile_lnk_rsp_valid[0]),
    .ret_in_lnk_rsp_rdata   (tile_lnk_rsp_rdata[0]),
    .ret_in_cand_valid      (tile_cand_valid[0]),
    .ret_in_cand_index      (tile_cand_index[0]),
    .ret_in_cand_age        (tile_cand_age[0]),
    .ret_out_rsp_valid      (bank_rsp_valid[0]),
    .ret_out_rsp_rdata      (bank_rsp_rdata[0]),
    .ret_out_lnk_rsp_valid  (bank_lnk_rsp_valid[0]),
    .ret_out_lnk_rsp_rdata  (bank_lnk_rsp_rdata[0]),
    .ret_out_cand_valid     (bank_cand_valid[0]),
    .ret_out_cand_index     (bank_cand_index[0]),
    .ret_out_cand_age       (bank_cand_age[0]),
    .ring_in_valid          (ring_valid[1]),
    .ring_in_command        (ring_command[1]),
    .ring_in_hop            (ring_hop[1]),
    .ring_in_address        (ring_address[1]),
    .ring_in_data           (ring_data[1]),
    .ring_out_valid         (ring_valid[2]),
    .ring_out_command       (ring_command[2]),
    .ring_out_hop           (ring_hop[2]),
    .ring_out_address       (ring_address[2]),
    .ring_out_data          (ring_data[2]),
    .ring_synced            (synced[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  vqm_tile u_tile2 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst                    (sink_rst[2]),
    .ring_rst_main          (sink_ring_rst_main[2]),
    .ring_rst               (sink_ring_rst[2]),
    .rst_ring               (sink_rst_ring[2]),
    .req_valid              (tile_req_valid[2]),
    .req_write              (tile_req_write[2]),
    .req_addr               (tile_req_addr[2]),
    .req_wdata              (tile_req_wdata[2]),
    .rsp_valid              (tile_rsp_valid[2]),
    .rsp_rdata              (tile_rsp_rdata[2]),
    .lnk_req_valid          (tile_lnk_req_valid[2]),
    .lnk_req_write          (tile_lnk_req_write[2]),
    .lnk_req_index          (tile_lnk_req_index[2]),
    .lnk_req_wdata          (tile_lnk_req_wdata[2]),
    .lnk_rsp_valid          (tile_lnk_rsp_valid[2]),
    .lnk_rsp_rdata          (tile_lnk_rsp_rdata[2]),
    .cand_cmd_valid         (tile_cand_cmd_valid[2]),
    .cand_cmd_op            (tile_cand_cmd_op[2]),
    .cand_cmd_index         (tile_cand_cmd_index[2]),
    .cand_valid             (tile_cand_valid[2]),
    .cand_index             (tile_cand_index[2]),
    .cand_age               (tile_cand_age[2]),
    .fwd_in_req_valid       (lane_req_valid[3]),
    .fwd_in_req_write       (lane_req_write[3]),
    .fwd_in_req_addr        (lane_req_addr[3]),
    .fwd_in_req_wdata       (lane_req_wdata[3]),
    .fwd_in_lnk_req_valid   (lane_lnk_req_valid[3]),
    .fwd_in_lnk_req_write   (lane_lnk_req_write[3]),
    .fwd_in_lnk_req_index   (lane_lnk_req_index[3]),
    .fwd_in_lnk_req_wdata   (lane_lnk_req_wdata[3]),
    .fwd_in_cand_cmd_valid  (lane_cand_cmd_valid[3]),
    .fwd_in_cand_cmd_op     (lane_cand_cmd_op[3]),
    .fwd_in_cand_cmd_index  (lane_cand_cmd_index[3]),
    .fwd_out_req_valid      (outer_req_valid[1]),
    .fwd_out_req_write      (outer_req_write[1]),
    .fwd_out_req_addr       (outer_req_addr[1]),
    .fwd_out_req_wdata      (outer_req_wdata[1]),
    .fwd_out_lnk_req_valid  (outer_lnk_req_valid[1]),
    .fwd_out_lnk_req_write  (outer_lnk_req_write[1]),
    .fwd_out_lnk_req_index  (outer_lnk_req_index[1]),
    .fwd_out_lnk_req_wdata  (outer_lnk_req_wdata[1]),
    .fwd_out_cand_cmd_valid (outer_cand_cmd_valid[1]),
    .fwd_out_cand_cmd_op    (outer_cand_cmd_op[1]),
    .fwd_out_cand_cmd_index (outer_cand_cmd_index[1]),
    .ret_in_rsp_valid       (tile_rsp_valid[3]),
    .ret_in_rsp_rdata       (tile_rsp_rdata[3]),
    .ret_in_lnk_rsp_valid   (tile_lnk_rsp_valid[3]),
    .ret_in_lnk_rsp_rdata   (tile_lnk_rsp_rdata[3]),
    .ret_in_cand_valid      (tile_cand_valid[3]),
    .ret_in_cand_index      (tile_cand_index[3]),
    .ret_in_cand_age        (tile_cand_age[3]),
    .ret_out_rsp_valid      (bank_rsp_valid[3]),
    .ret_out_rsp_rdata      (bank_rsp_rdata[3]),
    .ret_out_lnk_rsp_valid  (bank_lnk_rsp_valid[3]),
    .ret_out_lnk_rsp_rdata  (bank_lnk_rsp_rdata[3]),
    .ret_out_cand_valid     (bank_cand_valid[3]),
    .ret_out_cand_index     (bank_cand_index[3]),
    .ret_out_cand_age       (bank_cand_age[3]),
    .ring_in_valid          (ring_top_valid),
    .ring_in_command        (ring_top_command),
    .ring_in_hop            (ring_top_hop),
    .ring_in_address        (ring_top_address),
    .ring_in_data           (ring_top_data),
    .ring_out_valid         (ring_valid[3]),
    .ring_out_command       (ring_command[3]),
    .ring_out_hop           (ring_hop[3]),
    .ring_out_address       (ring_address[3]),
    .ring_out_data          (ring_data[3]),
    .ring_synced            (synced[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  vqm_tile u_tile3 (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst                    (sink_rst[3]),
    .ring_rst_main          (sink_ring_rst_main[3]),
    .ring_rst               (sink_ring_rst[3]),
    .rst_ring               (sink_rst_ring[3]),
    .req_valid              (outer_req_valid[1]),
    .req_write              (outer_req_write[1]),
    .req_addr               (outer_req_addr[1]),
    .req_wdata              (outer_req_wdata[1]),
    .rsp_valid              (tile_rsp_valid[3]),
    .rsp_rdata              (tile_rsp_rdata[3]),
    .lnk_req_valid          (outer_lnk_req_valid[1]),
    .lnk_req_write          (outer_lnk_req_write[1]),
    .lnk_req_index          (outer_lnk_req_index[1]),
    .lnk_req_wdata          (outer_lnk_req_wdata[1]),
    .lnk_rsp_valid          (tile_lnk_rsp_valid[3]),
    .lnk_rsp_rdata          (tile_lnk_rsp_rdata[3]),
    .cand_cmd_valid         (outer_cand_cmd_valid[1]),
    .cand_cmd_op            (outer_cand_cmd_op[1]),
    .cand_cmd_index         (outer_cand_cmd_index[1]),
    .cand_valid             (tile_cand_valid[3]),
    .cand_index             (tile_cand_index[3]),
    .cand_age               (tile_cand_age[3]),
    .fwd_in_req_valid       (1'b0),
    .fwd_in_req_write       (1'b0),
    .fwd_in_req_addr        (11'd0),
    .fwd_in_req_wdata       (128'd0),
    .fwd_in_lnk_req_valid   (1'b0),
    .fwd_in_lnk_req_write   (1'b0),
    .fwd_in_lnk_req_index   (8'd0),
    .fwd_in_lnk_req_wdata   (32'd0),
    .fwd_in_cand_cmd_valid  (1'b0),
    .fwd_in_cand_cmd_op     (2'd0),
    .fwd_in_cand_cmd_index  (8'd0),
    .fwd_out_req_valid      (),
    .fwd_out_req_write      (),
    .fwd_out_req_addr       (),
    .fwd_out_req_wdata      (),
    .fwd_out_lnk_req_valid  (),
    .fwd_out_lnk_req_write  (),
    .fwd_out_lnk_req_index  (),
    .fwd_out_lnk_req_wdata  (),
    .fwd_out_cand_cmd_valid (),
    .fwd_out_cand_cmd_op    (),
    .fwd_out_cand_cmd_index (),
    .ret_in_rsp_valid       (1'b0),
    .ret_in_rsp_rdata       (128'd0),
    .ret_in_lnk_rsp_valid   (1'b0),
    .ret_in_lnk_rsp_rdata   (32'd0),
    .ret_in_cand_valid      (1'b0),
    .ret_in_cand_index      (8'd0),
    .ret_in_cand_age        (4'd0),
    .ret_out_rsp_valid      (),
    .ret_out_rsp_rdata      (),
    .ret_out_lnk_rsp_valid  (),
    .ret_out_lnk_rsp_rdata  (),
    .ret_out_cand_valid     (),
    .ret_out_cand_index     (),
    .ret_out_cand_age       (),
    .ring_in_valid          (ring_valid[3]),
    .ring_in_command        (ring_command[3]),
    .ring_in_hop            (ring_hop[3]),
    .ring_in_address        (ring_address[3]),
    .ring_in_data           (ring_data[3]),
    .ring_out_valid         (ring_last_valid),
    .ring_out_command       (ring_out_command),
    .ring_out_hop           (ring_out_hop),
    .ring_out_address       (ring_out_address),
    .ring_out_data          (ring_out_data),
    .ring_synced            (synced[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // No message leaves while the ring reset is asserted
  assign ring_out_valid = ring_last_valid & ~ring_reset_async;

  // The top's own chains are stitched after synthesis
  assign scan_out[4*TILE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Overflow engine
  // ==========================================================================

  logic         axi_awvalid_engine;
  logic         axi_wvalid_engine;
  logic         axi_wready_engine;
  logic [127:0] axi_wdata_engine;
  logic         axi_wlast_engine;
  logic         axi_arvalid_engine;
  logic         axi_bready_engine;
  logic         axi_rvalid_engine;
  logic         axi_rready_engine;
  logic [3:0]   axi_rid_engine;
  logic [127:0] axi_rdata_engine;
  logic [1:0]   axi_rresp_engine;
  logic         axi_rlast_engine;

  vqm_overflow_engine u_engine (
    .clk                 (clk),
    .rst                 (rst),
    .phase               (phase),
    .cfg_evict_threshold (cfg_evict_threshold),
    .cfg_reserve         (cfg_reserve),
    .cfg_walk_distance   (cfg_walk_distance),
    .cfg_refill_lead     (cfg_refill_lead),
    .cfg_axi_base        (cfg_axi_base),
    .cfg_evict_enable    (cfg_evict_enable),
    .free_count          (free_count),
    .segments_in_use     (segments_in_use),
    .refill_held         (refill_held),
    .axi_error_count     (axi_error_count),
    .cand_valid          (bank_cand_valid),
    .cand_index          (bank_cand_index),
    .cand_age            (bank_cand_age),
    .age_valid           (engine_age_valid),
    .age_op              (engine_age_op),
    .age_index           (engine_age_index),
    .age_grant           (engine_age_grant),
    .lnk_valid           (engine_lnk_valid),
    .lnk_write           (engine_lnk_write),
    .lnk_index           (engine_lnk_index),
    .lnk_wdata           (engine_lnk_wdata),
    .lnk_grant           (engine_lnk_grant),
    .lnk_rsp_valid       (engine_lnk_rsp_valid),
    .lnk_rsp_rdata       (engine_lnk_rsp_rdata),
    .desc_valid          (desc_valid),
    .desc_queue          (desc_queue),
    .desc_grant          (desc_grant),
    .desc_rsp_valid      (desc_rsp_valid),
    .desc_rsp_head       (desc_rsp_head),
    .desc_rsp_tail       (desc_rsp_tail),
    .desc_rsp_nonempty   (desc_rsp_nonempty),
    .deq_lookup_queue    (deq_lookup_queue),
    .deq_lookup_wait     (deq_lookup_wait),
    .deq_issue_valid     (deq_issue_valid),
    .deq_issue_queue     (deq_issue_queue),
    .free_pop_valid      (free_pop_valid),
    .free_pop_grant      (free_pop_grant),
    .free_pop_block      (pop_block),
    .free_push_valid     (free_push_valid),
    .free_push_block     (free_push_block),
    .free_push_grant     (free_push_grant),
    .borrow_request      (borrow_request),
    .borrow_urgent       (borrow_urgent),
    .borrow_start        (borrow_start),
    .slot_write          (slot_write),
    .slot_block          (slot_block),
    .slot_wdata          (slot_wdata),
    .slot_rsp_valid      (slot_rsp_valid),
    .slot_rsp_rdata      (slot_rsp_rdata),
    .axi_awvalid         (axi_awvalid_engine),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_wvalid          (axi_wvalid_engine),
    .axi_wready          (axi_wready_engine),
    .axi_wdata           (axi_wdata_engine),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast_engine),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready_engine),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid_engine),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid_engine),
    .axi_rready          (axi_rready_engine),
    .axi_rid             (axi_rid_engine),
    .axi_rdata           (axi_rdata_engine),
    .axi_rresp           (axi_rresp_engine),
    .axi_rlast           (axi_rlast_engine)
  );

  assign axi_awvalid = axi_awvalid_engine & port_enable;
  assign axi_arvalid = axi_arvalid_engine & port_enable;
  assign axi_bready  = axi_bready_engine & port_enable & open;

  // W and R register slices
  // The slave's wready and rvalid arrive late in the cycle and reached deep
  // engine state, so each channel passes a two-entry slice whose ready and
  // valid come from flip-flops. Each slice adds one cycle to its channel.
  vqm_register_slice #(
    .WIDTH (129)
  ) u_write_slice (
    .clk       (clk),
    .rst       (rst),
    .enable    (port_enable),
    .in_valid  (axi_wvalid_engine),
    .in_ready  (axi_wready_engine),
    .in_data   ({axi_wdata_engine, axi_wlast_engine}),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wdata, axi_wlast})
  );

  vqm_register_slice #(
    .WIDTH (135)
  ) u_read_slice (
    .clk       (clk),
    .rst       (rst),
    .enable    (port_enable & open),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rdata, axi_rresp, axi_rlast}),
    .out_valid (axi_rvalid_engine),
    .out_ready (axi_rready_engine),
    .out_data  ({axi_rid_engine, axi_rdata_engine, axi_rresp_engine, axi_rlast_engine})
  );

endmodule
