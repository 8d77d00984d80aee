# Aracari-LZC extra DRC rules and ideal-pin IR
include = "signoff/aracari_lzc.limits.toml"
design = "design.json"
patience = 3

# The GDS and its DEF come from one folder, the product's finish stage unless -D layout names another, such as
# an ECO's finish stage
[vars]
build = "build"
layout = "$build/flow/finish"

[files]
synth = "$build/flow/synth/aracari_lzc.v"
def = "$layout/aracari_lzc.def"
gds = "$layout/aracari_lzc.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/aracari_lzc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aracari_lzc.shift.sdc"]

[power]
workload = "test=workload"
