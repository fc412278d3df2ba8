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
# The flow reads this file with FLOW_ALL_MODES set and leaves the controls free, so that repair also sees the
# collar and scan sides.
if {![info exists ::env(FLOW_ALL_MODES)]} {
  # scan is idle in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]

  # The controller holds bist_active low outside a test, so the collars pass the functional ports through. The
  # constant goes on the boundary register that captures the pin (QN output), not on the pin, so that the path from
  # the pin into the register stays timed.
  set bist_active_reg [get_cells -of_objects [get_fanout -from [get_ports bist_active] -endpoints_only -flat]]
  set_case_analysis 1 [get_pins -of_objects $bist_active_reg -filter "direction == output"]
}

# ports
set data_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_* scan_in*}]
set scan_inputs [get_ports scan_in*]
set other_inputs [get_ports -filter "direction == input" {*rst_n lkp_* ntc_* bist_*}]
set lookup_results [get_ports {lkp_result_valid lkp_hit lkp_cached}]
set other_outputs [get_ports {ntc_credit* init_done bist_fail* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Inputs are driven by the top's router logic in cycle 1. The top takes 600 ps of the 1000 ps cycle for its
# register, the decode and the wire to the pin, and the bank keeps 400 ps, less uncertainty and derate, up to its
# boundary register. Outputs leave registers. The lookup result feeds the tracker's decision in cycle 4, which
# takes 750 ps at the top, and the other outputs get 600 ps.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
# Minimum input delays (specification, Timing budgets): every input but the scan inputs leaves a top register (the
# ingress register through the router, the MBIST controller, the reset registers) and fans out to the four banks. In
# signoff 5 at FF the earliest of them reached a bank pin 21.4 ps after the bank registers' mean clock arrival:
# launched 48 ps ahead of it, with about 28 ps of clock-to-output and 41 ps through the fanout. The budget takes 10 ps
# and leaves 11 ps for a new layout; the top's sign-off times each bank pin against the bank's view, and the flat
# timing checks the whole path. scan_in keeps 0 ps: its hold buffers are also its port buffer.
set_input_delay {*}$outside -min 10 $other_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 750 $lookup_results
set_output_delay {*}$outside -min 0 $lookup_results
set_output_delay {*}$outside -max 600 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
