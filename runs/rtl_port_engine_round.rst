.. ===========================================================================
.. rtl_port_engine_round.rst : RTL round on the port and engine cases
.. ===========================================================================

======================================
RTL round on the port and engine cases
======================================

1 Cases
=======

Eight cases broke the requirements or the interface with legal input. Six
were in the top's RTL, one in the tile's budgets and one in the hand-off
target. Each RTL case got a bench run that fails on the RTL before its
mend, and the mend's commit gives that run's failing lines as its reason.
The runs stand in a further bench of both sign-off configurations, since
the design's own bench holds the twelve runs that sign-off allows.

======================= ======================================= =========================================
Case                    Run                                     Mend
======================= ======================================= =========================================
Turn of two dequeue     ``+test=turn``                          Queue manager: the turn is taken from
ports lost when the                                             the loop table at every decision of a
yielding port takes                                             waiting request (specification 6.4)
another queue between
Commits later than      ``+test=commit``                        Each enqueue port keeps to two tail
eight cycles after the                                          buffer entries, the head buffer has
last beat                                                       eight entries (specification 6.1, 6.5)
Deadlock of two         ``+test=engine +case=deadlock``         Blocks held for each segment's refill
refills that wait for                                           from sixteen blocks before P, and
free blocks                                                     waiting refills first (specification 7.4)
Refill slot sequences   ``+test=refill_slots``                  First beats refused while an urgent
held off by streaming                                           sequence waits; a sequence may start
or pausing sources                                              inside a paused block (specification 3.3)
Reset lead short for    ``+test=engine +case=lead``             REFILL_LEAD resets to 256 and
four streamed queues    ``+axi_latency=200``                    WALK_DISTANCE to 272 (specification 7.5)
Ring reset moves the    ``+test=engine +case=ring_reset``       The engine keeps its own base, loaded
segment area                                                    only with no segment in use
Return and ring lanes   ``make check-budget-pairs``             ``ret_in_`` 400 ps, ``ring_in_`` and
of the tile budgets                                             ``ring_out_`` 6.5 ns outside
do not add up                                                   (specification 11)
No top Liberty or flat  none (the target checks that each       ``make handoff`` writes the top's
reports in the                                                  Liberty at SS, TT and FF and copies
hand-off                view and report exists)                 the flat reports
======================= ======================================= =========================================

2 Runs before and after
=======================

The RTL before the round is ``db5c3f2``, after it ``4cee3fb`` and the bench
change ``91ca492``. The runs were built with the sign-off bench's Verilator
command and run with ``+period_ns=1``.

Before, each run failed with the lines below::

    turn         ERROR 701.5 ns: turn: north request for queue 60 valid from
                 cycle 682 has no first beat by cycle 701 (normal latency 7
                 plus 12) while the south port streams the queue
    commit       ERROR 440.5 ns: port 3 queue 21 decided in [399, 399]:
                 empty, but block 11 (last beat in cycle 388) was committed
    deadlock     ERROR 99085.5 ns: no dequeue response and no AXI read beat
                 for 4000 cycles: north waits on queue 120 with 673
                 requests left, south on queue 129 with 669 left, 1342
                 blocks still queued
    refill_slots ERROR 2972.5 ns: refill_slots A: no first beat of P (queue
                 80) within 1000 cycles of the requests in cycle 1971
    lead         ERROR 11964.5 ns: queue 20: block 175 (P is block 175)
                 decided 252 cycles after the block before it, against a
                 spacing of 8
    ring_reset   ERROR 3222.5 ns: AXI read of 1 beats at 0000001800, where
                 no segment was written (first write at 09fa4c0000)
    pairs        return tile rsp_ to tile ret_in_ clk 600 + 150 ps against
                 1000 ps ... margin -250.0 ps FAIL
                 budget pairs: 5 of 11 groups fail: FAIL

After the round all eighteen runs print BENCH PASS, the twelve of the
design's bench unchanged in their figures (4 beats per cycle, read latency
9, next-pointer 8 on every bank), and ``+test=reset +case=random`` passes
seeds 1 to 100 with every block held to eight cycles. The budget pairs
check passes 11 of 11 groups.

The deadlock run reaches the case it was written for: eviction stops with
46 segments in use, both ports wait at P (north on queue 60, south on queue
61) 205 cycles after the consumer starts, and all 1,628 blocks come back
in order. The overflow errors run no longer fills all 64 segments, which
the hold makes impossible at a walk distance of 2: its fill stops with 51
segments in use and 765 blocks held, at the enqueue floor that the model
expects.

``signoff run signoff/vqm_top.toml --only lock,design,bench,coverage,mutants``
at ``b3007c9`` passes every item: bench 16 of 16, coverage lines 98.9% and
branches 97.8%, mutants 26 of 30 (86.7%) and control 85.0% by the design's
bench alone.

3 Costs and limits
==================

- South enqueue port, blocks of three and four beats with the dequeue
  ports idle: 0.75 to 0.50 and 1.00 to 0.67 beats per cycle, because each
  port keeps to two tail buffer entries. Eight-beat blocks still move at
  one beat per cycle on each port. These rates come from directed runs
  that were not committed.
- While both dequeue ports take a block that has a successor every four
  cycles, the head SRAM has no write cycle left, and appends wait
  (specification 6.1).
- While urgent engine work waits, both enqueue ports refuse first beats
  until a sequence starts, at most 24 cycles (specification 3.3).
- At walk distances below seventeen each segment in use costs seventeen
  blocks on chip, so fewer than 64 segments can be in use.
- The Murphi models do not include the free list or the hold.

Not run in this round: gate-level simulation and equivalence on the new
RTL, which the levels' whole sign-off runs cover once they have a layout.
