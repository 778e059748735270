# setup and hold repair of an ECO, with the router's own options: a few cells at a time,
# and no cell moved but those that it sizes or adds
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal -skip_last_gasp \
    -few_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves

# setup again at sign-off's slow corner, on the wires extracted with the scaled rules
read_spef $::revision/6_slow.spef
repair_timing -setup -setup_margin $::env(ECO_SLOW_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal \
    -skip_last_gasp -few_cells
