# ============================================================================
# vqm_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/vqm_top.limits.toml"
design   = "designs/vqm_top.json"
patience = 4

[files]
synth = "build/synth/vqm_top/synth.v"
odb   = "build/vqm_top/final.odb"
gds   = "build/vqm_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vqm_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bank tile, hardened at its own level. Its abstract and timing models
# are written from the tile's database, one corner a session.
[[macro]]
name = "vqm_tile"
lef  = "build/vqm_top/tile/vqm_tile.lef"
gds  = "build/vqm_tile/final.gds"
lib  = { slow = "build/vqm_top/tile/vqm_tile_SS.lib", typical = "build/vqm_top/tile/vqm_tile_TT.lib", fast = "build/vqm_top/tile/vqm_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# The tile's memories, inside the tile's RTL that the top bench runs
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# The port and engine cases beyond the design's twelve runs: the turn of two
# dequeue ports, commits within eight cycles, refill slot sequences under
# streaming and paused sources, refills of waiting requests when free blocks
# run short, the reset lead for streamed queues, and segment addresses after
# a ring reset alone.
[[extra_bench]]
top       = "vqm_tb"
files     = ["model/vqm_model.sv", "tb/vqm_axi_slave.sv", "tb/vqm_enq_agent.sv",
             "tb/vqm_deq_agent.sv", "tb/vqm_ring_agent.sv", "tb/vqm_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=turn", "+test=commit", "+test=refill_slots",
             "+test=engine +case=deadlock", "+test=engine +case=lead +axi_latency=200",
             "+test=engine +case=ring_reset"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the top's scan_out bits low"

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports carry nothing in functional mode, and shift at 100 MHz
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name      = ["n_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["s_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through the reset
# synchronizers of the reset tree, each into both domains.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through two-stage synchronizers in clk and in ring_clk"

[[crossing]]
scheme = "static"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while it shifts"

# Ring register copies, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_copy.request_toggle*"]
reason = "toggle of the ring copy handshake, two stages in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_copy.held_done*", "u_ring.u_copy.held_index*", "u_ring.u_copy.held_value*"]
reason = "held word, taken in clk only on a change of the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_copy.acknowledge_toggle*"]
reason = "acknowledge toggle of the ring copy handshake, two stages in ring_clk"

# Top status, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_status.request_toggle*"]
reason = "toggle of the status handshake, two stages in ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_status.held_value*"]
reason = "held status word, taken in ring_clk only on a change of the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_status.acknowledge_toggle*"]
reason = "acknowledge toggle of the status handshake, two stages in clk"

