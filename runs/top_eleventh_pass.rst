.. ===========================================================================
.. top_eleventh_pass.rst : eleventh pass of vqm_top, channel cells and repair routes
.. ===========================================================================

=================
Top eleventh pass
=================

1 Flow
======

The eleventh pass runs the top from synthesis to the end of the global
route stage on a new build folder, with the tile rebuilt by its sixth
pass's flow (runs/tile_sixth_pass.rst, section 3) and its views made from
that tile's final database and extraction. The RTL and the tile views'
80 ps input slew limit are those of the tenth pass. Timing is at SS for
setup and FF for hold against constraints/vqm_top.func.sdc, with
placement parasitics up to the repair stage and global-route parasitics
after it. Figures marked as probes come from development scripts that read
a stage's database, or from a run of the flow in a separate build folder
on early tile views; neither is the flow's result.

Changes:

- Cells over a tile (``ec3da43``). The flow moved every new cell that
  repair placed over a tile to the north channel. The tenth pass's slew
  repair at the inner tiles' facing pins, which stand at the top of the
  edges beside the region, so put 1,036 buffers in the north channel by
  the region's corners, and its global route ended with overflow 1,740
  there (runs/top_tenth_pass.rst, section 4). A cell over a tile now
  leaves it by the nearest of the tile's west, east and north edges.
- The global and detailed placement stages read the tile's slow view and
  now depend on its content (``ec3da43``).
- Repair rounds' routes (``24eec2f``, ``6c90ce9``), section 4.

2 Probe on early views
======================

``make global-route-top THREADS=8`` in a separate build folder, with views
made from the tile's global route database and placement parasitics
(``TILE_VIEW_SOURCE`` and ``TILE_VIEW_SPEF`` overridden), while the tile
was being routed. Detailed placement moved 215 cells west, 170 east and
539 north off the tiles. The cells in the north channel were read by a
probe: the north ports' buffers above the region, the tiles' reset stages,
the ring ports' buffers at the east edge and long-wire repeaters; no group
of slew buffers by the region's corners. The global route stage's first
route ended with no overflow after 11 extra iterations, with a demand of
1.09 M against 1.40 M in the tenth pass::

    M2 34.67%  M3 30.70%  M4 28.92%  M5 14.22%  M6 23.78%  M7 3.03%, overflow 0

Repair round 1 ended at WNS -58.2 ps. Round 2's incremental route then
ended with one horizontal M4 edge at a usage of 65,527 and a total
overflow of 1,376,055. The usage is a 16-bit count, so the figure is an
underflow in the router, not congestion; no net had a non-default rule
left (probe). A probe routed all nets of the stage's failed database again
from scratch at 4 threads: no overflow after 13 extra iterations, in
580 s, at WNS -88.0 ps, TNS -0.97 ns and hold -5.0 ps.

3 Run
=====

``make global-route-top THREADS=8`` at ``ae03c98``, from synthesis, with
the tile's final views, started 04:27 UTC.

====================== ================================================
Stage                  Result (SS setup, FF hold)
====================== ================================================
Detailed placement     WNS -7.7 ps, TNS -59.7 ps; 273 cells moved west,
                       222 east and 541 north off the tiles
Repair                 WNS -11.5 ps, TNS -57.9 ps, hold +8.3 ps; three
                       tile inputs over their 80 ps limit (175.7 ps at
                       ``u_tile2/fwd_in_cand_cmd_valid``)
Global route, first    no overflow; demand 1,103,556 (24.62%);
route                  WNS -136.4 ps, TNS -10.2 ns, hold -32.1 ps
                       before repair
Repair round 1         WNS -30.5 ps, TNS -0.96 ns, hold -26.4 ps
Repair round 2         incremental route of 2,466 nets ended with a
                       real overflow of 3 (M5 2, M6 1); the stage stopped
                       (first run)
====================== ================================================

The tiles' clock pins came at 523.8, 521.8, 464.3 and 461.4 ps on the
first route's wires.

