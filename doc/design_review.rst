.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

==============================
Zoanthid-VQM design review
==============================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan and the requirements added the cases D1 to D6. The
plan was corrected for every finding, and the specification describes the
corrected design. The table below gives each failing case, its severity, the
fix and the test or run that covers it. Bench runs are named by their
``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request on port 3 valid in cycle 1 waits for the head SRAM read and
       then for the next bank-0 slot, and its first beat comes in cycle 12,
       11 cycles after the request.
     - serious
     - The head SRAM captures the queue at the edge that starts the bank-0
       slot and its output drives the edge-1 lane registers directly. Beat 0
       reaches the pins from the edge-5 register through the fall-through
       return buffer. Latency 6 to 9.
     - ``latency``: requests in all four phases on both dequeue ports,
       ``FIGURE read_latency_plain_cycles``
   * - R2
     - Both dequeue ports, or a request and a head write, meet on the
       single-port head SRAM, and the loser waits four more cycles.
     - serious
     - Fixed descriptor-read cycles per port, writes in the other cycles
       through four-entry write buffers with bypass.
     - ``workload``: all four ports busy, every request's latency within
       the bound
   * - R3
     - A second request for a queue whose next block comes from the
       next-pointer loop waits for the loop, 14 cycles in all.
     - serious
     - The wait is specified: a queue gives at most one block every eight
       cycles, and the interface states the wait and the two-port order.
     - ``two_dequeue``: two ports on one queue back to back, order, data
       and wait
   * - R4
     - With both enqueue ports streaming, the overflow engine never gets a
       slot sequence, a refill never ends, and with the free list at its
       reserve nothing is freed.
     - serious
     - The engine takes an enqueue port's slot sequence ahead of its next
       transfer for urgent work. The lead covers the read latency and the
       refills that can be due together.
     - ``overflow``: eviction and refill under sustained enqueue traffic;
       the protocol model's deadlock check
   * - R5
     - A rejected eviction candidate is offered again forever, and no other
       queue is evicted.
     - serious
     - A rejected candidate is marked skip until it is freed or allocated,
       or a refill ends, and ties rotate over the banks.
     - ``overflow``: a short old queue next to a long one, the long one
       evicted
   * - R6
     - Appending N after T needs T's beat count, a third link access per
       block, and blocks allocated in order all have home bank 0.
     - minor
     - Each link word holds its successor's beat count, written in one
       write at the append. The home bank is block bits 1:0.
     - ``workload``: throughput held with blocks rotating over the banks
   * - R7
     - A main reset in mid-traffic leaves stale descriptors, the first
       dequeue after reset returns old data, and a block enters the free
       list twice.
     - serious
     - Queue and segment validity in flip-flops that reset (the queue valid
       bits and the segment table), and a fresh counter that issues blocks 0 to
       1,023 before the free-list FIFO is read.
     - ``reset``: main reset in mid-traffic, every queue empty after it, then
       1,024 blocks enqueued and returned intact
   * - R8
     - A main reset alone clears one end of a ring handshake while the ring
       writes a new value, and the main domain keeps an old copy.
     - serious
     - Each reset holds both ends of every handshake, and after a reset every
       register is sent again. Status reads during a main reset return
       not-ready.
     - ``reset``: each reset alone at its minimum length in each cycle of a
       ring-to-main transfer, every copy checked afterwards
   * - R9
     - A main reset alone during an AXI4 burst leaves the slave waiting for
       beats, and every later burst is shifted.
     - serious
     - The AXI4 slave is reset with ``rst_n``, as the interface and the
       integration notes state.
     - ``reset``: main reset during a copy-out and during a refill, then
       overflow traffic with every block checked
   * - R10
     - A registered ready is still high at the edge after ``rst_n`` falls,
       and the source counts a beat that the reset drops.
     - minor
     - Every ready output is gated by the reset synchronizer's
       asynchronously asserted output.
     - ``reset``: assertion that no ready is high while its reset is
       asserted
   * - R11
     - The engine borrows a dequeue port's slots and a read waits 14 cycles.
     - serious
     - The engine never uses a dequeue port's slots.
     - ``latency`` with eviction active
   * - R12
     - 4 x 221 + 100 + 6 x 4 is 1,008 um, not the strip's 1,016 um.
     - minor
     - The outline is derived from the tile's placed area and height: a
       strip of 1,056.3 x 132.0 um with a top region 159.7 um wide.
     - The floorplan check script: 8:1 outline, channels at most 10 um
   * - R13
     - One scan port pair cannot carry chains of at most 500 flip-flops.
     - minor
     - ``scan_in`` and ``scan_out`` are buses, with the width fixed from the
       trial synthesis.
     - The scan shift simulation through every chain
   * - D1
     - A copied block of three beats loses its count, because the segment
       descriptor has no room for sixteen counts, and the refilled block is
       returned with eight beats.
     - serious
     - Each segment's DRAM area ends with a count beat of the sixteen
       counts, read first at refill.
     - ``overflow``: evicted queues of short blocks returned with their
       counts
   * - D2
     - Two enqueue ports append to one queue in adjacent cycles, both read
       the same tail and both write its link word, and one block is lost.
     - serious
     - Appends commit in their ports' management cycles, and the later one
       reads the earlier one's tail from the tail write buffer.
     - ``ordering``: both enqueue ports on one queue, both blocks returned
   * - D3
     - The tail block's beat count is only in the tail descriptor, and an
       append racing the head update loses the appended block.
     - serious
     - The successor's count is in the predecessor's link word and the head
       word. Queue valid bits and a head-equals-tail test decide the last
       block, and the append launches its
       link write in its commit cycle, ahead of any dequeue that sees it.
     - ``ordering``: enqueue and dequeue of one queue in the same cycles,
       short blocks
   * - D4
     - One dequeue port streaming a queue keeps the other out of it forever.
     - serious
     - When both ports wait for one queue, the port that took its last
       block yields the next turn.
     - ``two_dequeue``: both ports streaming one queue, bounded wait
   * - D5
     - The distance to P is checked before the walk, and the head can come
       close to P before the relink, so the dequeue stalls for the refill.
     - serious
     - The relink counts the dequeues since the walk began and cancels the
       eviction unless more than the lead remains.
     - ``overflow``: a queue dequeued during its walk, eviction cancelled
   * - D6
     - Two streamed queues reach their leads together, and the second
       refill ends 128 cycles late.
     - serious
     - The lead covers four refills due together and one in progress, in any
       order of service (2,000 cycles, 250 blocks).
     - ``overflow``: two queues refilled together without a stall

