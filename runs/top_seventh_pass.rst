.. ===========================================================================
.. top_seventh_pass.rst : seventh pass of vqm_top, synthesis to global route
.. ===========================================================================

========================
Top seventh pass
========================

1 Flow
======

The seventh pass takes two changes that the sixth pass's global route
called for, and runs the top from synthesis to the end of the global route
stage: ``make global-route-top THREADS=3`` from a second checkout whose
design inputs are those of commit ``97f1dc4`` (commits ``3e35ba3`` and
``97f1dc4``), with the tile's fifth-pass views. The ECO stage's script,
which this run does not reach, differed. The run took 2 h 8 min beside
the sixth pass's detailed routing at 12 threads. Timing is at SS for
setup and FF for hold, against constraints/vqm_top.func.sdc.

2 Changes
=========

- RTL (``3e35ba3``). A write to the queue valid bits is held in a register
  for one cycle and lands in the flip-flops from there; every read
  (decision, lookahead, descriptor response) compares its queue with the
  held write, and the lookahead with the write before it too, and takes the
  held value on a match. The issue decision no longer drives the decode of
  256 write enables in its own cycle, which was 93 of the 155 failing
  endpoints of the sixth pass's fresh global route (section 5 of the sixth
  pass's record). Specification 5.3 describes it.
  ``signoff run signoff/vqm_top.toml --only lock,design,bench,coverage``
  on the new RTL passes the bench's 16 items (4.00 beats per cycle, read
  latency 9, next pointer 8 on every bank) with coverage 98.87% of lines
  and 97.86% of branches; ``--only mutants`` catches 28 of 30 (93.3%),
  control 17 of 20 (85%), as before the change.
- Repair stage (``97f1dc4``). Hold repair keeps setup slack (no
  ``-allow_setup_violations``), and slew and capacitance are repaired to
  20% under their limits, as in the tile.
- Global route stage (``97f1dc4``). Two repair rounds on routed wires, each
  with slew and capacitance repair at 20% margin, setup repair of every
  violating endpoint, hold repair that keeps setup slack, legalization and
  an incremental route.

3 Results by stage
==================

==========================  ===========  ===========  ===========  ========
Stage                       WNS (ps)     TNS (ns)     Hold (ps)    Sixth
==========================  ===========  ===========  ===========  ========
Synthesis (cells)           47,672                                 47,744
Placement (ideal clocks)    +0.7         0.0          +22.8        -0.7
Repair                      -14.6        -0.21        +7.2         -88.6
Global route, before repair -130.8       -11.2        -38.4        -118.8
After routed round 1        -83.9        -1.31        +1.2
After routed round 2        -18.8        -0.17        +10.0        -52.8
==========================  ===========  ===========  ===========  ========

The sixth pass's column gives its WNS at the same point; at the stage end
it had TNS -9.4 ns and hold +0.4 ps.

- Repair: setup repair of the worst endpoint per group reached -11.5 ps;
  hold repair, now without spending setup slack, cleared 5,037 endpoints
  with 896 buffers (sixth pass: 3,764 buffers and WNS -22.4 to -88.6 ps).
- Round 1: 148 slew violations at the start (53 buffers), setup repair
  from -85.2 to -14.7 ps over 486 endpoints, 576 hold buffers. After
  legalization and the incremental route (23,239 nets rerouted) WNS is
  -83.9 ps.
- Round 2: 48 slew violations (28 buffers); setup repair starts at
  -22.3 ps, so the loss after round 1 came from the wires that the slew
  repair then buffered. It ends at -18.8 ps over 116 endpoints, with
  200 hold buffers; the incremental route rerouted 915 nets.
- The stage ends with no overflow, 64,929 instances and no pin over the
  slew limit (sixth pass: 35). Global routing before repair took 4 min
  38 s with 730,266 um of wire.

The worst paths at the stage end are the south dequeue port's request
to the head store's write-buffer match (``s_deq_req_queue[1]`` to
``u_head.match[3]``, -18.8 ps) and the tail store's ``oldest`` pointer to
tile 2 (-17.9 ps). In the first, about 60 ps of the path is the wire from
the port's input buffer to the first gate.

