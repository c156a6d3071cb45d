# Zoanthid-VQM

Zoanthid-VQM is the queue buffer of one compute cluster of an inference
accelerator. It holds 256 queues as linked lists of 128-byte blocks in 1,024
on-chip blocks, moves four 128-bit beats per cycle at 1.0 GHz through two
enqueue and two dequeue ports, and copies cold parts of long queues to DRAM
over a 128-bit AXI4 master. It is built in ASAP7 as four instances of one
hardened bank tile (`vqm_tile`) and a top level (`vqm_top`), with 41 SRAM
macros, in a strip eight times as long as it is tall.

![Placed strip: four tiles and the top region](runs/vqm_top_place.png)

## Status

The design is **not signed off**. The RTL was frozen at `fe1b022`, with the
tile's outline (die 218.16 x 122.04 um, core 217.08 x 120.96 um). Since then
one timing round on the top's RTL (merged at `e7f77b4`, each change with its
reason in its commit) has shortened the port paths' logic. It leaves the
tile's RTL as it was.

A second round on the top's RTL (runs/rtl_port_engine_round.rst, up to
`2a4a246`) mends six cases in which the ports or the overflow engine broke
the interface with legal input: the turn of two dequeue ports on one queue,
commits later than eight cycles after a block's last beat, a deadlock of
both dequeue ports waiting at refills short of free blocks, refills held
off by streaming or pausing enqueue sources, a reset lead too short for
four streamed queues (`REFILL_LEAD` now resets to 256 and `WALK_DISTANCE`
to 272), and segment reads at a moved `AXI_BASE` after a ring reset. Each
mend's commit names the bench run that failed before it. The six runs
stand in a further bench of both sign-off configurations, beside the
design's twelve. The same round mends the tile's budgets for the return
lane, the ring ends and the scan ports in shift, where the two levels'
shares did not add up to one period (`make check-budget-pairs`), and the
hand-off, which now holds the top's Liberty and the flat timing reports.

The tile's sixth pass (runs/tile_sixth_pass.rst) carries the new budgets
and gives SIGNOFF OPEN with 26 checks passing and only the mutants open,
with the fifth pass's layout and figures. The top's tenth pass
(runs/top_tenth_pass.rst) carries the new RTL, tile views whose input
checks are taken at 80 ps of slew with that slew as each input's limit,
and wide M7 straps of the tiles' own in the power grid, which bring the
drop estimate at the tiles from 3.05% to under 1.8%. Its repair stage ends
at WNS -14.1 ps, but its global route ended with an overflow of 1,740 at
the north edge and in the channels between the tiles, most likely from the
buffers that the new slew limit put there (runs/top_tenth_pass.rst,
section 4).

The top's eleventh pass (runs/top_eleventh_pass.rst) moves each cell that
repair puts over a tile out by the tile's nearest edge, into the top
region or a channel, where every such cell used to go to the north
channel (`ec3da43`). Its global route stage's first route then ends with
no overflow (demand 1.10 M against 1.40 M). A repair round whose
incremental route overflows (by 3 and 4 edges in one run, and with an
underflowed usage in a probe) now routes all nets again (`24eec2f`,
`6c90ce9`). Its first detailed routing converged slowly (1,868 violations
after iteration 6, against 577 in the eighth pass), with 1,706 of 2,388
markers beside the head SRAM's pins, and was stopped. Soft keep-outs
4 um wide now line the two descriptor SRAMs' pin edges (`82d11d3`), and
the global route stage ends with no overflow at WNS -47.6 ps, TNS
-0.47 ns and hold +10.0 ps, with four tile inputs over their 80 ps limit.
Its detailed route then came down to three markers at iteration 32
(1 h 11 min at 14 threads) and kept them for 2 h 10 min more. All three
lay on the M3 pads of a VDD strap's via stack, in dense cells west of the
head SRAM. The route stage now stops at iteration 36, and a route_fix
stage moves the cells at any markers left to free sites beside them and
routes their nets again, one attempt a session (`7c7330b` to `63ac9a0`,
runs/top_eleventh_pass.rst, section 7). Its second attempt
ended with no violation, in 58 min for the stage. The project's own
timing of that database on its extraction gives WNS -5.8 ps (one output)
and hold +10.9 ps at SS and FF (an estimate on typical-only SRAM views).
The ECO, finish
and sign-off stages have not run on this pass, so the top's figures below
are still the eighth pass's.

