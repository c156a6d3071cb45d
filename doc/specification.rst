.. ===========================================================================
.. specification.rst : Zoanthid-VQM queue buffer specification
.. ===========================================================================

==============================
Zoanthid-VQM specification
==============================

1 Design
========

Zoanthid-VQM is the queue buffer of one compute cluster. It holds 256 queues
as linked lists of 128-byte blocks, drawn from one free list of 1,024 blocks,
and copies cold parts of long queues to DRAM over a 128-bit AXI4 master. Two
enqueue ports and two dequeue ports of 128 bits move four beats per cycle at
1.0 GHz. The design is four instances of one hardened bank tile
(``vqm_tile``, instances ``u_tile0`` to ``u_tile3`` from west to east) and a
top level (``vqm_top``) in ASAP7. The ports and registers are given in the
Zoanthid-VQM interface document, which this specification does not repeat.

2 Blocks, beats and banks
=========================

A block holds eight beats of 128 bits. Beat k of every block is stored in
bank k mod 4, so each bank holds beats b and b+4 of all 1,024 blocks. Each
block also has a home bank, given by block number bits 1:0, whose link SRAM
and age table hold the block's link word and age. Consecutive block numbers
therefore rotate over the banks. The parameter ``BLOCKS_PER_BANK`` (256) sets
the home blocks of a bank, and the block count is four times that.

The data address inside a bank is ``{block[9:0], beat[2]}``, eleven bits.
Bits 10:8 select one of the eight data SRAMs and bits 7:0 are its word
address. The home index of a block is ``block[9:2]``.

3 Slot schedule
===============

3.1 Phase and bank slots
------------------------

A two-bit phase counts cycles from 0 in the first cycle after the main reset
ends. Port numbers are 0 for the north enqueue port, 1 south enqueue, 2 north
dequeue and 3 south dequeue. In a cycle of phase t, port p owns bank
(t + p) mod 4. A slot is one bank access, read or write. The four ports use
the four banks in every cycle, so no two accesses meet in one bank.

The phases that matter to each port are given below. The bank-0 slot starts a
block, and the management cycle is the one cycle in four in which the port
alone may change queue state.

====== ============== ============= =================== ===================
Port   Function       Bank-0 slot   Management cycle    Descriptor read
====== ============== ============= =================== ===================
0      North enqueue  phase 0       phase 3             tail, phase 3
1      South enqueue  phase 3       phase 0             tail, phase 0
2      North dequeue  phase 2       phase 2             head and tail, phase 2
3      South dequeue  phase 1       phase 1             head and tail, phase 1
====== ============== ============= =================== ===================

A descriptor read in phase t is captured by its SRAM at the edge that starts
the cycle of phase t, and its word is used in that cycle.

3.2 Management resources
------------------------

In its management cycle a port may use each of these resources once: the
queue valid bits (read and write of one queue), one link request on any
bank, one age command on any bank, one push to the free list and one pop
from it. The overflow engine uses a resource in any cycle in which its owner
does not, at lower priority. The head SRAM is written in phases 0 and 3, and
in phases 1 and 2 when the owning dequeue port does not read it. The tail
SRAM is written in any cycle in which the owning port does not read it, and
for an enqueue port also has no chance of a last beat at its pins (section
6.5).

The grants to the overflow engine are listed below.

================== ==========================================================
Resource           Granted to the engine
================== ==========================================================
Link lane          Any bank in a cycle in which the owner does not intend a
                   link request, even if the owner's append then does not
                   commit
Age command lane   Any bank but the one that the owner intends to use
Valid bit read     With the descriptor read below
Free-list push/pop A cycle in which the owner does not use it
Descriptor read    Head and tail words and the valid bit in one cycle in
                   which neither SRAM is read or written by a port, both
                   write buffers are empty and no loop of the queue is in
                   flight; in phases 0 and 1 also not while the dequeue port
                   whose read falls in the next cycle has its ready high,
                   and in phases 2 and 3 not while the enqueue port of the
                   next management cycle holds an append, has a last beat
                   buffered or has its ready high
================== ==========================================================

3.3 Engine slot sequences
-------------------------

The overflow engine has no bank slot of its own and never uses a dequeue
port's slots, so it cannot delay a read. It takes the eight data slots of an
enqueue port that start at the port's bank-0 slot, and the port's ``ready``
is low for those eight cycles. One sequence runs at a time over both enqueue
ports. A sequence that is not urgent starts only while the port holds no
beat.

Urgent work (a copy-out while the free list is below ``EVICT_THRESHOLD``, or
a refill that has reached its lead) goes ahead of the ports' next transfers.
While an urgent sequence waits, neither enqueue port takes the first beat of
a transfer. The sequence may start inside a block whose source has paused,
and the block's later beats then keep their banks, because the sequence
takes exactly two rounds of the port's slots. It waits only while the port
holds a complete block whose last beat has not been written, so that the
block keeps its commit time (section 6.1).

The wait is bounded. Once the request is made, each port can still finish
the one transfer that is open, and no other. A last beat is written no later
than its block commits, within eight cycles of being taken (section 6.1),
and each port has a bank-0 slot every four cycles. The slots that find a
complete block therefore lie within eight cycles of the request or of the
open transfer's last beat, and an urgent sequence takes its first slot at
most 24 cycles after its request, whatever the sources do.

4 Units
=======

4.1 Bank tile
-------------

Each tile holds the following units.

==================== =====================================================
Unit                 Function
==================== =====================================================
Bank datapath        Eight 256x128 data SRAMs, one access per cycle, write
                     data broadcast, one-hot chip enable, 8:1 read mux
Link port            One 256x32 link SRAM for the home blocks
Age table            256 entries of valid, skip and a 4-bit saturating age
Forward lane         Registered feedthrough of the outer tile's requests
Return lane          Registered feedthrough of the outer tile's responses
Ring node            Ring register stage, ``SWEEP_CONTROL`` and ``TILE_STATUS``
==================== =====================================================

