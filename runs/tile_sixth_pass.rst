.. ===========================================================================
.. tile_sixth_pass.rst : sixth pass of vqm_tile, mended budgets
.. ===========================================================================

===============
Tile sixth pass
===============

1 Flow
======

The sixth pass takes the tile from synthesis to GDS on a new build folder
with the mended port budgets: ``ret_in_`` at 400 ps outside instead of
150 ps, and ``ring_in_`` and ``ring_out_`` at 6.5 ns instead of 5 ns
(specification 11). The tile's RTL is unchanged since the fifth pass. The
run was ``make gds-tile THREADS=6`` at ``b2b7551``, in 91 min.

====================== ================================================
Stage                  Result (SS setup, FF hold, placement parasitics
                       before routing)
====================== ================================================
Repair                 WNS -5.9 ps, worst ``ret_out_lnk_rsp_rdata[31]``,
                       624 hold buffers
Global route           WNS -12.6 ps after its repair, hold +10.0 ps
Detailed route         0 violations after 7 iterations (7,805, 1,358,
                       840, 22, 15, 15, 0), 51 min
ECO round              34 return-lane registers upsized, 158 nets routed
                       again, 0 violations, WNS +2.1 ps on its own
                       extraction
====================== ================================================

2 Sign-off
==========

``signoff run signoff/vqm_tile.toml -j 4 --record`` on the new GDS, with
the RTL and bench at ``23adee7`` (the port and engine round, before the
descriptor store's change of ``2a4a246``), 32 min: SIGNOFF OPEN,
26 checks passing, mutants open. Setup +3.2 ps, hold +8.6 ps and the wire
length (285,240 um) are those of the fifth pass, so the new budgets moved
no repair, and the layout is the fifth pass's. Power is 54.9 mW, from the
new RTL's workload. The mutants stay at 25 of 30 with the same five
survivors: the six further runs catch none of them.

The scan ports' shift budgets then went from 5 ns to 6.5 ns outside
(``200484b``). ``signoff run signoff/vqm_tile.toml --only slack,sdc,
constrained,exceptions,corners,electrical`` on the same GDS passes all six.
The whole run was not repeated after that change.

3 Rebuild and the lanes' shift budgets
======================================

A new machine started with an empty build folder, and ``make gds-tile
THREADS=6`` at ``ce24a86`` rebuilt the tile from synthesis in 50 min. The
finish stage reported WNS 0.0 ps and hold +8.6 ps, and the detailed route
ended with no violation.

In shift the lanes then took 5 ns outside on each side (``ae03c98``,
specification 11), where they had kept their functional budgets.
``signoff run signoff/vqm_tile.toml -j 4 --record`` on the rebuilt GDS at
``ae03c98``, in 21 min: SIGNOFF OPEN, 26 checks passing, mutants open
(25 of 30, the same five survivors). Setup +3.2 ps, hold +8.6 ps, power
54.908 mW and the wire length (285,240 um) are those of the first run, and
the recorded figures in runs/signoff.csv did not change.
