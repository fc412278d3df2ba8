# one corner a session, so that each view keeps its own clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written from the clocks alone, as the bank's are: the chip times the ports with its own budgets and
# drivers.
set corner $::env(CORNERS)
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group clk -group tck
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name linosa_rmp_$corner -cell_name linosa_rmp $::env(TOP_VIEWS)/linosa_rmp_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/linosa_rmp.lef