The tile's lanes now take 5 ns outside on each side in shift, half the
period, and `make check-budget-pairs` judges both modes (`ae03c98`). The
tile's whole run on its rebuilt GDS with these budgets gives SIGNOFF OPEN
with 26 checks passing and the mutants open, with unchanged figures
(runs/tile_sixth_pass.rst, section 3).

The tile has been taken to GDS five times (runs/tile_route.rst,
runs/tile_second_pass.rst, runs/tile_eco.rst). The fifth pass is the fourth
with a timing ECO round on the routed database. It gives SIGNOFF OPEN in a
whole `signoff run`, with 26 checks passing, among them slack (setup
+3.2 ps, hold +8.6 ps), DRC, LVS, IR, slew, equivalence and gate-level
simulation. Only the mutants stay open: the bench catches 25 of 30, one
short of the 85% bar. The five survivors act on nothing that a port shows
within the specified reset length, as set out in `signoff/pending`.

The top's third to fifth passes (runs/top_third_pass.rst,
runs/top_fourth_pass.rst, runs/top_fifth_pass.rst) found the top's timing
on global-route wires far from its estimate, and removed two causes: the
register clock tree's layout, and the clock detour to tiles 2 and 3
through the south channel. The sixth pass (runs/top_sixth_pass.rst) found
the third, a wall of SRAMs across the east of the top region, and moved
it to the region's edge (`a622ea7`). Its detailed routing ended with no
violation after 19 iterations (4 h 49 min at 12 threads), and it is the
top's first GDS. On extracted wires it gave WNS -85.2 ps, TNS -19.0 ns
and hold -23.0 ps, with 99 pins over the slew limit. That GDS placed the
mirrored tiles 2 and 3 with their origin, not their corner, at the DEF's
point (the tile's LEF was given by a relative path that the stream did not
find); `9f20042` fixes the stream.

The seventh pass (runs/top_seventh_pass.rst) registers the valid-bit
write (`3e35ba3`), keeps setup slack in the repair stage's hold repair and
repairs twice on routed wires with the tile's slew margins (`97f1dc4`).
Its global route stage ends at WNS -18.8 ps, TNS -0.17 ns and hold
+10.0 ps with no pin over the slew limit (sixth pass -52.8 ps, -9.4 ns,
+0.4 ps, 35 pins). Its clock tree came out 75 to 80 ps later than the
sixth pass's, which the record sets out. Its detailed routing converged
far more slowly than the sixth pass's (930 violations after iteration 9,
against 103) and was stopped after 4 h 34 min; the cause is not yet
known.

The eighth pass (runs/top_eighth_pass.rst) builds the top's clock tree
again on the same placement (`0ff3cd7`). Each tile clock pin gets a
buffer of its own, the clock gates' register groups are balanced to within
-11.5 to +14.3 ps of the ungated registers, and the top chains' scan inputs
are buffered again after the restitch. The global route stage takes the
tree's non-default rule off its root nets (`75e8663`). Its detailed routing
ended with no violation after 33 iterations (3 h 30 min at 12 threads), and
its GDS, at `b0f1063`, is the first whose tiles stand in place. Its whole
`signoff run` gives SIGNOFF FAIL with 22 checks passing, among them DRC,
LVS, IR (VDD 1.77%, VSS 1.66%), gate-level simulation and equivalence; rtl,
drc and lvs fail only on pending rows that no longer apply and are removed.
Open are slack (setup -23.8 ps on 35 endpoints, output setup -26.0 ps,
hold -2.8 ps on 3 endpoints), electrical (8 pins over the slew limit),
clocks (clock slew at TT 64.2 ps against 60 ps on 7 pins), levels (the
tile's own run is open) and record (the run was made without `--record`).
The flat checks fail: clock skew between the levels and between the tiles
(up to 140 ps against 30 ps), tile budgets and flat timing. The ECO stage
(`36e2bcf`) now runs one repair round on the routed top, with the slew
drivers upsized first; its first run was stopped in its detailed route,
with no database written (runs/top_eighth_pass.rst, section 7).

The ninth pass (runs/top_ninth_pass.rst) balances the tiles' registers and
their reset stages with the top's registers at SS and FF, in the repair
stage, and ends its global route stage at WNS -8.5 ps, TNS -0.05 ns and
hold +10.0 ps. Its detailed routing converged more slowly than the eighth
pass's, on the same placement (203 violations after iteration 20, against
32), on one thread for most of each late iteration, and was stopped after
4 h 07 min with no database written. The stage now writes the router's
markers every fourth iteration, to find where such violations lie.

