# Sign-off's density rules on the layouts as they are handed off, which hold no metal fill: the
# same configuration as signoff/arq_slice.toml with the kit's density rules added. Run only as
# 'make density' (its drc check), for the chip's fill; the layouts fail the minimum densities.
include = "signoff/arq_slice.toml"
name = "arq_slice"

[decks]
density = true