The tile's ports are listed below by group, with widths at 256 home blocks
per bank.

================= ====== ===== ==============================================
Group             Dir    Width Signals
================= ====== ===== ==============================================
``req_``          in     141   ``valid``, ``write``, ``addr[10:0]``,
                               ``wdata[127:0]``
``rsp_``          out    129   ``valid``, ``rdata[127:0]``
``lnk_req_``      in     42    ``valid``, ``write``, ``index[7:0]``,
                               ``wdata[31:0]``
``lnk_rsp_``      out    33    ``valid``, ``rdata[31:0]``
``cand_cmd_``     in     11    ``valid``, ``op[1:0]``, ``index[7:0]``
``cand_``         out    13    ``valid``, ``index[7:0]``, ``age[3:0]``
``fwd_in_``       in     194   ``req_``, ``lnk_req_`` and ``cand_cmd_``
                               signals of the outer tile
``fwd_out_``      out    194   ``fwd_in_`` one cycle later
``ret_in_``       in     175   ``rsp_``, ``lnk_rsp_`` and ``cand_`` signals
                               of the outer tile
``ret_out_``      out    175   ``ret_in_`` one cycle later
``ring_in_``      in     48    ``valid``, ``command[1:0]``, ``hop[2:0]``,
                               ``address[9:0]``, ``data[31:0]``
``ring_out_``     out    48    as ``ring_in_``
``ring_synced``   out    1     Set on ``clk`` once the node's copies have
                               arrived after a main reset (section 9.3)
Clocks            in     2     ``clk``, ``ring_clk``
Resets            in     4     ``rst``, ``ring_rst_main``, ``ring_rst``,
                               ``rst_ring`` (section 9.2)
Scan              in     9     ``scan_en``, ``scan_in[7:0]``
Scan              out    8     ``scan_out[7:0]``
================= ====== ===== ==============================================

A read on ``req_`` or ``lnk_req_`` is answered on ``rsp_`` or ``lnk_rsp_``
three cycles after the request, and a write is not answered. ``cand_cmd_op``
is 0 to allocate an entry, 1 to free it, 2 to mark it skip and 3 to clear
every skip mark. The tile's ring node drops every message while its
``ring_rst`` is high.

The age table's sweep visits one entry per cycle from index 0 upward, 256
cycles a sweep, while ``SWEEP_CONTROL`` bit 0 is set, and pauses where it is
when the bit is clear. Whether a sweep ages its entries is fixed at its
start, by the sweep number and ``SWEEP_CONTROL`` bits 7:4, and the first
sweep after reset ages. During a sweep the table keeps the oldest valid
entry without a skip mark and offers it at the end of the sweep. Among
equals it keeps the first one seen, so the lowest index. An allocate,
free or skip command on the entry being visited, the entry held as oldest or
the entry offered removes it and blocks that cycle's age step on the entry,
so a stale entry is never offered. The offer is withdrawn two cycles after
such a command reaches the tile's pins. When the held entry is removed, the
rest of that sweep keeps only later entries, and the next sweep finds any
older one. ``cand_index`` and ``cand_age`` are undefined while
``cand_valid`` is 0.

4.2 Top
-------

The top holds the following units.

==================== =====================================================
Unit                 Function
==================== =====================================================
Crossbar             Bank slots by phase, request and response routing
Enqueue ports (2)    Skid buffer, free-block prefetch, beat writes, append
Dequeue ports (2)    Request register, head lookup, beat requests, return
                     buffer with beat credits, fall-through output
Queue manager        Queue valid bits, head and tail stores, loop table,
                     commits
Free list            Fresh counter and FIFO in two 128x64 1R1W SRAMs
Overflow engine      Candidates, walk, copy-out, relink, refill, AXI4 master
                     with register slices on W and R, segment table and
                     segment SRAM
Alignment registers  One stage each way on the inner banks' lanes
Reset tree           Reset synchronizers and equal reset pipelines to the tiles
Ring node            Ring register stage and the top's registers
==================== =====================================================

5 Memories
==========

5.1 Macros
----------

The 41 macros are listed below. Each sits behind a wrapper module of the
project, and the project has its own simulation model of each, written from
the kit's LEF pins.

=================== ==================== ===== ===== ====================================
Memory              Macro                Count Level Contents
=================== ==================== ===== ===== ====================================
Data                fakeram_256x128      32    tile  Beats b and b+4 of every block
Link                fakeram7_256x32      4     tile  Link words of the home blocks
Head descriptors    fakeram_256x64       1     top   Head word of each queue
Tail descriptors    fakeram_256x64       1     top   Tail word of each queue
Free list           fakeregfile_128x64   2     top   Free block numbers, four a word
Segment descriptors fakeregfile_64x64    1     top   Segment word of each segment
=================== ==================== ===== ===== ====================================

Every macro has a typical timing view only, so every figure that rests on a
macro's timing is an estimate. A read returns the word at the address that
the macro captured at the previous edge, also in a write cycle, in which it
returns the old word.

5.2 Words
---------

The link word of block X is written when a block is appended after X, and
describes X's successor. The word layouts are given below.

=========== ====== ============================================================
Word        Bits   Field
=========== ====== ============================================================
Link        9:0    ``next``: successor block, or segment number when ``segment``
Link        12:10  ``next_count``: successor's beat count minus one
Link        20:13  ``tag``: queue of X
Link        21     ``segment``: the successor is a segment in DRAM
Head        9:0    ``head``: head block
Head        12:10  ``head_count``: head block's beat count minus one
Tail        9:0    ``tail``: tail block
Segment     9:0    ``pred``: block P ahead of the segment
Segment     19:10  ``succ``: block Z after the segment
Segment     22:20  ``succ_count``: Z's beat count minus one
Segment     30:23  ``queue``
Segment     41:31  ``countdown``: blocks from the head to P inclusive
=========== ====== ============================================================

