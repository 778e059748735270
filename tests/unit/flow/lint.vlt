`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/thdr_key_scanner.v" -match "*beat_keep*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/thdr_flow_unit.v" -match "*cfg_seed*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/thdr_flow_unit.v" -match "*context_now*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/thdr_key_scanner.v" -match "*window*"
