.. ===========================================================================
.. top_third_pass.rst : third pass of vqm_top to global route
.. ===========================================================================

========================
Top third pass
========================

1 Flow
======

The third pass ran the top from synthesis to global routing
(``make gds-top THREADS=10`` at commit ``21e8a10``, RTL as frozen), with the
tile's fourth-pass views. Its placement is that of the second pass: the tile
ties in the channels (1,123 cells) and the last reset stages beside the
tiles (49 cells). Timing below is at SS against
constraints/vqm_top.func.sdc, with estimated parasitics up to repair and
global-route parasitics after it. Detailed routing was started and stopped
after five minutes, for the reasons of section 5, so the top still has no
GDS.

2 Reset stages on the tiles' clock pins
=======================================

At the clock tree the register that drives ``u_tile3/rst`` was clocked at
922 ps, about 390 ps after the tile's own registers, through 300 ps of wire
buffers in the north channel::

    1   31.1   30.1  122.4  749.6 ^ wire12808/Y (BUFx16f_ASAP7_75t_L)
    1   26.0   26.0   90.0  839.5 ^ wire12807/Y (BUFx16f_ASAP7_75t_L)
                26.4    0.2  922.1 ^ sink_rst[3]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                            -288.2   slack (VIOLATED)

The clock tree stage now connects the register beside each of a tile's four
reset pins to the net of that tile's own clock pin (16 registers). On the
same placement that path left the list of failing groups at the clock tree.
After repair no path into a tile's reset pin was among the 61 worst groups
(the last at -6.0 ps), while the paths from the previous stages to the
stages beside the tiles missed by up to 13.8 ps.

3 Gated branches
================

The tree builder treats each clock gate as a sink, so the registers behind a
gate arrive later than the others by the depth of the gate's own branch. A
trial moved each gate whose registers were more than 15 ps off the ungated
registers' mean onto an earlier or later tree net within 60 um, in two
rounds (43 gates). It narrowed the spread but cost the worst groups, since
the gates' enables then had less time, so it was not adopted. The figures
are arrivals of register clock pins at SS after the tree (10th, 50th and
90th percentile) and group slacks before repair.

=================================== ===================== =====================
Figure                              As built              Gates moved
=================================== ===================== =====================
Gated registers (6,156)             568, 596, 642 ps      574, 590, 611 ps
Ungated registers (3,473)           563, 575, 595 ps      565, 581, 605 ps
``entry_beat`` to tile 2 lanes      -178.2 ps             -191.0 ps
``s_enq_last`` to a clock gate      -103.2 ps             -127.0 ps
``s_deq_req_valid`` to a clock gate -72.5 ps              -126.8 ps
Head entries to ``queue_valid``     -119.2 ps             -87.1 ps
=================================== ===================== =====================

4 Repair
========

After the tree and repair (worst endpoint of each group, then hold at SS and
FF) the top compares with the second pass as follows.

=========================== ================== ==================
Figure                      Second pass        Third pass
=========================== ================== ==================
WNS (SS, estimated)         -154.4 ps          -138.8 ps
TNS                         -20.7 ns           -10.7 ns
Hold WNS (SS and FF)        +5.5 ps            +8.3 ps
Instances                   60,847             61,853
=========================== ================== ==================

Nearly every failing group now starts at an input port: ``s_enq_last`` to
the tail SRAM's address (-141.1 ps), ``s_deq_ready`` to the return buffers'
clock gates (-89.2 ps), ``axi_rvalid`` to the engine's counters (-65.3 ps),
``axi_wready`` to the AXI4 master (-49.1 ps) and ``s_deq_req_valid`` to the
head SRAM (-30.1 ps). The paths from the enqueue ports into the inner tiles'
lanes, which failed by 178 ps at the clock tree, were within 14 ps.

5 Global route
==============

Global routing converged without overflow. Its repair then started far below
the figure of the repair stage::

    0* |  0 |    0 |  0 | 0 |  0 | +0.0% | -405.443 | -52074.1 | ... | 2885
 final |  1 | 1155 | 16 | 0 | 46 | +0.0% | -290.857 | -40653.7 | ... | 1776
    [INFO RSZ-0046] Found 2817 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 728 hold buffers.

The stage's own report after the incremental route gives WNS -766.8 ps,
TNS -211.6 ns, hold -134.5 ps and slews up to 881 ps (a ring clock wire
buffer in the north channel). Its worst path enters at ``s_enq_valid``,
passes fifteen hold buffers and ends at the tail SRAM's address::

    450.0 1219.3 v input external delay
      1    1.5   15.4   34.6 1259.3 v hold17847/Y (BUFx2_ASAP7_75t_R)
      ...
      1    6.6   42.8   48.2 2296.3 v hold18268/Y (BUFx2_ASAP7_75t_R)
                             -766.8   slack (VIOLATED)

