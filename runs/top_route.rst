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

5 Next work
===========

The chains are to be stitched again after the tree, within each branch. The
gated registers whose enable comes from a port need their gate at the
leaves, or the enable registered. The tile's port budgets and the top's tree
are to be set together, since the flat timing shows how much of each budget
the other side uses.
