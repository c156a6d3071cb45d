.. ===========================================================================
.. integration.rst : notes for integrating Zoanthid-VQM into the cluster
.. ===========================================================================

==============================
Zoanthid-VQM integration notes
==============================

1 Placement
===========

Each cluster carries one buffer, so the chip carries sixteen. The buffer is a
strip eight times as long as it is tall, placed between the compute array to
the north and the cluster's NoC row to the south. The compute array's ports
(``n_enq_``, ``n_deq_req_``, ``n_deq_``) are on the north edge and the NoC
ports (``s_enq_``, ``s_deq_req_``, ``s_deq_``) and the AXI4 master (``axi_``)
on the south edge, all within the span of the central top region. The ring
enters at the west end (``ring_in_``) and leaves at the east end
(``ring_out_``), so the buffers of a row of clusters can be chained.

The strip uses M1 to M7 for signals and M8 and M9 for its power mesh. The
integrator's grid connects to the M9 straps at the bump sites given in the
power section of the specification.

The tile's netlist uses the kit's LVT and RVT cells. The top's netlist also
has SLVT cells, from the timing repair of its routed layout, so its timing
and layout views include that flavour.

2 Port timing
=============

The outside delays that the buffer was closed against are listed below, as
the delay outside the buffer measured from the mean clock arrival at its
port registers.

=================================== ========== ==========
Ports                               Input      Output
=================================== ========== ==========
North (``n_``)                      400 ps     400 ps
South (``s_``)                      450 ps     450 ps
AXI4 (``axi_``)                     500 ps     500 ps
Ring (``ring_in_``, ``ring_out_``)  5 ns       5 ns
=================================== ========== ==========

The dequeue data outputs (``deq_valid``, ``deq_data``, ``deq_last``,
``deq_empty``) are driven through the fall-through return buffer from a lane
register, not from a port register, and use the full output budget.

3 Clocks and resets
===================

``clk`` runs at 1.0 GHz, the NoC clock, and ``ring_clk`` at 100 MHz,
asynchronous to it. In scan shift both run at 100 MHz.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and are
synchronized inside the buffer. Each must be held low for at least 40 ns.
The NoC's AXI4 slave must be reset with ``rst_n``, because AXI4 has one reset
for both ends of a link: a main reset abandons every burst in flight, and a
slave that is not reset with it would wait for beats that never come. After
``rst_n`` rises, the ports stay closed (every ready low) until the ring has
sent its registers to the main domain, at most 64 cycles of ``ring_clk``.

4 Scan
======

``scan_in`` and ``scan_out`` carry 56 chains: eight for each tile (seven on
``clk``, one on ``ring_clk``) and 24 for the top's own flip-flops, with every
eighth bit on ``ring_clk``. No chain is longer than 500 flip-flops.
``scan_en`` is 0 in functional mode, and the chains shift at 100 MHz on both
clocks.
In functional mode the tester must neither drive ``scan_in`` nor sample
``scan_out``. Each chain's ends stay wired to its ports, and ``scan_out``
then shows the last flip-flop of its chain, untimed at 1.0 GHz.

Each chain shifts at 100 MHz with ``scan_en`` at 1 and both resets
inactive. A bit that enters at ``scan_in`` leaves at ``scan_out`` exactly as
many cycles later as the chain has flip-flops. The scan flip-flops have an
inverted output only, so a chain with an odd number of flip-flops returns the
inverse of what entered and a chain with an even number returns it
unchanged. The clock gates pass the clock while ``scan_en`` is 1, so nothing
needs to be set before shifting. Top bit 8b+j is chain j of tile b for b from
0 to 3, and bits 32 to 55 are the top's own chains. The chain lengths follow
from placement and are written with each netlist (``scan_chains.txt``).

5 Outputs after reset
=====================

After both resets have been held low for 40 ns with every valid input low, no
ready, valid, last, empty or ring command output is unknown in the 1,000
cycles of ``clk`` that follow, in a four-state simulation that starts with
every flip-flop and memory unknown. Data, address and burst fields may be
unknown while their valid is low.

6 Own sign-off scripts
======================

The targets below are not judged by the sign-off command as stated in the
specification, so the project measures them with its own scripts, which
``make signoff`` runs after both levels' sign-off runs. Each fails when an
input, a figure or a report section is missing, and each has a twin target
(``NAME-bad``) that must see it fail on a bad input kept in ``tests/cases``.
The scripts are listed in the following table.

======================== =================================================== ==============================
Target                   Measured                                            Bound
======================== =================================================== ==============================
``check-scan-shift-*``   Every chain of the final netlist shifted through,   Each chain's length and
                         the top's through the tiles' netlists               polarity
``check-four-state-*``   Control outputs after reset, RTL and netlist,       None unknown
                         in Icarus
