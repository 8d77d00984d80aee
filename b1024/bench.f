+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/lzc_pkg.sv
rtl/lzc_clock_gate.sv
rtl/lzc_sync.sv
rtl/lzc_reset_sync.sv
b1024/rtl/lzc_sram_1024x64.sv
rtl/lzc_sram_256x64.sv
rtl/lzc_sram_256x32.sv
b1024/rtl/lzc_lift_port.sv
b1024/rtl/lzc_store.sv
b1024/rtl/lzc_loader.sv
rtl/lzc_lifting.sv
rtl/lzc_dmax.sv
rtl/lzc_coder.sv
rtl/lzc_packer.sv
rtl/lzc_sequencer.sv
rtl/lzc_crossing.sv
b1024/rtl/lzc_control.sv
b1024/rtl/aracari_lzc.sv
tb/aracari_lzc_tb.sv