The three tile inputs over the limit are each driven by a BUFx6f in the
middle of the top region, 75 to 95 um from the pin (probe on the repair
stage's database, ``report_net``).

4 Repair rounds' routes
=======================

The incremental route that follows each repair round runs no overflow
iterations, and in this router it can also take an edge's usage below
zero (section 2). ``24eec2f`` and ``6c90ce9`` read each round's congestion
table: on any overflow, underflowed or real, the round routes all nets
again from scratch with the first route's overflow iterations, which must
end with no overflow, and a second round that did so is followed by a
third on the new wires.

``make global-route-top THREADS=12`` at ``6c90ce9`` ran the stage again on
the same repair database, in 43 min 38 s. Its first route and round 1
repeated the first run's figures exactly::

    round  incremental route         after the round (SS setup / FF hold)
    1      26,589 nets, no overflow  WNS -30.5 ps  TNS -0.96 ns  hold -26.4 ps
    2      2,466 nets, overflow 3    WNS -68.1 ps  TNS -1.30 ns  hold  +6.8 ps
           -> all nets again: no overflow, 2 min 39 s
    3      2,140 nets, overflow 4    WNS -60.1 ps  TNS -0.36 ns  hold  +1.1 ps
           (M2 2, M4 2)
           -> all nets again: no overflow, 2 min 04 s

The stage ends with no overflow. Since the last route comes after the
last repair, its wires were not repaired: the stage's report gives 13
pins over their slew limit, ten of them tile inputs over 80 ps (the worst
``u_tile2/fwd_in_cand_cmd_valid`` at 346.0 ps) and three cell inputs at
341.5 ps against 320 ps. The worst path, -60.1 ps, runs from
``u_queue_manager.append_q[0]`` to ``u_tile2/fwd_in_cand_cmd_valid``,
whose last buffer (a BUFx6f) drives 38.3 fF with 114.8 ps of wire delay.
Next come ``u_queue_manager.u_head.valid[2]`` to tile 1 (-32.5 ps) and
tile 2 to ``u_engine.pick_index[1]`` (-27.2 ps). These are for the ECO
stage's repair on the routed database.

An incremental route of a round that overflows by a few edges would leave
the round's repair in place. Whether the detailed router clears such
edges, and whether a bound on the overflow that goes on to it is sound,
has not been tried.

5 Detailed routing, stopped
===========================

``make route-top THREADS=12`` at ``6c90ce9``, on the global route stage's
database of section 4, started 06:16 UTC. Violations after each
iteration, with each iteration's elapsed and CPU time::

    iteration   0       1      2      3      4      5      6
    violations  29,056  8,785  7,869  3,290  2,388  2,033  1,868
    elapsed     12:14   10:57  6:44   9:01   6:47   7:06   6:54
    CPU         1:49:06 1:54:50 1:03:30 40:08 15:14  12:53  11:21

The eighth pass had 577 after iteration 6. From iteration 4 on the router
used about two of its twelve threads. The markers that it wrote after
iteration 4 (2,388) were counted in 20 um squares: 1,706 lie in the square
from x = 480 to 500 um and y = 40 to 60 um, beside the east edge of the
head SRAM (``u_queue_manager.u_head.u_sram``, mirrored, its pins on that
edge at x = 485.0 um), 268 in the square above it, 145 at tile 1's east
edge (x = 440 to 460 um) and 102 beside the tail SRAM's pins. By type:
Lef58EolKeepOut 1,098, Short 603, Lef58SpacingEndOfLine 244, Metal
Spacing 220, Lef58CutSpacingTable 192; by layer M2 768, M4 615, M3 596. A
probe of the global route database counted 1,669 cells in the head SRAM's
square, 194 um2 of its 400 um2.

The route was stopped in iteration 7 (1,757 violations at 90% of it), at
1 h 08 min, as not converging at a rate that would end in the session.

6 Keep-outs beside the descriptor SRAMs' pins
=============================================

The floorplan now puts a soft placement blockage 4 um wide along the pin
edge of the head SRAM (east edge, mirrored) and of the tail SRAM (west
edge). The stages were run again from the floorplan with
``make global-route-top THREADS=14``. Cells counted by a probe, with their
area, against the global route database of section 4 (1,669 cells,
194 um2 in the head SRAM's square)::

                                      global placement    detailed placement
    head SRAM strip (4 x 42 um)       188 cells,   9.7 um2   828 cells, 108.6 um2
    tail SRAM strip (4 x 42 um)       209 cells,   6.9 um2   681 cells,  70.9 um2
    square x 480-500, y 40-60 um      1,137, 145.4 um2      1,249, 160.8 um2
    square x 480-500, y 60-80 um      1,128, 138.3 um2      1,326, 169.0 um2

Global placement keeps out of the strips; the repair and legalization of
the detailed placement stage fill them to 65% and 42%. Detailed placement
ended at WNS -0.8 ps, TNS -1.3 ps. A hard blockage instead stopped the
detailed placement stage's checks (DPL-0033, 1,553 cells, among them the
SRAMs' tie cells and the rows' end caps, which tapcell and legalization
placed inside it), so it was not kept.

The run from the floorplan took 34 min 39 s for the global route stage
(from 07:47 UTC, with the keep-outs' floorplan):

====================== ================================================
Stage                  Result (SS setup, FF hold)
====================== ================================================
Detailed placement     WNS -0.8 ps, TNS -1.3 ps, hold +22.7 ps
Repair                 WNS -10.3 ps, TNS -35.4 ps, hold +7.0 ps
Global route, first    no overflow; demand 1,096,179 (24.45%);
route                  WNS -124.8 ps, TNS -4.80 ns, hold -4.6 ps
                       before repair
Repair round 1         incremental route with no overflow; WNS -57.4 ps,
                       TNS -1.21 ns, hold -1.4 ps
Repair round 2         incremental route with no overflow; WNS -47.6 ps,
                       TNS -0.47 ns, hold +10.0 ps
====================== ================================================

The stage ends with no overflow, and since neither round fell back to a
full route, its last repair saw its last wires. Four tile inputs stay over
80 ps (``u_tile1/fwd_in_req_addr[6]`` at 142.1 ps). The worst paths run
from ``s_deq_req_queue`` into the head and tail stores' match registers
(-47.6 to -35.7 ps), the same family that the eighth pass's ECO stage
closed. In the global route database the head SRAM's square holds
1,274 cells and 165.7 um2 (194 um2 before), and its strip 112.9 um2.

7 Detailed routing with the keep-outs
=====================================

``make route-top THREADS=14`` at ``82d11d3``, on the global route database
of section 6, started 08:28 UTC. Violations after each iteration::

    iteration   0       1      2      3    4    6    10   11  16  20  28  32
    violations  24,162  5,092  4,280  752  502  313  150  86  34  25  4   3
    elapsed     10:15   7:59   4:58   4:08 2:22 1:16 1:35 0:59 4:12 0:34 2:17 4:10

The keep-outs halved the first iterations' count (29,056 and 8,785 in
section 5). Iteration 32 ended at 1 h 11 min with 3 violations, and the
route then kept exactly those 3 markers through iteration 52, another
2 h 10 min, most of it in stubborn-tile iterations of 15 to 59 min, until
the end of the session stopped it. No routed database was written. The
three markers::

    violation type: Metal Spacing
        srcs: net:_25969_ net:VDD
        bbox = (459.7020, 55.0630) - (459.7170, 55.0970) on Layer M3
    (and net:_07590_ at y = 56.683 um, net:_26034_ at y = 57.256 um)

All three lie on the west edge of the VDD M5 strap at x = 459.702 to
459.822 um, whose via stacks to the M2 rails put an M3 pad on every VDD
rail. Their cells stand in a dense group of the north dequeue port's
buffer registers west of the head SRAM, with pins under the strap
(``_60612_`` at x = 459.702 um, ``_60617_`` across it).

The route stage now ends at iteration 36 and hands its database and
report to a new route_fix stage (``7c7330b``). That stage moves the
standard cells on each marker's nets within 1.2 um of it out of a column
0.6 um to each side of the marker, legalizes them with every other cell
locked, and routes their nets again. A placement blockage did not keep
the top region's cells out of the column (a cell moved 0.6 um back into
one), so the column's free sites are filled with locked spacers while the
moved cells are legalized. A development run of the stage on the global
route database with the three markers above moved ``_60612_``,
``_60617_`` and ``_60695_`` by up to 5.1 um, left ``_60680_`` (outside the
column) in place, and gave 15 nets to route again.

