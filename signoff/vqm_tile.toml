# ============================================================================
# vqm_tile.toml : sign-off configuration of the bank tile
# ============================================================================

include = "signoff/vqm_tile.limits.toml"
design  = "designs/vqm_tile.json"

[files]
synth = "build/synth/vqm_tile/synth.v"
odb   = "build/vqm_tile/final.odb"
gds   = "build/vqm_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vqm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vqm_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# The top's memories, met only in the top bench that tests the tile
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# The port and engine cases beyond the design's twelve runs, as the top's
# sign-off configuration gives them.
[[extra_bench]]
top       = "vqm_tb"
files     = ["model/vqm_model.sv", "rtl/vqm_alignment.sv",
             "rtl/vqm_axi_master.sv", "rtl/vqm_crossbar.sv",
             "rtl/vqm_dequeue_port.sv", "rtl/vqm_desc_sram.sv",
             "rtl/vqm_descriptor_store.sv", "rtl/vqm_engine_buffer.sv",
             "rtl/vqm_enqueue_port.sv", "rtl/vqm_free_list.sv",
             "rtl/vqm_free_list_rf.sv", "rtl/vqm_overflow_engine.sv",
             "rtl/vqm_queue_manager.sv", "rtl/vqm_reset_sync.sv",
             "rtl/vqm_reset_tree.sv", "rtl/vqm_segment_rf.sv",
             "rtl/vqm_segment_table.sv", "rtl/vqm_top.sv",
             "tb/vqm_axi_slave.sv", "tb/vqm_deq_agent.sv",
             "tb/vqm_enq_agent.sv", "tb/vqm_ring_agent.sv", "tb/vqm_tb.sv"]
inc       = ["tb"]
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each is the delay outside the tile against the mean clock arrival at its
# registers, the worse of the inner and outer placement.
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["req_*", "lnk_req_*", "cand_cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = ["rsp_*", "lnk_rsp_*", "cand_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["fwd_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["fwd_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ret_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["ret_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.800]

# In shift each side of a lane takes half the 10 ns period.
[[timing.port]]
name      = ["req_*", "lnk_req_*", "cand_cmd_*", "fwd_in_*", "ret_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["rsp_*", "lnk_rsp_*", "cand_*", "fwd_out_*", "ret_out_*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Resets come from the top's reset pipelines, each registered in its clock.
[[timing.port]]
name      = ["rst", "ring_rst_main"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = ["ring_rst", "rst_ring"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["ring_synced"]
output_ns = [0.0, 0.600]

# Scan ports in func carry nothing at speed. In shift the top wires its scan
# ports straight to the tiles' chains, so the tile takes 6.5 ns outside and
# leaves 1.5 ns of the 10 ns period to that wire.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Ring register copies, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_copy.request_toggle*"]
reason = "toggle of the ring copy handshake, two stages in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_copy.held_done*", "u_ring.u_copy.held_value*"]
reason = "held word, taken in clk only on a change of the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_copy.acknowledge_toggle*"]
reason = "acknowledge toggle of the ring copy handshake, two stages in ring_clk"

# Tile status, clk to ring_clk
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
