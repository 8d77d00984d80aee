# Aracari-LZC b1024 derivative extra DRC rules and ideal-pin IR
include = "signoff/aracari_lzc.limits.toml"
design = "b1024/design.json"
patience = 3

[vars]
build = "build/b1024"
layout = "$build/flow/finish"

[files]
synth = "$build/flow/synth/aracari_lzc.v"
def = "$layout/aracari_lzc.def"
gds = "$layout/aracari_lzc.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["b1024/constraints/aracari_lzc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["b1024/constraints/aracari_lzc.shift.sdc"]

[power]
workload = "test=workload"
