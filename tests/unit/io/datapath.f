rtl/thdr_ingress.v
rtl/thdr_frame_buffer.v
rtl/thdr_frames_out.v
rtl/thdr_desc_fifo.v
rtl/thdr_clock_gate.v
rtl/thdr_sram_2p_512x32.v
tests/unit/io/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/unit/io/tb_io_datapath.sv
