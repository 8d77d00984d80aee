# Aracari-LZC sign-off configuration
include = "signoff/aracari_lzc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/aracari_lzc.v"
def = "build/flow/place/aracari_lzc.def"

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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of the clock that it resets"

# Fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.run_hold", "u_crossing.budget_request"]
modes = ["func"]
reason = "RUN level and the budget request toggle, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.budget_value"]
modes = ["func"]
reason = "the budget is held while its request toggle crosses, and taken under a gate enabled by the synchronized toggle"

# Core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.budget_ack", "u_crossing.tile_toggle", "u_crossing.framing_toggle", "u_sequencer.busy"]
modes = ["func"]
reason = "budget acknowledge, tile-done and framing toggles and the busy level, each through a two-flop synchronizer into hclk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "an AHB-Lite slave without burst or protection support ignores HBURST and HPROT"

[[mutants.keep]]
module = "lzc_clock_gate"
reason = "a wrapper of one kit clock-gate cell with no logic of its own; a mutant gate on its clock pin delays the gated clock by one evaluation step of the simulator, so registers behind it capture the SRAM model's new output, a race that the cell cannot have"

[[mutants.keep]]
module = "lzc_sram_512x64"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"

[[mutants.keep]]
module = "lzc_sram_256x64"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"

[[mutants.keep]]
module = "lzc_sram_256x32"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"
