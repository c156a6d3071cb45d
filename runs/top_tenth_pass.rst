.. ===========================================================================
.. top_tenth_pass.rst : tenth pass of vqm_top, RTL round, grid and views
.. ===========================================================================

=================
Top tenth pass
=================

1 Flow
======

The tenth pass runs the top from synthesis to the end of the global route
stage on a new build folder, with the RTL of the port and engine round
(runs/rtl_port_engine_round.rst), the tile's sixth pass
(runs/tile_sixth_pass.rst) and three flow changes. Timing is at SS for
setup and FF for hold against constraints/vqm_top.func.sdc, with placement
parasitics. Figures marked as probes come from development scripts that
read a stage's database, not from the flow.

- Tile views (``698c083``). The tile's timing model holds scalar input
  checks. The slow and typical views now take them at 80 ps of input slew
  and carry 80 ps as each data input's ``max_transition``, so that the
  top's repair keeps every tile input within the slew at which its checks
  were taken. The eighth pass drove 1,144 tile inputs slower than 60 ps at
  SS, which is where its flat timing lost 68 ps against the top's view. On
  a placed tile the 80 ps add 7.5 to 28.7 ps to the setup values (25.0 ps
  on average).
- Global placement reads the slow view without those limits. With them its
  timing-driven pass stopped on a logger error at 4, 8 and 12 threads::

      [WARNING RSZ-2007] buffering pin _76741_/Y: wire step options empty
      at round 0, falling back to last valid options
      [*** LOG ERROR #0001 ***] [logger] argument not found

  ``_76741_`` drives ``ring_top_data[0]`` to tile 2. The repair stages
  read the limits, and ``repair_design`` with them ran without the error
  in a probe.
- Power grid (``9dc39e0``, ``23adee7``), section 3.

2 First run: the head store's bypass
====================================

``make place-top`` and then ``make global-route-top THREADS=8`` at
``23adee7``. Detailed placement ended at WNS -8.6 ps (two endpoints, into
``u_tile2/fwd_in_lnk_req_index[2]``). The repair stage after the clock
tree ended at WNS -138.3 ps and TNS -3.03 ns on 74 endpoints. A probe of
its database grouped them by start and end::

    -138.3 ps  8  u_queue_manager.u_head.oldest -> u_tile1/fwd_in_lnk_req_index
    -134.6 ps  8  u_queue_manager.u_head.oldest -> u_tile2/fwd_in_lnk_req_index
     -57.7 ps 10  u_queue_manager.u_head.oldest -> u_tile1/fwd_in_req_addr
     -51.3 ps  3  s_deq_ready -> g_dequeue[].u_port.credits
     -47.8 ps  3  u_queue_manager.append_q -> u_tile2/fwd_in_lnk_req_wdata
     -24.3 ps  4  s_deq_req_queue -> u_queue_manager.u_tail.match

The head buffer has eight entries since the port and engine round, and
its search for the youngest match, by age from the oldest pointer, lay
between flip-flops and the SRAM output's final select: 16 levels from the
pointer to the tiles' link requests. ``2a4a246`` registers the entries'
validity and order with the match, which leaves one level of logic, and
the run was stopped in its global route stage and started again from
synthesis.

3 Power grid over the tiles
===========================

The eighth pass's sign-off run, the first with the tiles' power (54.9 mW
each, from the tile's own run), gave a static drop of 3.33% on VDD and
3.21% on VSS against the top's 2%, worst at the tiles. The drop estimate
(flow/top/ir.tcl, the same analysis with the tiles at 54.9 mW) was run on
placed databases with the grid rebuilt in place, first on a placement of
the RTL before the round (VDD alone), then on the first run's placement::

    grid over the tiles                          VDD     VSS     at the tiles
    strip M7 straps every 10.8 um (before)       3.05%           19.6 to 21.3 mV
    tiles' M7 0.544 um every 5.4 um              2.02%           12.9 to 14.2 mV
    strip M7 every 5.4 um                        2.21%
    strip M7 1.088 um wide every 10.8 um         2.83%
    tiles' M7 0.544 um every 2.7 um              1.78%           10.7 to 12.1 mV
    tiles' M7 1.088 um every 5.4 um              1.78%           10.3 to 11.6 mV
    -- first run's placement --
    tiles' M7 1.088 um every 5.4 um              1.80%   1.94%   VSS 12.8 to 13.6 mV
    tiles' M7 1.088 um every 4.32 um (kept)      1.80%   1.77%
    tiles' M7 1.088 um every 3.6 um              1.79%   1.75%
    tiles' M7 1.6 um every 5.4 um                1.79%   1.79%

With the kept straps the worst node of both nets lies in the top region,
12.6 mV on VDD at the segment register file in the south row. The
analysis places each tile's current at one node at its centre. With the
old grid, the eighth pass's sign-off run read 3.33%, 9% more than this
estimate gives for the old grid on the new placement (3.05%), so the
top's 2% is not yet shown. A geometry probe of
the new grid found no M7 shapes of the two nets closer than 0.448 um.

4 Second run: global route with overflow
========================================

``make global-route-top THREADS=12`` at ``200484b``, from synthesis, in
1 h 36 min. Detailed placement ended at WNS +0.4 ps. The repair stage
after the clock tree ended at WNS -14.1 ps, TNS -58.2 ps on 50 endpoints
(worst ``u_queue_manager.u_head.match[4]``, the dequeue request from the
pins into the head store's match registers) and hold +10.0 ps, with every
clock group within 9.9 ps of the ungated registers on the mean of SS and
FF. The head store's bypass no longer appears among the worst paths.

The global route stage's first routing did not converge. After its 100
extra iterations it stopped with overflow (52 min 55 s)::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2        799893   369988   46.25%      4 /  0 / 496
    M3       1031584   408536   39.60%      0 /  8 / 484
    M4        816580   318480   39.00%      3 /  0 / 311
    M5        783497   159777   20.39%      0 / 10 / 260
    M6        531212   127079   23.92%      3 /  0 / 178
    M7        519841    16238    3.12%      0 /  2 /  11
    Total    4482607  1400098   31.23%     10 / 20 / 1740
    [ERROR FLW-0008] global routing left overflow

M7, where the tiles' new straps stand, is 3% used and holds 11 of the
1,740. The congestion report's 1,431 regions lie at the north edge by the
top region's corners (655 near x = 600 um, 91 near x = 440 um, 235 near
x = 800 um) and in the channels between the tiles (59 near x = 200 um, 98
near x = 800 um). The nets there are the alignment registers' lanes to
tiles 1 and 2 (``g_align[1]`` and ``g_align[2]`` ``tile_req_wdata``) and
the buffers placed beside them.

Those buffers come from the tile inputs' new 80 ps slew limit. Cells that
repair puts over a tile are moved to the north channel. This run moved
1,036 there at detailed placement and 224 at repair. The placement of the
same netlist family read without the limits moved 189, and the sixth
pass's record gives 187. The limit is therefore the likely cause, and the
inputs that face another tile across a 4 um channel, whose drivers are the
neighbouring tile's output registers, cannot take a buffer where the
channel has no room. This was not yet tested by a run without the limit
on the current netlist.

Next: keep the 80 ps checks in the views only for the inputs that the top
region drives, or lift the limit where a tile pin faces another tile, and
run the global route stage again; then the detailed route.
