# revision b's port budgets, read ahead of the specification's limits so that they bind
kind = "block"
kit = "ihp-sg13g2"

# descriptor link, now on the north edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

# ingress, with the later inputs
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# cells that the ECO adds to or moves in the routed base
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1500
