# Budgets of the functional ports, sourced after rpr.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# West streams
set west [get_ports {stripe_* prev_* next_*}]
set_input_delay {*}$clk_edge -max 5.5 $west
set_input_delay {*}$clk_edge -min 0.0 $west

# East stream
set east [get_ports out_*]
set_output_delay {*}$clk_edge -max 6.0 $east
set_output_delay {*}$clk_edge -min 0.0 $east

# Register port
set host_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max 15.0 $host_in
set_input_delay {*}$reg_clk_edge -min 0.0 $host_in
set_output_delay {*}$reg_clk_edge -max 15.0 $host_out
set_output_delay {*}$reg_clk_edge -min 0.0 $host_out
