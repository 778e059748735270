rtl/thdr_cfg_request.v
rtl/thdr_cfg_core.v
rtl/thdr_reset_sync.v
rtl/thdr_sync.v
rtl/thdr_clock_gate.v
tests/unit/io/sg13g2_slgcp_1.sv
tests/unit/io/tb_io_cfg.sv
