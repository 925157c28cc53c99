include = "signoff/arq_slice.limits.toml"
design = "designs/arq_slice.json"
patience = 3

[files]
synth = "build/arq_slice/1_synth.v"
def = "build/arq_slice/17_eco.def"
gds = "build/arq_slice/arq_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/arq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arq_slice_shift.sdc"]

# Slice ports in func: every one is registered inside the slice and again in the spine, so the
# spine's register and its buffered wire of up to 2.3 mm take 5.0 ns of the 8.695 ns period.
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge between the ring node's two sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_tag", "u_ring_node.request_write", "u_ring_node.request_known", "u_ring_node.request_data", "u_ring_node.request_address"]
reason = "request fields are loaded before the request rises and held until the acknowledge is seen, and the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_status", "u_ring_node.stored_data"]
reason = "the response is held while the acknowledge is high, and the ring side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset from the top, asserted at once and released through the slice's own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset from the top, asserted at once and released through the slice's own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2"]
to = ["u_ring_node.u_core_reset_sync.stage1", "u_ring_node.u_core_reset_sync.stage2"]
reason = "the core reset clears a reset synchronizer on ring_clk at once, however short it is; its output passes through a two-flop synchronizer that only the ring reset clears, the one view of the core reset that the ring node's ring side reads, so it answers requests with status 1 until the core reset is released"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
