source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# test controls
# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# the chains shift in this mode
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains and functional ports, all at 30% of the shift clock
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {scan_in[*] req_valid req_data[*] rsp_ready ntc_valid ntc_data[*] snp_valid snp_data[*] erd_ready erc_ready}]
set clk_outputs [get_ports {scan_out[*] req_ready rsp_valid rsp_data[*] ntc_ready snp_ready erd_valid erd_data[*] erc_valid erc_data[*]}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# test access port, at 30% of its own clock
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 6000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 6000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# crossings and asynchronous resets
# clk and tck are asynchronous and every crossing passes a synchronizer or is qualified by a synchronized
# flag, so the crossing is bounded to 1 ns and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Both resets assert asynchronously and are bounded to one clk period. rst_n is released through a synchronizer;
# trst_n reaches the TAP's flops directly and is released while tck is held low. Having no input delay, the ports
# start no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