# Scan chain inputs into the tiles, in func mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "in func mode scan_en holds 0, so the tiles' scan flops take their functional inputs and the chain inputs carry nothing; the shift mode times them against clk and ring_clk"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs of the AXI4 master port
# ----------------------------------------------------------------------------
# Interface, section 1.4 (AXI4 master) fixes these fields.
[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_arid"]
reason = "one AXI4 ID, always 0"

[[allow]]
what   = "constant_output"
names  = ["axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "every beat is a full 16-byte INCR beat: size always 4, burst always 1, all strobes set"

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "the overflow engine's DRAM addresses are whole 128-byte blocks and their count words, so address bits 6 to 0 are 0"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst is at most eight beats (len 7 for a block, 0 for a count beat), so len bits 7 to 3 are 0"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "axi_rid"]
reason = "one AXI4 ID: the responses' IDs are not used"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "only an error (2 or 3) changes what the engine does, which bit 1 tells; bit 0 would only tell EXOKAY from OKAY, or SLVERR from DECERR"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the engine counts each burst's beats from the length it asked for"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points on the M9 straps under the bump pads: two rows at a quarter and
# three quarters of the strip's height, 40 columns along it, VDD and VSS
# alternating. flow/top/bumps.tcl writes this list from the grid.
[power]
mode = "func"
sources.VDD = [
    ["M9", 6.270, 27.010],
    ["M9", 6.270, 33.010],
    ["M9", 6.270, 39.010],
    ["M9", 14.270, 27.010],
    ["M9", 14.270, 33.010],
    ["M9", 14.270, 39.010],
    ["M9", 62.270, 27.010],
    ["M9", 62.270, 33.010],
    ["M9", 62.270, 39.010],
    ["M9", 70.270, 27.010],
    ["M9", 70.270, 33.010],
    ["M9", 70.270, 39.010],
    ["M9", 118.270, 27.010],
    ["M9", 118.270, 33.010],
    ["M9", 118.270, 39.010],
    ["M9", 126.270, 27.010],
    ["M9", 126.270, 33.010],
    ["M9", 126.270, 39.010],
    ["M9", 166.270, 27.010],
    ["M9", 166.270, 33.010],
    ["M9", 166.270, 39.010],
    ["M9", 174.270, 27.010],
    ["M9", 174.270, 33.010],
    ["M9", 174.270, 39.010],
    ["M9", 222.270, 27.010],
    ["M9", 222.270, 33.010],
    ["M9", 222.270, 39.010],
    ["M9", 230.270, 27.010],
    ["M9", 230.270, 33.010],
    ["M9", 230.270, 39.010],
    ["M9", 270.270, 27.010],
    ["M9", 270.270, 33.010],
    ["M9", 270.270, 39.010],
    ["M9", 278.270, 27.010],
    ["M9", 278.270, 33.010],
    ["M9", 278.270, 39.010],
    ["M9", 326.270, 27.010],
    ["M9", 326.270, 33.010],
    ["M9", 326.270, 39.010],
    ["M9", 334.270, 27.010],
    ["M9", 334.270, 33.010],
    ["M9", 334.270, 39.010],
    ["M9", 382.270, 27.010],
    ["M9", 382.270, 33.010],
    ["M9", 382.270, 39.010],
    ["M9", 390.270, 27.010],
    ["M9", 390.270, 33.010],
    ["M9", 390.270, 39.010],
    ["M9", 430.270, 27.010],
    ["M9", 430.270, 33.010],
    ["M9", 430.270, 39.010],
    ["M9", 438.270, 27.010],
    ["M9", 438.270, 33.010],
    ["M9", 438.270, 39.010],
    ["M9", 486.270, 27.010],
    ["M9", 486.270, 33.010],
    ["M9", 486.270, 39.010],
    ["M9", 494.270, 27.010],
    ["M9", 494.270, 33.010],
    ["M9", 494.270, 39.010],
    ["M9", 534.270, 27.010],
    ["M9", 534.270, 33.010],
    ["M9", 534.270, 39.010],
    ["M9", 542.270, 27.010],
    ["M9", 542.270, 33.010],
    ["M9", 542.270, 39.010],
    ["M9", 590.270, 27.010],
    ["M9", 590.270, 33.010],
    ["M9", 590.270, 39.010],
    ["M9", 598.270, 27.010],
    ["M9", 598.270, 33.010],
    ["M9", 598.270, 39.010],
    ["M9", 646.270, 27.010],
    ["M9", 646.270, 33.010],
    ["M9", 646.270, 39.010],
    ["M9", 654.270, 27.010],
    ["M9", 654.270, 33.010],
    ["M9", 654.270, 39.010],
    ["M9", 694.270, 27.010],
    ["M9", 694.270, 33.010],
    ["M9", 694.270, 39.010],
    ["M9", 702.270, 27.010],
    ["M9", 702.270, 33.010],
    ["M9", 702.270, 39.010],
    ["M9", 750.270, 27.010],
    ["M9", 750.270, 33.010],
    ["M9", 750.270, 39.010],
    ["M9", 758.270, 27.010],
    ["M9", 758.270, 33.010],
    ["M9", 758.270, 39.010],
    ["M9", 798.270, 27.010],
    ["M9", 798.270, 33.010],
    ["M9", 798.270, 39.010],
    ["M9", 806.270, 27.010],
    ["M9", 806.270, 33.010],
    ["M9", 806.270, 39.010],
    ["M9", 854.270, 27.010],
    ["M9", 854.270, 33.010],
    ["M9", 854.270, 39.010],
    ["M9", 862.270, 27.010],
    ["M9", 862.270, 33.010],
    ["M9", 862.270, 39.010],
    ["M9", 910.270, 27.010],
    ["M9", 910.270, 33.010],
    ["M9", 910.270, 39.010],
    ["M9", 918.270, 27.010],
    ["M9", 918.270, 33.010],
    ["M9", 918.270, 39.010],
    ["M9", 958.270, 27.010],
    ["M9", 958.270, 33.010],
    ["M9", 958.270, 39.010],
    ["M9", 966.270, 27.010],
    ["M9", 966.270, 33.010],
    ["M9", 966.270, 39.010],
    ["M9", 1014.270, 27.010],
    ["M9", 1014.270, 33.010],
    ["M9", 1014.270, 39.010],
    ["M9", 1022.270, 27.010],
    ["M9", 1022.270, 33.010],
    ["M9", 1022.270, 39.010],
    ["M9", 38.270, 93.030],
    ["M9", 38.270, 99.030],
    ["M9", 38.270, 105.030],
    ["M9", 46.270, 93.030],
    ["M9", 46.270, 99.030],
    ["M9", 46.270, 105.030],
    ["M9", 86.270, 93.030],
    ["M9", 86.270, 99.030],
    ["M9", 86.270, 105.030],
    ["M9", 94.270, 93.030],
    ["M9", 94.270, 99.030],
    ["M9", 94.270, 105.030],
    ["M9", 142.270, 93.030],
    ["M9", 142.270, 99.030],
    ["M9", 142.270, 105.030],
    ["M9", 150.270, 93.030],
    ["M9", 150.270, 99.030],
    ["M9", 150.270, 105.030],
    ["M9", 190.270, 93.030],
    ["M9", 190.270, 99.030],
    ["M9", 190.270, 105.030],
    ["M9", 198.270, 93.030],
    ["M9", 198.270, 99.030],
    ["M9", 198.270, 105.030],
    ["M9", 246.270, 93.030],
    ["M9", 246.270, 99.030],
    ["M9", 246.270, 105.030],
    ["M9", 254.270, 93.030],
    ["M9", 254.270, 99.030],
    ["M9", 254.270, 105.030],
    ["M9", 302.270, 93.030],
    ["M9", 302.270, 99.030],
    ["M9", 302.270, 105.030],
    ["M9", 310.270, 93.030],
    ["M9", 310.270, 99.030],
    ["M9", 310.270, 105.030],
    ["M9", 350.270, 93.030],
    ["M9", 350.270, 99.030],
    ["M9", 350.270, 105.030],
    ["M9", 358.270, 93.030],
    ["M9", 358.270, 99.030],
    ["M9", 358.270, 105.030],
    ["M9", 406.270, 93.030],
    ["M9", 406.270, 99.030],
    ["M9", 406.270, 105.030],
    ["M9", 414.270, 93.030],
    ["M9", 414.270, 99.030],
    ["M9", 414.270, 105.030],
    ["M9", 454.270, 93.030],
    ["M9", 454.270, 99.030],
    ["M9", 454.270, 105.030],
    ["M9", 462.270, 93.030],
    ["M9", 462.270, 99.030],
    ["M9", 462.270, 105.030],
    ["M9", 510.270, 93.030],
    ["M9", 510.270, 99.030],
    ["M9", 510.270, 105.030],
    ["M9", 518.270, 93.030],
    ["M9", 518.270, 99.030],
    ["M9", 518.270, 105.030],
    ["M9", 566.270, 93.030],
    ["M9", 566.270, 99.030],
    ["M9", 566.270, 105.030],
    ["M9", 574.270, 93.030],
    ["M9", 574.270, 99.030],
    ["M9", 574.270, 105.030],
    ["M9", 614.270, 93.030],
    ["M9", 614.270, 99.030],
    ["M9", 614.270, 105.030],
    ["M9", 622.270, 93.030],
    ["M9", 622.270, 99.030],
    ["M9", 622.270, 105.030],
    ["M9", 670.270, 93.030],
    ["M9", 670.270, 99.030],
    ["M9", 670.270, 105.030],
    ["M9", 678.270, 93.030],
    ["M9", 678.270, 99.030],
    ["M9", 678.270, 105.030],
    ["M9", 718.270, 93.030],
    ["M9", 718.270, 99.030],
    ["M9", 718.270, 105.030],
    ["M9", 726.270, 93.030],
    ["M9", 726.270, 99.030],
    ["M9", 726.270, 105.030],
    ["M9", 774.270, 93.030],
    ["M9", 774.270, 99.030],
    ["M9", 774.270, 105.030],
    ["M9", 782.270, 93.030],
    ["M9", 782.270, 99.030],
    ["M9", 782.270, 105.030],
    ["M9", 830.270, 93.030],
    ["M9", 830.270, 99.030],
    ["M9", 830.270, 105.030],
    ["M9", 838.270, 93.030],
    ["M9", 838.270, 99.030],
    ["M9", 838.270, 105.030],
    ["M9", 878.270, 93.030],
    ["M9", 878.270, 99.030],
    ["M9", 878.270, 105.030],
    ["M9", 886.270, 93.030],
    ["M9", 886.270, 99.030],
    ["M9", 886.270, 105.030],
    ["M9", 934.270, 93.030],
    ["M9", 934.270, 99.030],
    ["M9", 934.270, 105.030],
    ["M9", 942.270, 93.030],
    ["M9", 942.270, 99.030],
    ["M9", 942.270, 105.030],
    ["M9", 990.270, 93.030],
    ["M9", 990.270, 99.030],
    ["M9", 990.270, 105.030],
    ["M9", 998.270, 93.030],
    ["M9", 998.270, 99.030],
    ["M9", 998.270, 105.030],
    ["M9", 1038.270, 93.030],
    ["M9", 1038.270, 99.030],
    ["M9", 1038.270, 105.030],
    ["M9", 1046.270, 93.030],
    ["M9", 1046.270, 99.030],
    ["M9", 1046.270, 105.030],
]
sources.VSS = [
    ["M9", 34.270, 27.010],
    ["M9", 34.270, 33.010],
    ["M9", 34.270, 39.010],
    ["M9", 42.270, 27.010],
    ["M9", 42.270, 33.010],
    ["M9", 42.270, 39.010],
    ["M9", 90.270, 27.010],
    ["M9", 90.270, 33.010],
    ["M9", 90.270, 39.010],
    ["M9", 98.270, 27.010],
    ["M9", 98.270, 33.010],
    ["M9", 98.270, 39.010],
    ["M9", 138.270, 27.010],
    ["M9", 138.270, 33.010],
    ["M9", 138.270, 39.010],
    ["M9", 146.270, 27.010],
    ["M9", 146.270, 33.010],
    ["M9", 146.270, 39.010],
    ["M9", 194.270, 27.010],
    ["M9", 194.270, 33.010],
    ["M9", 194.270, 39.010],
    ["M9", 202.270, 27.010],
    ["M9", 202.270, 33.010],
    ["M9", 202.270, 39.010],
    ["M9", 250.270, 27.010],
    ["M9", 250.270, 33.010],
    ["M9", 250.270, 39.010],
    ["M9", 258.270, 27.010],
    ["M9", 258.270, 33.010],
    ["M9", 258.270, 39.010],
    ["M9", 298.270, 27.010],
    ["M9", 298.270, 33.010],
    ["M9", 298.270, 39.010],
    ["M9", 306.270, 27.010],
    ["M9", 306.270, 33.010],
    ["M9", 306.270, 39.010],
    ["M9", 354.270, 27.010],
    ["M9", 354.270, 33.010],
    ["M9", 354.270, 39.010],
    ["M9", 362.270, 27.010],
    ["M9", 362.270, 33.010],
    ["M9", 362.270, 39.010],
    ["M9", 402.270, 27.010],
    ["M9", 402.270, 33.010],
    ["M9", 402.270, 39.010],
    ["M9", 410.270, 27.010],
    ["M9", 410.270, 33.010],
    ["M9", 410.270, 39.010],
    ["M9", 458.270, 27.010],
    ["M9", 458.270, 33.010],
    ["M9", 458.270, 39.010],
    ["M9", 466.270, 27.010],
    ["M9", 466.270, 33.010],
    ["M9", 466.270, 39.010],
    ["M9", 514.270, 27.010],
    ["M9", 514.270, 33.010],
    ["M9", 514.270, 39.010],
    ["M9", 522.270, 27.010],
    ["M9", 522.270, 33.010],
    ["M9", 522.270, 39.010],
    ["M9", 562.270, 27.010],
    ["M9", 562.270, 33.010],
    ["M9", 562.270, 39.010],
    ["M9", 570.270, 27.010],
    ["M9", 570.270, 33.010],
    ["M9", 570.270, 39.010],
    ["M9", 618.270, 27.010],
    ["M9", 618.270, 33.010],
    ["M9", 618.270, 39.010],
    ["M9", 626.270, 27.010],
    ["M9", 626.270, 33.010],
    ["M9", 626.270, 39.010],
    ["M9", 666.270, 27.010],
    ["M9", 666.270, 33.010],
    ["M9", 666.270, 39.010],
    ["M9", 674.270, 27.010],
    ["M9", 674.270, 33.010],
    ["M9", 674.270, 39.010],
    ["M9", 722.270, 27.010],
    ["M9", 722.270, 33.010],
    ["M9", 722.270, 39.010],
    ["M9", 730.270, 27.010],
    ["M9", 730.270, 33.010],
    ["M9", 730.270, 39.010],
    ["M9", 778.270, 27.010],
    ["M9", 778.270, 33.010],
    ["M9", 778.270, 39.010],
    ["M9", 786.270, 27.010],
    ["M9", 786.270, 33.010],
    ["M9", 786.270, 39.010],
    ["M9", 826.270, 27.010],
    ["M9", 826.270, 33.010],
    ["M9", 826.270, 39.010],
    ["M9", 834.270, 27.010],
    ["M9", 834.270, 33.010],
    ["M9", 834.270, 39.010],
    ["M9", 882.270, 27.010],
    ["M9", 882.270, 33.010],
    ["M9", 882.270, 39.010],
    ["M9", 890.270, 27.010],
    ["M9", 890.270, 33.010],
    ["M9", 890.270, 39.010],
    ["M9", 930.270, 27.010],
    ["M9", 930.270, 33.010],
    ["M9", 930.270, 39.010],
    ["M9", 938.270, 27.010],
    ["M9", 938.270, 33.010],
    ["M9", 938.270, 39.010],
    ["M9", 986.270, 27.010],
    ["M9", 986.270, 33.010],
    ["M9", 986.270, 39.010],
    ["M9", 994.270, 27.010],
    ["M9", 994.270, 33.010],
    ["M9", 994.270, 39.010],
    ["M9", 1042.270, 27.010],
    ["M9", 1042.270, 33.010],
    ["M9", 1042.270, 39.010],
    ["M9", 1050.270, 27.010],
    ["M9", 1050.270, 33.010],
    ["M9", 1050.270, 39.010],
    ["M9", 10.270, 93.030],
    ["M9", 10.270, 99.030],
    ["M9", 10.270, 105.030],
    ["M9", 18.270, 93.030],
    ["M9", 18.270, 99.030],
    ["M9", 18.270, 105.030],
    ["M9", 58.270, 93.030],
    ["M9", 58.270, 99.030],
    ["M9", 58.270, 105.030],
    ["M9", 66.270, 93.030],
    ["M9", 66.270, 99.030],
    ["M9", 66.270, 105.030],
    ["M9", 114.270, 93.030],
    ["M9", 114.270, 99.030],
    ["M9", 114.270, 105.030],
    ["M9", 122.270, 93.030],
    ["M9", 122.270, 99.030],
    ["M9", 122.270, 105.030],
    ["M9", 170.270, 93.030],
    ["M9", 170.270, 99.030],
    ["M9", 170.270, 105.030],
    ["M9", 178.270, 93.030],
    ["M9", 178.270, 99.030],
    ["M9", 178.270, 105.030],
    ["M9", 218.270, 93.030],
    ["M9", 218.270, 99.030],
    ["M9", 218.270, 105.030],
    ["M9", 226.270, 93.030],
    ["M9", 226.270, 99.030],
    ["M9", 226.270, 105.030],
    ["M9", 274.270, 93.030],
    ["M9", 274.270, 99.030],
    ["M9", 274.270, 105.030],
    ["M9", 282.270, 93.030],
    ["M9", 282.270, 99.030],
    ["M9", 282.270, 105.030],
    ["M9", 322.270, 93.030],
    ["M9", 322.270, 99.030],
    ["M9", 322.270, 105.030],
    ["M9", 330.270, 93.030],
    ["M9", 330.270, 99.030],
    ["M9", 330.270, 105.030],
    ["M9", 378.270, 93.030],
    ["M9", 378.270, 99.030],
    ["M9", 378.270, 105.030],
    ["M9", 386.270, 93.030],
    ["M9", 386.270, 99.030],
    ["M9", 386.270, 105.030],
    ["M9", 434.270, 93.030],
    ["M9", 434.270, 99.030],
    ["M9", 434.270, 105.030],
    ["M9", 442.270, 93.030],
    ["M9", 442.270, 99.030],
    ["M9", 442.270, 105.030],
    ["M9", 482.270, 93.030],
    ["M9", 482.270, 99.030],
    ["M9", 482.270, 105.030],
    ["M9", 490.270, 93.030],
    ["M9", 490.270, 99.030],
    ["M9", 490.270, 105.030],
    ["M9", 538.270, 93.030],
    ["M9", 538.270, 99.030],
    ["M9", 538.270, 105.030],
    ["M9", 546.270, 93.030],
    ["M9", 546.270, 99.030],
    ["M9", 546.270, 105.030],
    ["M9", 586.270, 93.030],
    ["M9", 586.270, 99.030],
    ["M9", 586.270, 105.030],
    ["M9", 594.270, 93.030],
    ["M9", 594.270, 99.030],
    ["M9", 594.270, 105.030],
    ["M9", 642.270, 93.030],
    ["M9", 642.270, 99.030],
    ["M9", 642.270, 105.030],
    ["M9", 650.270, 93.030],
    ["M9", 650.270, 99.030],
    ["M9", 650.270, 105.030],
    ["M9", 698.270, 93.030],
    ["M9", 698.270, 99.030],
    ["M9", 698.270, 105.030],
    ["M9", 706.270, 93.030],
    ["M9", 706.270, 99.030],
    ["M9", 706.270, 105.030],
    ["M9", 746.270, 93.030],
    ["M9", 746.270, 99.030],
    ["M9", 746.270, 105.030],
    ["M9", 754.270, 93.030],
    ["M9", 754.270, 99.030],
    ["M9", 754.270, 105.030],
    ["M9", 802.270, 93.030],
    ["M9", 802.270, 99.030],
    ["M9", 802.270, 105.030],
    ["M9", 810.270, 93.030],
    ["M9", 810.270, 99.030],
    ["M9", 810.270, 105.030],
    ["M9", 850.270, 93.030],
    ["M9", 850.270, 99.030],
    ["M9", 850.270, 105.030],
    ["M9", 858.270, 93.030],
    ["M9", 858.270, 99.030],
    ["M9", 858.270, 105.030],
    ["M9", 906.270, 93.030],
    ["M9", 906.270, 99.030],
    ["M9", 906.270, 105.030],
    ["M9", 914.270, 93.030],
    ["M9", 914.270, 99.030],
    ["M9", 914.270, 105.030],
    ["M9", 962.270, 93.030],
    ["M9", 962.270, 99.030],
    ["M9", 962.270, 105.030],
    ["M9", 970.270, 93.030],
    ["M9", 970.270, 99.030],
    ["M9", 970.270, 105.030],
    ["M9", 1010.270, 93.030],
    ["M9", 1010.270, 99.030],
    ["M9", 1010.270, 105.030],
    ["M9", 1018.270, 93.030],
    ["M9", 1018.270, 99.030],
    ["M9", 1018.270, 105.030],
]
