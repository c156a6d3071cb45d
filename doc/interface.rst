.. ===========================================================================
.. interface.rst : ports, transfers and ring registers of Zoanthid-VQM
.. ===========================================================================

===========================
Zoanthid-VQM interface
===========================

Zoanthid-VQM (``vqm_top``) is the queue buffer of one compute cluster. It
stores 256 queues of 128-byte blocks in 1,024 on-chip blocks and moves cold
parts of long queues to DRAM over an AXI4 master. This document gives what is
seen at the ports and at the ring registers. The structure behind it is in
the Zoanthid-VQM specification.

1 Ports
=======

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. Every other port belongs
to ``clk`` except the ring ports, which belong to ``ring_clk``.

============== ===== ===== =====================================================
Port           Dir   Width Function
============== ===== ===== =====================================================
``clk``        in    1     Main clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``      in    1     Main reset, active low, asserted asynchronously
``ring_clk``   in    1     Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n`` in    1     Ring reset, active low, asserted asynchronously
``scan_en``    in    1     Scan shift enable, 0 in ``func``
``scan_in``    in    N     Scan chain inputs (N is given in the specification)
``scan_out``   out   N     Scan chain outputs
============== ===== ===== =====================================================

1.2 Enqueue ports
-----------------

Two enqueue ports carry the same signals. The north port uses the prefix
``n_enq_`` and the south port ``s_enq_``.

=========== ===== ===== ========================================================
Signal      Dir   Width Function
=========== ===== ===== ========================================================
``valid``   in    1     A beat is offered
``ready``   out   1     The beat is taken at this edge when ``valid`` is also 1
``queue``   in    8     Queue of the block, sampled on its first beat only
``data``    in    128   Beat data
``last``    in    1     Last beat of the block
=========== ===== ===== ========================================================

1.3 Dequeue ports
-----------------

Two dequeue ports carry the same signals. The north port uses the prefixes
``n_deq_req_`` and ``n_deq_``, the south port ``s_deq_req_`` and ``s_deq_``.

================= ===== ===== ===================================================
Signal            Dir   Width Function
================= ===== ===== ===================================================
``deq_req_valid`` in    1     A request for one block is offered
``deq_req_ready`` out   1     The request is taken at this edge
``deq_req_queue`` in    8     Queue to dequeue from
``deq_valid``     out   1     A returned beat is offered
``deq_ready``     in    1     The beat is taken at this edge
``deq_data``      out   128   Beat data, 0 on an empty response
``deq_last``      out   1     Last beat of the block
``deq_empty``     out   1     The queue was empty; this single beat has ``last``
================= ===== ===== ===================================================

1.4 AXI4 master
---------------

The AXI4 master has the prefix ``axi_`` and follows the AXI4 protocol with the
signal subset below. Absent signals take their protocol defaults (no lock,
normal non-cacheable access, all byte strobes set).

============ ===== ===== ==========================================================
Signal       Dir   Width Function
============ ===== ===== ==========================================================
``awvalid``  out   1     Write address valid
``awready``  in    1     Write address ready
``awid``     out   4     Write ID, always 0
``awaddr``   out   40    Write address, 16-byte aligned
``awlen``    out   8     Beats minus one: 7 for a block, 0 for a count beat
``awsize``   out   3     Always 4 (16 bytes)
``awburst``  out   2     Always 1 (INCR)
``wvalid``   out   1     Write data valid
``wready``   in    1     Write data ready
``wdata``    out   128   Write data
``wstrb``    out   16    Always all ones
``wlast``    out   1     Last beat of a burst
``bvalid``   in    1     Write response valid
``bready``   out   1     Write response ready
``bid``      in    4     Write response ID (not used)
``bresp``    in    2     Write response, OKAY (0) or an error (2, 3)
``arvalid``  out   1     Read address valid
``arready``  in    1     Read address ready
``arid``     out   4     Read ID, always 0
``araddr``   out   40    Read address, 16-byte aligned
``arlen``    out   8     Beats minus one: 7 for a block, 0 for a count beat
``arsize``   out   3     Always 4 (16 bytes)
``arburst``  out   2     Always 1 (INCR)
``rvalid``   in    1     Read data valid
``rready``   out   1     Read data ready
``rid``      in    4     Read ID (not used)
``rdata``    in    128   Read data
``rresp``    in    2     Read response, OKAY (0) or an error (2, 3)
``rlast``    in    1     Last beat of a burst (not used: the engine counts beats)
============ ===== ===== ==========================================================

