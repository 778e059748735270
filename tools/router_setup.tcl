# estimates of wires follow the extraction rules that sign-off uses
set_extraction_rules_file $::env(RCX_RULES)
