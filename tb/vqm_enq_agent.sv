// ============================================================================
// vqm_enq_agent.sv : enqueue port source and monitor
// ============================================================================

`timescale 1ns/1ps

module vqm_enq_agent #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         valid,
  input  logic         ready,
  output logic [7:0]   queue,
  output logic [127:0] data,
  output logic         last
);

  import vqm_model_pkg::*;

  typedef struct {
    int queue;
    int count;
    int gap;
    int pause_beat;
    int pause;
  } item_t;

  // ==========================================================================
  // Work and state
  // ==========================================================================

  item_t    work [$];
  item_t    current;
  vqm_block block            = null;
  bit       busy             = 0;
  int       beat             = 0;
  int       idle_cycles      = 0;
  bit       last_on_eighth   = 0;

  longint   blocks_taken     = 0;
  longint   window_start     = -1;
  longint   window_end       = -1;
  longint   window_beats     = 0;
  int       first_beat_stall = 0;
  longint   last_taken       = -1000;

  // Serials of blocks whose first and last beats were taken, for the bench's
  // block numbering
  int       start_log [$];
  int       done_log [$];

  initial begin
    valid = 1'b0;
    queue = '0;
    data  = '0;
    last  = 1'b0;
  end

  function automatic void push(int queue_number, int count, int gap = 0,
                               int pause_beat = -1, int pause = 0);
    item_t item;
    item.queue      = queue_number;
    item.count      = count;
    item.gap        = gap;
    item.pause_beat = pause_beat;
    item.pause      = pause;
    work.push_back(item);
  endfunction

  function automatic bit idle();
    return !busy && work.size() == 0;
  endfunction

  function automatic int backlog();
    return work.size() + (busy ? 1 : 0);
  endfunction

  // ==========================================================================
  // Handshake and drive
  // ==========================================================================

  // A source may offer during a reset, so that its beat is valid in the
  // first cycle after it; only the first edge in reset drops the backlog.
  bit in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n && !in_reset) begin
      in_reset         = 1;
      busy             = 0;
      block            = null;
      first_beat_stall = 0;
      work.delete();
    end
    if (rst_n)
      in_reset = 0;

    // Beat taken
    if (rst_n && valid && ready) begin
      if (beat == 0) begin
        model.block_started(block, cycle);
        start_log.push_back(block.serial);
      end
      if (cycle >= window_start && cycle < window_end)
        window_beats++;
      last_taken = cycle;
      beat++;
      if (beat == current.count) begin
        trace_line($sformatf("enq %0d: block %0d queue %0d, %0d beats, first beat in %0d, last in %0d",
                             PORT, block.serial, current.queue, current.count, block.t_first, cycle));
        model.block_done(block, cycle);
        done_log.push_back(block.serial);
        blocks_taken++;
        busy  = 0;
        block = null;
      end
    end

    if (rst_n && valid && !ready && beat == 0)
      first_beat_stall++;
    else
      first_beat_stall = 0;

    // Next block
    if (!busy && work.size() > 0) begin
      current        = work.pop_front();
      block          = model.new_block(PORT, current.queue, current.count);
      busy           = 1;
      beat           = 0;
      idle_cycles    = current.gap;
      last_on_eighth = model.rng.chance(50);
    end

    if (busy && idle_cycles == 0 && beat == current.pause_beat && !(valid && !ready)) begin
      idle_cycles        = current.pause;
      current.pause_beat = -1;
    end

    // Drive the next cycle
    if (busy && idle_cycles == 0) begin
      valid <= 1'b1;
      data  <= block.beat[beat];
      queue <= (beat == 0) ? 8'(current.queue) : 8'(model.rng.below(256));
      if (beat == current.count - 1)
        last <= (current.count < BEATS) ? 1'b1 : last_on_eighth;
      else
        last <= 1'b0;
    end else begin
      if (idle_cycles > 0)
        idle_cycles--;
      valid <= 1'b0;
      data  <= model.rng.wide();
      queue <= 8'(model.rng.below(256));
      last  <= model.rng.chance(50);
    end
  end

endmodule