Unused bits are written as zero. A head, tail or segment word is used only
while its queue or segment is valid, and validity is held in flip-flops that
reset (the queue valid bits and the segment table), so no macro needs a
clearing sweep after reset.

5.3 Queue valid bits
--------------------

Each queue has a valid bit in a flip-flop, set while the queue holds at
least one block. The tail block is always on chip, so a valid queue has a
valid tail word. The bits are read and written once per cycle, by the port
whose management cycle it is. A write is held in a register for one cycle
and lands in the flip-flops at the end of the next cycle, so the decision
that makes it does not also drive the decode of 256 enables. A read whose
queue matches the held write takes the held value, so every read sees the
writes of all earlier cycles. A queue with its bit clear is empty, and its
head and tail words are stale. A queue holds its last block when its head
and tail words name the same block.

6 Queue manager
===============

6.1 Append
----------

An enqueue port appends a block N of beat count c to queue q in its
management cycle after the block's last beat write has been issued. The tail
SRAM is read for q at the edge that starts that cycle, and the tail store's
write buffer is searched for a younger word of q, which wins. The valid bit
of q is read in the same cycle, and the append commits at its end:

- q not valid: the head word {N, c} enters the head write buffer, the tail
  word {N} enters the tail write buffer, and q becomes valid.
- q valid, with tail T: a link write of ``link[T] = {N, c, q, 0}`` to bank
  T[1:0] is launched and the tail word {N} enters the tail write buffer.

An age command allocates N in bank N[1:0] in the same cycle. Because the link
write is launched in the commit cycle, and link requests to one bank stay in
order through the lanes, every dequeue that sees the new tail also sees the
new link word.

A block whose last beat is written in its port's management cycle commits
in that cycle. Its beat writes reach the SRAM three cycles later, before any
read that a later decision can launch. Every append commits in the first
management cycle of its port that contains or follows its last beat write,
because the port takes a beat only when all of the following hold:

- the beat's block, if the beat is its last, can have its last beat written
  and reach that management cycle within eight cycles of the beat,
- the port then holds at most two tail buffer entries, counting every block
  whose last beat it has taken and whose tail word has not yet been written
  to the SRAM,
- the head write buffer held at most three entries two cycles before the
  beat, counting the loop update and the append that it could take in that
  cycle.

The second rule gives each port two of the four tail buffer entries, so an
append always finds a free entry and always makes its tail read. The third
gives an append to an empty queue the two free head buffer entries that it
needs (section 6.5). The loop updates cannot raise the head buffer above
that level between appends, because the head SRAM is written in phases 0
and 3 (section 3.2), and each port has at most two blocks waiting to
commit.

The tail SRAM has one access per cycle. Each dequeue decision reads it, and
each append reads it and later writes its tail word. With both dequeue ports
deciding in every frame, two accesses per frame are left, so the two
enqueue ports together append at most one block per frame, and a port holds
``ready`` low while its entries wait to drain. The head SRAM is read by each
decision and written by each loop update, so while both dequeue ports take
a block with a successor in every frame it has no write left for an append
to an empty queue, and the enqueue ports take almost no beat until one
dequeue port pauses (2 to 14 beats per port in 1,000 cycles in simulation).

With the dequeue ports idle, the rates of blocks of one length on both
enqueue ports, measured in simulation over 1,000 cycles, are listed below in
beats per cycle of each port.

============ ========== ==========
Block beats  North      South
============ ========== ==========
1            0.25       0.25
2            0.50       0.50
3            0.75       0.50
4            1.00       0.67
8            1.00       1.00
============ ========== ==========

A transfer starts only while the port can also take its replacement block,
that is while the free list holds more than ``RESERVE`` blocks, plus the
blocks held for refills (section 7.4) and one for the other port if it
waits for a block. The last block above the reserve
goes to one port per cycle, alternating by phase parity.

Two enqueue ports appending to one queue are serialized by their management
cycles. The later one finds the earlier one's tail word in the tail write
buffer, so both blocks are kept.

6.2 Dequeue decision
--------------------

A dequeue port decides a request for queue q in its management cycle. The
head and tail SRAMs capture q at the edge that starts the cycle, and each
write buffer is searched for a younger word of q, which wins. The request is
issued when all of the following hold:

- q is valid,
- no next-pointer loop of q is in flight,
- q has no segment that waits for refill with the head at its block P
  (countdown 1, section 7.4),
- the other dequeue port's request for q did not wait at its last decision
  for a loop of q that this port started (section 6.4),
- the port holds a beat credit.

An issued request requests beat 0 of the head block in this cycle and beats
1 to ``head_count`` in the following cycles, and launches the link read of
the head block on its home bank. If the head and tail words name the same
block, the queue's valid bit is cleared at the end of the cycle and the loop
writes no new head word. If q is not valid, the port returns an empty
response instead, with the same latency as beat 0. Otherwise the request waits at the port and is
decided again in the port's next management cycle.

6.3 Next-pointer loop
---------------------

The same sequence of registers is used for every bank, as given below for a
link read launched in the decision cycle, which ends at edge 1.

==== ================================== =========================================
Edge Inner bank (1, 2)                  Outer bank (0, 3)
==== ================================== =========================================
0    Head SRAM captures the queue       same
1    Top alignment register             Forward-lane register in the inner tile
2    Tile input register                same, in the outer tile
3    Link SRAM captures the address     same
4    Tile output register               same
5    Top alignment register             Return-lane register in the inner tile
6    Queue manager response register    same
7    New head word in the head write    same
     buffer
8    Next decision of the same queue    same
==== ================================== =========================================

