-DFUNCTIONAL
rtl/thdr_flow_hash.v
rtl/thdr_key_scanner.v
rtl/thdr_flow_unit.v
rtl/thdr_clock_gate.v
rtl/thdr_sram_512x64.v
rtl/thdr_sram_256x64.v
tests/unit/flow/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/flow/tb_flow.sv
