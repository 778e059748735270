# estimates of wires follow the extraction rules that sign-off uses
set_extraction_rules_file $::env(RCX_RULES)

# slack beyond each repair's aim goes back to area, and speed is priced at half the
# default area, since the outline is fixed and its utilization bounded
set_opt_config -spend_slack 1 -area_per_period 0.6