The AXI4 slave is reset with ``rst_n``. The AXI4 protocol has one reset for
both ends of a link, so a main reset alone abandons every burst in flight.

1.5 Ring
--------

The ring input enters at the west end of the strip and the ring output
leaves at the east end. Both carry one message per ``ring_clk`` cycle with the
fields below, with the prefixes ``ring_in_`` and ``ring_out_``.

=========== ===== ========================================================
Field       Width Function
=========== ===== ========================================================
``valid``   1     A message is present
``command`` 2     0 no operation, 1 write, 2 read, 3 response
``hop``     3     Node that the message is for, counted from the west end
``address`` 10    Register address within the node
``data``    32    Write data, or read data in a response
=========== ===== ========================================================

2 Enqueue
=========

An enqueue transfer is one to eight beats. It fills one new block of its
queue and ends with the beat that has ``last`` set, or with the eighth beat.
The block's beat count is the number of beats in the transfer. A transfer of
a ninth beat is therefore the first beat of the next block.

``ready`` may be low in any cycle, for example while the port waits for a
free block, while the overflow engine uses or waits for the port's bank
slots (section 4), or while the skid buffer is full. A port with ``ready``
high and a source that offers one beat per cycle takes one beat per cycle.

A block becomes part of its queue when the port commits it, which is within
eight cycles of its last beat unless the free list is at its reserve. A port
holds ``ready`` low where a beat could otherwise end a block that commits
later, which lowers the rate of short blocks while the dequeue ports are busy
(the specification, section 6.1, gives the rates). Blocks of one port are
appended in the order of their transfers. Blocks of the two enqueue ports
for the same queue are both kept. Their order is the order of
their commits, and that order is free: a bench can expect either block first.

After a main reset the free list gives out blocks 0 to 1,023 in increasing
order, and freed blocks after that. Each enqueue port holds one block ahead
of its next transfer, and takes the next block when it starts a transfer.
The south port takes block 0 and the north port block 1 before either port's
first transfer, so while only the north port is used, its n-th transfer
(counting from 0) fills block n + 1, whose home bank is (n + 1) mod 4.

While the free list holds no more blocks than its reserve (section 6.2),
enqueue ports take no new block, and ``ready`` stays low at the first beat
of a transfer until blocks are freed.

3 Dequeue
=========

3.1 Requests and responses
--------------------------

A dequeue request takes one block from the head of its queue. The port
returns every beat of the block, in order, with ``last`` on the final beat.
If the queue holds no committed block when the request is decided, the port
returns one beat with ``empty`` and ``last`` set and ``data`` equal to zero.
A block whose enqueue transfer has not been committed is not yet in its
queue, so a dequeue of a queue whose only block is still open is empty.

``deq_req_ready`` is high only in the cycle before the port's head slot, and
only while the port has no request waiting and no earlier block left to
issue. The cycle that issues an earlier block's last beat already counts as
free. A request that is offered with ``ready`` low is held by the source.

Returned beats wait in an eight-beat buffer in the port while ``deq_ready``
is low. A port that has no room for a beat pauses its block by four cycles
per beat, so beats are never lost and never reordered.

3.2 Latency
-----------

The read latency is counted from the first cycle in which a request is valid
and its port has no earlier block left to issue, to the cycle in which the
first beat is valid at the port, with ``deq_ready`` held high. For a queue
whose next-pointer loop is not running it is 6 to 9 cycles, depending on the
slot phase in which the request arrives. An empty response has the same
latency.

A queue gives at most one block every eight cycles, because the successor
of each head comes from the next-pointer loop. A request for a queue whose
loop is still running waits at the port for the loop to end, and is then
decided at the port's next head slot. Such a request takes 10 cycles or
more. Behind a loop started by the other port it can take its normal
latency plus twelve cycles (section 3.3), 21 cycles in all. In the
testbench's latency run the worst request took 21 cycles behind the other
port's loop and 13 behind its own port's loop, and only the requests whose
queue had no loop running stayed within 10 cycles.

