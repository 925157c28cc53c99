include = "signoff/arq_slice.limits.toml"
design = "designs/arq_slice.json"
patience = 3

[files]
synth = "build/arq_slice/1_synth.v"
def = "build/arq_slice/14_fill.def"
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
