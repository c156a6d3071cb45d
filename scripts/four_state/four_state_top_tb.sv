// ============================================================================
// four_state_top_tb.sv : control outputs of vqm_top after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real RESET_NS = 40.0;

  reg clk      = 1'b0;
  reg ring_clk = 1'b0;

  // The ring clock's edges fall between the main clock's, and neither clock
  // has an edge at the reset's release.
  initial begin
    #0.25;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  reg rst_n      = 1'b0;
  reg ring_rst_n = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  wire         n_enq_ready;
  wire         n_deq_req_ready;
  wire         n_deq_valid;
  wire         n_deq_last;
  wire         n_deq_empty;
  wire         s_enq_ready;
  wire         s_deq_req_ready;
  wire         s_deq_valid;
  wire         s_deq_last;
  wire         s_deq_empty;
  wire         axi_awvalid;
  wire         axi_wvalid;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         ring_out_valid;
  wire [1:0]   ring_out_command;

  vqm_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (56'd0),
    .scan_out         (),
    .n_enq_valid      (1'b0),
    .n_enq_ready      (n_enq_ready),
    .n_enq_queue      (8'd0),
    .n_enq_data       (128'd0),
    .n_enq_last       (1'b0),
    .n_deq_req_valid  (1'b0),
    .n_deq_req_ready  (n_deq_req_ready),
    .n_deq_req_queue  (8'd0),
    .n_deq_valid      (n_deq_valid),
    .n_deq_ready      (1'b1),
    .n_deq_data       (),
    .n_deq_last       (n_deq_last),
    .n_deq_empty      (n_deq_empty),
    .s_enq_valid      (1'b0),
    .s_enq_ready      (s_enq_ready),
    .s_enq_queue      (8'd0),
    .s_enq_data       (128'd0),
    .s_enq_last       (1'b0),
    .s_deq_req_valid  (1'b0),
    .s_deq_req_ready  (s_deq_req_ready),
    .s_deq_req_queue  (8'd0),
    .s_deq_valid      (s_deq_valid),
    .s_deq_ready      (1'b1),
    .s_deq_data       (),
    .s_deq_last       (s_deq_last),
    .s_deq_empty      (s_deq_empty),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (1'b1),
    .axi_awid         (),
    .axi_awaddr       (),
    .axi_awlen        (),
    .axi_awsize       (),
    .axi_awburst      (),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (1'b1),
    .axi_wdata        (),
    .axi_wstrb        (),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (1'b0),
    .axi_bready       (axi_bready),
    .axi_bid          (4'd0),
    .axi_bresp        (2'd0),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_arid         (),
    .axi_araddr       (),
    .axi_arlen        (),
    .axi_arsize       (),
    .axi_arburst      (),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rid          (4'd0),
    .axi_rdata        (128'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_command  (2'd0),
    .ring_in_hop      (3'd0),
    .ring_in_address  (10'd0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_command (ring_out_command),
    .ring_out_hop     (),
    .ring_out_address (),
    .ring_out_data    ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Data, addresses, burst fields, hop counts and scan outputs may stay
  // unknown while their valid is low, so they are not watched. Cycle N is
  // sampled after the Nth rising clk edge from the reset's release.
  reg     checking = 1'b0;
  reg     report   = 1'b0;
  integer cycle    = 0;

  four_state_monitor #(.NAME("n_enq_ready"), .WIDTH(1))      m_n_enq_ready      (clk, checking, cycle, report, n_enq_ready);
  four_state_monitor #(.NAME("s_enq_ready"), .WIDTH(1))      m_s_enq_ready      (clk, checking, cycle, report, s_enq_ready);
  four_state_monitor #(.NAME("n_deq_req_ready"), .WIDTH(1))  m_n_deq_req_ready  (clk, checking, cycle, report, n_deq_req_ready);
  four_state_monitor #(.NAME("s_deq_req_ready"), .WIDTH(1))  m_s_deq_req_ready  (clk, checking, cycle, report, s_deq_req_ready);
  four_state_monitor #(.NAME("n_deq_valid"), .WIDTH(1))      m_n_deq_valid      (clk, checking, cycle, report, n_deq_valid);
  four_state_monitor #(.NAME("n_deq_last"), .WIDTH(1))       m_n_deq_last       (clk, checking, cycle, report, n_deq_last);
  four_state_monitor #(.NAME("n_deq_empty"), .WIDTH(1))      m_n_deq_empty      (clk, checking, cycle, report, n_deq_empty);
  four_state_monitor #(.NAME("s_deq_valid"), .WIDTH(1))      m_s_deq_valid      (clk, checking, cycle, report, s_deq_valid);
  four_state_monitor #(.NAME("s_deq_last"), .WIDTH(1))       m_s_deq_last       (clk, checking, cycle, report, s_deq_last);
  four_state_monitor #(.NAME("s_deq_empty"), .WIDTH(1))      m_s_deq_empty      (clk, checking, cycle, report, s_deq_empty);
  four_state_monitor #(.NAME("axi_awvalid"), .WIDTH(1))      m_axi_awvalid      (clk, checking, cycle, report, axi_awvalid);
  four_state_monitor #(.NAME("axi_wvalid"), .WIDTH(1))       m_axi_wvalid       (clk, checking, cycle, report, axi_wvalid);
  four_state_monitor #(.NAME("axi_wlast"), .WIDTH(1))        m_axi_wlast        (clk, checking, cycle, report, axi_wlast);
  four_state_monitor #(.NAME("axi_bready"), .WIDTH(1))       m_axi_bready       (clk, checking, cycle, report, axi_bready);
  four_state_monitor #(.NAME("axi_arvalid"), .WIDTH(1))      m_axi_arvalid      (clk, checking, cycle, report, axi_arvalid);
  four_state_monitor #(.NAME("axi_rready"), .WIDTH(1))       m_axi_rready       (clk, checking, cycle, report, axi_rready);
  four_state_monitor #(.NAME("ring_out_valid"), .WIDTH(1))   m_ring_out_valid   (clk, checking, cycle, report, ring_out_valid);
  four_state_monitor #(.NAME("ring_out_command"), .WIDTH(2)) m_ring_out_command (clk, checking, cycle, report, ring_out_command);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer check_cycles;
  integer open_cycle = -1;

  always @(negedge clk) begin
    if (checking && open_cycle < 0 && n_enq_ready === 1'b1)
      open_cycle = cycle;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 1000;

    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;

    repeat (check_cycles) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    @(negedge clk);
    #0.1;
    report = 1'b1;
    #0.1;
    $display("note resets held %0.1f ns", RESET_NS);
    if (open_cycle < 0)
      $display("note n_enq_ready still low after %0d cycles", check_cycles);
    else
      $display("note n_enq_ready rose at cycle %0d", open_cycle);
    $display("four state done after %0d cycles", check_cycles);
    $finish;
  end

endmodule
