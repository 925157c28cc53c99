include = "signoff/arq_top.limits.toml"
design = "design.json"
patience = 4

# Block power on the workload at the typical corner, the slices included
[[goal]]
figure = "power_mw"
max = 60.0

[files]
synth = "build/arq_top/1_synth.v"
def = "build/arq_top/17_eco.def"
gds = "build/arq_top/arq_top.gds"

# The top's DRC runs the kit's main rules, as at a release of a design this size; the extra rules
# run on one core and would take over an hour on the whole die.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/arq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arq_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "arq_slice"
lef = "build/arq_slice/arq_slice.lef"
gds = "build/arq_slice/arq_slice.gds"
lib = { slow = "build/arq_slice/arq_slice_slow.lib", typical = "build/arq_slice/arq_slice_typ.lib", fast = "build/arq_slice/arq_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge between node 0's two sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_tag", "u_ring_node.request_write", "u_ring_node.request_known", "u_ring_node.request_address"]
reason = "request fields are loaded before the request rises and held until the acknowledge is seen, and the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_status", "u_ring_node.stored_data"]
reason = "the response is held while the acknowledge is high, and the ring side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring reset pin, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2"]
to = ["u_ring_node.u_core_reset_sync.stage1", "u_ring_node.u_core_reset_sync.stage2"]
reason = "the core reset clears a reset synchronizer on ring_clk at once, however short it is; its output passes through a two-flop synchronizer that only the ring reset clears, the one view of the core reset that node 0's ring side reads, so it answers requests with status 1 until the core reset is released"

# SCAN
# Stitching drives the slices' scan inputs from lockup latches at the top. They are held at 0 like
# scan_en, since with scan_en low every slice ignores them.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the slices and their lockup latches"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain leaves the top's segment or passes from one slice to the next"
