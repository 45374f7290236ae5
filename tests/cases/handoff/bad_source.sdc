# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {ft_in[*]}]
