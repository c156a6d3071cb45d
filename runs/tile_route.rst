.. ===========================================================================
.. tile_route.rst : first pass of vqm_tile to GDS
.. ===========================================================================

===============================
Tile clock tree to GDS
===============================

1 Flow
======

The tile was taken from its placed database through the clock trees (at SS),
repair at SS and FF, global routing with repair, detailed routing, fill,
extraction and GDS (``make gds-tile``), with the RTL at ``fe1b022`` and eight
to ten threads. Timing below is from the finish stage, with OpenRCX
parasitics and both corners loaded in one session, against
constraints/vqm_tile.func.sdc with ``scan_en`` held at 0.

2 SRAM clock pins
=================

The tree builder gives macros a tree of their own. The first run took the
nine SRAM clock pins off the net before the tree was built and joined each to
the nearest leaf net after. The SRAMs then arrived 60 to 120 ps after the
flops, because a leaf buffer with twenty flops and an SRAM pin was slow::

  213.2 ... 278.0  network latency u_datapath.g_sram[1].u_sram.u_macro/clk
  182.5            network latency u_age.entry_age[954]$_SDFFE_PP0P_/CLK

Each SRAM now has a BUFx12 of its own, placed at its pin and fed from the net
two levels above the nearest leaf. At SS the SRAMs arrive at 186 to 227 ps,
against a mean of 226 ps at the registers (5% to 95% of the registers between
213 and 247 ps).

3 Scan enable at repair
=======================

The first repair after the tree read the functional SDC, whose case analysis
holds ``scan_en`` at 0, so repair left the enable's 2,475 loads unbuffered::

  u_datapath.access_data[33]$_SDFF_PP0_/SE  320.00 22983.13 -22663.13 (VIOLATED)

Freeing the enable then timed it at 1 ns from a 500 ps input delay, and
repair spent the stage on those paths (WNS -119 ps, TNS -61.7 ns, all from
``scan_en``). The repair, routing and ECO stages now free the enable and drop
only its setup, which is a shift-mode path at 100 MHz. The enable is then
buffered, the shift paths get hold repair, and the functional WNS after
repair was -5.7 ps.

4 Routing
=========

Global routing finished without overflow at an adjustment of 0.25 on M2 to
M6. Detailed routing converged in five passes, the first taking 14 minutes on
nine threads::

  [INFO DRT-0199]   Number of violations = 7730.
  [INFO DRT-0199]   Number of violations = 1436.
  [INFO DRT-0199]   Number of violations = 915.
  [INFO DRT-0199]   Number of violations = 43.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 285467 um.

An edit to the routing script during one run cut its last command, because
OpenROAD reads a script as it goes, and that run's database was lost. Each
stage now runs from a copy of its script.

5 ECO
=====

A repair round on the routed database (extraction, sizing and threshold
swaps, hold buffers, legalization, new wires for the 371 nets touched) took
setup violators from 75 to 28 and fixed hold with 30 buffers. Its detailed
route then started from 324,407 markers on untouched wires, so the round was
stopped and the first pass goes to GDS without it. The repair itself first
failed on routed nets with RSZ-0074 (a tree from global routes), which an
estimate from placement for the changed nets avoided.

A detailed route of the routed tile with the routing stage's guides read
back, and nothing changed, started from no marker at all. A second trial
therefore read those guides ahead of the incremental global route, so that
only the 677 changed nets would move. That pass was still in its congestion
iterations after 15 minutes, on one thread, and was stopped. The ECO stage is
kept with no round (``eco_rounds 0``) until it works.

6 Figures
=========

The figures of the finished tile are given in the following table.

===================== ================================================
Figure                Finished tile
===================== ================================================
Setup, SS             WNS -15.5 ps, TNS -75.9 ps
Hold, SS and FF       WNS -1.0 ps (``scan_in[1]`` to a chain's first SI)
Worst setup paths     Registers to ``ret_out_*`` ports (800 ps budget)
Clock latency, SS     148 to 234 ps, SRAMs included
Max slew              5 pins over 320 ps, worst 416 ps
Utilization           54.53% (own check), 14,318 um2
Cells                 20,486 without fill and taps
Wire                  285,467 um
===================== ================================================

The ``ret_out`` registers are clocked about 17 ps after the register that
their budget counts from, and sizing cannot recover that. The slew and hold
misses and the remaining setup paths are the next work, at the repair stages
before routing. The scan shift simulation (8 of 8 chains) and the four-state
simulation (0 of 15 control outputs unknown) pass on the routed netlist. The
full sign-off run is recorded in the README and in signoff/pending.