The ECO stage's second run, on the eighth pass's routed database,
estimated setup -17.7 ps but gave -110.3 ps on the finish stage's
extraction. The repair's threshold swaps had sent 253 nets with unchanged
pins back to the router, some of which came back twice as long, because
the router's incremental mode, which the repair needs, destroys the wires
of every net of a resized cell. The repair now runs in a session of its
own and the stage applies its edits to the routed database, so that only
the nets whose pins changed are routed again (189 instead of 463 in the
first round). The stage's fourth run, with two rounds (`eff2d19`), ends at
WNS -16.3 ps, TNS -81.5 ps and hold +5.1 ps on the finish stage's
extraction, with no pin over the slew limit (runs/top_eighth_pass.rst,
section 8). Its whole `signoff run` (`-j 12 --record`) gives SIGNOFF FAIL
with 25 checks passing, failing only on the electrical and record rows of
`signoff/pending`, which no longer apply and are removed. Open are slack
(setup -12.4 ps on 8 endpoints, all from `s_deq_req_queue` into the head
and tail stores, and hold -1.7 ps on one scan input), clocks (clock slew
at TT 61.2 ps against 60 ps on 5 pins of one ring clock leaf) and levels,
since the tile's own run on the same tile GDS is open on its mutants alone
(runs/top_eighth_pass.rst, section 9).

The stage's fifth run (`78b910f`, `4a81214`) reads the extraction before
the constraints, so that the port budgets take the same reference register
as sign-off, lets the repair swap to SLVT, and splits a clock leaf whose
registers stand in two distant groups. Its GDS ends at WNS +10.1 ps on the
clock's paths and hold +5.0 ps on the finish stage's extraction, with 157
SLVT cells (0.27%). Its whole `signoff run` (`-j 12 --record`) gives
SIGNOFF FAIL with 25 checks passing, and setup (+9.3 ps), hold (+5.2 ps)
and clock slew now pass. The IR check is the first with the tiles' power (54.9 mW each, from the tile's own run), placed
at one node near each tile's centre, and reads VDD 3.33% and VSS 3.21%
against the top's 2%; the earlier figures left the tiles' power out. The
levels check stays open while the tile's run is open on its mutants
(runs/top_eighth_pass.rst, sections 10 to 12). The flat timing miss
(-54.6 ps) comes from the tile views' scalar input constraints, taken with
an ideal edge, against the top's slow edges into the tiles (1,144 pins over
60 ps at SS), and from the clock skew that the ninth pass balances.

A new whole run of the tile (`signoff run signoff/vqm_tile.toml -j 3
--record` at `74517e8`, on its GDS and the current RTL) gives SIGNOFF OPEN
with 26 checks passing and only the mutants open, as before. The tile
budgets' ring items cannot be met by any layout, since both levels give
the ring's feed-through pins the whole 5 ns outside; the tile's budget is
to take the top's share at the next rebuild (runs/top_ninth_pass.rst,
section 8).

