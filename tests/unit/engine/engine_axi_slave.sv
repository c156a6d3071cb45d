// ============================================================================
// engine_axi_slave.sv : AXI4 slave with latency, backpressure and errors
// ============================================================================

module engine_axi_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic [21:0]  base,
  input  int           ready_percent,
  input  int           read_latency_min,
  input  int           read_latency_max,
  input  int           write_error_percent,
  input  int           read_error_percent,
  output int           errors_given,
  output int           checks_failed,
  output int           read_bursts,
  output int           write_bursts,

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

  typedef struct {
    logic [39:0] address;
    int          beats;
  } burst_t;

  typedef struct {
    longint      due;
    logic [1:0]  resp;
  } response_t;

  typedef struct {
    longint      due;
    logic [39:0] address;
    int          beats;
    logic [1:0]  resp;
  } read_t;

  logic [127:0] memory  [longint];
  bit           written [longint];
  burst_t       write_addresses [$];
  logic [127:0] write_beats     [$];
  bit           write_lasts     [$];
  response_t    write_responses [$];
  read_t        reads           [$];
  int           read_beat;
  longint       now;

  // Burst shape checks
  function automatic void check_burst(input string channel, input logic [39:0] address,
                                      input logic [7:0] length, input logic [2:0] size,
                                      input logic [1:0] burst, input logic [3:0] id);
    logic [11:0] offset;
    offset = address[11:0];
    if (address[39:18] != base || size != 3'd4 || burst != 2'd1 || id != 4'd0) begin
      $display("BENCH FAIL %s burst shape at %h: size %0d burst %0d id %0d", channel, address, size, burst, id);
      checks_failed++;
    end
    if (!((length == 8'd7 && offset < 12'h800 && offset[6:0] == 7'd0)
          || (length == 8'd0 && offset == 12'h800))) begin
      $display("BENCH FAIL %s burst length %0d at offset %h", channel, length, offset);
      checks_failed++;
    end
  endfunction

  function automatic bit chance(input int percent);
    chance = ($urandom_range(99) < percent);
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      write_addresses.delete();
      write_beats.delete();
      write_lasts.delete();
      write_responses.delete();
      reads.delete();
      read_beat = 0;
      now       = 0;
      errors_given = 0;
      awready   = 1'b0;
      wready    = 1'b0;
      arready   = 1'b0;
      bvalid    = 1'b0;
      rvalid    = 1'b0;
      bresp     = 2'd0;
      rresp     = 2'd0;
      rlast     = 1'b0;
      rdata     = '0;
      bid       = 4'd0;
      rid       = 4'd0;
    end else begin
      now++;

      // Ready and valid for this cycle
      awready = chance(ready_percent);
      wready  = chance(ready_percent);
      arready = chance(ready_percent);
      bvalid  = (write_responses.size() != 0) && (write_responses[0].due <= now);
      bresp   = bvalid ? write_responses[0].resp : 2'd0;
      rvalid  = (reads.size() != 0) && (reads[0].due <= now) && chance(ready_percent);
      if (rvalid) begin
        rdata = memory.exists(reads[0].address[39:4] + longint'(read_beat))
              ? memory[reads[0].address[39:4] + longint'(read_beat)] : '0;
        if (!written.exists(reads[0].address[39:4] + longint'(read_beat))) begin
          $display("BENCH FAIL read of DRAM never written at %h", reads[0].address + 40'(16 * read_beat));
          checks_failed++;
        end
        rresp = reads[0].resp;
        rlast = (read_beat == reads[0].beats - 1);
      end else begin
        rdata = '0;
        rresp = 2'd0;
        rlast = 1'b0;
      end

      #0.1;

      // Handshakes taken at the coming edge
      if (awvalid && awready) begin
        burst_t b;
        check_burst("write", awaddr, awlen, awsize, awburst, awid);
        b.address = awaddr;
        b.beats   = int'(awlen) + 1;
        write_addresses.push_back(b);
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hffff) begin
          $display("BENCH FAIL write strobes %h", wstrb);
          checks_failed++;
        end
        write_beats.push_back(wdata);
        write_lasts.push_back(wlast);
      end

      // Write data may lead its address, so wlast is checked once both
      // have arrived
      if (write_addresses.size() != 0 && write_beats.size() >= write_addresses[0].beats) begin
        response_t r;
        for (int i = 0; i < write_addresses[0].beats; i++) begin
          if (write_lasts[i] != (i == write_addresses[0].beats - 1)) begin
            $display("BENCH FAIL wlast %0d on beat %0d of a burst of %0d", write_lasts[i], i,
                     write_addresses[0].beats);
            checks_failed++;
          end
        end
        r.due  = now + longint'($urandom_range(30, 4));
        r.resp = chance(write_error_percent) ? 2'd2 : 2'd0;
        if (r.resp == 2'd0) begin
          for (int i = 0; i < write_addresses[0].beats; i++) begin
            memory[write_addresses[0].address[39:4] + longint'(i)]  = write_beats[i];
            written[write_addresses[0].address[39:4] + longint'(i)] = 1'b1;
          end
        end else begin
          errors_given++;
        end
        for (int i = 0; i < write_addresses[0].beats; i++) begin
          void'(write_beats.pop_front());
          void'(write_lasts.pop_front());
        end
        void'(write_addresses.pop_front());
        write_responses.push_back(r);
        write_bursts++;
      end
      if (bvalid && bready) begin
        void'(write_responses.pop_front());
      end
      if (arvalid && arready) begin
        read_t r;
        check_burst("read", araddr, arlen, arsize, arburst, arid);
        r.due     = now + longint'($urandom_range(read_latency_max, read_latency_min));
        if (reads.size() != 0 && r.due < reads[reads.size() - 1].due) begin
          r.due = reads[reads.size() - 1].due;
        end
        r.address = araddr;
        r.beats   = int'(arlen) + 1;
        r.resp    = chance(read_error_percent) ? 2'd2 : 2'd0;
        reads.push_back(r);
        read_bursts++;
      end
      if (rvalid && rready) begin
        if (rresp != 2'd0) begin
          errors_given++;
        end
        read_beat++;
        if (read_beat == reads[0].beats) begin
          read_beat = 0;
          void'(reads.pop_front());
        end
      end
    end
  end

  initial begin
    errors_given  = 0;
    checks_failed = 0;
    read_bursts   = 0;
    write_bursts  = 0;
  end

endmodule
