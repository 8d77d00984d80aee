+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/lzc_pkg.sv
rtl/lzc_clock_gate.sv
rtl/lzc_sync.sv
rtl/lzc_reset_sync.sv
rtl/lzc_sram_512x64.sv
rtl/lzc_sram_256x64.sv
rtl/lzc_sram_256x32.sv
rtl/lzc_bank.sv
rtl/lzc_loader.sv
rtl/lzc_lifting.sv
rtl/lzc_dmax.sv
rtl/lzc_coder.sv
rtl/lzc_packer.sv
rtl/lzc_sequencer.sv
rtl/lzc_crossing.sv
rtl/lzc_control.sv
rtl/aracari_lzc.sv
tb/reset_check_tb.sv
