// ============================================================================
// vqm_axi_slave.sv : AXI4 memory slave with latency and error injection
// ============================================================================

`timescale 1ns/1ps

module vqm_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import vqm_model_pkg::*;

  typedef struct {
    longint unsigned address;
    int              length;
  } burst_t;

  typedef struct {
    longint          due;
    int              response;
  } reply_t;

  typedef struct {
    longint unsigned address;
    int              length;
    longint          due;
    int              error_beat;
    int              response;
    bit              known;
  } read_t;

  // ==========================================================================
  // Settings, set by the test
  // ==========================================================================

  int              latency_low   = 4;
  int              latency_high  = 12;
  int              ready_percent = 100;
  int              gap_percent   = 0;
  int              write_errors [$];
  int              read_errors [$];

  // ==========================================================================
  // State
  // ==========================================================================

  logic [127:0]    memory [longint unsigned];
  burst_t          write_address [$];
  logic [127:0]    write_data [$];
  logic            write_last [$];
  reply_t          write_reply [$];
  read_t           read_burst [$];
  int              read_beat     = 0;

  longint unsigned reread [$];
  longint unsigned count_read_address [$];

  int              write_bursts  = 0;
  int              read_bursts   = 0;
  int              write_beats   = 0;
  int              read_beats    = 0;
  int              errors_given  = 0;

  // Payload held while valid waits for ready
  bit              aw_waiting    = 0;
  logic [55:0]     aw_held       = '0;
  bit              w_waiting     = 0;
  logic [144:0]    w_held        = '0;
  bit              ar_waiting    = 0;
  logic [55:0]     ar_held       = '0;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
  end

  function automatic void clear();
    write_address.delete();
    write_data.delete();
    write_last.delete();
    write_reply.delete();
    read_burst.delete();
    reread.delete();
    read_beat  = 0;
    aw_waiting = 0;
    w_waiting  = 0;
    ar_waiting = 0;
  endfunction

  function automatic longint latency();
    return longint'(model.rng.range(latency_low, latency_high));
  endfunction

  // A write burst is complete once its address and all its beats are in
  function automatic void retire_writes();
    while (write_address.size() > 0 && write_data.size() > write_address[0].length) begin
      burst_t       burst = write_address.pop_front();
      logic [127:0] beats [$];
      reply_t       reply;
      for (int k = 0; k <= burst.length; k++) begin
        beats.push_back(write_data.pop_front());
        if (write_last.pop_front() != (k == burst.length))
          fail($sformatf("AXI wlast wrong on beat %0d of the burst at %010h", k, burst.address));
      end
      reply.response = 0;
      if (write_errors.size() > 0 && write_errors[0] == write_bursts) begin
        void'(write_errors.pop_front());
        reply.response = 2 + int'(model.rng.below(2));
        errors_given++;
      end
      if (reply.response == 0)
        foreach (beats[k])
          memory[(burst.address >> 4) + k] = beats[k];
      trace_line($sformatf("axi write %010h, %0d beats, response %0d", burst.address, burst.length + 1, reply.response));
      model.axi_write(burst.address, burst.length, beats, reply.response);
      reply.due = cycle + latency();
      write_reply.push_back(reply);
      write_bursts++;
    end
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // The slave is reset with rst_n and abandons every burst in flight
      clear();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin

      // Fields that the interface fixes in every cycle
      if (awid != 0 || awsize != 4 || awburst != 1 || wstrb != 16'hffff ||
          arid != 0 || arsize != 4 || arburst != 1)
        fail($sformatf("AXI fixed fields off: awid %0d awsize %0d awburst %0d wstrb %04h arid %0d arsize %0d arburst %0d",
                       awid, awsize, awburst, wstrb, arid, arsize, arburst));

      // Stable payload while waiting
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst[0]} != aw_held))
        fail("AXI write address changed or withdrawn before awready");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("AXI write data changed or withdrawn before wready");
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst[0]} != ar_held))
        fail("AXI read address changed or withdrawn before arready");
      aw_waiting = awvalid && !awready;
      aw_held    = {awid, awaddr, awlen, awsize, awburst[0]};
      w_waiting  = wvalid && !wready;
      w_held     = {wdata, wstrb, wlast};
      ar_waiting = arvalid && !arready;
      ar_held    = {arid, araddr, arlen, arsize, arburst[0]};

      // Write address
      if (awvalid && awready) begin
        burst_t burst;
        if (awid != 0 || awsize != 4 || awburst != 1 || awaddr[3:0] != 0 || !(awlen == 7 || awlen == 0))
          fail($sformatf("AXI write burst id %0d size %0d burst %0d len %0d at %010h breaks the interface",
                         awid, awsize, awburst, awlen, awaddr));
        burst.address = longint'(awaddr);
        burst.length  = int'(awlen);
        write_address.push_back(burst);
      end

      // Write data
      if (wvalid && wready) begin
        if (wstrb != 16'hffff)
          fail($sformatf("AXI wstrb %04h, expected all ones", wstrb));
        write_data.push_back(wdata);
        write_last.push_back(wlast);
        write_beats++;
      end
      retire_writes();

      // Write response
      if (bvalid && bready)
        void'(write_reply.pop_front());

      // Read address
      if (arvalid && arready) begin
        read_t burst;
        if (arid != 0 || arsize != 4 || arburst != 1 || araddr[3:0] != 0 || !(arlen == 7 || arlen == 0))
          fail($sformatf("AXI read burst id %0d size %0d burst %0d len %0d at %010h breaks the interface",
                         arid, arsize, arburst, arlen, araddr));
        burst.address    = longint'(araddr);
        burst.length     = int'(arlen);
        burst.due        = cycle + latency();
        burst.known      = model.axi_read(burst.address, burst.length);
        burst.error_beat = -1;
        burst.response   = 0;
        if (read_errors.size() > 0 && read_errors[0] == read_bursts) begin
          void'(read_errors.pop_front());
          burst.error_beat = int'(model.rng.below(burst.length + 1));
          burst.response   = 2 + int'(model.rng.below(2));
          errors_given++;
          if (!(burst.address inside {reread}))
            reread.push_back(burst.address);
        end else begin
          foreach (reread[i])
            if (reread[i] == burst.address) begin
              reread.delete(i);
              break;
            end
        end
        if (burst.length == 0)
          count_read_address.push_back(burst.address);
        trace_line($sformatf("axi read %010h, %0d beats, due %0d, error beat %0d",
                             burst.address, burst.length + 1, burst.due, burst.error_beat));
        read_burst.push_back(burst);
        read_bursts++;
      end

      // Read data
      if (rvalid && rready) begin
        read_beats++;
        read_beat++;
        if (read_beat > read_burst[0].length) begin
          void'(read_burst.pop_front());
          read_beat = 0;
        end
      end

      // Drive the next cycle
      awready <= model.rng.chance(ready_percent);
      wready  <= model.rng.chance(ready_percent);
      arready <= model.rng.chance(ready_percent);

      if (write_reply.size() > 0 && write_reply[0].due <= cycle) begin
        bvalid <= 1'b1;
        bid    <= '0;
        bresp  <= 2'(write_reply[0].response);
      end else begin
        bvalid <= 1'b0;
        bresp  <= 2'(model.rng.below(4));
      end

      if (rvalid && !rready) begin
        // Beat held until taken
      end else if (read_burst.size() > 0 && read_burst[0].due <= cycle &&
                   !model.rng.chance(gap_percent)) begin
        longint unsigned word;
        bit              error;
        word  = (read_burst[0].address >> 4) + longint'(read_beat);
        error = read_beat == read_burst[0].error_beat;
        rvalid <= 1'b1;
        rid    <= '0;
        rlast  <= read_beat == read_burst[0].length;
        rresp  <= error ? 2'(read_burst[0].response) : 2'b00;
        if (!error && read_burst[0].known && memory.exists(word))
          rdata <= memory[word];
        else
          rdata <= model.rng.wide();
      end else begin
        rvalid <= 1'b0;
        rlast  <= model.rng.chance(50);
        rdata  <= model.rng.wide();
      end
    end
  end

endmodule