Every miss stands in `signoff/pending` with its figure. Figures that rest on
the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 3.99 beats/cycle | 4.00 | `signoff run signoff/vqm_tile.toml` (bench) |
| Read latency, worst case | at most 10 cycles | 21, a request behind a loop of its queue that the other port started (13 behind its own port's loop); 9 for every request whose queue had no loop running, the only requests within 10 (miss, in `signoff/pending`) | bench's latency run, `signoff run signoff/vqm_top.toml --only design,bench,goals` at `c9f4ca3` |
| Next-pointer round trip, banks 0 to 3 | 8 cycles, equal | 8, 8, 8, 8 | same |
| Coverage, lines and branches | at least 90% | tile 100% and 100%, top 98.9% and 97.8% | `signoff run ... --only lock,design,bench,coverage,mutants` |
| Mutants caught, tile | 85% (all), 70% (control) | 83.3% (25 of 30), control 85% (sixth pass) | same, survivors argued in `signoff/pending` |
| Mutants caught, top | 85% (all), 70% (control) | 86.7% (26 of 30), control 85% | same, RTL after the port and engine round (`b3007c9`) |
| Tile setup at SS, extracted (estimate) | 1.0 GHz, slack at least 0 | +3.2 ps | `signoff run signoff/vqm_tile.toml`, sixth pass |
| Tile hold at SS and FF, extracted (estimate) | slack at least 0 | +8.6 ps | same |
| Tile slew, capacitance, DRC, LVS | as specified | pass | same |
| Tile static IR drop | 1% (its share of 3%) | VDD 0.41%, VSS 0.39% | same |
| Tile utilization | 54% at freeze | 53.94% placed, 54.60% routed (fourth pass); top region 53.00% routed (eighth pass) | `make check-utilization` |
| SLVT share | at most 25% | tile 0% (fourth pass), top 0.27% (157 of 57,175 cells, eighth pass after the ECO stage's fifth run) | `make check-slvt` |
| Strip | 8:1, channels at most 10 um | 1,056.3 x 132.0 um, channels 4 to 6 um | `make floorplan-top` |
| Top logic cells | at most 48,000 | 47,672 with buffers (synthesis of the seventh pass's RTL) | `make synth-top` |
| Top setup at SS after repair (estimate) | slack at least 0 | eleventh pass WNS -10.3 ps, TNS -0.04 ns, hold +7.0 ps (without the SRAM keep-outs -11.5 ps); tenth pass WNS -14.1 ps, TNS -0.06 ns, hold +10.0 ps; ninth pass WNS -17.0 ps, TNS -0.06 ns, hold +7.2 ps (eighth -11.7 ps, -0.04 ns), estimated wires | `make repair-top`, runs/top_ninth_pass.rst, runs/top_tenth_pass.rst, runs/top_eleventh_pass.rst |
| Top global routing | no overflow | eleventh pass with the SRAM keep-outs 0 at the stage's end, WNS -47.6 ps (TNS -0.47 ns), hold +10.0 ps, four tile inputs over 80 ps (without them -60.1 ps, 13 pins over their limits after a fallback route); tenth pass 1,740 after 100 extra iterations. Eighth pass: WNS -24.0 ps (TNS -0.15 ns), hold +10.0 ps at the stage's end; ninth pass -8.5 ps (TNS -0.05 ns), +10.0 ps | `make global-route-top`, runs/top_eighth_pass.rst, runs/top_ninth_pass.rst, runs/top_tenth_pass.rst, runs/top_eleventh_pass.rst |
| Top detailed routing | no violation | eleventh pass with the SRAM keep-outs 3 after iteration 36 (1 h 20 min), 0 after the route_fix stage's second attempt (58 min); without them stopped at 1,868 after iteration 6, 1 h 08 min; eighth pass 0 after 33 iterations (3 h 30 min); sixth pass 0 after 20 (4 h 49 min); ninth pass stopped at 203 after 21 (4 h 07 min) | `make route-top THREADS=14`, runs/top_eighth_pass.rst, runs/top_ninth_pass.rst, runs/top_eleventh_pass.rst |
| Top setup and hold at SS and FF, extracted (estimate) | slack at least 0 | eighth pass after the ECO stage's fifth run: setup +9.3 ps, hold +5.2 ps, output setup pass, no pin over the slew limit, clock slew at TT pass; fourth run -12.4 ps (8 endpoints), hold -1.7 ps, 61.2 ps on 5 pins | `signoff run signoff/vqm_top.toml`, runs/top_eighth_pass.rst, sections 9 and 12 |
| Top IR, DRC, LVS, gate-level simulation | as specified | eighth pass after the ECO stage's fifth run: DRC (297 of 1,484 windows), LVS and gate-level simulation pass; static IR with the tiles' power VDD 3.33%, VSS 3.21% against 2% (fourth run, without it, 1.77% and 1.66%); both levels VDD 3.734% and VSS 3.597% of 3% (`make check-ir-rails`) | same |
| Flat timing, tile budgets, clock skew | met | eighth pass after the ECO stage's fifth run, routed: fail 3, 57 and 21 items (flat setup -54.6 ps, hold -7.2 ps; runs/top_eighth_pass.rst, section 12) | `make check-flat-timing check-tile-budgets check-clock-skew` |
| Tile budgets of facing pins | one period less the setup uncertainty, plus 30 ps of wire | met by every pair with `ret_in_` at 400 ps and `ring_in_` and `ring_out_` at 6.5 ns; with 150 ps and 5 ns the return lane leaves 750 of 1,000 ps and the ring ends 9,970 of 10,000 ps | `make check-budget-pairs` (synthesized netlists, func and shift; in shift the lanes take 5 ns a side and the scan ports 6.5 ns, and with the scan ports at 5 ns the scan pairs leave 9,970 of 10,000 ps) |
| Scan shift, every chain | each chain's length and polarity | tile 8 of 8 (fourth routed tile), top 56 of 56 (eighth pass after the ECO stage's fifth run) | `make check-scan-shift-tile check-scan-shift-top` |
| Control outputs after reset (four-state) | none unknown | tile 0 of 15 (fourth routed tile), top 0 of 18 (RTL and routed netlist, eighth pass after the ECO stage's fifth run) | `make check-four-state-tile check-four-state-top` |

Open items stand in `signoff/pending`, each with its figure, and the later
cases that the benches and models found are listed in
`doc/design_review.rst`.

Weaknesses of the flow and of the project's own checks, found by reading
them and not yet mended:

- The tile's detailed route stage and the ECO routine that the tile uses
  (flow/common/eco.tcl) take a missing router report as a clean route. The
  router writes an empty report when routing is clean (seen on the
  rebuilt tile), and the top's detailed route and ECO stages already stop
  when the report is missing.
- When a repair round's incremental route overflows, the top's global
  route stage routes all nets again after that round's repair, so the
  stage can end on wires that no repair has seen (13 pins over their slew
  limit in the eleventh pass's first placement, runs/top_eleventh_pass.rst,
  section 4).
- The tile views' 80 ps input limit is held by repair on estimated wires;
  the eleventh pass's global route stage ends with four tile inputs over
  it (up to 142.1 ps), which the top's view then times as if they met it.
- The router can keep a marker from an earlier call in the same session
  (runs/top_eleventh_pass.rst, section 7). The top's route_fix stage now
  routes each attempt in a session of its own, but the top's ECO stage
  routes both its rounds, and the ECO routine retries pins without
  access, within one session, so a stale marker there would stop the
  stage on a clean route.
- The cells under the M5 supply straps' via stacks in the dense region
  west of the head SRAM leave the router M3 markers that it cannot clear.
  The route_fix stage moves those cells after routing; the floorplan and
  power grid do not yet keep cells with pins from under those stacks.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Units, memories, slot schedule, queue manager, overflow engine, latency, clocks, floorplan, budgets, scan |
| `doc/interface.rst` | Ports, transfers, ordering outcomes, resets and ring registers |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | Notes for the chip integrator |
| `model/murphi/README.rst` | The protocol models, their sizes and results |
| `runs/` | Table of runs (`runs.csv`), a record of each run that decided something, and the sign-off runs' figures (`signoff.csv`, written by `signoff run --record`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for every SRAM and synchronizer |
| `model/` | Reference model used by the bench, macro simulation models, Murphi models |
| `tb/` | Self-checking top-level testbench (twelve runs, and six further runs in the sign-off configurations) |
| `tests/` | Unit benches of the tile, the top and the overflow engine, and test inputs. The top's unit bench, which no build or CI step runs, has not built since `8a83ab3`: it probes a tail store signal that the first timing round removed, its engine stand-in lacks the refill hold's port, and it holds the head buffer to four entries |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `designs/` | Design description of each level for sign-off |

## Building

    make gds-tile THREADS=8       # tile: synthesis to GDS
    make tile-views               # tile's abstract and timing models for the top
    make gds-top THREADS=8        # top: synthesis to GDS, with the tile's views
    make signoff THREADS=8        # both levels to GDS, sign-off runs and own checks
    make handoff                  # hand-off views and flat timing reports in build/handoff
    make picture-tile picture-top # layout pictures in runs/
    make model                    # Murphi protocol models (outside CI)

`make handoff` gives each level's GDS, netlist, SPEF, abstract LEF, SDC
of both modes and Liberty at SS, TT and FF, and the flat timing, tile
budget and clock skew reports with each session's paths. The top's Liberty
is written from its final database and extracted SPEF, one corner to a
session. The flat reports go with the views whatever their verdict, and the
target fails if any file is missing or empty (the integration notes,
section 8). It has not yet been run whole, since no routed top database
has been built with it.

Runs repeat exactly at a fixed thread count. The build folder is `build/`.
A stage is redone when the content of its committed inputs changes, not
their dates.

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, rumur for
`make model`, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    bash .ci/run
