# repair on extracted wires after detailed routing, which routes and extracts again after
# each round, for the loads and slews that detailed routing added to the estimates
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]

# loads and setup at sign-off's slow corner, whose capacitance the scaled rules give;
# hold stays with the first repair, since more capacitance only helps it. The router's
# extraction takes vias at a tenth of the LEF's resistance, so slews keep a 5% margin
# for sign-off's extraction.
repair_routed_timing -skip_hold -setup_margin 0 \
    -extract_args [list -ext_model_file $::env(RCX_SLOW_RULES)] \
    -design_args [list -slew_margin 5 -cap_margin 0]
