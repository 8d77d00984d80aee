# Aracari-LZC b1024 derivative sign-off configuration
include = ["signoff/aracari_lzc.limits.toml", "signoff/aracari_lzc_b1024.straps.toml"]
design = "b1024/design.json"
patience = 3

[files]
synth = "build/b1024/flow/synth/aracari_lzc.v"
def = "build/b1024/flow/finish/aracari_lzc.def"
gds = "build/b1024/flow/finish/aracari_lzc.gds"

# The extra rules run on one core and are left out at a release of over 10,000 cells too
[decks]
extra_rules = false

# Outline of the derivative, 1,020 x 1,530 um, as the specification derives it from its own traffic along the
# strip. On the global routes of its floorplan at the ceiling's outline 442 nets (220 on Metal2, 222 on Metal4) cross
# the busiest cut, which at three quarters of the adjusted tracks needs a strip of 188.6 um and a die 1,019.8 um wide.
# The lifting engine beside the store and the regions beside the 1,270.48 um column bind below that. The die is 72.3%
# of the standard's and 88.4% of the ceiling of 1,764,536 um2 that the compact derivative's traffic would set.
[[goal]]
figure = "die_area_um2"
max = 1560600.0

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

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port is sampled as data by a two-flop synchronizer on clk, so that both its assertion and its release land on clk edges; hresetn is released on an hclk edge and timed as an hclk input"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.fabric_alive", "u_crossing.core_announce"]
modes = ["func"]
reason = "each domain's reset state enters the other domain as data through a two-flop synchronizer that the receiving domain's reset does not clear"

# Fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.run_hold", "u_crossing.budget_request", "u_crossing.core_up_q"]
modes = ["func"]
reason = "RUN level, the budget request toggle and the fabric's view of the core reset state, echoed back, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.budget_hold"]
modes = ["func"]
reason = "the budget is held in a register that no reset clears while its request toggle crosses, and taken under a gate enabled by the synchronized toggle"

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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes its 4 KB window from ahb_haddr[11:0]; the fabric's address decoder selects it with ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15; writes there are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike, as are IDLE and BUSY, so only ahb_htrans[1] is decoded"

[[mutants.keep]]
module = "lzc_clock_gate"
reason = "a wrapper of one kit clock-gate cell with no logic of its own; a mutant gate on its clock pin delays the gated clock by one evaluation step of the simulator, so registers behind it capture the SRAM model's new output, a race that the cell cannot have"

[[mutants.keep]]
module = "lzc_sram_1024x64"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"

[[mutants.keep]]
module = "lzc_sram_256x64"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"

[[mutants.keep]]
module = "lzc_sram_256x32"
reason = "a wrapper of one kit SRAM with tie-offs and no logic of its own; a mutant gate on its clock pin delays the macro clock by one evaluation step of the simulator, so the macro model samples its inputs after they change, a race that the macro cannot have"