``make droute-top THREADS=14`` at ``7c7330b`` ran the route again on the
same database from 14:45 UTC. It gave the same count after every
iteration and ended at iteration 36, at 16:05 UTC (1 h 20 min), with the
same three markers. ``make route-top THREADS=14`` then ran the route_fix
stage:

====================== ================================================
Attempt                Result
====================== ================================================
1                      4 cells for 3 markers (``_60612_``,
                       ``_60617_``, ``_60695_`` moved, ``_60680_``
                       outside the column), 37 spacers, 15 nets routed
                       again; the detailed route of the whole die went
                       262, 77, 50, 45, 31 and down to 1 violation
                       (Short, ``_41067_`` to VSS on M3 at x = 459.6 um,
                       y = 60.7 um, beside the same strap pair) in
                       24 iterations, 34 min
2                      2 cells for 1 marker (``_78243_``, ``_78244_``),
                       40 spacers, 5 nets routed again; 108 violations
                       after iteration 0, 1 after 24 iterations
                       (the same net and place), 19 min; stopped with
                       no cell within 1.2 um of the marker (FLW-0075)
====================== ================================================

The two cells of ``_41067_`` had gone to opposite sides of the column, so
its wire crossed the strap pair again. The first attempt's database was
not kept. The stage now starts a marker's cells beside the column on the
side of their mean centre, moves every cell of a marker's nets when none
is within reach, and keeps each attempt's database (``5e60c83``). On the
route database with the marker of attempt 2 a development run moved both
cells west (to x = 456.0 and 456.2 um). Legalization still puts each cell
at its nearest free place, which can be on the other side: with the three
first markers ``_60617_`` went 2.3 um east and 3.8 um south.

