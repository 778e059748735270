# estimates of wires follow the extraction rules that sign-off uses
set_extraction_rules_file $::env(RCX_RULES)

# slack beyond each repair's aim goes back to area, and speed is priced at half the
# default area, since the outline is fixed and its utilization bounded. More rounds of
# optimization, and timed placement that may rebuild cones of logic, took the layout
# from 53.08% to 52.53% at the same netlist (run record 28)
set_opt_config -spend_slack 1 -area_per_period 0.6 -effort high -placement_remap 1