2 Later cases
=============

The cases below were found by the bench on seeds outside its twelve listed
runs, by the unit benches, by the four-state simulation or by working the
models by hand, each with what shows it and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Case
     - Shown by
     - State
   * - O1
     - A cold queue checked just after a queue with a segment was rejected
       and marked skip, because the segment table's presence check used the
       previous candidate's queue. Marks set while a queue was short were
       never cleared when no refill ended, so the queue was never evicted.
     - ``+test=overflow +case=errors`` with seed 8 (18 of seeds 1 to 40
       failed), the engine unit bench's ``marked`` run
     - Fixed: the check counts from its second cycle, and every mark clears
       after 1,024 cycles of eviction without an offer (specification 7.1).
       No seed of 1 to 40 fails.
   * - O2
     - A one-beat block on the south enqueue port is not visible to a
       dequeue decided 17 cycles after its last beat. The north port's
       commit took the tail buffer entry that the south port's read had
       counted on, in every frame.
     - ``+test=reset +case=random +seed=31``
     - Fixed with O3: each enqueue port keeps to two of the four tail
       buffer entries, so every append makes its read and finds an entry
       (specification 6.1).
   * - O3
     - With blocks of one to three beats on both enqueue ports, appends fill
       every cycle of the tail SRAM, and a dequeue read delays a commit
       beyond eight cycles (up to 20). Loop updates in every frame fill the
       head write buffer in the same way for an append to an empty queue.
     - The top unit bench's ``short`` run, ``+test=reset +case=random`` with
       seeds 4, 48, 58, 59, 62, 69, 74, 75, 80 and 89
     - Fixed: a port takes a beat only while its block can have a tail
       buffer entry and two free head buffer entries at its commit, and the
       head buffer has eight entries (specification 6.1 and 6.5). Short
       blocks then run at lower rates while the dequeue ports are busy.
   * - O4
     - Several refills due together with fewer than sixteen free blocks, no
       queue to evict and both dequeue ports waiting at segments can
       deadlock. A model with two queues did not finish in five minutes.
     - Worked by hand (the protocol model's README),
       ``+test=engine +case=deadlock``
     - Fixed: every segment within sixteen blocks of the head holds free
       blocks for its refill, and a refill whose request waits goes first
       (specification 7.4).
   * - O5
     - A short queue offered as a candidate was walked again for each of its
       blocks, up to ``WALK_DISTANCE`` plus 16 link reads each.
     - The engine unit bench's ``short`` run (7,358 link reads)
     - Fixed: the walk marks every block it reads (specification 7.2), 177
       link reads.
   * - O6
     - ``n_deq_last`` and ``s_deq_last`` were unknown from cycle 10 after
       reset while their valid was low, since the return pipeline took the
       head word's last flag in every cycle.
     - ``make check-four-state-top``
     - Fixed: last moves down the pipeline only with a launched beat.