``make route-top THREADS=14`` at ``5e60c83`` ran the stage again from the
route database, from 17:15 UTC:

====================== ================================================
Attempt                Result
====================== ================================================
1                      the same 4 cells, 15 nets; 311, 83, 42, 28 down
                       to 1 violation, the short of ``_41067_`` again,
                       33 min
2                      ``_78243_`` and ``_78244_``; 215, 36, 33 down to
                       1, the same marker, 32 min
3                      no cell within reach, so both cells of
                       ``_41067_`` moved; 154 down to 1, the same
                       marker, 21 min; the stage stopped (FLW-0074)
====================== ================================================

In the third attempt's database ``_78244_`` stands at x = 456.2 um and
``_78243_`` at 459.0 um, and the wire of ``_41067_`` runs between them
from y = 56.0 to 59.8 um, with no shape within 2 um of the marker at
(459.61, 60.75). No other M3 wire overlaps the marker. A detailed route of
that database in a new session (14 threads, ``-droute_end_iter 1``) ended
iteration 0 with no violation and wrote an empty report. The router had
kept the marker from its first call in the session through the two calls
after it. Each attempt now runs in an openroad session of its own
(``63ac9a0``). The legalizer had also put one cell of ``_41067_`` on each
side of the strap pair in attempt 2, so each moved cell is now put by the
stage at the nearest free sites on its marker's side, and legalization
only checks them (``9055e9e``).

