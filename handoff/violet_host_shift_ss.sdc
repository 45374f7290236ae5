# CLOCKS
# The tester drives both clocks at 10 ns from one source in shift, so they are timed together here
# and the lockup latches between their chains get their hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name regclk -period 10000 [get_ports regclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# At SS the budgets count from the clock at these registers; each delay below includes its arrival.
# clk: g_slot[5].u_slot.g_beat[1].stored[18]$_DFF_P_/CLK, 238.5 ps early, 284.5 ps late
# regclk: u_regs.port_wdata[2]$_DFFE_PP_/CLK, 60.0 ps early, 71.1 ps late

# scan
# scan_en is timed as the scan inputs are: the tester moves it 3.0 ns after an edge, between
# the shift and capture cycles, and it reaches every SE pin and every clock gate's test enable.
# Chain 0 ends on the regclk flops, so its scan_out counts from regclk and keeps its hold check.
set_input_delay -clock clk -min 238.5 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -max 3284.5 [get_ports {scan_in[*] scan_en}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -clock regclk -min -71.1 [get_ports {scan_out[0]}]
set_output_delay -clock regclk -max 2940.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk -min -284.5 $core_scan_outputs
set_output_delay -clock clk -max 2761.5 $core_scan_outputs

# The neighbours shift too, so the other ports take the scan ports' budget.
set functional_inputs [get_ports {rel_* ft_in[*] hub_req_ready hub_rsp_* db_valid db_chid[*] db_put[*] disp_ready}]
set functional_outputs [get_ports {ft_out[*] hub_req_valid hub_req_addr[*] hub_req_tag[*] db_ready disp_valid disp_data[*]}]
set_input_delay -clock clk -min 238.5 $functional_inputs
set_input_delay -clock clk -max 3284.5 $functional_inputs
set_output_delay -clock clk -min -284.5 $functional_outputs
set_output_delay -clock clk -max 2761.5 $functional_outputs

# register port
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay -clock regclk -min 60.0 $register_inputs
set_input_delay -clock regclk -max 3071.1 $register_inputs
set_output_delay -clock regclk -min -71.1 $register_outputs
set_output_delay -clock regclk -max 2940.0 $register_outputs

# RESET
# rst_n is asynchronous at the port and meets a two-flop synchroniser in each domain.
# The zero input delay only gives the timer a start; hold has no meaning there.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# While scan_en is 1 every flop takes SI, and the chains cross between the clocks only from clk
# to regclk, through the lockup latch on clk; the floorplan check fails a chain that does
# otherwise. No chain link runs from regclk to clk, so those paths end on D pins, which take no
# data in shift; their hold is cut. The latch's own checks stay.
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]

