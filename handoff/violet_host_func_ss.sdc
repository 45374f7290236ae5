# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name regclk -period 5000 [get_ports regclk]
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

# MODE
# scan_en is 0 in functional operation; shift.sdc times the shift paths.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# At SS the budgets count from the clock at these registers; each delay below includes its arrival.
# clk: g_slot[5].u_slot.g_beat[1].stored[18]$_DFF_P_/CLK, 238.5 ps early, 284.5 ps late
# regclk: u_regs.port_wdata[2]$_DFFE_PP_/CLK, 60.0 ps early, 71.1 ps late

# release bus
set release_inputs [get_ports {rel_valid rel_addr[*] rel_value[*]}]
set_input_delay -clock clk -min 238.5 $release_inputs
set_input_delay -clock clk -max 884.5 $release_inputs

# feedthrough
set_input_delay -clock clk -min 238.5 [get_ports {ft_in[*]}]
set_input_delay -clock clk -max 784.5 [get_ports {ft_in[*]}]
set_output_delay -clock clk -min -284.5 [get_ports {ft_out[*]}]
set_output_delay -clock clk -max 261.5 [get_ports {ft_out[*]}]

# hub read request and return
set hub_inputs [get_ports {hub_req_ready hub_rsp_valid hub_rsp_tag[*] hub_rsp_data[*]}]
set hub_outputs [get_ports {hub_req_valid hub_req_addr[*] hub_req_tag[*]}]
set_input_delay -clock clk -min 238.5 $hub_inputs
set_input_delay -clock clk -max 834.5 $hub_inputs
set_output_delay -clock clk -min -284.5 $hub_outputs
set_output_delay -clock clk -max 311.5 $hub_outputs

# doorbell
set doorbell_inputs [get_ports {db_valid db_chid[*] db_put[*]}]
set_input_delay -clock clk -min 238.5 $doorbell_inputs
set_input_delay -clock clk -max 834.5 $doorbell_inputs
set_output_delay -clock clk -min -284.5 [get_ports db_ready]
set_output_delay -clock clk -max 311.5 [get_ports db_ready]

# dispatch
set_input_delay -clock clk -min 238.5 [get_ports disp_ready]
set_input_delay -clock clk -max 684.5 [get_ports disp_ready]
set_output_delay -clock clk -min -284.5 [get_ports {disp_valid disp_data[*]}]
set_output_delay -clock clk -max 161.5 [get_ports {disp_valid disp_data[*]}]

# register port
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay -clock regclk -min 60.0 $register_inputs
set_input_delay -clock regclk -max 2071.1 $register_inputs
set_output_delay -clock regclk -min -71.1 $register_outputs
set_output_delay -clock regclk -max 1940.0 $register_outputs

# scan
# The chains gate scan_in and scan_out with scan_en, so these ports carry no path here.
# They take the shift budgets of 3 ns.
set_input_delay -clock clk -min 238.5 [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 3284.5 [get_ports {scan_in[*]}]
set_output_delay -clock clk -min -284.5 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 2761.5 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous at the port and meets a two-flop synchroniser in each domain.
# The zero input delay only gives the timer a start; the bound of one core period keeps the
# wire to both synchronisers short, and hold has no meaning there.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# clk and regclk are asynchronous. The register port holds its data while a synchronised request
# qualifies it, so a crossing wire needs only to settle within one core period; hold is not defined.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks regclk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks regclk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks regclk]
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]