``make route-top THREADS=14`` at ``63ac9a0`` ran the stage again from the
route database, from 18:50 UTC, and wrote ``10_route.odb`` at 19:48 UTC:

====================== ================================================
Attempt                Result
====================== ================================================
1                      the same 4 cells, 15 nets; 262, 77, 50, 45, 31
                       down to 1 violation (the short of ``_41067_``),
                       37 min
2                      ``_78243_`` and ``_78244_`` on one side, 5 nets;
                       145, 17, 16, 15 and 0 violations, empty report,
                       21 min
====================== ================================================

``check_placement`` and the supply check pass on the result. This is the
top's first routed database with no violation since the eighth pass. Its
ECO, finish and sign-off stages were not run in this session.

A probe extracted the routed database with the project's extraction
script (``flow/common/extract.tcl``, 12 threads) and timed it in
OpenROAD at SS and FF with the functional constraints. These are the
project's own figures, not the sign-off command's, and an estimate, since
the SRAM views are typical-only::

    worst slack max -5.8
    worst slack min 10.9
    tns max -5.8
    s_deq_data[77] (output)               520.0  525.8   -5.8 (VIOLATED)

One output misses setup by 5.8 ps before the ECO stage, whose rounds
repair setup and hold on their own extraction. Tile input slews were not
read in this probe.

8 Rebuild, and the ECO stage's sessions
=======================================

The machine started with an empty build folder. ``make gds-tile
THREADS=6`` at ``464adf5`` rebuilt the tile in 54 min, with the sixth
pass's detailed route (7,805 violations after iteration 0, none after
iteration 7) and its finish figures (hold +8.6 ps). ``make gds-top
THREADS=14`` at ``2d1a49c`` then ran the top from its tile views. A
``signoff run`` of the bench, coverage and mutants ran beside it on one
other core.

The ECO stage was changed before the run (``f7210f7``). Each round now
runs in an openroad session of its own (``flow/top/eco_round.tcl``), and
markers that a round's detailed route leaves go to the route_fix stage's
attempts, each also in a session of its own, instead of stopping the
stage. The antenna check moves to the last round's database.

The placement and repair stages gave the eleventh pass's figures again
(detailed placement -0.8 ps and hold +22.7 ps, repair -10.3 ps and
+7.0 ps). The global route stage did not:

====================== ========================= =========================
Step                   Eleventh pass, section 6  Rebuild
====================== ========================= =========================
First route            demand 1,096,179;         demand 1,096,163;
                       WNS -124.8 ps,            WNS -124.8 ps,
                       TNS -4.80 ns,             TNS -4.72 ns,
                       hold -4.6 ps              hold -4.6 ps
Repair round 1         -57.4 ps, -1.21 ns,       -83.5 ps, -4.96 ns,
                       hold -1.4 ps              hold -39.8 ps
Repair round 2         -47.6 ps, -0.47 ns,       incremental route
                       +10.0 ps                  overflow 48 (FLW-0067),
                                                 all nets routed again:
                                                 -111.4 ps, -3.16 ns,
                                                 hold -2.5 ps
Repair round 3         not run                   -70.9 ps, -1.03 ns,
                                                 +9.8 ps, no overflow
====================== ========================= =========================

The scripts, the netlist, the tile's layout and the thread count were
those of section 6, so the stage does not repeat exactly at a fixed
thread count. The first route already differs by 16 in demand, and the
repair rounds then take different paths. The cause was not found. The
worst paths are the same family as before, from ``s_deq_req_queue`` into
the head store's match registers (-70.9 to -60.5 ps).

The detailed route stage (``make gds-top`` continuing, from 01:56 UTC)
ended at iteration 36 at 03:25 UTC (1 h 29 min) with one marker.
Violations after each iteration::

    iteration   0       1      2      3    4    6    10   15  19  21  29  32  35
    violations  24,601  5,038  4,394  853  534  334  120  57  13  4   2   1   1

