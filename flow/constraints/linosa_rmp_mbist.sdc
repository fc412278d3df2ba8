source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# test controls
# scan is off while the memories are tested
set_case_analysis 0 [get_ports scan_en]
# scan is off while the memories are tested
set_case_analysis 0 [get_ports scan_mode]
# No constant is set on the MBIST active register or on the collars' copies of it. A copy rises at the same edge as
# the first write of a test, so the paths from it through the collars' selects to the register files' pins are
# timed at speed here, beside the functional paths into the register files.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# mesh request and response
set clk_outside [at_mean_arrival clk]
set mesh_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set mesh_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$clk_outside -max 650 $mesh_inputs
set_input_delay {*}$clk_outside -min 0 $mesh_inputs
set_output_delay {*}$clk_outside -max 650 $mesh_outputs
set_output_delay {*}$clk_outside -min 0 $mesh_outputs

# notices, snoop outcomes, early reads and cancels
set agent_inputs [get_ports {ntc_valid ntc_data[*] snp_valid snp_data[*] erd_ready erc_ready}]
set agent_outputs [get_ports {ntc_ready snp_ready erd_valid erd_data[*] erc_valid erc_data[*]}]
set_input_delay {*}$clk_outside -max 450 $agent_inputs
set_input_delay {*}$clk_outside -min 0 $agent_inputs
set_output_delay {*}$clk_outside -max 450 $agent_outputs
set_output_delay {*}$clk_outside -min 0 $agent_outputs

# scan chains, idle here
set_input_delay {*}$clk_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# test access port
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# crossings and asynchronous resets
# clk and tck are asynchronous and every crossing passes a synchronizer or is qualified by a synchronized
# flag, so the crossing is bounded to one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Both resets assert asynchronously and are bounded to one clk period. rst_n is released through a synchronizer;
# trst_n reaches the TAP's flops directly and is released while tck is held low. Having no input delay, the ports
# start no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