3.3 Two ports on one queue
--------------------------

Both dequeue ports may request the same queue. Each block goes to exactly
one port, and the blocks leave the queue in queue order. When both ports
wait for one queue's loop, the port that took its previous block yields the
next turn to the other port, whatever other queues either port has taken
blocks from since. A request on a queue that the other port streams therefore
waits at most twelve cycles beyond its normal latency. After a refill, the
port that decides first takes the next block.

3.4 Enqueue and dequeue on one queue
------------------------------------

A dequeue sees every block whose commit is earlier than the dequeue's
decision, and no later one. A block enqueued to an empty queue can be
dequeued from the cycle after its commit.

4 Overflow
==========

While the free list holds fewer blocks than ``EVICT_THRESHOLD``, the overflow
engine copies up to sixteen blocks from the middle of a long queue to DRAM and
frees them on chip. The queue's order and data are unchanged. Before the
queue's head reaches the copied part, the engine reads the blocks back
(refill). The ports see this only at the enqueue ports' ``ready`` and, when
the refill is late, as a longer latency of one dequeue request. The engine
moves each block through the eight bank slots of one enqueue port, with that
port's ``ready`` low for eight cycles. Urgent work (a refill that has reached
its lead, or a copy-out while the free list is below ``EVICT_THRESHOLD``)
goes ahead of new transfers. Neither enqueue port takes the first beat of a
transfer from the engine's request until its eight cycles start, at most 24
cycles later. The eight cycles can fall inside a transfer whose source has
paused, and the transfer's block is unchanged.

Each segment has a 4 KiB area at
``AXI_BASE * 2^18 + segment * 4096``, with segment numbers 0 to 63. Block i
of the segment (i = 0 to 15) is at offset ``128 * i``, and the count beat at
offset 2048 holds the beat counts of the sixteen blocks, three bits each,
block i in bits ``3*i+2:3*i``, as the count minus one. A segment is always
read back from the area that it was written to, because the engine takes a
new ``AXI_BASE`` only while ``STATUS`` shows no segment in use and no
eviction runs, so a new value written with segments out is first used by
the eviction that follows the last of their refills.

The outcomes where the engine meets other traffic are listed below.

==================================== ====================================================
Case                                 Outcome
==================================== ====================================================
Dequeue reaches the copied part      The request for the block ahead of the segment
before its refill                    waits until the refill ends, then completes
Head comes within ``REFILL_LEAD``    The eviction is cancelled; the blocks stay on chip
blocks of the copied part before it
is unlinked
AXI4 write error (``bresp`` 2 or 3)  The eviction is cancelled; the blocks stay on chip
AXI4 read error (``rresp`` 2 or 3)   The burst is read again until it succeeds
Fewer than sixteen free blocks      A refill whose request waits at P starts at once on
beyond those held at a refill        the blocks held for it; any other refill waits
==================================== ====================================================

Every error response is counted in ``AXI_ERRORS``.

5 Resets
========

Each reset input is asserted asynchronously and must be held low for at
least 40 ns, which is four ``ring_clk`` periods. Both resets may be asserted
together or alone, in any order.

5.1 Main reset
--------------

While ``rst_n`` is low, and from its assertion on, every ready output
(``n_enq_ready``, ``s_enq_ready``, ``n_deq_req_ready``, ``s_deq_req_ready``,
``axi_bready``, ``axi_rready``) is 0, as is every valid output. A main reset
empties every queue, returns every block to the free list and abandons the
overflow engine's work and its segments. Data in DRAM is not read again.

After ``rst_n`` rises, the ports stay closed until the ring has resent every
register to the main domain (section 6.4), at most 64 cycles of ``ring_clk``
after the later of ``rst_n`` and ``ring_rst_n`` rises. Ring writes and reads
keep working during a main reset. A read of a status register during a main
reset returns 0, so bit 31 (ready) is clear. Between the end of a main reset
and the opening of the ports, the free-block count in ``STATUS`` can read up
to 1,024 with bit 31 set, because it can be sampled before the enqueue ports
take their blocks.

5.2 Ring reset
--------------

