# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name regclk -period 5000 [get_ports regclk]

# DERATES
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
# At SS the budgets count from the clock at these registers; each delay below includes its arrival.
# clk: u_sched.busy[2]$_SDFFE_PP0P_/CLK, 317.5 ps early, 365.8 ps late
set_input_delay -clock clk -min 317.5 [get_ports {ft_in[*]}]
set_input_delay -clock clk -max 865.8 [get_ports {ft_in[*]}]
set_output_delay -clock clk -min -365.8 [get_ports {ft_out[*]}]
set_output_delay -clock clk -max 182.5 [get_ports {ft_out[*]}]
