// ============================================================================
// vqm_model.sv : transaction-level reference model of the queue buffer
// ============================================================================

`timescale 1ns/1ps

package vqm_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int QUEUES          = 256;
  localparam int BLOCKS          = 1024;
  localparam int BEATS           = 8;
  localparam int SEGMENTS        = 64;
  localparam int SEGMENT_BLOCKS  = 16;
  localparam int HELD_BLOCKS     = 2;
  localparam int RING_NODES      = 5;
  localparam int HOP_TOP         = 2;

  localparam int COMMAND_NONE    = 0;
  localparam int COMMAND_WRITE   = 1;
  localparam int COMMAND_READ    = 2;
  localparam int COMMAND_REPLY   = 3;

  localparam int EVICT_THRESHOLD = 'h000;
  localparam int RESERVE         = 'h001;
  localparam int WALK_DISTANCE   = 'h002;
  localparam int REFILL_LEAD     = 'h003;
  localparam int AXI_BASE        = 'h004;
  localparam int CONTROL         = 'h005;
  localparam int STATUS          = 'h100;
  localparam int AXI_ERRORS      = 'h101;
  localparam int SWEEP_CONTROL   = 'h000;
  localparam int TILE_STATUS     = 'h100;

  localparam int TOP_REGISTERS   = 6;

  localparam int unsigned TOP_RESET [TOP_REGISTERS] = '{64, 32, 272, 256, 0, 1};
  localparam int unsigned TOP_MASK  [TOP_REGISTERS] = '{32'h7ff, 32'h7ff, 32'h7ff,
                                                        32'h7ff, 32'h3fffff, 32'h1};
  localparam int unsigned SWEEP_RESET = 32'h1;
  localparam int unsigned SWEEP_MASK  = 32'hf1;

  // Beat tags are a bijective hash of serial and beat, so every beat names
  // its own block without a lookup table.
  localparam logic [31:0] TAG_MULTIPLIER = 32'h9e37_79b1;
  localparam logic [31:0] TAG_INVERSE    = 32'h0e8b_2f51;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int unsigned error_count = 0;
  bit          trace       = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void trace_line(string text);
    if (trace)
      $display("TRACE %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class vqm_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h6a09_e667_f3bc_c909;
      if (state == 0)
        state = 64'h1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next64() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next64(), next64()};
    endfunction
  endclass

  // ==========================================================================
  // Blocks and responses
  // ==========================================================================

  class vqm_block;
    int            serial;
    int            queue;
    int            port;
    int            count;
    logic [127:0]  beat [BEATS];
    longint        t_first;
    longint        t_last;
    bit            done;
    bit            taken;
    int            taken_by;
    longint        taken_at;
  endclass

  class vqm_response;
    int            port;
    int            queue;
    longint        accept;
    longint        low;
    longint        high;
    longint        first_beat;
    bit            empty;
    int            count;
    logic [127:0]  beat [BEATS];
  endclass

  // One segment area in DRAM, as the AXI4 writes filled it
  class vqm_area;
    int            serial [SEGMENT_BLOCKS];
    bit            written [SEGMENT_BLOCKS];
    bit            block_error;
    bit            count_written;
    bit            readable;
    int            queue;
  endclass

  function automatic logic [31:0] beat_tag(int serial, int beat);
    logic [31:0] plain;
    plain = (32'(serial) << 3) | 32'(beat);
    return plain * TAG_MULTIPLIER;
  endfunction

  function automatic int tag_serial(logic [31:0] tag);
    logic [31:0] plain;
    plain = tag * TAG_INVERSE;
    return int'(plain >> 3);
  endfunction

  function automatic int tag_beat(logic [31:0] tag);
    logic [31:0] plain;
    plain = tag * TAG_INVERSE;
    return int'(plain & 32'h7);
  endfunction

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class vqm_model;
    vqm_random     rng;

    // Blocks by serial, and each queue's open order per enqueue port
    vqm_block      block_of [int];
    int            next_serial;
    int            fifo [2][QUEUES][$];

    // A block is committed within this many cycles of its last beat
    int            commit_window;

    // Counts since the last main reset
    int            started;
    int            finished;
    int            dequeued;
    int            empties;

    // Responses wait here until every earlier decision has come out
    vqm_response   pending [$];
    int            settle_cycles;

    // Responses judged for each queue, and the blocks taken in decision order
    int            judged [QUEUES];
    longint        last_decision [QUEUES];
    int            last_decision_port [QUEUES];
    int            taken_port [QUEUES][$];
    longint        taken_decision [QUEUES][$];

    // Ring registers as the ring holds them
    int unsigned   top_register [TOP_REGISTERS];
    int unsigned   sweep_control [4];

    // Overflow as seen on the AXI4 master
    vqm_area       area [SEGMENTS];
    bit            strict_eviction;
    int            copies_written;
    int            copies_failed;
    int            copy_queue [$];
    int            copy_first_index [$];
    bit            copied_first [int];
    int            block_reads;
    int            count_reads;

    function new(longint unsigned seed);
      rng             = new(seed);
      next_serial     = 1;
      commit_window   = 8;
      settle_cycles   = 40;
      strict_eviction = 0;
      copies_written  = 0;
      copies_failed   = 0;
      block_reads     = 0;
      count_reads     = 0;
      for (int s = 0; s < SEGMENTS; s++)
        area[s] = new;
      ring_reset();
      main_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void main_reset();
      flush();
      foreach (block_of[serial])
        if (!block_of[serial].taken)
          block_of[serial].taken = 1;
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < QUEUES; q++)
          fifo[p][q].delete();
      for (int q = 0; q < QUEUES; q++) begin
        judged[q]             = 0;
        last_decision[q]      = -1000;
        last_decision_port[q] = -1;
        taken_port[q].delete();
        taken_decision[q].delete();
      end
      started         = 0;
      finished        = 0;
      dequeued        = 0;
      empties         = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        area[s].readable      = 0;
        area[s].count_written = 0;
        area[s].block_error   = 0;
        for (int i = 0; i < SEGMENT_BLOCKS; i++)
          area[s].written[i] = 0;
      end
    endfunction

    function void ring_reset();
      for (int r = 0; r < TOP_REGISTERS; r++)
        top_register[r] = TOP_RESET[r];
      for (int t = 0; t < 4; t++)
        sweep_control[t] = SWEEP_RESET;
    endfunction

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------

    function vqm_block new_block(int port, int queue, int count);
      vqm_block block = new;
      block.serial = next_serial++;
      block.queue  = queue;
      block.port   = port;
      block.count    = count;
      block.t_first  = 0;
      block.t_last   = 0;
      block.done     = 0;
      block.taken    = 0;
      block.taken_by = -1;
      block.taken_at = 0;
      for (int k = 0; k < BEATS; k++)
        block.beat[k] = {beat_tag(block.serial, k), 96'(rng.wide())};
      block_of[block.serial] = block;
      return block;
    endfunction

    function void block_started(vqm_block block, longint cycle);
      block.t_first = cycle;
      started++;
    endfunction

    function void block_done(vqm_block block, longint cycle);
      block.t_last = cycle;
      block.done   = 1;
      finished++;
      fifo[block.port][block.queue].push_back(block.serial);
    endfunction

    // Blocks of q that a decision in cycle c is sure to see
    function int committed_by(int queue, longint cycle);
      int total = 0;
      for (int p = 0; p < 2; p++)
        foreach (fifo[p][queue][i])
          if (block_of[fifo[p][queue][i]].t_last + commit_window < cycle)
            total++;
      return total;
    endfunction

    function int waiting(int queue);
      return fifo[0][queue].size() + fifo[1][queue].size();
    endfunction

    function int live_blocks();
      int total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += waiting(q);
      return total;
    endfunction

    // Position of a block from its queue's head, counted in its port's order
    function int position(vqm_block block);
      foreach (fifo[block.port][block.queue][i])
        if (fifo[block.port][block.queue][i] == block.serial)
          return i;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Dequeue
    // ------------------------------------------------------------------------

    function void post_response(vqm_response response);
      int at = pending.size();
      while (at > 0 && (pending[at-1].high > response.high ||
                        (pending[at-1].high == response.high &&
                         pending[at-1].port > response.port)))
        at--;
      pending.insert(at, response);
    endfunction

    // Responses are judged in decision order, once the other port has had
    // time to show any earlier decision of its own.
    function void settle(longint cycle);
      while (pending.size() > 0 && pending[0].high + settle_cycles < cycle)
        judge(pending.pop_front());
    endfunction

    function void flush();
      while (pending.size() > 0)
        judge(pending.pop_front());
    endfunction

    function void judge(vqm_response response);
      int       queue = response.queue;
      int       serial;
      int       other;
      vqm_block block;
      vqm_block rival;
      string    where;

      where = $sformatf("port %0d queue %0d decided in [%0d, %0d]",
                        response.port, queue, response.low, response.high);
      judged[queue]++;

      // Empty response
      if (response.empty) begin
        empties++;
        for (int p = 0; p < 2; p++)
          if (fifo[p][queue].size() > 0) begin
            block = block_of[fifo[p][queue][0]];
            if (block.t_last + commit_window < response.low)
              fail($sformatf("%s: empty, but block %0d (last beat in cycle %0d) was committed",
                             where, block.serial, block.t_last));
          end
        return;
      end

      // Block response
      serial = tag_serial(response.beat[0][127:96]);
      if (tag_beat(response.beat[0][127:96]) != 0 || !block_of.exists(serial)) begin
        fail($sformatf("%s: first beat %s belongs to no block", where, hex128(response.beat[0])));
        return;
      end
      block = block_of[serial];
      if (block.queue != queue)
        fail($sformatf("%s: returned block %0d of queue %0d", where, serial, block.queue));
      if (block.taken) begin
        fail($sformatf("%s: block %0d returned again (first to port %0d in cycle %0d)",
                       where, serial, block.taken_by, block.taken_at));
        return;
      end
      if (!block.done || block.t_last >= response.high)
        fail($sformatf("%s: block %0d returned before its last beat (cycle %0d) was in",
                       where, serial, block.t_last));
      if (fifo[block.port][block.queue].size() == 0 ||
          fifo[block.port][block.queue][0] != serial)
        fail($sformatf("%s: block %0d overtook block %0d of the same enqueue port",
                       where, serial, fifo[block.port][block.queue][0]));

      other = 1 - block.port;
      if (fifo[other][block.queue].size() > 0) begin
        rival = block_of[fifo[other][block.queue][0]];
        if (rival.t_last + commit_window < block.t_last + 1)
          fail($sformatf("%s: block %0d (last beat %0d) overtook block %0d (last beat %0d) of the other enqueue port",
                         where, serial, block.t_last, rival.serial, rival.t_last));
      end

      // Beats
      if (response.count != block.count)
        fail($sformatf("%s: block %0d returned %0d beats, enqueued with %0d",
                       where, serial, response.count, block.count));
      for (int k = 0; k < response.count && k < block.count; k++)
        if (response.beat[k] !== block.beat[k])
          fail($sformatf("%s: block %0d beat %0d is %s, expected %s",
                         where, serial, k, hex128(response.beat[k]), hex128(block.beat[k])));

      // Take it
      for (int i = 0; i < fifo[block.port][block.queue].size(); i++)
        if (fifo[block.port][block.queue][i] == serial) begin
          fifo[block.port][block.queue].delete(i);
          break;
        end
      block.taken    = 1;
      block.taken_by = response.port;
      block.taken_at = response.high;
      taken_port[queue].push_back(response.port);
      taken_decision[queue].push_back(response.high);
      dequeued++;
    endfunction

    // ------------------------------------------------------------------------
    // Ring registers
    // ------------------------------------------------------------------------

    // Mask of a writable register, or 0 for a read-only or unused address
    function int unsigned write_mask(int hop, int address);
      if (hop == HOP_TOP)
        return (address < TOP_REGISTERS) ? TOP_MASK[address] : 0;
      return (address == SWEEP_CONTROL) ? SWEEP_MASK : 0;
    endfunction

    function bit is_status(int hop, int address);
      if (hop == HOP_TOP)
        return address == STATUS || address == AXI_ERRORS;
      return address == TILE_STATUS;
    endfunction

    function int tile_of_hop(int hop);
      return (hop < HOP_TOP) ? hop : hop - 1;
    endfunction

    function int unsigned held(int hop, int address);
      if (hop == HOP_TOP)
        return top_register[address];
      return sweep_control[tile_of_hop(hop)];
    endfunction

    // Executes a ring write in the model, giving the response data
    function int unsigned ring_write(int hop, int address, int unsigned data);
      int unsigned mask = write_mask(hop, address);
      if (mask == 0)
        return 0;
      if (hop == HOP_TOP)
        top_register[address] = data & mask;
      else
        sweep_control[tile_of_hop(hop)] = data & mask;
      return data & mask;
    endfunction

    function int unsigned ring_read(int hop, int address);
      if (write_mask(hop, address) == 0)
        return 0;
      return held(hop, address);
    endfunction

    function int reserve();
      return (top_register[RESERVE] < 16) ? 16 : int'(top_register[RESERVE]);
    endfunction

    function int lead();
      return (top_register[REFILL_LEAD] < 1) ? 1 : int'(top_register[REFILL_LEAD]);
    endfunction

    function int walk();
      int floor = lead() + 1;
      return (int'(top_register[WALK_DISTANCE]) < floor) ? floor : int'(top_register[WALK_DISTANCE]);
    endfunction

    function longint unsigned segment_base();
      return longint'(top_register[AXI_BASE]) << 18;
    endfunction

    // Free blocks at rest, without a segment in DRAM
    function int free_at_rest();
      return BLOCKS - HELD_BLOCKS - started + dequeued;
    endfunction

    // Blocks that a segment at this countdown keeps from the enqueue ports,
    // so that its refill finds sixteen free blocks when the head reaches P
    function int refill_hold(int countdown);
      return (countdown <= SEGMENT_BLOCKS) ? SEGMENT_BLOCKS + 1 - countdown : 0;
    endfunction

    // Free blocks below which the enqueue ports take no new block
    function int enqueue_floor(int held);
      return reserve() + held;
    endfunction

    // ------------------------------------------------------------------------
    // AXI4 traffic of the overflow engine
    // ------------------------------------------------------------------------

    // Splits an address into segment and offset, or fails
    function bit decode(longint unsigned address, int length, output int segment, output int offset);
      longint unsigned base = segment_base();
      segment = 0;
      offset  = 0;
      if (address < base || address >= base + SEGMENTS * 4096) begin
        fail($sformatf("AXI address %010h lies outside the segment areas at %010h", address, base));
        return 0;
      end
      segment = int'((address - base) >> 12);
      offset  = int'((address - base) & 'hfff);
      if (offset < 2048 && offset % 128 == 0 && length == 7)
        return 1;
      if (offset == 2048 && length == 0)
        return 1;
      fail($sformatf("AXI burst of %0d beats at segment %0d offset %0d fits no block or count beat",
                     length + 1, segment, offset));
      return 0;
    endfunction

    function void axi_write(longint unsigned address, int length, logic [127:0] data [$], int response);
      int       segment;
      int       offset;
      int       index;
      int       serial;
      vqm_block block;

      if (!decode(address, length, segment, offset))
        return;

      // Count beat closes one copy-out
      if (offset == 2048) begin
        check_count_beat(segment, data[0], response);
        return;
      end

      // Block burst
      index = offset / 128;
      if (response != 0)
        area[segment].block_error = 1;
      serial = tag_serial(data[0][127:96]);
      if (tag_beat(data[0][127:96]) != 0 || !block_of.exists(serial)) begin
        fail($sformatf("AXI write to segment %0d block %0d carries no known block (%s)",
                       segment, index, hex128(data[0])));
        return;
      end
      block = block_of[serial];
      area[segment].serial[index]  = serial;
      area[segment].written[index] = 1;
      area[segment].readable       = 0;
      if (block.taken) begin
        if (strict_eviction)
          fail($sformatf("AXI write to segment %0d copies block %0d, already dequeued", segment, serial));
        return;
      end
      for (int k = 0; k < block.count; k++)
        if (data[k] !== block.beat[k])
          fail($sformatf("AXI write to segment %0d block %0d beat %0d is %s, expected %s of block %0d",
                         segment, index, k, hex128(data[k]), hex128(block.beat[k]), serial));
      if (index == 0) begin
        area[segment].queue = block.queue;
        copy_queue.push_back(block.queue);
        copy_first_index.push_back(position(block));
      end
    endfunction

    function void check_count_beat(int segment, logic [127:0] data, int response);
      vqm_area  found = area[segment];
      vqm_block block;
      vqm_block previous;
      int       missing = 0;

      for (int i = 0; i < SEGMENT_BLOCKS; i++)
        if (!found.written[i])
          missing++;
      if (missing != 0) begin
        fail($sformatf("count beat of segment %0d written with %0d of its blocks missing", segment, missing));
        return;
      end

      for (int i = 0; i < SEGMENT_BLOCKS; i++) begin
        block = block_of[found.serial[i]];
        if (block.taken)
          continue;
        if (data[3*i +: 3] != 3'(block.count - 1))
          fail($sformatf("count beat of segment %0d gives block %0d %0d beats, enqueued with %0d",
                         segment, i, data[3*i +: 3] + 1, block.count));
        if (block.queue != found.queue)
          fail($sformatf("segment %0d mixes queues %0d and %0d", segment, found.queue, block.queue));
        if (i > 0 && strict_eviction) begin
          previous = block_of[found.serial[i-1]];
          if (previous.port != block.port || position(block) != position(previous) + 1)
            fail($sformatf("segment %0d block %0d is not the successor of block %0d", segment, i, i - 1));
        end
      end
      if (data[127:48] != 0)
        fail($sformatf("count beat of segment %0d has bits above 47 set: %s", segment, hex128(data)));

      if (response == 0 && !found.block_error) begin
        found.readable = 1;
        copied_first[found.serial[0]] = 1;
        copies_written++;
      end else begin
        copies_failed++;
      end
      found.count_written = 1;
      found.block_error   = 0;
      for (int i = 0; i < SEGMENT_BLOCKS; i++)
        found.written[i] = 0;
    endfunction

    // Checks a read burst's address, and says whether DRAM holds its data
    function bit axi_read(longint unsigned address, int length);
      int segment;
      int offset;
      if (!decode(address, length, segment, offset))
        return 0;
      if (!area[segment].readable) begin
        fail($sformatf("AXI read of segment %0d offset %0d, which no complete copy-out wrote since the main reset",
                       segment, offset));
        return 0;
      end
      if (offset == 2048)
        count_reads++;
      else
        block_reads++;
      return 1;
    endfunction
  endclass

  // The bench's one model
  vqm_model model;

endpackage