``check-flat-timing``    Both levels' netlists and extracted parasitics,     No negative slack
                         each mode at SS and FF
``check-tile-budgets``   Each tile port's outside delay in the flat timing,  The tile's port budgets
                         in all four placements
``check-clock-skew``     Clock arrival at every register and macro of both   Skew that the budgets assume
                         levels
``check-budget-pairs``   Outside delays of facing tile pins, and of the      One period less the setup
                         top's ports wired to tile pins, from both levels'   uncertainty, plus 30 ps of
                         functional SDC                                      wire
``check-utilization``    Tile core and die, and macros, cells and taps over  Outline as specified, at most
                         the core (fill and decap not counted)               56.0%
``check-slvt``           Cells with an SLVT master at each level             At most 25%
``check-ir-rails``       Tile drop plus top drop, for VDD and for VSS        At most 3% of the supply
======================== =================================================== ==============================

The 54% utilization is met at placement, where it fixed the outline. The
clock trees and repair add cells inside the frozen outline, so the routed tile
may reach 56.0%, a fifth of the standard cells' share at placement. The drop
of each level is the worst drop per net that its sign-off run reports, and
the report must come from the database in place. The top's worst drop may lie
at one of its own cells rather than at a tile, so the sum is an upper bound.

7 Flat timing
=============

Each tile is closed against its port budgets, and the top against the tile's
timing model, so neither level's own sign-off sees a path across a tile's
pins as a whole. ``check-flat-timing``, ``check-tile-budgets`` and
``check-clock-skew`` read the routed netlists of both levels into one OpenSTA
session per mode and corner (SS, FF), with the top's extracted SPEF and each
tile instance's own SPEF read under its instance path. The top's SDC of the
mode is read with every clock propagated, and the tiles' SRAMs get the same
10% derate as in the tile's SDC. ``FLAT_DEV=1`` runs the checks on placed
netlists with estimated parasitics and ideal clocks, and such a run never
passes. The reports are in ``build/checks/flat``.

The top's SDC counts its port delays from the mean clock arrival at the
registers. In the flat session that mean is taken over the top's own
registers only, as in the top's own run, where the tiles and the SRAMs are
timing models.

The tile budgets are read from the tile's functional SDC. Each tile instance
is measured against the register nearest the mean clock arrival of its own
registers, taken late for the max checks and early for the min checks, as
OpenSTA takes a port delay with a reference pin. An input uses the latest
arrival at the pin less that reference arrival. An output uses the period
plus the reference arrival, less the setup uncertainty and the required time
at the pin. The min checks are formed alike with the earliest arrival, the
hold uncertainty and the hold requirement. For the max checks the wire
between the cells on either side of a pin counts as delay outside the tile,
and for the min checks none of it does, so both figures err on the safe side.
A pin that connects to nothing outside, or carries a constant, is listed as
unused, as the outer tiles' forward-lane outputs and return-lane inputs are.

The specification states no figure for the clock skew between the levels.
The budgets of both levels count from their own mean arrival, so a
difference between the two means adds to every path across a tile's pins.
The check holds it to 30 ps, the bar that sign-off sets for port registers
within one level, comparing for each tile the mean arrival at its registers
on paths across its pins with the mean at the registers on the other side.

The budgets themselves are checked against each other by
``check-budget-pairs``, which needs only the ports of the synthesized
netlists and runs in CI. It pairs each outer tile's ``rsp_``, ``lnk_rsp_``
and ``cand_`` outputs with the inner tile's ``ret_in_``, each inner tile's
``fwd_out_`` with the outer tile's ``req_``, ``lnk_req_`` and
``cand_cmd_``, each ``ring_out_`` with the next tile's ``ring_in_``, and the
top's ring and scan ports with the tile pins that they are wired to. The
wire is not measured there but taken as the 30 ps that the specification
allows (section 11).

8 Hand-off
==========

``make handoff`` collects the views of both levels in ``build/handoff``
from their final databases. The top's Liberty models are written one corner
to a session, with the tile's model of the same corner, from the top's
routed database and extracted SPEF. The flat timing reports are written by
the same judges as the flat checks and are handed off whatever their
verdict. The target fails when a report could not judge a session, or when
any file below is missing or empty. The delivered files are listed in the
following table.

=============== =============================================================
Folder          Files
=============== =============================================================
``vqm_tile/``   GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF,
                and the functional and scan-shift SDC with the port budgets
``vqm_top/``    GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF,
                and the functional and scan-shift SDC
``flat/``       Flat timing, tile budget and clock skew reports, and for each
                mode and corner its worst paths, paths across the tile pins
                and tables
=============== =============================================================

The Liberty models start each arc at the clock port with no source latency,
uncertainty or derate, which the chip's own constraints add.