While ``ring_rst_n`` is low, and in the first five cycles of ``ring_clk``
after it rises, the ring drops every message that it holds or receives, and
``ring_out_valid`` is 0. Every ring register returns to its reset value, and
the main domain receives the reset values within 64 cycles of ``ring_clk``
after ``ring_rst_n`` rises. The main domain keeps running on the values that
it holds until then. The queues are not affected, and segments in DRAM are
read back from the area that they were written to (section 4).

Since ``CONTROL`` returns to 1 and ``AXI_BASE`` to 0, an eviction that
starts with no segment in use, after the reset values have arrived and
before ``AXI_BASE`` is written again, writes its segment at base 0. After a
ring reset alone, software must therefore write ``AXI_BASE`` and every other
register that it had changed. Where an eviction can start before that write
(the free list below 64 blocks, the reset value of ``EVICT_THRESHOLD``), the
area at base 0 must belong to this buffer.

6 Ring registers
================

6.1 Messages
------------

Each node takes one message per ``ring_clk`` cycle and passes it east one
cycle later. The nodes are numbered by ``hop`` from the west end: 0 is
``u_tile0``, 1 is ``u_tile1``, 2 is the top, 3 is ``u_tile2`` and 4 is
``u_tile3``. A node that receives a write or a read whose ``hop`` is 0
executes it and turns it into a response with the same ``hop``, address and
the register's value as ``data``. Any other write or read leaves the node
with ``hop`` reduced by one, and a response or no-operation leaves unchanged.
A message therefore leaves ``ring_out`` five cycles after it enters. A write
to a read-only or an unused address, and a read of an unused address, gives
a response with ``data`` 0. Writes to a writable register keep only its
defined bits. Bits that a register does not define read as 0.

6.2 Top registers (hop 2)
-------------------------

The top's registers are listed below. The writable ones have a main-domain
copy that the hardware uses.

======= ==================== ====== ======= =============================================
Address Name                 Access Reset   Bits
======= ==================== ====== ======= =============================================
0x000   ``EVICT_THRESHOLD``  RW     64      10:0, eviction runs while fewer blocks are free
0x001   ``RESERVE``          RW     32      10:0, blocks that enqueue cannot take
0x002   ``WALK_DISTANCE``    RW     272     10:0, blocks from the head to the last block kept
0x003   ``REFILL_LEAD``      RW     256     10:0, blocks ahead of the segment at refill start
0x004   ``AXI_BASE``         RW     0       21:0, address bits 39:18 of the segment areas
0x005   ``CONTROL``          RW     1       0, eviction enable
0x100   ``STATUS``           R      0       31 ready, 26:16 segments in use, 10:0 blocks
                                            in the free list, without the block that each
                                            enqueue port holds ahead (1,022 when idle)
0x101   ``AXI_ERRORS``       R      0       31 ready, 15:0 error responses since main
                                            reset, saturates at 65,535
======= ==================== ====== ======= =============================================

``RESERVE`` values below 16 act as 16, because a refill needs sixteen blocks.
The enqueue ports also leave the blocks that the engine holds for the
refills of segments within sixteen blocks of the head, up to sixteen for
each segment. At short walk distances each segment in use then costs
seventeen blocks on chip, so fewer than 64 segments can be in use. A refill
takes its sixteen blocks one per cycle once it starts, after any that an
enqueue port takes in the same cycle, so some of them can come from below
``RESERVE``.
``REFILL_LEAD`` values of 0 act as 1 and 2,047 as 2,046, and
``WALK_DISTANCE`` values below the lead so taken plus one act as that sum.

6.3 Tile registers (hop 0, 1, 3, 4)
-----------------------------------

Each tile has the registers below.

======= ================== ====== ======= ================================================
Address Name               Access Reset   Bits
======= ================== ====== ======= ================================================
0x000   ``SWEEP_CONTROL``  RW     1       0 sweep enable, 7:4 ages advance every 2^n sweeps
0x100   ``TILE_STATUS``    R      0       31 ready, 24:16 valid entries, 12 offer valid,
                                          11:8 offer age, 7:0 offer index
======= ================== ====== ======= ================================================

6.4 Copies in the main domain
-----------------------------

A ring write updates the ring register at once and its main-domain copy
within 32 cycles of ``ring_clk``. Status values reach the ring domain within
16 cycles of ``ring_clk`` of their change. After either reset the ring nodes
send every copy again, and after a main reset the ports open only once every
copy has arrived.
