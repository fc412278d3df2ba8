source /opt/signoff/sdc.tcl

# clk
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram views are typical only, so the macros get 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# test controls
# scan is idle while the controller runs a test at speed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# No constant is set on bist_active or on the boundary register that captures it. The register rises at the same
# edge as the first write of a test, so the paths from it into the register and from it through the collars'
# selects to the SRAM pins are timed at speed here, beside the functional paths into the SRAMs.

# ports
set data_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_* scan_in*}]
set scan_inputs [get_ports scan_in*]
set other_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_*}]
set lookup_results [get_ports {lkp_result_valid lkp_hit lkp_cached}]
set other_outputs [get_ports {ntc_credit* init_done bist_fail* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets as in the functional mode
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
# minimum input delays as in the functional mode
set_input_delay {*}$outside -min 10 $other_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 750 $lookup_results
set_output_delay {*}$outside -min 0 $lookup_results
set_output_delay {*}$outside -max 600 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
