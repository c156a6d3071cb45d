.. ===========================================================================
.. tile_second_pass.rst : second pass of vqm_tile to GDS
.. ===========================================================================

========================
Tile second pass
========================

1 Static IR drop
================

The first routed tile dropped 1.26% on VDD against its 1% share, worst at a
clock leaf buffer. The voltage map of that sign-off run showed a single row
at fault. The worst drop of every other row was at most 0.42%, and the
median 0.11%, while the row at y = 85.59 um, the first above the data SRAMs,
dropped 1.26% along its whole length. Its rails had no M5 strap::

    M2  0.54 85.581 217.62 85.599    rail, VDD
    M5  130.572 86.107 130.692 121.253   core strap, starts at the next rail

The core straps stop at the SRAM grid's halo (1 um), and the placement halo
leaves the same 1 um free of cells, so the first rail above the macros is
fed only in the gaps between SRAM pairs, up to 10 um away. The SRAM grid now
has no halo above and below the macros, and keeps its side halos clear of
the SRAMs' pins.

============= ================== ==================
Rail          First pass         Second pass
============= ================== ==================
VDD           1.26%              0.41%
VSS           below 1%           0.39%
============= ================== ==================

Both figures are from ``signoff run signoff/vqm_tile.toml --only
ir,electrical`` on the second pass's routed tile.

2 Slew and setup margins
========================

Seven pins were up to 96 ps over the 320 ps slew limit after detailed
routing, among them two input buffers of high-fanout ports. The repair and
global-route stages now run ``repair_design`` with 20 ps of slew and
capacitance margin, and the same sign-off run finds no pin over the limit.

Setup was repaired with 30 ps of margin in place of 10. The finished tile
still misses by 13.1 ps (TNS -64.5 ps, five endpoints, the flow's own report
at SS with extracted parasitics)::

    -13.1 rst -> u_datapath.access_data[59]
    -12.0 rst -> u_datapath.access_data[67]
     -7.7 u_datapath.read_select[1] -> rsp_rdata[19]

The reset paths fail because the tile has only 370 ps of the cycle for the
reset's fanout to 2,475 flip-flops, after the 600 ps that its budget leaves
to the top.

3 Incremental global route
==========================

Setup read 58.3 ps short at the end of the global-route stage, against 15.5
ps after its repair. The stage had started the router's incremental mode
after the repair, so the nets that the repair split kept their old routes.
Started before the repair, the incremental pass then overflowed, because the
repair stage legalized without the one-site padding of the other stages and
the global-route stage moved 20,453 cells by 0.2 um on average to restore
it. The repair stage now pads as the others do.

4 Third pass, with a shorter reset budget
=========================================

A third pass gave the top 300 ps of the reset budget in place of 600, since
the top's last reset stages now stand beside the tiles, together with the
two fixes of section 3. It met setup at global route (WNS 0.0 ps) and
after detailed routing (WNS 0.0 ps, TNS 0.0 ps, hold -0.1 ps, the flow's own
report with extracted parasitics, 0 routing violations). The tile's limits,
however, hold the reset inputs' maximum delay to at least 0.6 ns, and the
early sign-off run failed on it::

    FAIL  sdc  fail input_delay/func: ring_rst_main, rst: [0, 0.3] ns as written
               at SS (min at most 0, max at least 0.6)

The budget therefore stays at 600 ps, and the fourth pass keeps only the two
fixes of section 3.

5 Fourth pass and sign-off
==========================

The fourth pass keeps the 600 ps reset budget and has the fixes of sections
1 to 3 (``make gds-tile tile-views THREADS=12``). Its detailed route ends with
0 violations. ``signoff run signoff/vqm_tile.toml -j 12 --record`` gives
SIGNOFF OPEN, with 25 checks passing and two open under their pending rows::

    OPEN  slack  fail setup/func/SS: -0.002213 ns, rst to
                 u_datapath.access_data[55]$_SDFF_PP0_/D; 1 of 6096 endpoints miss
                 fail output_setup/func/SS: -0.00508 ns,
                 ret_out_rsp_rdata[98]$_SDFF_PP0_/QN to ret_out_rsp_rdata[98];
                 2 of 601 endpoints miss
    OPEN  mutants  83.333 % (at least 85), 25 of 30 caught

The table below compares the first and fourth passes.

===================== ======================== ========================
Figure                First pass               Fourth pass
===================== ======================== ========================
Sign-off verdict      FAIL (ir, slack, slew)   OPEN (slack, mutants)
Setup, SS             -14.2 ps, 12 endpoints   -2.2 ps, 1 endpoint
Output setup, SS      -11.5 ps, 6 ports        -5.1 ps, 2 ports
Hold                  +2.0 ps                  +8.2 ps
Slew                  7 pins over 320 ps       none
Static IR, VDD / VSS  1.26% / below 1%         0.41% / 0.39%
DRC, LVS              pass                     pass
Cell area             2,610.8 um2              2,628.8 um2
Wire                  285,468 um               285,233 um
===================== ======================== ========================

The project's own checks pass on the fourth pass's netlist and database:
scan shift (8 of 8 chains), four-state (0 of 15 control outputs unknown, RTL
and netlist), utilization (54.60%) and SLVT (0 of 20,592 cells). Their top
halves fail, because the top has no routed database. The remaining setup
misses are for a routed-database ECO, which is not yet working, or for a
fifth pass with more margin on the reset fanout and the ``ret_out``
registers' clock.
