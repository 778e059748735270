rtl/thdr_clock_gate.v
rtl/thdr_aligner.v
rtl/thdr_walker.v
rtl/thdr_extractor.v
tests/unit/parse/sg13g2_slgcp_1.v
tests/unit/parse/tb_parse.sv