The last marker lies beside the same VDD M5 strap at x = 459.7 um as the
eleventh pass's three::

    violation type: Short
        srcs: net:_26142_ net:net15133
        bbox = (459.6070, 53.6040) - (459.6890, 53.6220) on Layer M2

The route_fix stage's first attempt moved two cells (``_60788_`` and
``_60796_``) beside the strap with 20 spacers, routed 8 nets again, and
ended with no violation (102, 16, 14, 4, 4 and 0 violations, 12 min).
``check_placement`` and the supply check pass, and ``10_route.odb`` was
written at 03:40 UTC.

The ECO stage started at 03:44 UTC. Round 1's extraction of the routed
database and its repair session gave (the repair's own analysis at SS and
FF on that extraction, typical-only SRAM views, so an estimate)::

    before repair     worst slack max -66.4    worst slack min -15.3
    after repair      worst slack max -16.6    worst slack min   5.1

The repair upsized 9 drivers for 14 pins over the slew limit, split one
``ring_clk`` leaf (8 of 20 sinks, gap 38.5 um), resized 465 cells
(427 threshold swaps) and added 21 hold buffers: 554 edits, of which 401
swaps kept their wires, and 135 nets to route again. The eleventh pass's
first routed database had -5.8 ps and +10.9 ps on the project's own probe
(section 7), so the rebuild's routed timing is much further from closure.

The round's detailed route went 785, 61 and 55 violations in its first
three iterations. In the fourth, the router found no access point for
``g_dequeue[1].u_port.buffer_data[2][91]$_DFFE_PP_/D`` (DRT-1231). The ECO
routine then destroyed that net's wires and started the route again in the
same session, which went 834, 109, 100, 77, 77, 50 and 50.
From the seventh iteration after the restart the count stayed at 49 for
the rest of the route's 64 iterations, and the round wrote
``11_eco_round1.odb`` with 49 markers at 04:29 UTC::

    Lef58EolKeepOut 18, Short 12, Lef58CutSpacingTable 8,
    Lef58SpacingEndOfLine 6, Metal Spacing 5

Some of them lie beside the VDD strap at x = 459.7 um again (around
y = 55 to 60 um), the others between x = 456 and 509 um, y = 83 to 94 um.
Whether any of them was kept from the route's first call in the session,
as in section 7, was not checked. The stage then gave them to the
route_fix attempts, each in a session of its own. The first attempt
moved 62 cells for the 49 markers, with 1,703 spacers, and routed
184 nets again.
It went 2,025, 361, 295, 55, 13, 4, 4 and 0 violations, and wrote its
database at 04:48 UTC.

Round 2's extraction of that database, in its repair session::

    before repair     worst slack max -65.9    worst slack min   4.8
    after repair      worst slack max -23.7    worst slack min   5.1

So round 1 mended hold (-15.3 to +4.8 ps) but left setup where it was
(-66.4 to -65.9 ps), although its repair had estimated -16.6 ps. The
repair's estimate and the routed result part by about 50 ps here, against
a few picoseconds in the eighth pass's rounds. Round 2 (60 edits) was
routing when the run was stopped, so no
``11_eco.odb`` was written.

9 Second rebuild
================

The machine again started with an empty build folder. ``make gds-tile
THREADS=6`` at ``a754a26`` rebuilt the tile from synthesis (14:22 to
15:56 UTC), with the sixth pass's figures again: detailed route 7,805
violations after iteration 0 and none after iteration 7, finish setup WNS
0.0 ps and hold +8.6 ps. The tile's whole ``signoff run -j 2 --record``
on that GDS gave SIGNOFF OPEN with 26 checks passing and only the mutants
open (25 of 30), setup +3.2 ps and hold +8.6 ps, as in the sixth pass's
run.

