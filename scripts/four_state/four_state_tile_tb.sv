// ============================================================================
// four_state_tile_tb.sv : control outputs of vqm_tile after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tile_tb;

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

  reg rst           = 1'b1;
  reg ring_rst_main = 1'b1;
  reg ring_rst      = 1'b1;
  reg rst_ring      = 1'b1;

  // ==========================================================================
  // Design
  // ==========================================================================

  wire         rsp_valid;
  wire         lnk_rsp_valid;
  wire         cand_valid;
  wire         fwd_out_req_valid;
  wire         fwd_out_req_write;
  wire         fwd_out_lnk_req_valid;
  wire         fwd_out_lnk_req_write;
  wire         fwd_out_cand_cmd_valid;
  wire [1:0]   fwd_out_cand_cmd_op;
  wire         ret_out_rsp_valid;
  wire         ret_out_lnk_rsp_valid;
  wire         ret_out_cand_valid;
  wire         ring_out_valid;
  wire [1:0]   ring_out_command;
  wire         ring_synced;

  vqm_tile dut (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst                    (rst),
    .ring_rst_main          (ring_rst_main),
    .ring_rst               (ring_rst),
    .rst_ring               (rst_ring),
    .req_valid              (1'b0),
    .req_write              (1'b0),
    .req_addr               (11'd0),
    .req_wdata              (128'd0),
    .rsp_valid              (rsp_valid),
    .rsp_rdata              (),
    .lnk_req_valid          (1'b0),
    .lnk_req_write          (1'b0),
    .lnk_req_index          (8'd0),
    .lnk_req_wdata          (32'd0),
    .lnk_rsp_valid          (lnk_rsp_valid),
    .lnk_rsp_rdata          (),
    .cand_cmd_valid         (1'b0),
    .cand_cmd_op            (2'd0),
    .cand_cmd_index         (8'd0),
    .cand_valid             (cand_valid),
    .cand_index             (),
    .cand_age               (),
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
    .fwd_out_req_valid      (fwd_out_req_valid),
    .fwd_out_req_write      (fwd_out_req_write),
    .fwd_out_req_addr       (),
    .fwd_out_req_wdata      (),
    .fwd_out_lnk_req_valid  (fwd_out_lnk_req_valid),
    .fwd_out_lnk_req_write  (fwd_out_lnk_req_write),
    .fwd_out_lnk_req_index  (),
    .fwd_out_lnk_req_wdata  (),
    .fwd_out_cand_cmd_valid (fwd_out_cand_cmd_valid),
    .fwd_out_cand_cmd_op    (fwd_out_cand_cmd_op),
    .fwd_out_cand_cmd_index (),
    .ret_in_rsp_valid       (1'b0),
    .ret_in_rsp_rdata       (128'd0),
    .ret_in_lnk_rsp_valid   (1'b0),
    .ret_in_lnk_rsp_rdata   (32'd0),
    .ret_in_cand_valid      (1'b0),
    .ret_in_cand_index      (8'd0),
    .ret_in_cand_age        (4'd0),
    .ret_out_rsp_valid      (ret_out_rsp_valid),
    .ret_out_rsp_rdata      (),
    .ret_out_lnk_rsp_valid  (ret_out_lnk_rsp_valid),
    .ret_out_lnk_rsp_rdata  (),
    .ret_out_cand_valid     (ret_out_cand_valid),
    .ret_out_cand_index     (),
    .ret_out_cand_age       (),
    .ring_in_valid          (1'b0),
    .ring_in_command        (2'd0),
    .ring_in_hop            (3'd0),
    .ring_in_address        (10'd0),
    .ring_in_data           (32'd0),
    .ring_out_valid         (ring_out_valid),
    .ring_out_command       (ring_out_command),
    .ring_out_hop           (),
    .ring_out_address       (),
    .ring_out_data          (),
    .ring_synced            (ring_synced),
    .scan_en                (1'b0),
    .scan_in                (8'd0),
    .scan_out               ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Data, addresses, hop counts and scan outputs may stay unknown while
  // their valid is low, so they are not watched. The lanes' write and
  // operation bits are, like the ring command. Cycle N is sampled after the
  // Nth rising clk edge from the reset's release.
  reg     checking = 1'b0;
  reg     report   = 1'b0;
  integer cycle    = 0;

  four_state_monitor #(.NAME("rsp_valid"), .WIDTH(1))              m_rsp_valid              (clk, checking, cycle, report, rsp_valid);
  four_state_monitor #(.NAME("lnk_rsp_valid"), .WIDTH(1))          m_lnk_rsp_valid          (clk, checking, cycle, report, lnk_rsp_valid);
  four_state_monitor #(.NAME("cand_valid"), .WIDTH(1))             m_cand_valid             (clk, checking, cycle, report, cand_valid);
  four_state_monitor #(.NAME("fwd_out_req_valid"), .WIDTH(1))      m_fwd_out_req_valid      (clk, checking, cycle, report, fwd_out_req_valid);
  four_state_monitor #(.NAME("fwd_out_req_write"), .WIDTH(1))      m_fwd_out_req_write      (clk, checking, cycle, report, fwd_out_req_write);
  four_state_monitor #(.NAME("fwd_out_lnk_req_valid"), .WIDTH(1))  m_fwd_out_lnk_req_valid  (clk, checking, cycle, report, fwd_out_lnk_req_valid);
  four_state_monitor #(.NAME("fwd_out_lnk_req_write"), .WIDTH(1))  m_fwd_out_lnk_req_write  (clk, checking, cycle, report, fwd_out_lnk_req_write);
  four_state_monitor #(.NAME("fwd_out_cand_cmd_valid"), .WIDTH(1)) m_fwd_out_cand_cmd_valid (clk, checking, cycle, report, fwd_out_cand_cmd_valid);
  four_state_monitor #(.NAME("fwd_out_cand_cmd_op"), .WIDTH(2))    m_fwd_out_cand_cmd_op    (clk, checking, cycle, report, fwd_out_cand_cmd_op);
  four_state_monitor #(.NAME("ret_out_rsp_valid"), .WIDTH(1))      m_ret_out_rsp_valid      (clk, checking, cycle, report, ret_out_rsp_valid);
  four_state_monitor #(.NAME("ret_out_lnk_rsp_valid"), .WIDTH(1))  m_ret_out_lnk_rsp_valid  (clk, checking, cycle, report, ret_out_lnk_rsp_valid);
  four_state_monitor #(.NAME("ret_out_cand_valid"), .WIDTH(1))     m_ret_out_cand_valid     (clk, checking, cycle, report, ret_out_cand_valid);
  four_state_monitor #(.NAME("ring_out_valid"), .WIDTH(1))         m_ring_out_valid         (clk, checking, cycle, report, ring_out_valid);
  four_state_monitor #(.NAME("ring_out_command"), .WIDTH(2))       m_ring_out_command       (clk, checking, cycle, report, ring_out_command);
  four_state_monitor #(.NAME("ring_synced"), .WIDTH(1))            m_ring_synced            (clk, checking, cycle, report, ring_synced);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer check_cycles;
  integer synced_cycle = -1;

  always @(negedge clk) begin
    if (checking && synced_cycle < 0 && ring_synced === 1'b1)
      synced_cycle = cycle;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 1000;

    #(RESET_NS);
    rst           = 1'b0;
    ring_rst_main = 1'b0;
    ring_rst      = 1'b0;
    rst_ring      = 1'b0;
    checking      = 1'b1;

    repeat (check_cycles) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    @(negedge clk);
    #0.1;
    report = 1'b1;
    #0.1;
    $display("note resets held %0.1f ns", RESET_NS);
    if (synced_cycle < 0)
      $display("note ring_synced still low after %0d cycles", check_cycles);
    else
      $display("note ring_synced rose at cycle %0d", synced_cycle);
    $display("four state done after %0d cycles", check_cycles);
    $finish;
  end

endmodule