The loop table has two entries per dequeue port, used in turn, and each
holds the queue of a loop in flight. Two entries are needed because a port
that takes blocks of four beats or fewer can start a loop every four
cycles. In the cycle after edge 6 the new head word
``{next, next_count}`` of the response is formed and enters the head write
buffer at edge 7, unless the dequeue left the queue empty. A decision of the
same queue at edge 7 or later finds it there, so the round trip is eight
cycles for every bank when one port streams a queue. The loop never reads a
link word whose ``segment`` bit is set, because a dequeue of block P waits
for its refill.

A dequeued block is freed in the port's management cycle after edge 8: its
number is pushed to the free list and its age entry is cleared. By then every
read of its beats and its link word has been launched.

6.4 Two dequeue ports on one queue
----------------------------------

A port whose request is not issued because a loop of its queue is in flight
waits for that queue. Only one loop of a queue is in flight at a time, and
its loop table entry belongs to the port that started it, which is the port
that took the queue's last block. Each dequeue port has a turn flag. The flag
is set at a decision of the port's request that finds the other port's loop
of the queue in flight, and cleared at every other decision. A port that
decides a request for the same queue as the other port's request does not
issue while the other port's flag is set, and its request waits. The flag is
formed again from the loop table at every decision of the waiting request,
so the blocks of other queues that either port takes in between do not
change the turn.

A loop of an issue in cycle c is in flight in cycles c+1 to c+6, and a
decision of the same queue can issue from c+7 on. The north port decides one
cycle after the south port, and the south port three cycles after the north
port. Each port decides every four cycles, so a port that holds a request
decides at least once during every loop. After an issue of a queue that both
ports request, the flag of the port that issued is clear, and from its next
decision the other port's flag is set. The two flags are never set together
for one queue, so the two ports never both yield.

The cycle in which a request of port d issues is given below, for a request
first decided in cycle D while the other port o may request the same queue
in any order. Streams of other queues on either port start no loop of this
queue and set no flag for it, so they change none of the cases. Waits for a
beat credit or a refill are not counted, because they belong to the request
itself.

================================== ============ ============ ===============================
Loop of the queue at D             d north      d south      Course
================================== ============ ============ ===============================
None, o's flag clear               D            D            d issues
None, o's flag set                 D + 12       D + 8        d took the previous block and
                                                             yields, o issues at D + 3
                                                             (south) or D + 1 (north)
o's loop                           D + 4 or     D + 4        d issues at its first decision
                                   D + 8                     after the loop, o yields if it
                                                             decides first
d's own loop, started at D - 4     D + 12       D + 12       o issues at D + 3 (south), or
                                                             at D + 5 (north) after d yields
                                                             at D + 4
================================== ============ ============ ===============================

No request therefore waits more than twelve cycles beyond its normal latency,
and two ports that stream one queue alternate on it.

6.5 Head and tail write buffers
-------------------------------

Each descriptor SRAM has a write buffer, of eight entries for the head SRAM
and four for the tail SRAM. Entries are written to the SRAM in order in its
write cycles, and a read takes the youngest matching entry in place of the
SRAM's word. An append to an empty queue commits only while two head buffer
entries are free, one for itself and one for a loop update of the same
cycle. Loop updates cannot wait, and they always find an entry, because the
head SRAM is written in phases 0 and 3 whenever its buffer holds an entry.
The buffer is searched in the cycle in which the read is set up, against
its entries and that cycle's new words, and the result is registered, so
only the final select follows the SRAM output.

A read that is known from flip-flops (a waiting request, a held append or a
buffered last beat) sets the SRAM address for its cycle. A last beat taken
at an enqueue port's pins in the cycle before its management cycle can
append in that cycle only if it is written there, that is if the skid
buffer drains and the beat's bank owns the management cycle's slot. The
tail read is made only then, and that chance, known from flip-flops, sets
the address and keeps the tail SRAM from being written in that cycle,
whether or not the beat comes. A request taken at a dequeue port's pins
enters at the last select of the address and the enable, and takes the
cycle from a write.

The port of each tail buffer entry is kept beside the buffer, and each
drain is reported to that port in the next cycle, which then counts one
entry less (section 6.1).

7 Overflow engine
=================

7.1 Eviction
------------

Eviction runs while ``CONTROL`` bit 0 is set, the free list holds fewer blocks
than ``EVICT_THRESHOLD`` and a segment number is free, as long as no refill
is due that can start. Each
tile offers the oldest valid entry of its age table that is not marked skip.
The engine takes the oldest of the four offers (ties rotate over the banks),
reads the block's link word for its ``tag`` and accepts that queue q if q is
valid, has no segment, and its head, tail and valid bit, read together,
show a queue that the walk below finds long enough. It marks a rejected
candidate skip in its tile, and the walk marks every block whose link word
it reads (section 7.2). Skip marks are cleared when the entry is freed or
allocated, and all of them when a refill ends or when eviction has run for
1,024 cycles without an offer from any tile. A mark set while its queue was
short, or on a tail whose tag was stale, would otherwise hold until a refill
ends, and a queue whose blocks were all marked would never be offered again.
The wait is four sweeps at 256 blocks per bank and two at 512. While nothing
can be evicted, the engine therefore offers and rejects marked blocks again
about every 1,024 cycles, with the lowest priority of its grants.

The tag of a tail block can be stale, which only means that the engine
considers another queue; the checks below keep that safe.

An eviction starts only when no refill is due, or when the due refill waits
for free blocks (section 7.4). A refill that becomes due and can start
cancels an eviction that has not relinked, once its write responses have
returned. Nothing on chip has changed by then, so the cancel costs only the
DRAM writes.

7.2 Walk and copy-out
---------------------

