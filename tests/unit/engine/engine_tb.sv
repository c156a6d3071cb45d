// ============================================================================
// engine_tb.sv : unit bench of the overflow engine
// ============================================================================

`timescale 1ns/1ps

module engine_tb;

  // ==========================================================================
  // Test settings
  // ==========================================================================

  string       test;
  int          seed;
  int          workload;
  int          grant_percent;
  int          ready_percent;
  int          read_latency_min;
  int          read_latency_max;
  int          write_error_percent;
  int          read_error_percent;
  int          resets_left;
  longint      cycle;
  longint      next_reset;
  longint      limit;

  logic         clk;
  logic         rst;
  logic [10:0]  cfg_evict_threshold;
  logic [10:0]  cfg_reserve;
  logic [10:0]  cfg_walk_distance;
  logic [10:0]  cfg_refill_lead;
  logic [21:0]  cfg_axi_base;
  logic         cfg_evict_enable;

  // ==========================================================================
  // Engine and its surroundings
  // ==========================================================================

  logic [1:0]       phase;
  logic [10:0]      free_count;
  logic [6:0]       segments_in_use;
  logic [15:0]      axi_error_count;
  logic [3:0]       cand_valid;
  logic [3:0][7:0]  cand_index;
  logic [3:0][3:0]  cand_age;
  logic [3:0]       age_valid;
  logic [3:0][1:0]  age_op;
  logic [3:0][7:0]  age_index;
  logic [3:0]       age_grant;
  logic [3:0]       lnk_valid;
  logic [3:0]       lnk_write;
  logic [3:0][7:0]  lnk_index;
  logic [3:0][31:0] lnk_wdata;
  logic [3:0]       lnk_grant;
  logic [3:0]       lnk_rsp_valid;
  logic [3:0][31:0] lnk_rsp_rdata;
  logic             desc_valid;
  logic [7:0]       desc_queue;
  logic             desc_grant;
  logic             desc_rsp_valid;
  logic [9:0]       desc_rsp_head;
  logic [9:0]       desc_rsp_tail;
  logic             desc_rsp_nonempty;
  logic [7:0]       deq_lookup_queue;
  logic             deq_lookup_wait;
  logic             deq_issue_valid;
  logic [7:0]       deq_issue_queue;
  logic             free_pop_valid;
  logic             free_pop_grant;
  logic [9:0]       free_pop_block;
  logic             free_push_valid;
  logic [9:0]       free_push_block;
  logic             free_push_grant;
  logic [1:0]       borrow_request;
  logic             borrow_urgent;
  logic [1:0]       borrow_start;
  logic             slot_write;
  logic [9:0]       slot_block;
  logic [127:0]     slot_wdata;
  logic             slot_rsp_valid;
  logic [127:0]     slot_rsp_rdata;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  int  model_failures;
  int  slave_failures;
  int  blocks_dequeued;
  int  relinks;
  int  refills;
  int  waits;
  int  queued_blocks;
  int  probes;
  int  walk_reads;
  int  skip_clears;
  int  refill_time_sum;
  int  refill_time_max;
  int  refill_span_sum;
  bit  drained;
  int  errors_given;
  int  read_bursts;
  int  write_bursts;

  vqm_overflow_engine dut (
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
    .axi_error_count     (axi_error_count),
    .cand_valid          (cand_valid),
    .cand_index          (cand_index),
    .cand_age            (cand_age),
    .age_valid           (age_valid),
    .age_op              (age_op),
    .age_index           (age_index),
    .age_grant           (age_grant),
    .lnk_valid           (lnk_valid),
    .lnk_write           (lnk_write),
    .lnk_index           (lnk_index),
    .lnk_wdata           (lnk_wdata),
    .lnk_grant           (lnk_grant),
    .lnk_rsp_valid       (lnk_rsp_valid),
    .lnk_rsp_rdata       (lnk_rsp_rdata),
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
    .free_pop_block      (free_pop_block),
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
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast)
  );

  engine_top_model u_model (
    .clk              (clk),
    .rst              (rst),
    .workload         (workload),
    .grant_percent    (grant_percent),
    .reserve          (cfg_reserve),
    .refill_lead      (cfg_refill_lead),
    .walk_distance    (cfg_walk_distance),
    .phase            (phase),
    .free_count       (free_count),
    .checks_failed    (model_failures),
    .blocks_dequeued  (blocks_dequeued),
    .relinks          (relinks),
    .refills          (refills),
    .waits            (waits),
    .queued_blocks    (queued_blocks),
    .probes           (probes),
    .walk_reads       (walk_reads),
    .skip_clears      (skip_clears),
    .refill_time_sum  (refill_time_sum),
    .refill_time_max  (refill_time_max),
    .refill_span_sum  (refill_span_sum),
    .drained          (drained),
    .segments_in_use  (segments_in_use),
    .cand_valid       (cand_valid),
    .cand_index       (cand_index),
    .cand_age         (cand_age),
    .age_valid        (age_valid),
    .age_op           (age_op),
    .age_index        (age_index),
    .age_grant        (age_grant),
    .lnk_valid        (lnk_valid),
    .lnk_write        (lnk_write),
    .lnk_index        (lnk_index),
    .lnk_wdata        (lnk_wdata),
    .lnk_grant        (lnk_grant),
    .lnk_rsp_valid    (lnk_rsp_valid),
    .lnk_rsp_rdata    (lnk_rsp_rdata),
    .desc_valid        (desc_valid),
    .desc_queue        (desc_queue),
    .desc_grant        (desc_grant),
    .desc_rsp_valid    (desc_rsp_valid),
    .desc_rsp_head     (desc_rsp_head),
    .desc_rsp_tail     (desc_rsp_tail),
    .desc_rsp_nonempty (desc_rsp_nonempty),
    .deq_lookup_queue (deq_lookup_queue),
    .deq_lookup_wait  (deq_lookup_wait),
    .deq_issue_valid  (deq_issue_valid),
    .deq_issue_queue  (deq_issue_queue),
    .free_pop_valid   (free_pop_valid),
    .free_pop_grant   (free_pop_grant),
    .free_pop_block   (free_pop_block),
    .free_push_valid  (free_push_valid),
    .free_push_block  (free_push_block),
    .free_push_grant  (free_push_grant),
    .borrow_request   (borrow_request),
    .borrow_urgent    (borrow_urgent),
    .borrow_start     (borrow_start),
    .slot_write       (slot_write),
    .slot_block       (slot_block),
    .slot_wdata       (slot_wdata),
    .slot_rsp_valid   (slot_rsp_valid),
    .slot_rsp_rdata   (slot_rsp_rdata)
  );

  engine_axi_slave u_slave (
    .clk                 (clk),
    .rst                 (rst),
    .base                (cfg_axi_base),
    .ready_percent       (ready_percent),
    .read_latency_min    (read_latency_min),
    .read_latency_max    (read_latency_max),
    .write_error_percent (write_error_percent),
    .read_error_percent  (read_error_percent),
    .errors_given        (errors_given),
    .checks_failed       (slave_failures),
    .read_bursts         (read_bursts),
    .write_bursts        (write_bursts),
    .awvalid             (axi_awvalid),
    .awready             (axi_awready),
    .awid                (axi_awid),
    .awaddr              (axi_awaddr),
    .awlen               (axi_awlen),
    .awsize              (axi_awsize),
    .awburst             (axi_awburst),
    .wvalid              (axi_wvalid),
    .wready              (axi_wready),
    .wdata               (axi_wdata),
    .wstrb               (axi_wstrb),
    .wlast               (axi_wlast),
    .bvalid              (axi_bvalid),
    .bready              (axi_bready),
    .bid                 (axi_bid),
    .bresp               (axi_bresp),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .arid                (axi_arid),
    .araddr              (axi_araddr),
    .arlen               (axi_arlen),
    .arsize              (axi_arsize),
    .arburst             (axi_arburst),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .rid                 (axi_rid),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast)
  );

  // ==========================================================================
  // Clock, reset and run control
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int  failures;
  int  errors_before_reset;
  int  relinks_total;
  int  refills_total;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    workload            = 0;
    grant_percent       = 70;
    ready_percent       = 70;
    read_latency_min    = 20;
    read_latency_max    = 60;
    write_error_percent = 0;
    read_error_percent  = 0;
    resets_left         = 0;
    limit               = 150000;
    cfg_evict_threshold = 11'd600;
    cfg_reserve         = 11'd16;
    cfg_walk_distance   = 11'd24;
    cfg_refill_lead     = 11'd10;
    cfg_axi_base        = 22'h2a5a5;
    cfg_evict_enable    = 1'b1;

    case (test)
      "basic": begin
      end
      "errors": begin
        write_error_percent = 8;
        read_error_percent  = 8;
      end
      "dram200": begin
        read_latency_min = 195;
        read_latency_max = 205;
        ready_percent    = 80;
        grant_percent    = 90;
      end
      "stream200": begin
        read_latency_min = 200;
        read_latency_max = 200;
        ready_percent    = 100;
        grant_percent    = 100;
      end
      "late": begin
        read_latency_min = 300;
        read_latency_max = 500;
        cfg_refill_lead  = 11'd2;
      end
      "stream": begin
        workload = 3;
      end
      "reserve": begin
        workload = 4;
      end
      "backpressure": begin
        grant_percent = 25;
        ready_percent = 20;
      end
      "reset": begin
        resets_left = 6;
        limit       = 250000;
      end
      "lead_zero": begin
        cfg_refill_lead   = 11'd0;
        cfg_walk_distance = 11'd4;
      end
      "tail": begin
        workload = 5;
      end
      "overtake": begin
        workload            = 6;
        cfg_evict_threshold = 11'd24;
        cfg_walk_distance   = 11'd60;
        cfg_refill_lead     = 11'd4;
      end
      "race": begin
        workload = 7;
      end
      "short": begin
        workload            = 8;
        cfg_evict_threshold = 11'd1023;
      end
      "marked": begin
        workload            = 9;
        cfg_evict_threshold = 11'd1023;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    failures            = 0;
    errors_before_reset = 0;
    relinks_total       = 0;
    refills_total       = 0;
    cycle               = 0;
    next_reset          = 2000 + longint'($urandom_range(6000));
    rst                 = 1'b1;
    repeat (5) @(posedge clk);
    #0.2 rst = 1'b0;
  end

  // Resets in mid-traffic, of 1 to 12 cycles, each in the first cycle after
  // its time that shows a chosen engine activity
  function automatic bit activity(input int kind);
    case (kind)
      0:       activity = axi_wvalid;
      1:       activity = axi_rvalid & axi_rready;
      2:       activity = borrow_start != 2'd0;
      3:       activity = free_push_valid;
      4:       activity = (lnk_valid & lnk_write) != 4'd0;
      5:       activity = axi_arvalid;
      default: activity = 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst && resets_left > 0 && cycle >= next_reset
        && (activity(resets_left) || cycle > next_reset + 20000)) begin
      #0.2;
      rst = 1'b1;
      relinks_total += relinks;
      refills_total += refills;
      resets_left--;
      repeat (1 + $urandom_range(11)) @(posedge clk);
      #0.2;
      if (axi_error_count != 16'd0 || segments_in_use != 7'd0 || axi_awvalid || axi_wvalid
          || axi_arvalid || borrow_request != 2'd0 || lnk_valid != 4'd0 || age_valid != 4'd0
          || free_pop_valid || free_push_valid || desc_valid || deq_lookup_wait) begin
        $display("BENCH FAIL engine not idle in reset");
        failures++;
      end
      rst = 1'b0;
      next_reset = cycle + 3000 + longint'($urandom_range(9000));
    end
  end

  // Finish
  always @(posedge clk) begin
    if (!rst && (drained || cycle > limit)) begin
      relinks_total += relinks;
      refills_total += refills;
      if (!drained) begin
        $display("BENCH FAIL not drained after %0d cycles: %0d blocks queued, %0d segments",
                 cycle, queued_blocks, segments_in_use);
        failures++;
      end
      if (int'(axi_error_count) != errors_given) begin
        $display("BENCH FAIL AXI_ERRORS %0d, slave gave %0d error responses", axi_error_count, errors_given);
        failures++;
      end
      if ((test == "tail" && probes < 2) || ((test == "overtake" || test == "race") && probes == 0)) begin
        $display("BENCH FAIL the directed case of test %s was never reached", test);
        failures++;
      end
      if ((test == "basic" || test == "errors" || test == "late" || test == "reserve" || test == "reset"
           || test == "backpressure" || test == "lead_zero" || test == "marked")
          && (relinks_total == 0 || refills_total == 0)) begin
        $display("BENCH FAIL no eviction and refill took place");
        failures++;
      end
      // A short queue is walked once, not once for each of its blocks
      if (test == "short" && (skip_clears == 0 || walk_reads == 0 || walk_reads > 2 * 8 * (int'(cfg_walk_distance) + 8))) begin
        $display("BENCH FAIL %0d link reads of eight short queues before the marks were cleared, at most %0d expected",
                 walk_reads, 2 * 8 * (int'(cfg_walk_distance) + 8));
        failures++;
      end
      if (test == "late" && waits == 0) begin
        $display("BENCH FAIL no dequeue waited for a late refill");
        failures++;
      end
      failures += model_failures + slave_failures;
      $display("test %s seed %0d: cycles %0d, dequeued %0d, relinks %0d, refills %0d, waits %0d, probes %0d, write bursts %0d, read bursts %0d, error responses %0d, skip clears %0d",
               test, seed, cycle, blocks_dequeued, relinks_total, refills_total, waits, probes,
               write_bursts, read_bursts, errors_given, skip_clears);
      if (test == "short") begin
        $display("short queues: %0d link reads from the last fill to the first clear of the marks", walk_reads);
      end
      if (refills > 0) begin
        $display("refill after the last reset: %0d refills, %0d cycles on average and %0d at most from the first block taken to link[P], one block every %.2f cycles",
                 refills, refill_time_sum / refills, refill_time_max,
                 real'(refill_span_sum) / real'(15 * refills));
      end
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed", failures);
      end
      $finish;
    end
  end

endmodule
