source /opt/signoff/sdc.tcl

# clk
set clk_period 10000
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
# every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port, scan pins included, is held to 30% of the shift clock
set port_budget [expr {0.3 * $clk_period}]
set shift_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_* scan_in*}]
set scan_inputs [get_ports scan_in*]
set other_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $shift_inputs
# Minimum input delays (specification, Timing budgets): every input but the scan inputs leaves a top register (the
# ingress register through the router, the MBIST controller, the reset registers) and fans out to the four banks. In
# signoff 5 at FF the earliest of them reached a bank pin 21.4 ps after the bank registers' mean clock arrival:
# launched 48 ps ahead of it, with about 28 ps of clock-to-output and 41 ps through the fanout. The budget takes 10 ps
# and leaves 11 ps for a new layout; the top's sign-off times each bank pin against the bank's view, and the flat
# timing checks the whole path. scan_in keeps 0 ps: its hold buffers are also its port buffer.
set_input_delay {*}$outside -min 10 $other_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