``make gds-top THREADS=14`` at ``b48ca5a`` (the scripts of ``2d1a49c``,
with the ECO repair's path reports added) then ran the top from 15:57 UTC.
This time every stage repeated section 6's first run, not section 8's
rebuild:

====================== ========================= =========================
Step                   Section 6 and 7           This rebuild
====================== ========================= =========================
Detailed placement     -0.8 ps, hold +22.7 ps    -0.8 ps, hold +22.7 ps
Repair                 -10.3 ps, hold +7.0 ps    -10.3 ps, hold +7.0 ps
First route            demand 1,096,179;         demand 1,096,179;
                       WNS -124.8 ps,            WNS -124.8 ps,
                       TNS -4.80 ns              TNS -4.80 ns
Repair round 1         -57.4 ps, -1.21 ns,       -57.4 ps, -1.21 ns,
                       hold -1.4 ps              hold -1.4 ps
Repair round 2         -47.6 ps, -0.47 ns,       -47.6 ps, -0.47 ns,
                       +10.0 ps                  +10.0 ps
Detailed route,        24,162                    24,162
iteration 0
====================== ========================= =========================

The global route stage is therefore repeatable on one repair database,
as section 4 had found at 8 and 12 threads. Section 8's rebuild must have
started that stage from a repair database that differed, although its
placement and repair figures were the same to 0.1 ps. What differed there
was not found, since that run kept no checksums. This run's SHA-1
sums, taken with ``sha1sum`` as each file was written, are given here so
that the next rebuild can be compared stage by stage::

    0b61bff67f5f1a675364f4bfa8e7f3e796a4ab8d  vqm_top/tile/vqm_tile_SS.lib
    7a957de738413a560f66d7a99daa00e521ca9606  vqm_top/tile/vqm_tile_TT.lib
    cc5aa07a122dbe31e84a7881ea76af9441de03e0  vqm_top/tile/vqm_tile_FF.lib
    f4701d0d25f60565cbba929c6becf973afc857f0  vqm_top/tile/vqm_tile.lef
    9e6d58eb5c55856f8b5839a8cb09d9cc0e28587e  synth/vqm_top/synth.v
    880a97143d8420f143ae14c5bc02101d848f59c1  vqm_top/1_floorplan.odb
    1e114f47e07e4faf60d858cfac54537a9f06be46  vqm_top/5_global.odb
    24c37df3f73c50a624769b65bb772298582cc147  vqm_top/6_place.odb
    a2ff3742cba332598cb78e36fdbfaeb76203ade7  vqm_top/7_cts.odb
    fd9b867b44e4b624835edabf3ca7d1977a4c3357  vqm_top/8_repair.odb

Whether a database's bytes repeat at all between two runs of one stage
has not been tried.

The detailed route stage started at 17:18 UTC and gave section 7's count
after every iteration it reached::

    iteration   0       1      2      3    4    6    10   11  13  16  34  35
    violations  24,162  5,092  4,280  752  502  313  150  86  74  34  3   3
    elapsed     21:13   26:05  16:23  9:18 3:59 2:28

Each iteration took two to three times as long as in section 7 (10:15
and 7:59 for the first two there), with the same counts. The cause was
not looked into; the tile's route in the same session took 48 min
against 51 min in its sixth pass. The stage ended at iteration 36
with 3 markers, as in section 7, and wrote ``10_droute.odb`` shortly
before 21:09 UTC. The route_fix stage was running when the run was
stopped at the landing, so no ``10_route.odb`` was written and no ECO
round ran on this rebuild.

The ECO repair now reports the worst endpoints and the worst setup path
before and after its repair, and the path to the endpoint that was worst
before it (``b48ca5a``), so that a round's estimate can be laid beside
the next round's extraction path by path. The report was tried on the
tile's routed database and extraction in a development script; the stage
has not yet run with it. In a second development script on the same
tile database, a repair with the ECO's options (threshold swaps and
sizing, 60 ps margin) gave WNS -5.1 ps and TNS -26.4 ps, and reading the
extraction again after it gave the same figures. So on the tile the
repair's own analysis of its swapped and resized cells keeps the
extracted parasitics; that is not the cause of section 8's 50 ps gap
between round 1's estimate and its routed result, which remains
untraced.