The input budget counts from the registers' mean arrival, which here is a
register behind a clock gate at 769 ps, while the tail SRAM is clocked at
612 ps, and the path carries fifteen hold buffers.

Most of the loss does not come from the stage's repair. A session of its
own global-routed the repair stage's database with the same settings and
read its timing before any repair::

    === placement estimate
    worst slack max -138.8
    worst slack min 8.3
    === global route estimate
    worst slack max -670.9
    worst slack min -154.5

The global routes' parasitics alone thus cost about 530 ps of setup and
160 ps of hold on an unchanged netlist, and the slews of up to 881 ps point
at long routes, a ring clock buffer's net in the north channel among them.
Which nets take the long routes was not found in this pass: that session
stopped with a crash in ``report_clock_skew`` before it wrote the clock
arrivals, and the difference between the repair's last figure (-290.9 ps)
and the stage's report (-766.8 ps) was not explained either.

Detailed routing of this database was stopped, since it could not give a
routed top that closes or a GDS in the time left. No layout, IR, DRC or LVS
check ran on the top.

6 RTL timing round
==================

The repair stage's groups called for RTL changes at the ports, made after
freeze with the reason in each commit, and verified by the bench (every
figure unchanged), coverage (top 98.86% of lines and 97.84% of branches,
tile 100% and 100%) and mutants (top 28 of 30, tile 25 of 30):

* Return buffers write every arriving beat at the write pointer, so
  ``deq_ready`` reaches no clock-gate enable.
* The AXI4 W and R channels pass two-entry register slices.
* The descriptor SRAMs take their address from flip-flops where one stands
  in for the pins, a dequeue request at the pins enters at the last select,
  and the write buffers are rings whose bypass match is registered.
* The append's block, beat count and candidate flag are registered in the
  queue manager after the owner select.

Measured on each synthesized netlist alone (SS, ideal clocks, no wires), the
worst path went from -19.9 to +77.9 ps. The placement stage's own timing
(ideal clocks, after its repair, ``make place-top THREADS=4``) gives the
worst slack of each group below, before the round and after it. The final
RTL was not placed as a whole. The other rows come from the round's RTL
without the AXI4 register slices, which is the final RTL but for them, and
the AXI4 row from an earlier state of the round that had the slices.

=================================== ============= =============
Group                               Before        After
=================================== ============= =============
``enq_last`` to any endpoint        +2.3 ps       +99.0 ps
``deq_req`` to the head SRAM        +1.1 ps       +1.2 ps
``axi_rvalid``, ``axi_wready``      +24.2, +14.0  above +150
Enqueue ports to tile lanes         +1.5 ps       +14.5 ps
``head_free_entries``               +7.6 ps       above +150
Head entries to ``queue_valid``     +5.9 ps       -12.6 ps
=================================== ============= =============

Synthesis gives 47,735 cells against the limit of 48,000. This RTL has not
been taken through the clock tree or routing.

7 The round's RTL through the clock tree
========================================

The round's RTL was then synthesized and taken through placement, the clock
tree and repair (``make repair-top THREADS=8`` at commit ``b8668b8``, with
the tile's ECO views). The figures compare with the third pass's repair
stage, whose RTL predates the round.

=========================== ================== ==================
Figure                      RTL before round   RTL after round
=========================== ================== ==================
WNS at placement (ideal)    not run            +0.8 ps
WNS after repair (SS)       -138.8 ps          -55.1 ps
TNS after repair            -10.7 ns           -8.8 ns
Hold WNS                    +8.3 ps            +7.3 ps
Hold buffers in repair      3,742              4,293
Instances                   61,853             64,072
=========================== ================== ==================

The worst groups after repair, read in a session of their own (whose mean
arrival differs a little from the stage's), are ``s_deq_req_queue`` to the
tail SRAM's address and the write buffers' match (-72.3 ps), ``s_deq_ready``
to the dequeue ports' credits (-59.5 ps) and the owner-select register
``last_turn`` to ``queue_valid`` (-48.0 ps, 149 endpoints). The setup repair
alone had reached -36.6 ps before the hold repair.

8 Next work
===========

The next pass takes the round's RTL on from this repair. The gap between
estimated and global-routed timing comes first: the clock arrivals and the
worst nets' routed lengths are to be compared on the same database, and the
estimate's wire model or the routing layers set so that repair sees the
routed wires. The clock tree must also bring the gated registers to the
ungated ones without taking time from the gates' enables, and the repair
must not place hold buffers on port paths that fail setup. The decode into
``queue_valid`` needs its queue number registered, and ``s_deq_req_queue``
reaches the tail SRAM's address and the write buffers' match too late.
