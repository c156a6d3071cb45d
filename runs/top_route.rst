.. ===========================================================================
.. top_route.rst : first pass of vqm_top past placement
.. ===========================================================================

===============================
Top clock tree and routing
===============================

1 Flow
======

The top was placed again with the frozen RTL (46,011 cells from synthesis)
and the tile's routed abstract, then taken through the clock trees at SS and
repair at SS and FF (``make gds-top THREADS=8``), with the tile's timing
models written from its routed database and extracted parasitics, one corner
a session. Timing below is from the repair stage, with estimated parasitics,
against constraints/vqm_top.func.sdc.

2 Clock tree
============

The tiles are sinks of the top's tree, and their models carry the tile's
insertion delay (131 ps at the clock pin, earliest, at SS). The tree builder
reaches the tiles' clock pins at 396 to 444 ps and balances the top's
registers against the tiles' registers behind them. To do so it strings
delay buffers (eleven of 24 ps on one branch) ahead of the top's registers,
which arrive at 634 to 712 ps (10% to 90%) at SS. Four of the five top SRAMs
arrive at 641 to 655 ps on their own buffers, and one free-list file at
524 ps.

A first trial with the tile's placed views, whose clock pin carried the
whole clock net (1,327 fF) and no insertion delay, had given 4.9 ns of
latency at a tile pin and 1,262 delay buffers, so the tile's views are only
taken from a tile with its tree built.

3 Repair
========

Setup repair of every failing endpoint had not finished its first pass in
15 minutes on two trials, so the first pass repairs the worst endpoint of each
step only (``repair_tns 0``). It took WNS from -206.6 to -123.5 ps::

     0* | ... | -206.587 |   -31112.2 |   -55205.2 |   1241 | u_tile0/rst
   120* | ... | -123.451 |   -24428.2 |   -52795.6 |   1241 | _79343_/ENA

The failing paths fall into three groups, read from the clock tree stage:

* Clock gates whose enable comes from an input (``s_enq_last``,
  ``s_deq_req_valid``, ``s_deq_ready``), up to -204 ps. A gate is clocked
  at its branch's root, about 220 ps before its flops, and the input's
  450 ps budget leaves the enable logic too little of the cycle.
* Paths into the tiles (``rst``, ``ring_rst_main``, ``fwd_in_*``), up to
  -181 ps, where the top's long clock paths and 5% derates on both sides
  eat the margin of the 500 to 600 ps budgets.
* Inputs to the head and tail SRAMs' addresses, up to -138 ps, the
  placement's two critical paths with the clock tree's spread added.

Hold repair then found 8,617 endpoints, nearly all scan inputs, and inserted
9,507 buffers (worst -113 ps at ``u_engine.u_segment_table.queue[113]``/SI).
The chains were stitched by placement before the tree, so neighbours on a
chain sit on branches clocked up to 250 ps apart. After repair the top has
67,749 instances (taps included), and WNS -180.7 ps, TNS -18.6 ns.

4 Global routing
================

Global routing started at 14:40 from the repaired top (53.75% of the top
region, 2,552 cells in the channels). Pin access took six minutes on eight
threads, and FastRoute was then in its congestion iterations, on one thread,
for 1 h 50 min without printing a result. The run was stopped as not
converging, so no congestion map was written and its cause is not known. The
next run is to report congestion after fewer iterations (the stage keeps a
congested result as ``global_route_failed.odb``), so that the map can be
read.

5 Global routing diagnosed
==========================

The repaired database of the first pass was routed again with three
congestion iterations and the tree's non-default rules taken off, so that a
result came out (2 min 21 s). With the rules on, the router had disabled them
one net at a time and started its iterations again after each, which is why
the first run never ended::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ring_clk
    [INFO GRT-0102] Start extra iteration 1/3

The overflow was 236,889, nearly all on the horizontal layers (M2 117,639,
M4 68,412, M6 43,114) and 89% of it in gcells of no capacity, over the inner
tiles. The top has no horizontal signal layer there. The nets were those of
the outer tiles' tied lane inputs: synthesis gives each of the 734 tied pins
of ``u_tile0`` and ``u_tile3`` (``fwd_in_*`` and ``ret_in_*``) a tie cell of
its own, the floorplan had put those cells in the top region's group, and
each tie net had to cross an inner tile::

    net453: u_tile0/fwd_in_req_wdata[84]  u_tile0_453/L (TIELOx1, x = 448.8 um)

