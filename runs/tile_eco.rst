.. ===========================================================================
.. tile_eco.rst : timing ECO round on the routed vqm_tile
.. ===========================================================================

===============================
Tile ECO on the routed database
===============================

1 Starting point
================

The fourth pass of the tile (section 5 of the second-pass record) was routed
with 0 violations and gave SIGNOFF OPEN with two setup misses at SS in mode
func: ``rst`` to ``u_datapath.access_data[55]`` (-2.2 ps) and the
``ret_out_rsp_rdata[98]`` and ``[87]`` port paths (-5.1 ps). The ECO stage
(``make eco-tile``) had no round, because the earlier round's detailed route
had started from 324,407 markers on nets that it had not touched. The round
was repaired and run on that routed database, with four threads.

2 Markers on untouched nets
===========================

A round that resized one buffer, with no extraction, routed with 8 markers
in its first iteration. The full round, which extracts its own parasitics
first, again reached 334,623 markers at 30% of the first iteration::

    [INFO FLW-0040] 158 nets to route again
    [INFO GRT-0014] Routed nets: 158
        Completing 20% with 0 violations.
        Completing 30% with 334623 violations.

Extraction in OpenRCX rewrites every routed wire without the router's
patches, as the finish stage already notes. The router then reads the
patch-less wires of all other nets as its initial routing and flags them.
The round now writes its database, extracts it in a session of its own and
reads the SPEF back, so the session that routes never holds extracted wires.

3 Incremental global routing
============================

On a routed database, ``global_route -start_incremental`` sets up the
router with every wired net left out, so ``-end_incremental`` routed none of
the destroyed nets (``GRT-0009 rerouting 0 nets``) and left their old guides,
or none for new nets. A plain ``global_route`` after the incremental pass
routes exactly the nets without wires and keeps every other net's guides
(158 nets in 7 s). The incremental mode is still started before the repair,
because the repair's netlist callbacks crash in ``GlobalRouter::addDirtyNet``
without it. Buffer removal is skipped as well, since it estimates from
global routes and crashed in ``getPinGridPositions``.

Unchanged cells are locked around ``detailed_placement`` and placed again
after it, and the snapshot of each cell holds its orientation too, so that
only new, resized or moved cells lose their nets' wires. A stop on a pin
without access (DRT-1231) destroys that net's wires as well and routes
again, up to three times.

4 Timing edits
==============

The ``ret_out`` paths start at an SDFHx1 whose QN drives the port inverter
and the next scan input (7.1 fF, 98 ps slew), and repair by sizing could not
move them (ten passes at -10.1 ps). The round therefore gives each
``ret_out`` register whose port path is short of the 10 ps ECO margin an
SDFHx2 (34 registers), and then repairs setup by sizing and threshold swaps
(22 gates, among them the reset path's AND2x2 from RVT to LVT). Hold was
repaired with no margin and needed no buffer. The flow's own figures in the
round, with both corners in one session, were these::

    worst slack max -10.1       (before the round)
    [INFO FLW-0044] 34 return-lane registers upsized
    [INFO RSZ-0051] Resized 22 instances: 17 up, 0 up match, 0 down, 5 VT
    ret_out_rsp_rdata[87] (output)        377.5  375.4    2.1 (MET)

The flow reads the port paths about 5 ps worse and the reset paths about 5
ps better than sign-off, because its mean clock arrival is taken with both
corners loaded.

5 Figures
=========

The first iteration of the detailed route, before and after the fix of
section 2, is compared in the following table. Both rows are ``make
eco-tile THREADS=4`` on the fourth pass's routed database, with the same
edits (56 cells changed, 158 nets routed again).

======================== ========================= =========================
Figure                   Extraction in the round   Extraction apart
======================== ========================= =========================
Markers at 30%           334,623                   113
Markers after iteration  not reached (stopped)     454
First iteration          stopped after 5 minutes   16.4 minutes
======================== ========================= =========================

The first iteration of the fixed round ended with these markers::

    [INFO DRT-0199]   Number of violations = 454.
    Short                0     73      2     51      0     27      0      8      2      4
    Recheck              0     71      0     30      0      3      0      5      0      2

6 Result
========

The round's detailed route ended its fourth iteration with 0 violations. The
finish stage and the GDS followed (``make gds-tile THREADS=4``), and the
whole sign-off run (``signoff run signoff/vqm_tile.toml -j 6 --record``)
gives SIGNOFF OPEN, with 26 checks passing and only the mutants open under
their pending row::

    PASS  slack        36 of 36 items passed, 231 s
    PASS  drc          3 of 3 items passed, 1281 s
    OPEN  mutants      1 of 2 items passed, 1362 s
    SIGNOFF OPEN vqm_tile (not signed off): 26 passed; open: mutants

The sign-off figures before and after the round are compared below.

========================= ======================= =======================
Figure                    Fourth pass             Fourth pass and ECO
========================= ======================= =======================
Setup at SS, worst        -5.1 ps (2 ports)       +3.2 ps
Hold, worst               +8.2 ps                 +8.6 ps
Cell area                 2,628.8 um2             2,629.6 um2
Checks passing            25                      26
========================= ======================= =======================

The first run of LVS after the round failed, because make had kept the old
GDS: the final DEF had no recipe of its own, so make did not read its new
date after the finish stage. The rule now has one, and the GDS is streamed
after every finish stage.

7 Open items
============

The first iteration visits every worker even in the router's incremental
mode, so a round costs about 16 minutes on four threads however small it
is. The closure settings still hold ``eco_rounds 0``, which the tile's ECO
script overrides, because the clock tree and routing stages depend on that
file. The top's round was not run. The effect of the 34 larger registers on
the clock leaves was not measured apart, beyond the sign-off clocks check,
which passes.
