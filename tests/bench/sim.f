+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tests/bench/models/sg13g2_slgcp_1.v
rtl/thdr_aligner.v
rtl/thdr_cfg_core.v
rtl/thdr_cfg_request.v
rtl/thdr_clock_gate.v
rtl/thdr_crossing_bus.v
rtl/thdr_desc_fifo.v
rtl/thdr_extractor.v
rtl/thdr_flow_hash.v
rtl/thdr_flow_unit.v
rtl/thdr_frame_buffer.v
rtl/thdr_frames_out.v
rtl/thdr_ingress.v
rtl/thdr_key_scanner.v
rtl/thdr_reset_sync.v
rtl/thdr_sram_256x64.v
rtl/thdr_sram_2p_512x32.v
rtl/thdr_sram_512x64.v
rtl/thdr_sync.v
rtl/thdr_walker.v
rtl/toubkal_hdr.v
tests/bench/thdr_model.sv
tests/bench/thdr_stimulus.sv
tests/bench/toubkal_hdr_tb.sv
