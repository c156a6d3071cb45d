// ============================================================================
// vqm_tb.sv : self-checking top-level testbench of vqm_top
// ============================================================================

`timescale 1ns/1ps

module vqm_tb;

  import vqm_model_pkg::*;

  localparam int SCAN_CHAINS = 56;

  // ==========================================================================
  // Clocks, resets and run settings
  // ==========================================================================

  logic    clk        = 1'b0;
  logic    ring_clk   = 1'b0;
  logic    rst_n      = 1'b0;
  logic    ring_rst_n = 1'b0;
  logic    scan_en    = 1'b0;
  logic    [SCAN_CHAINS-1:0] scan_in = '0;
  wire     [SCAN_CHAINS-1:0] scan_out;

  real     clk_period  = 1.0;
  real     ring_period = 10.0;
  real     ring_offset = 3.7;
  string   test_name   = "workload";
  string   case_name   = "";
  string   then_name   = "";
  int      seed        = 1;
  int      axi_latency = 0;

  longint  cycle = 0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         n_enq_valid;
  logic         n_enq_ready;
  logic [7:0]   n_enq_queue;
  logic [127:0] n_enq_data;
  logic         n_enq_last;

  logic         s_enq_valid;
  logic         s_enq_ready;
  logic [7:0]   s_enq_queue;
  logic [127:0] s_enq_data;
  logic         s_enq_last;

  logic         n_deq_req_valid;
  logic         n_deq_req_ready;
  logic [7:0]   n_deq_req_queue;
  logic         n_deq_valid;
  logic         n_deq_ready;
  logic [127:0] n_deq_data;
  logic         n_deq_last;
  logic         n_deq_empty;

  logic         s_deq_req_valid;
  logic         s_deq_req_ready;
  logic [7:0]   s_deq_req_queue;
  logic         s_deq_valid;
  logic         s_deq_ready;
  logic [127:0] s_deq_data;
  logic         s_deq_last;
  logic         s_deq_empty;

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

  logic         ring_in_valid;
  logic [1:0]   ring_in_command;
  logic [2:0]   ring_in_hop;
  logic [9:0]   ring_in_address;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_command;
  logic [2:0]   ring_out_hop;
  logic [9:0]   ring_out_address;
  logic [31:0]  ring_out_data;

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================

  vqm_top dut (.*);

  vqm_enq_agent #(.PORT(0)) u_enq_north (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .valid  (n_enq_valid),
    .ready  (n_enq_ready),
    .queue  (n_enq_queue),
    .data   (n_enq_data),
    .last   (n_enq_last)
  );

  vqm_enq_agent #(.PORT(1)) u_enq_south (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .valid  (s_enq_valid),
    .ready  (s_enq_ready),
    .queue  (s_enq_queue),
    .data   (s_enq_data),
    .last   (s_enq_last)
  );

  vqm_deq_agent #(.PORT(2)) u_deq_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (n_deq_req_valid),
    .req_ready (n_deq_req_ready),
    .req_queue (n_deq_req_queue),
    .valid     (n_deq_valid),
    .ready     (n_deq_ready),
    .data      (n_deq_data),
    .last      (n_deq_last),
    .empty     (n_deq_empty)
  );

  vqm_deq_agent #(.PORT(3)) u_deq_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (s_deq_req_valid),
    .req_ready (s_deq_req_ready),
    .req_queue (s_deq_req_queue),
    .valid     (s_deq_valid),
    .ready     (s_deq_ready),
    .data      (s_deq_data),
    .last      (s_deq_last),
    .empty     (s_deq_empty)
  );

  vqm_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  vqm_ring_agent u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_command  (ring_in_command),
    .in_hop      (ring_in_hop),
    .in_address  (ring_in_address),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_command (ring_out_command),
    .out_hop     (ring_out_hop),
    .out_address (ring_out_address),
    .out_data    (ring_out_data)
  );

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("axi_latency=%d", axi_latency));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    model = new(longint'(seed));
    // Runs that sweep resets against the ring use a ring clock slightly off
    // ten periods, so the crossing meets every phase of clk.
    if (test_name == "reset")
      ring_period = 10.03;
    ring_offset = 1.0 + 0.1 * (seed % 80);
  end

  initial begin
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    model.settle(cycle);

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit      checks_armed       = 0;
  realtime main_release_time  = 0.0;
  realtime main_assert_time   = -1.0;
  realtime ring_release_time  = 0.0;
  longint  main_release_cycle = 0;
  bit      ports_open         = 0;

  // The main reset ends at the fifth clk edge after rst_n rises (two
  // synchronizer stages and three pipeline stages), and phase 0 is the cycle
  // after it. The north dequeue port's ready then falls in phase 1. A release
  // within 5% of an edge is not judged, since the edge may or may not count.
  localparam int RELEASE_EDGES = 5;

  int north_ready_residue = -1;

  function automatic void expect_reset_phase();
    real position = ($realtime - clk_period / 2.0) / clk_period;
    position = position - $floor(position);
    north_ready_residue = -1;
    if (position > 0.05 && position < 0.95)
      north_ready_residue = int'((cycle + RELEASE_EDGES + 1) % 4);
  endfunction

  // The model follows a reset from the moment it is asserted
  task automatic assert_main_reset();
    rst_n = 1'b0;
    main_assert_time = $realtime;
    ports_open = 0;
    north_ready_residue = -1;
    model.main_reset();
    forget_requests();
  endtask

  task automatic release_main_reset();
    rst_n              = 1'b1;
    main_release_time  = $realtime;
    main_release_cycle = cycle;
    expect_reset_phase();
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    model.ring_reset();
  endtask

  task automatic release_ring_reset();
    ring_rst_n        = 1'b1;
    ring_release_time = $realtime;
  endtask

  task automatic main_reset_pulse(real length_ns);
    assert_main_reset();
    #(length_ns);
    release_main_reset();
  endtask

  task automatic ring_reset_pulse(real length_ns);
    assert_ring_reset();
    #(length_ns);
    release_ring_reset();
  endtask

  task automatic both_reset_pulse(real length_ns);
    assert_main_reset();
    assert_ring_reset();
    #(length_ns);
    release_main_reset();
    release_ring_reset();
  endtask

  // Ports open at the first ready after the main reset
  always @(posedge clk) begin
    if (rst_n && !ports_open &&
        (n_enq_ready || s_enq_ready || n_deq_req_ready || s_deq_req_ready)) begin
      ports_open = 1;
    end
  end

  // The ring resends its registers once both resets are over
  realtime worst_open = 0.0;

  task automatic wait_ports_open();
    realtime released = (ring_release_time > main_release_time) ? ring_release_time : main_release_time;
    realtime limit    = released + 64.0 * ring_period;
    while (!ports_open && $realtime < limit + 200.0)
      @(posedge clk);
    if (!ports_open)
      fail("ports did not open after the main reset");
    else if ($realtime > limit)
      fail($sformatf("ports opened %0.1f ns after the reset, more than 64 ring_clk cycles",
                     $realtime - released));
    if ($realtime - released > worst_open)
      worst_open = $realtime - released;
  endtask

  // The bench starts with both resets asserted, and judges no output until
  // both clocks have had edges in reset.
  task automatic power_on();
    repeat (3) @(posedge ring_clk);
    checks_armed = 1;
    #(20.0);
    release_main_reset();
    release_ring_reset();
    wait_ports_open();
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Outputs held low in reset
  // ==========================================================================

  function automatic void check_main_outputs(string when);
    if (n_enq_ready || s_enq_ready || n_deq_req_ready || s_deq_req_ready || axi_bready || axi_rready)
      fail($sformatf("ready output high during the main reset (%s): enq %b%b deq_req %b%b b %b r %b",
                     when, n_enq_ready, s_enq_ready, n_deq_req_ready, s_deq_req_ready,
                     axi_bready, axi_rready));
    if (n_deq_valid || s_deq_valid || axi_awvalid || axi_wvalid || axi_arvalid)
      fail($sformatf("valid output high during the main reset (%s): deq %b%b aw %b w %b ar %b",
                     when, n_deq_valid, s_deq_valid, axi_awvalid, axi_wvalid, axi_arvalid));
  endfunction

  // An assertion that falls on a clk edge is judged a picosecond later by
  // the check at assertion, since the edge may be seen before the reset in
  // that time step
  always @(posedge clk)
    if (checks_armed && !rst_n && $realtime != main_assert_time)
      check_main_outputs("rising clk");

  always @(negedge clk)
    if (checks_armed && !rst_n && $realtime != main_assert_time)
      check_main_outputs("falling clk");

  always @(negedge rst_n)
    if (checks_armed) begin
      #(0.001);
      check_main_outputs("at assertion");
    end

  always @(posedge ring_clk)
    if (checks_armed && !ring_rst_n && ring_out_valid)
      fail("ring_out_valid high during the ring reset");

  // ==========================================================================
  // Dequeue port phases
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && north_ready_residue >= 0 && u_deq_north.residue >= 0) begin
      if (u_deq_north.residue != north_ready_residue)
        fail($sformatf("north dequeue ready in cycles %0d mod 4 after the main reset, expected %0d from the release of rst_n at %0.2f ns",
                       u_deq_north.residue, north_ready_residue, main_release_time));
      north_ready_residue = -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_deq_north.residue >= 0 && u_deq_south.residue >= 0 &&
        (u_deq_north.residue - u_deq_south.residue + 4) % 4 != 1) begin
      fail($sformatf("north dequeue ready in phase %0d, south in %0d: the north port's must be one later",
                     u_deq_north.residue, u_deq_south.residue));
      u_deq_north.residue = -1;
    end
  end

  // ==========================================================================
  // Helpers for the tests
  // ==========================================================================

  function automatic void step(string text);
    $display("%0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void enqueue(int port, int queue, int count, int gap = 0,
                                  int pause_beat = -1, int pause = 0);
    if (port == 0)
      u_enq_north.push(queue, count, gap, pause_beat, pause);
    else
      u_enq_south.push(queue, count, gap, pause_beat, pause);
  endfunction

  int asked [QUEUES] = '{default: 0};

  function automatic void dequeue(int port, int queue, longint not_before = 0);
    asked[queue]++;
    if (port == 2)
      u_deq_north.push(queue, not_before);
    else
      u_deq_south.push(queue, not_before);
  endfunction

  function automatic void forget_requests();
    for (int q = 0; q < QUEUES; q++)
      asked[q] = 0;
  endfunction

  // Blocks of a queue that no request has claimed yet
  function automatic int unclaimed(int queue, longint at);
    return model.committed_by(queue, at) - (asked[queue] - model.judged[queue]);
  endfunction

  function automatic bit enqueue_idle();
    return u_enq_north.idle() && u_enq_south.idle();
  endfunction

  function automatic bit dequeue_idle();
    return u_deq_north.idle() && u_deq_south.idle();
  endfunction

  task automatic wait_enqueue_idle(int limit = 100000);
    longint deadline = cycle + limit;
    while (!enqueue_idle() && cycle < deadline)
      @(posedge clk);
    if (!enqueue_idle())
      fail($sformatf("enqueue sources still busy after %0d cycles (north %0d, south %0d blocks left)",
                     limit, u_enq_north.backlog(), u_enq_south.backlog()));
  endtask

  task automatic wait_dequeue_idle(int limit = 100000);
    longint deadline = cycle + limit;
    while (!dequeue_idle() && cycle < deadline)
      @(posedge clk);
    if (!dequeue_idle())
      fail($sformatf("dequeue ports still busy after %0d cycles", limit));
    repeat (model.settle_cycles + 2) @(posedge clk);
  endtask

  // Dequeues every block that the model holds, each queue on one port. A
  // source stalled at the reserve finishes once blocks are freed, so the
  // rounds go on until both sides are idle.
  task automatic drain_all(int limit = 200000);
    longint deadline = cycle + limit;
    int     rounds   = 0;
    while ((model.live_blocks() > 0 || !enqueue_idle()) && cycle < deadline && rounds < 6) begin
      int left [QUEUES];
      bit more = 1;
      longint settle = cycle + 2000;
      while (!enqueue_idle() && cycle < settle && model.live_blocks() == 0)
        @(posedge clk);
      wait_cycles(model.commit_window + 4);
      for (int q = 0; q < QUEUES; q++)
        left[q] = model.waiting(q);
      while (more) begin
        more = 0;
        for (int q = 0; q < QUEUES; q++)
          if (left[q] > 0) begin
            dequeue(2 + q % 2, q);
            left[q]--;
            more = 1;
          end
      end
      wait_dequeue_idle(limit);
      settle = cycle + 200;
      while (!enqueue_idle() && cycle < settle)
        @(posedge clk);
      rounds++;
    end
    if (!enqueue_idle())
      fail($sformatf("enqueue sources still busy after draining (north %0d, south %0d blocks left)",
                     u_enq_north.backlog(), u_enq_south.backlog()));
    if (model.live_blocks() > 0)
      fail($sformatf("%0d blocks never came out of their queues", model.live_blocks()));
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_wait(int id, int limit = 200);
    int waited = 0;
    while (u_ring.outcome[id] == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (u_ring.outcome[id] == 0)
      fail($sformatf("ring message %0d not answered in %0d ring cycles", id, limit));
  endtask

  task automatic ring_write(int hop, int address, int unsigned data);
    int id = u_ring.post(COMMAND_WRITE, hop, address, data);
    ring_wait(id);
  endtask

  task automatic ring_read(int hop, int address, output int unsigned data, output bit answered);
    int id = u_ring.post(COMMAND_READ, hop, address, 0);
    ring_wait(id);
    answered = u_ring.outcome[id] == 1;
    data     = answered ? u_ring.answer[id] : 0;
  endtask

  // Waits for status to settle, then checks it against the model
  task automatic check_status(int segments, int free_blocks);
    int unsigned value;
    bit          answered;
    repeat (20) @(posedge ring_clk);
    ring_read(HOP_TOP, STATUS, value, answered);
    if (answered && (value[31] != 1 || value[26:16] != segments || value[10:0] != free_blocks))
      fail($sformatf("STATUS reads ready %0d, %0d segments, %0d free blocks, expected 1, %0d, %0d",
                     value[31], value[26:16], value[10:0], segments, free_blocks));
  endtask

  // TILE_STATUS of every tile, once status has settled
  task automatic read_tile_status(output int unsigned status [4]);
    bit answered;
    repeat (20) @(posedge ring_clk);
    for (int t = 0; t < 4; t++) begin
      ring_read((t < 2) ? t : t + 1, TILE_STATUS, status[t], answered);
      if (!answered)
        status[t] = 0;
      else if (status[t][31] != 1)
        fail($sformatf("TILE_STATUS of tile %0d not ready", t));
    end
  endtask

  task automatic read_tile_entries(output int entries [4]);
    int unsigned status [4];
    read_tile_status(status);
    for (int t = 0; t < 4; t++)
      entries[t] = int'(status[t][24:16]);
  endtask

  task automatic check_tile_entries(int expected);
    int entries [4];
    int total;
    read_tile_entries(entries);
    total = entries[0] + entries[1] + entries[2] + entries[3];
    if (total != expected)
      fail($sformatf("tiles hold %0d + %0d + %0d + %0d valid age entries, expected %0d blocks on chip",
                     entries[0], entries[1], entries[2], entries[3], expected));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "vqm_tests.svh"
  `include "vqm_age_tests.svh"
  `include "vqm_port_tests.svh"
  `include "vqm_engine_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  real watchdog_ns = 400000.0;

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge clk)
    if (error_count >= 100) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end

  initial begin
    #(0.1);
    $display("test %s %s %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns",
             test_name, case_name, then_name, seed, clk_period, ring_period);
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "next_pointer": test_next_pointer();
      "two_dequeue":  test_two_dequeue();
      "ordering":     test_ordering();
      "overflow":     test_overflow();
      "reset":        test_reset();
      "turn":         test_turn();
      "commit":       test_commit();
      "refill_slots": test_refill_slots();
      "engine":       test_engine();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    case (then_name)
      "":             ;
      "age_count":    test_age_count();
      "age_sweeps":   test_age_sweeps();
      "skip_marks":   test_skip_marks();
      default:        fail($sformatf("no following test named %s", then_name));
    endcase
    model.flush();
    if (u_deq_north.over_bound > 5 || u_deq_south.over_bound > 5)
      fail($sformatf("%0d and %0d requests in all exceeded their latency bound on the north and south ports",
                     u_deq_north.over_bound, u_deq_south.over_bound));
    if (u_axi.reread.size() > 0)
      fail($sformatf("%0d AXI read bursts with an error response were never read again",
                     u_axi.reread.size()));
    $display("ports opened at most %0.1f ns after a main reset", worst_open);
    $display("%0d blocks enqueued, %0d dequeued, %0d empty responses, %0d copy-outs, %0d AXI errors given",
             model.finished, model.dequeued, model.empties, model.copies_written, u_axi.errors_given);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
