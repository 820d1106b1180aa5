-DFUNCTIONAL
rtl/dcu_clock_gate.sv
rtl/dcu_sync.sv
rtl/dcu_reset_sync.sv
rtl/dcu_sram_2p_512x32.sv
rtl/dcu_sram_1p_512x32.sv
rtl/dcu_shot_queue.sv
rtl/dcu_distortion.sv
rtl/dcu_residual.sv
rtl/dcu_lag_section.sv
rtl/dcu_settle.sv
rtl/dcu_lag.sv
rtl/dcu_ahb_slave.sv
rtl/dcu_host_bridge.sv
rtl/dcu_regfile.sv
rtl/echinus_dcu.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/dcu_ref_pkg.sv
tb/dcu_tb.sv