The engine reads q's head word H, tail word T and valid bit in one cycle
(section 3.2), so that the three agree. It then follows ``WALK_DISTANCE``
minus one link words from H to block P, and copies the sixteen blocks X1 to
X16 after P. Appends only move the tail away from the head, so the blocks
from H to T stay in the queue until they are dequeued. The engine therefore
rejects q, and marks the candidate skip, if the walk or the copy meets T at
or before X16, because the copy would otherwise reach the tail.

From the descriptor read on the engine counts the dequeues of q. Before each
link read of the walk and the copy it cancels the eviction if more dequeues
have been counted than link words read so far, because the head has then
overtaken the walk and the next link word may belong to a reused block. A
walked link word whose tag is not q, or whose segment bit is set, also
cancels the eviction. For each block it reads the link word of
the block before it (which gives the block and its beat count), reads its
eight beats in an engine slot sequence and writes them to DRAM in one AXI4
burst of eight beats. The link word of X16 gives the successor Z and its
count. The count beat follows in a burst of one beat. Every AXI4 address is
formed from the engine's own copy of ``AXI_BASE``, which takes the register's
value only while no segment is in use and the engine is idle, so each
segment is read back from the area that it was written to. The segment word
{P, Z, Z's count, q} is written to the segment SRAM.

Every block whose link word the walk or the copy reads is marked skip when
its word returns, through the engine's age command register, while no lane
holds an earlier command. A queue that the walk finds short is therefore
walked once and not once for each of its blocks, and the blocks ahead of P of
an evicted queue are not offered again. A mark not yet sent when the next
word returns is dropped, which costs only a later walk. A cancelled eviction
leaves its walked blocks marked until they are freed or the marks are
cleared.

7.3 Relink
----------

Once all seventeen write responses have returned, the engine decides in a
management cycle of an enqueue port (phase 3 or 0), so that no dequeue
decision of q takes place in the same cycle. Let d be ``WALK_DISTANCE`` less
the dequeues of q counted since the walk began, which is the number of blocks
from the head to P inclusive. If any response was an error, or d is not
greater than ``REFILL_LEAD``, the eviction is cancelled and nothing on chip
changes. Otherwise the engine launches the link write
``link[P] = {segment number, 0, q, 1}`` in that cycle, enters the segment in
the segment table with countdown d, and then frees X1 to X16.

No loop can hold P's old link word, because the head is at least
``REFILL_LEAD`` blocks ahead of P and P's link word is read only when P is
dequeued, after the relink in lane order. A dequeue that overtook the walk or
the copy is caught by the same check.

7.4 Countdown and refill
------------------------

The segment table holds, in flip-flops, a valid bit, the queue, a due bit
and a waiting bit for each of the 64 segments, and is searched by every
dequeue decision. The countdown is kept in the segment word. Each issued
dequeue of a queue with a segment reads, decrements and writes back its
countdown through the segment SRAM's two ports. A queue is decided at most
once per loop, so no two updates of one countdown overlap. The due and
waiting bits follow a registered copy of the written countdown, five cycles
after the decision, which is still before the queue's next decision. The due
bit is set while the countdown is at most ``REFILL_LEAD``, and the waiting
bit when it falls to 1, so a lead lowered over the ring still makes every
segment due. A changed lead applies to a segment from its queue's next
dequeue. At countdown 1 the head is P, and a request for q waits until
the refill has ended.

A segment whose countdown c is at most sixteen holds 17 - c blocks of the
free list, one more for each dequeue of its queue, so that the head's
arrival at P finds the sixteen blocks of its refill. A segment created at
such a countdown takes its hold from the sixteen blocks that its copy-out
frees. The enqueue ports leave ``RESERVE`` plus the held blocks, and the
hold ends when the refill reads the segment word. The refill then takes its
sixteen blocks one per cycle, after any that an enqueue port takes in the
same cycle, so some of them can come from below ``RESERVE``. Each such
segment thus costs seventeen blocks on chip, its queue's blocks up to P and
its hold, so at short walk distances fewer than 64 segments can be in use.

The engine serves the due segments one refill at a time, in rotating order
of their numbers. A segment whose head is at P goes first and starts at
once on its held blocks. Any other due refill starts only while the free
list holds sixteen blocks beyond those held. While a due refill waits for
free blocks, an eviction may run to free them.

A request can wait at P only for its own refill, so no request waits for
ever. Each dequeue port holds one request, the refill that it waits for
starts on its held blocks, and a refill ends on AXI4 traffic alone. The
blocks of a refill that starts are never taken from another segment's hold.

A refill reads the count beat and
then the sixteen blocks, with every read address issued as soon as the AXI4
slave accepts it. Each block's beats are written into a new block Y1 to Y16
in an engine slot sequence, and each Yi is allocated in its age table. The
engine's eight-beat buffer is filled from the read channel while the
previous block's slot sequence empties it, so one block moves every eight to
twelve cycles when the slave streams. A read
burst with an error response is read again once the bursts in flight have
returned. When all sixteen blocks are on chip the engine writes
``link[Yi] = {Yi+1, count}`` for i = 1 to 15, ``link[Y16] = {Z, Z's count}``,
and last ``link[P] = {Y1, count}``. In the same cycle as the last write it
clears the segment, so a waiting dequeue of P reads the new link word.
It then clears every skip mark.

7.5 Lead and walk distance
--------------------------

The lead must cover the refills that can be due together, in any order of
service. Refills run one at a time. With 200 cycles of AXI4 read latency, one
refill takes the latency, 129 beats of read data and up to four cycles of
slot alignment for each of its sixteen blocks, about 400 cycles in all,
including the one cycle that the register slice on R adds. A slave that
streams its data gives about 357 cycles. Each dequeue port can stream two
queues at one block per eight cycles (section 6.3), so four streamed queues
can reach their leads together while a fifth refill is in progress. The last
of them then ends up to 5 x 400 = 2,000 cycles after its segment fell due,
which is 250 blocks of a queue streamed at one block per eight cycles.
``REFILL_LEAD`` therefore resets to 256, and ``WALK_DISTANCE`` to 272, which
must exceed the lead and leaves sixteen blocks for dequeues during the
copy-out. A lead below 1 acts as 1. A queue is evicted only when it holds at
least ``WALK_DISTANCE`` plus 17 blocks, 289 at reset.

The on-chip capacity bounds this case. A segment falls due with
``REFILL_LEAD`` blocks of its queue on chip ahead of it, and the 1,024
blocks less ``RESERVE`` (992 at reset) hold only three such queues at a lead
of 256, since 4 x 256 = 1,024. At most three streamed queues can therefore
fall due together at the full lead, and a fourth falls due only after their
dequeues have freed its blocks. The sizing for five refills leaves room for
a due segment of a queue that is not streamed, which holds fewer blocks, to
be served ahead of them in the rotation. It also covers enqueue sources
that stream while the refills run. Each block's slot sequence can then wait
up to 24 cycles for its port (section 3.3), which makes a refill up to about
500 cycles, and four such refills also end within 2,000 cycles.

A queue that is streamed while it is walked is not evicted, because the walk
is no faster than the dequeue, so the relink check cancels it. Only cold
queues are evicted, which is the purpose.

7.6 Protocol model
------------------

The overflow protocol and the queue manager's pipeline are model-checked in
Murphi at the smallest sizes at which requests collide (the model's own
README gives the sizes, what each model leaves out and its result). The
message model found that the walk could run past the tail when a dequeue
fell between the acceptance and the descriptor read. Reading the head, the
tail and the valid bit in one cycle and stopping at the tail (section 7.2)
removes it. The overtake guard of section 7.2
and the cancel of an eviction by a due refill (section 7.1) come from
working the same cases by hand. Both models pass with these rules. They
leave out the free list and the hold of section 7.4, which rules out a
deadlock of both dequeue ports waiting at P for refills that wait for free
blocks. The bench's deadlock run covers that case.

8 Latency
=========

Latency is counted from the first cycle in which a request is valid and its
port has no earlier block left to issue, to the cycle in which its first beat
is valid at the port. The port's ready is high only in the cycle before its
head slot. Beat 0 leaves the edge-5 register, passes the return mux and
reaches the port's pins through the fall-through return buffer in the same
cycle. The read latency is built up as below.

=============================== ======
Step                            Cycles
=============================== ======
Wait for the port's head slot   1 to 4
Lane edges 1 to 5               5
Total                           6 to 9
=============================== ======

This leaves one cycle of margin against the limit of 10. The next-pointer
round trip is eight cycles for every bank (section 6.3), against a limit of
eight.

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

The design has two clocks and two modes.

============ ============ ========= ========= ================================
Clock        Port         ``func``  ``shift`` Reaches
============ ============ ========= ========= ================================
``clk``      ``clk``      1.0 ns    10 ns     All logic but the ring nodes
``ring_clk`` ``ring_clk`` 10 ns     10 ns     Ring nodes
============ ============ ========= ========= ================================

The two clocks are asynchronous in both modes. In ``shift`` both clock ports
run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive.
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the typical-only macros.

9.2 Resets
----------

Each domain has its own reset input, asserted asynchronously and released
through a two-stage synchronizer at the top. Each reset is also synchronized
into the other domain. The top sends each tile four synchronous resets
through pipelines of equal depth, so all four tiles leave reset in the same
cycle. These are listed below.

=================== =========== ============================================
Tile input          Clock       Active while
=================== =========== ============================================
``rst``             ``clk``     The main reset is active
``ring_rst_main``   ``clk``     The ring reset is active, seen in ``clk``
``ring_rst``        ``ring_clk`` The ring reset is active
``rst_ring``        ``ring_clk`` The main reset is active, seen in ``ring_clk``
=================== =========== ============================================

A ring reset alone holds only the ring nodes and both ends of their
crossings in reset. The main domain keeps its queues and segments and takes
the registers' reset values as the nodes send them again. The overflow
engine keeps the ``AXI_BASE`` of the segments in use (section 7.2).

Every functional flip-flop has a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. Only the synchronizers' flip-flops
have an asynchronous reset, and they are kept out of the scan chains. Every
ready output is gated by the first stage's asynchronous reset, so none is
high from the moment a reset is asserted.

Synthesis keeps the pipelines apart, one for each sink, although they are
equal functions. The last stages of each tile's pipelines stand in the north
channel beside the tile's reset pins, so that the long way round the inner
tiles lies between two of the top's registers. With one merged pipeline in
the top region, the reset paths into the outer tiles were up to 208 ps short
after the clock tree. The registers that drive a tile's reset pins of one
clock are clocked by a buffer of their own beside them, fed from the net
that feeds the tile's clock pin buffer. On the top's register tree they
stood at the end of a channel branch, up to 390 ps after the tile's
registers, and the path into tile 3 was 288 ps short. On the tile pin
buffer's net they were clocked a tile's insertion (164 ps at SS) ahead of
the registers that they drive. Their buffer is balanced with the other
clock groups (Clock trees).

Each reset must be held for 40 ns, four ``ring_clk`` periods. That is longer
than the synchronizers (two cycles of their clock) and the reset pipelines
(three cycles of ``clk``) need.

9.3 Ring nodes
--------------

Each ring node sends its registers' copies to the main domain round robin,
one transfer at a time, so a register that is written often cannot hold back
the others. After either reset it sends every register and then a done
transfer. The main side raises ``ring_synced`` on the first done transfer
that follows a copy received since the main reset, and the top opens its
ports when all five nodes have raised it. All read-only registers of a node
travel in one held word from the main domain, which is sampled again as soon
as the previous word has been taken.

9.4 Clock gates
---------------

Synthesis puts an integrated clock gate (ICG) in place of the hold muxes of
every group of at least 16 flip-flops that share one enable, such as the
entries of the skid, return and engine buffers. The RTL therefore holds no
clock-gate instance. A gate is clocked 130 to 220 ps ahead of its
flip-flops, so no such enable depends on an input port: the return buffer
writes every arriving beat at its write pointer, which ``deq_ready`` only
advances, the descriptor write buffers move only a pointer at a drain, and
the AXI4 slices load their free entry whenever ready is high. The scan step
connects each gate's test enable to ``scan_en``, so that every flip-flop is
clocked in shift. In the top this
removes about 7,000 cells of the 51,600 that the first revised synthesis
gave.

9.5 Clock trees
---------------

Each level's trees are built at SS with BUFx4, BUFx8 and BUFx12 (LVT), a
BUFx12 root, and register clusters of at most 20 sinks within 40 um. The
tree builder would give the SRAMs a tree of their own, clocked apart from
the flip-flops, so their clock pins are taken off the net before the tree is
built. Each SRAM then gets a BUFx12 at its clock pin, fed from the net two
levels above the nearest register leaf in the tile and one level above it in
the top, which puts it within the registers' spread of arrival. Fed two
levels up, the top's tail SRAM was clocked 130 ps before the registers that
drive its address. The tile's tree starts at its north-edge ``clk`` pin. On
the first routed tile the registers and SRAMs arrive between 148 and 234 ps
at SS (run record of the tile's first pass to GDS).

In the top the four tiles are sinks of the top's tree. The outer tiles are
reached through the north channel. After the tree is built, each tile clock
pin gets a BUFx12 of its own in the north channel beside the pin, so that
the pin's slew does not depend on how the tree builder clustered the tiles,
and each tile's reset stages of one clock get one too (Resets).
``ring_clk`` is built the same way. Clock gates are sinks of the tree above
them and roots of the branch below, so a gate is clocked earlier than its
flip-flops by the depth of its own branch, which shortens the time left to
its enable.

The tree builder balances these groups by coarse estimates, and the port
budgets of both levels count from the mean clock arrival, so the repair
stage balances each group with its clock's ungated flip-flops before it
repairs timing, with SS and FF both loaded:

- a clock gate's flip-flops, by their mean arrival;
- a tile's registers, by the arrival at the tile's clock pin plus the
  midpoint of the minimum and maximum clock tree paths of the tile's timing
  view of that corner (164.3 ps at SS and 104.8 ps at FF behind ``clk``,
  72.2 and 48.3 ps behind ``ring_clk``);
- a tile's reset stages of one clock, by their mean arrival.

A group's error is the mean of its errors at SS and FF against the median
of its clock's ungated flip-flops. A late gate is fed from a tap buffer
beside a driver higher up the tree; an early group gets delay buffers
beside its gate or buffer; a late tile or reset stage with no delay buffer
to lose delays its clock's whole register tree at the root. Up to eight passes
repeat until every group lies within 10 ps. The tile paths run on the north
channel's long wires, whose delay shrinks less at FF than the register
tree's, so a tile group balanced on the mean is early at SS and late at FF
by about the same amount.

The SDC sets no slew limit on clock paths. The sign-off command holds the
slew at every clock pin at the typical corner to 60 ps, and the routed tile
meets it (its clocks check). In the top's eighth pass seven ``ring_clk``
register pins on one BUFx8 leaf missed it (64.2 ps at TT, 75.7 ps at SS on
the same parasitics). The top's ECO stage therefore gives each driver of a
register clock pin over 62 ps at SS the next drive strength, in up to three
passes, before its repair: about 53 ps at TT by that ratio. Upsizing alone
left five pins of that leaf at 61.2 ps at TT with a BUFx24, because its 20
registers stand in two groups 52 um apart. A leaf with a pin over 62 ps at
SS whose sinks leave a gap of at least 20 um in x is therefore split at
that gap first: the group farther from the driver gets a second buffer of
the same master, fed from the driver's input net, so both groups stay one
buffer below the tree.

9.6 Crossings
-------------

Every crossing between the domains is a ring register's copy, carried by a
toggle handshake with held data, or one of the resets. Both ends of every
handshake are held in reset while either domain is in reset. After either
reset ends, each ring node sends every register again, and after a main
reset the ports open when every node has sent its last copy.

10 Floorplan
============

10.1 Outline
------------

The strip is eight times as long as it is tall. From west to east it holds
tile 0 (R0), tile 1 (R0), the top region, tile 2 (MY) and tile 3 (MY). The
channels are 4 um between neighbours and at both ends, 6 um along the north
edge and 4 um along the south edge. In R0 a tile's inner edge is east and
its outer edge west, and MY swaps them.

The tile's core area follows from its placed area at 54% utilization
(macros, cells and taps over the core): 14,179 um2 placed gives 26,258 um2 of
core. The tile's height then sets the strip, because the strip is eight
times as long as it is tall and the top region takes what the four tiles
leave. At the plan's height of 117 um the tiles are 228 um wide and leave
the top region 80 um, too little for the top's 9,600 um2 of cells and
macros. The tile is therefore 448 rows tall, which leaves the top region
about 160 um. The outline is derived below.

============= ========================================== ======================
Item          Derivation                                 Size
============= ========================================== ======================
Tile core     26,258 um2 over 448 rows of 0.27 um        217.08 x 120.96 um
Tile die      core and a two-row margin on each side     218.16 x 122.04 um
Strip height  tile, 6 um north and 4 um south channels   132.04 um
Strip length  eight times the height                     1,056.3 um
Top region    1,056.3 - 4 x 218.16 - 6 x 4               159.7 um wide
============= ========================================== ======================

The outline is fixed at RTL freeze (section 14): tile die 218.16 x 122.04 um
and core 217.08 x 120.96 um, inset by 0.54 um on each side, at 53.94%
utilization at placement. Trial figures behind it are in the run records.

10.2 Pins and macros
--------------------

The tile's pins are placed as below.

====== ====================================================================
Edge   Pins
====== ====================================================================
Inner  ``req_``, ``rsp_``, ``lnk_req_``, ``lnk_rsp_``, ``cand_``,
       ``fwd_in_`` and ``ret_out_``
Outer  ``fwd_out_`` and ``ret_in_``
North  Clocks, resets, ring and scan
====== ====================================================================

Inside a tile the eight data SRAMs stand in one row along the south edge,
paired face to face (R0 and MY) so that each pair's pins share one channel.
The link SRAM, the age table and the lane registers are at the inner end, and
the feedthrough lanes run in the logic band along the north. In the top
region the crossbar and the queue manager sit in the centre between the head
and tail SRAMs, the free-list SRAMs by the enqueue ports, and the segment SRAM
by the overflow engine near the south edge. The compute array's ports are on
the north edge and the NoC ports and the AXI4 master on the south edge, all
within the top region's span. The ring enters at the west end and leaves at
the east end, and the clocks, resets, ring and scan nets go round the tiles
in the north channel.

The outer tiles' unused lane inputs (``fwd_in_`` on the inner edge and
``ret_in_`` on the outer edge) are tied low. Each tie cell stands in the
channel beside its pin, because the top has no horizontal signal layer over
a tile and a tie in the top region would have to cross the inner tile.

11 Tile port budgets
====================

Every boundary path is one register to one register. The tile's budgets
below hold for all four placements, R0 and MY, inner and outer, because each
is set by the worse of the inner and outer case. Each is the delay outside
the tile, with the clock's mean arrival at the registers as its reference.

============= ====== ========= ============================================
Ports         Dir    Outside   Worse case
============= ====== ========= ============================================
``req_``,     in     600 ps    Outer tile, from the forward-lane register
``lnk_req_``,                  across the inner tile (about 230 um)
``cand_cmd_``
``rsp_``,     out    600 ps    Outer tile, to the return-lane register
``lnk_rsp_``,                  across the inner tile
``cand_``
``fwd_in_``   in     500 ps    Inner tile, from the head SRAM through the
                               crossbar
``fwd_out_``  out    400 ps    Inner tile, to the outer tile's input register
``ret_in_``   in     400 ps    Inner tile, from the outer tile's output register
``ret_out_``  out    800 ps    Inner tile, through the return mux and the
                               fall-through buffer to a south port
``ring_in_``, in/out 6.5 ns    Ring clock domain, tile 0 from the top's
``ring_out_``                  ``ring_in_`` port and tile 3 to its
                               ``ring_out_`` port
============= ====== ========= ============================================

For every pair of pins that face each other across a channel, the two
outside delays add up to at least one period less the 30 ps setup
uncertainty, plus 30 ps for the channel's wire. The forward lane
(``fwd_out_`` and ``req_``) and the return lane (``rsp_`` and ``ret_in_``)
add up to exactly 1,000 ps. Where the top wires one of its own ports
straight to a tile pin, the tile's outside delay must cover the port's
outside delay and the wire. The ring pins take 6.5 ns because the top wires
its ring ports to tile 0 and tile 3 with no register between, so the
tile's 6.5 ns covers the top's 5 ns and leaves 1.5 ns for the wire. The top uses the same
figures as arrival and required times at the tile pins.

In ``shift`` the period is 10 ns. The scan ports take 6.5 ns outside, as
the ring pins do, since the top wires its scan ports straight to the tiles'
chains. The lanes above still carry the flops' changing outputs into the
facing tile's macros and gates, and each side of a lane takes 5 ns, half
the period. The scan-in and scan-out pairs then leave 1.5 ns for the wire,
and each lane pair leaves exactly the period. ``make check-budget-pairs``
judges the pairs of both modes from the two levels' constraint files.

12 Power
========

A tile's grid uses M1 rails with M5 and M6 straps, with its supply pins on M6
and the data SRAMs' M4 pins strapped from M5. The top adds an M8 and M9 mesh
over the whole strip, fed at the bump sites, with vias through M7 to the
tiles' M6 pins. The 3% static drop per rail is shared as 1% in the tile and
2% in the top, at 2.5 mW for each data SRAM and 1 mW for each other macro.
At both levels the SRAM grids have no halo above and below the macros, so
that the core straps reach the first rail beyond each macro. In the first
routed tile that rail had no strap for up to 10 um and dropped 1.26%.

13 Scan
=======

Scan chains are made per clock domain after synthesis, at most 500
flip-flops each, stitched by placement, and never end on a synchronizer's
first stage. In the top, where the tree's leaves are clocked up to 100 ps
apart, the chains are stitched again once the tree is built. The flip-flops
of each leaf follow each other, and the leaves are taken in order of place,
so that only the steps from one leaf to the next can need hold buffers. The chain count is fixed from the trial synthesis. Each tile
has 2,475 flip-flops in eight chains, seven on ``clk`` of at most 341 and one
on ``ring_clk`` of 90. The top has 9,809 flip-flops in 24 chains, 21 on
``clk`` and three on ``ring_clk``, so ``scan_in`` and ``scan_out`` are 56 bits
wide: bits 8b+7 to 8b go to tile b, and bits 55 to 32 are the top's own, with
every eighth chain (bits 39, 47 and 55) on ``ring_clk``.

14 RTL freeze
=============

The RTL is frozen at revision ``fe1b022``, after the fixes of the later
review cases O1, O5 and O6 and the south port's share of the tail buffer
(O2). The tile's outline is fixed with it, as given in section 10.1. From
freeze on, the bench's coverage is held at 90% of lines and branches on every
landing, and an RTL change needs a reason from a report, a review finding or
a failing test, written in its commit.