A development probe routed the stage's database again from scratch with
the stage's settings (as section 5 of the sixth pass's record did), at
2 threads. That route gives WNS -75.5 ps, TNS -0.55 ns and hold -8.6 ps,
with 31 failing setup endpoints (sixth pass: -70.4 ps, -2.0 ns, 155) and
15 pins over the slew limit. Its worst five endpoints are one net's
paths, from tile 1's ``ret_out_cand_age[1]`` to the overflow engine's
``pick_index`` (-75.5 to -42.1 ps), which pass in the stage's own route;
then the dequeue request to the head and tail stores (-25.7 ps and less),
the tail store's ``oldest`` to tile 2 (-17.1 ps), and the ring reset stage
of tile 3 (-18.4 ps). The worst hold endpoints (-8.6 ps) are the bank
response registers to the south dequeue port's buffer. Detailed routing
follows the stage's own guides, not this route.

4 Clock tree
============

The clock tree came out 75 to 80 ps later than the sixth pass's, from the
same floorplan and a netlist that differs only in the queue manager:

=================================  ===============  ===============
Register clock arrival (ps)        Sixth pass       Seventh pass
=================================  ===============  ===============
Clock tree stage, p10/p50/p90      599/634/651      674/712/767
Global route, p10/p50/p90          612/642/663      679/720/785
Tile clock pins, global route      437 to 458       476 to 533
=================================  ===============  ===============

(The clock tree stage's figures are from a development probe of the
stage's database with placement parasitics.) The register tree hangs from
a chain of delay buffers at the clock port, which the tree builder adds to
balance the register tree against the tiles, whose timing models carry
their own clock insertion. The chain is 15 buffers in the sixth pass and
18 in the seventh (24 ps each). The macro tree (57 clock gates and the four
tiles' clock pins) was built with its root 55 um further east and three
delay buffers on the branch to tiles 2 and 3, so the latest macro sink,
and with it the balance target, moved later. The top-to-tile paths lose
what the registers gain, so a later tree costs the paths into the tiles.
The tree builder's result turns on small changes in placement; a feed to
the tiles' clock pins that the flow places itself, ahead of the tree
builder, would take it out of its hands. Not yet tried.

5 Detailed routing
==================

``make route-top THREADS=12`` ran on this database in the main checkout
(commit ``284b1fd``, whose detailed route stage is that of ``b83d125``).
It converged far more slowly than the sixth pass's and was stopped after
iteration 9, 4 h 34 min in, once the eighth pass (runs/top_eighth_pass.rst)
had replaced this clock tree. No routed database was written. The
violations after each iteration are given below.

=========  =========  ========  ===================
Iteration  Seventh    Sixth     Seventh, elapsed
=========  =========  ========  ===================
0          29,885     28,330    37 min
1          8,555      6,407     52 min
2          7,443      5,704     35 min
3          2,779      1,182     38 min
4          1,846      628       21 min
5          1,577      307       21 min
6          1,199      240       17 min
7          1,034      210       15 min
8          1,001      149       19 min
9          930        103       18 min
=========  =========  ========  ===================

After iteration 9 the router reported, by layer, 177 eolKeepOut and 105
short violations on M2, 100 and 44 on M3, and 150 and 42 on M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     37      0     23      0      1      0
    EOL                 45      0     29      0     30      0      5      0      1
    Metal Spacing       27      0     36      0     13      0      4      0      1
    Short              105      7     44      1     42      2      6      1      5
    eolKeepOut         177      0    100      0    150      0     30      0      6

Iteration 9 used 29 min of processor time in 18 min, under two of the 12
threads on average, so the remaining violations were in few places. The
router writes no report before it ends, so those places are not known. A
development probe counted the connected signal pins of the standard cells
in every 10 um square of the stage's database: the densest squares hold
1,905 pins (1,965 in the sixth pass), so cell and pin density do not
explain the difference. The sixth pass ran one repair round on routed
wires and this pass two, each ending with an incremental route, whose
guides the detailed router follows; that is not yet checked.

6 Open
======

- The cause of the slow detailed routing (section 5), which the eighth
  pass, on the same placement, may meet too.
- The dequeue ports' request to the head and tail stores (-18.8 ps) and
  the tail store to tile 2 (-17.9 ps).
- The clock tree's dependence on the tree builder's macro tree (section
  4), which the eighth pass takes up.
- The tile's detailed routing and the ECO rounds of both levels still take
  a missing router report as a clean route (``require_clean_routing`` in
  flow/common/openroad.tcl); the top's detailed route stage stops on one
  since ``b83d125``. The shared file's change rebuilds both levels from
  their floorplans, so it waits for the next rebuild.
- The repair sequence of the repair stage and of each routed repair round
  repeat in shape (``duplicates``); one procedure for both would go in
  flow/top/setup.tcl, whose change also rebuilds the top from its
  floorplan, so it too waits for the next rebuild.
