source constraints/func.sdc

# revision b budgets
# the queue manager moves north of the block, so the descriptor link gets 4.4 ns each way
# and the ingress inputs 4.1 ns. Each line replaces the maximum of the base line for the
# same ports and keeps its minimum.
set_input_delay {*}$clk_mean -max 4.1 $ingress_in
set_output_delay {*}$clk_mean -max 4.4 $descriptors_out
set_input_delay {*}$clk_mean -max 4.4 [get_ports desc_ready]
