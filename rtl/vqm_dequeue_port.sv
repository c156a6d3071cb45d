// ============================================================================
// vqm_dequeue_port.sv : request register, beat reads and return buffer
// ============================================================================

module vqm_dequeue_port #(
  parameter int PORT = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         open,

  // Port pins
  input  logic         deq_req_valid,
  output logic         deq_req_ready,
  input  logic [7:0]   deq_req_queue,
  output logic         deq_valid,
  input  logic         deq_ready,
  output logic [127:0] deq_data,
  output logic         deq_last,
  output logic         deq_empty,

  // Head read and decision
  output logic         head_read,
  output logic         head_read_slot,
  output logic         head_read_held,
  output logic [7:0]   head_read_queue,
  output logic         decide,
  output logic [7:0]   decide_queue,
  output logic         credit,
  input  logic         issue,
  input  logic         empty,
  input  logic [9:0]   head_block,
  input  logic [2:0]   head_count,

  // Beat reads
  output logic         beat_valid,
  output logic [10:0]  beat_addr,
  output logic         first_beat,
  output logic         return_empty,
  input  logic [127:0] return_data,

  // Block free
  output logic         free_valid,
  output logic [9:0]   free_block
);

  localparam logic [1:0] MANAGEMENT_PHASE = 2'((4 - PORT) % 4);
  localparam logic [1:0] READY_PHASE      = 2'((7 - PORT) % 4);
  localparam logic [1:0] PRE_READY_PHASE  = 2'((6 - PORT) % 4);
  localparam int         LATENCY          = 5;
  localparam int         DEPTH            = 8;

  logic [1:0] owned_bank;

  assign owned_bank = phase + 2'(PORT);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic       request;
  logic [7:0] request_queue;
  logic       accept;
  logic       settled;

  assign accept  = deq_req_valid & deq_req_ready;
  assign settled = decide & (issue | empty);

  // The head SRAM takes the queue straight from the pins, or from the
  // request register while a request waits. The slot, in which the pins
  // can add a read, is known from flip-flops.
  assign head_read       = (phase == READY_PHASE) & (request | accept);
  assign head_read_slot  = (phase == READY_PHASE) & (request | deq_req_ready);
  assign head_read_held  = (phase == READY_PHASE) & request;
  assign head_read_queue = request ? request_queue : deq_req_queue;
  assign decide          = (phase == MANAGEMENT_PHASE) & request;
  assign decide_queue    = request_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (settled) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_queue <= deq_req_queue;
    end
  end

  // ==========================================================================
  // Beat reads
  // ==========================================================================

  logic [3:0] credits;
  logic       block_active;
  logic [9:0] block_number;
  logic [2:0] block_last;
  logic [2:0] block_beat;
  logic       launch;
  logic       launch_last;

  assign credit     = (credits != 4'd0);
  assign beat_valid = block_active & (owned_bank == block_beat[1:0]) & credit;
  assign beat_addr  = {block_number, block_beat[2]};
  assign first_beat = decide;

  assign launch      = beat_valid | settled;
  assign launch_last = beat_valid ? (block_beat == block_last) : (empty | (head_count == 3'd0));

  logic       block_active_next;
  logic [2:0] block_beat_next;
  logic [2:0] block_last_next;

  always_comb begin
    block_active_next = block_active;
    block_beat_next   = block_beat;
    block_last_next   = block_last;
    if (decide && issue) begin
      block_active_next = (head_count != 3'd0);
      block_beat_next   = 3'd1;
      block_last_next   = head_count;
    end else if (beat_valid) begin
      block_active_next = (block_beat != block_last);
      block_beat_next   = block_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      block_last   <= '0;
      block_beat   <= '0;
    end else begin
      block_active <= block_active_next;
      block_beat   <= block_beat_next;
      block_last   <= block_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && issue) begin
      block_number <= head_block;
    end
  end

  // ==========================================================================
  // Beats in flight
  // ==========================================================================

  logic [LATENCY-1:0] flight_valid;
  logic [LATENCY-1:0] flight_last;
  logic [LATENCY-1:0] flight_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_last  <= '0;
      flight_empty <= '0;
    end else begin
      flight_valid <= {flight_valid[LATENCY-2:0], launch};
      flight_last  <= {flight_last[LATENCY-2:0], launch & launch_last};
      flight_empty <= {flight_empty[LATENCY-2:0], settled & empty};
    end
  end

  // ==========================================================================
  // Return buffer
  // ==========================================================================

  logic         arrive;
  logic         arrive_last;
  logic         arrive_empty;
  logic [127:0] arrive_data;

  assign arrive       = flight_valid[LATENCY-1];
  assign arrive_last  = flight_last[LATENCY-1];
  assign arrive_empty = flight_empty[LATENCY-1];
  assign return_empty = arrive_empty;

  // The crossbar returns zero for an empty response
  assign arrive_data = return_data;

  logic [127:0] buffer_data  [DEPTH];
  logic         buffer_last  [DEPTH];
  logic         buffer_empty [DEPTH];
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic [3:0]   buffer_used;
  logic [3:0]   buffer_used_next;
  logic         buffered;
  logic         deliver;
  logic         store;

  // Beats fall through to the pins while the buffer is empty, so beat 0
  // leaves in the cycle it reaches the top.
  assign deq_valid = buffered | arrive;
  assign deq_data  = buffered ? buffer_data[buffer_read]  : arrive_data;
  assign deq_last  = buffered ? buffer_last[buffer_read]  : arrive_last;
  assign deq_empty = buffered ? buffer_empty[buffer_read] : arrive_empty;

  assign deliver = deq_valid & deq_ready;
  assign store   = arrive & (buffered | ~deq_ready);

  assign buffer_used_next = buffer_used + 4'(store ? 1 : 0) - 4'((buffered && deq_ready) ? 1 : 0);

  // Every arriving beat is written at the write pointer, which advances only
  // when the beat is stored, so deq_ready at the pins reaches no entry's
  // enable. The credits keep that entry free whenever a beat arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        buffer_last[i]  <= 1'b0;
        buffer_empty[i] <= 1'b0;
      end
    end else if (arrive) begin
      buffer_last[buffer_write]  <= arrive_last;
      buffer_empty[buffer_write] <= arrive_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_data[buffer_write] <= arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_used  <= '0;
      buffered     <= 1'b0;
      credits      <= 4'(DEPTH);
    end else begin
      if (store) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (buffered && deq_ready) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_used <= buffer_used_next;
      buffered    <= (buffer_used_next != 4'd0);
      credits     <= credits + 4'(deliver ? 1 : 0) - 4'(launch ? 1 : 0);
    end
  end

  // ==========================================================================
  // Block free
  // ==========================================================================

  // A block is freed at the management cycle eight cycles after its decision,
  // once every beat and its link word have been read. Decisions can come
  // four cycles apart, so two blocks may wait, the older in entry 0.
  logic [1:0]      free_held;
  logic [1:0][3:0] free_age;
  logic [1:0][9:0] free_number;
  logic            free_done;

  assign free_done  = free_held[1] | ~block_active;
  assign free_valid = (phase == MANAGEMENT_PHASE) & free_held[0] & (free_age[0] >= 4'd8) & free_done;
  assign free_block = free_number[0];

  logic [1:0]      free_held_next;
  logic [1:0][3:0] free_age_next;
  logic [1:0][9:0] free_number_next;
  logic            free_slot;

  always_comb begin
    free_held_next   = free_held;
    free_number_next = free_number;
    for (int i = 0; i < 2; i++) begin
      free_age_next[i] = (free_age[i] == 4'd8) ? free_age[i] : free_age[i] + 4'd1;
    end
    if (free_valid) begin
      free_held_next   = {1'b0, free_held[1]};
      free_age_next    = {4'd0, free_age_next[1]};
      free_number_next = {10'd0, free_number[1]};
    end
    free_slot = free_held_next[0];
    if (decide && issue) begin
      free_held_next[free_slot]   = 1'b1;
      free_age_next[free_slot]    = 4'd1;
      free_number_next[free_slot] = head_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_held <= '0;
      free_age  <= '0;
    end else begin
      free_held <= free_held_next;
      free_age  <= free_age_next;
    end
  end

  always_ff @(posedge clk) begin
    free_number <= free_number_next;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Set a cycle ahead: ready only when no request waits and the block's last
  // beat, if any, is certain to be read in the ready cycle itself. No decision
  // falls in the cycle before, so this looks at beat reads alone and stays
  // clear of the valid bits.
  logic       active_after;
  logic [2:0] beat_after;
  logic       block_done;

  assign active_after = block_active & ~(beat_valid & (block_beat == block_last));
  assign beat_after   = beat_valid ? block_beat + 3'd1 : block_beat;
  assign block_done   = ~active_after
                      | ((beat_after == block_last)
                         & (beat_after[1:0] == 2'd3)
                         & (credits > 4'(beat_valid ? 1 : 0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_req_ready <= 1'b0;
    end else begin
      deq_req_ready <= open & (phase == PRE_READY_PHASE) & ~request & block_done;
    end
  end

endmodule
