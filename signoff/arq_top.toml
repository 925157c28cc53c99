include = "signoff/arq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/arq_top/1_synth.v"
def = "build/arq_top/14_fill.def"
gds = "build/arq_top/arq_top.gds"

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
