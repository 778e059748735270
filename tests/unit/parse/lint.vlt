`verilator_config
// interface bits that these units receive but the specification leaves unused
lint_off -rule UNUSEDSIGNAL -file "*/thdr_walker.v" -match "*result_line0*"
lint_off -rule UNUSEDSIGNAL -file "*/thdr_walker.v" -match "*result_offset*"
lint_off -rule UNUSEDSIGNAL -file "*/thdr_extractor.v" -match "*sec_fixed*"
// shifter results of which only the low bytes are taken
lint_off -rule UNUSEDSIGNAL -file "*/thdr_walker.v" -match "*timing_bytes*"
lint_off -rule UNUSEDSIGNAL -file "*/thdr_walker.v" -match "*prb_bytes*"
lint_off -rule UNUSEDSIGNAL -file "*/thdr_aligner.v" -match "*shifted*"
lint_off -rule UNUSEDSIGNAL -file "*/thdr_extractor.v" -match "*field_bytes*"