Each tie cell whose load is a tile pin now leaves the region and stands in
the channel beside its pin (1,123 cells). On the placed top, the same
three-iteration run then overflows by 14,966, mostly on M6 in the north
channel over tile 2, where the ring runs twice: from the top to tile 2's
``ring_in`` pins at its east end, and from its ``ring_out`` pins at its west
end to tile 3. The full stage (100 iterations) routes it without overflow.

6 Second pass
=============

The second pass ran from placement with the ties in the channels, the scan
chains stitched again by clock leaf after the tree, and each top SRAM's clock
buffer fed beside a leaf buffer (``make gds-top THREADS=8``, with the tile's
first-pass views).

============================ ================== ==================
Figure                       First pass         Second pass
============================ ================== ==================
Hold buffers after the tree  9,507              2,899
Scan inputs failing hold     8,617              4,033
Instances after repair       67,749             60,847
WNS after repair (SS)        -180.7 ps          -154.4 ps
TNS after repair             -18.6 ns           -20.7 ns
Global route overflow        not finished       0
WNS at global route          not reached        -431.8 ps
Hold at global route         not reached        -77.7 ps
============================ ================== ==================

After repair the failing groups are paths from input ports to registers and
macros inside the top region, led by ``s_enq_last`` to the tail SRAM's
address (-160 ps), ``axi_rvalid`` and ``axi_wready`` into the overflow engine
(-106 ps) and the dequeue ports' enables into their clock gates (-89 ps),
and the reset paths into the outer tiles (-80 ps). At global route the reset
paths led with -315 ps, because the single reset pipeline that synthesis had
merged for all five sinks sits in the top region and its nets to the outer
tiles took the north channel's detours.

The stage also started the router's incremental mode only after its repair,
so the nets that the repair split kept their old routes, and the figures at
global route understate the routed result. The stage now starts it before
the repair.

Detailed routing of this database was stopped after 1 h 0 min, still in its
first iteration (80% with 19,274 markers, eight threads shared with other
runs), because it could not end in time for a sign-off run of the routed
top. The top therefore has no GDS yet, and none of its layout checks ran.

7 Reset stages beside the tiles
===============================

Synthesis had merged the reset tree's five equal pipelines into one, which
sits in the top region. Its last stage drove the outer tiles' reset pins
from 340 um away, and those nets took the north channel. The pipelines are
now kept apart, and the last stages of each tile's pipelines, with the gates
between them and the pin, are placed beside the tile's reset pins (49 cells).
The worst reset path into each tile, after the tree and ``repair_design`` at
SS, is given below. The first column uses the tile's first-pass views and
the second its second-pass views, whose setup arcs at ``rst`` differ by
less than 1 ps (139.8 and 140.3 ps).

=================== =============== ===============
Tile pin            One pipeline    Stages beside
=================== =============== ===============
``u_tile0/rst``     -208.2 ps       +173.4 ps
``u_tile1/rst``     +110.3 ps       +297.9 ps
``u_tile2/rst``     +100.8 ps       +352.2 ps
``u_tile3/rst``     -198.5 ps       +79.3 ps
=================== =============== ===============

The stage beside tile 3 is clocked at 890 ps, 200 ps after the top's
register mean, because the register tree reaches it through 400 um of wire
buffers, and before repair its output also drove the long scan step back to
the top region (93 fF, 1,045 ps slew). It is the worst of the four for that
reason. Its clock is to come from the branch that feeds the tile's own clock
pin. This placement has been taken to the clock tree only.

8 Next work
===========

The top is to be routed with the stages beside the tiles and the fixed
incremental global route, and then signed off without the DRC check until
the rest passes. The gated registers whose enable comes from a port need
their gate at the leaves, or the enable registered. The input ports that
reach the tail SRAM's address and the overflow engine in one cycle
(``s_enq_last``, ``axi_rvalid``, ``axi_wready``) leave too little of the
cycle after their 450 to 500 ps budgets, and need a register at the port.
The ring crosses the north channel twice east of the top region, because
the mirrored tiles have ``ring_in`` at their outer end.
