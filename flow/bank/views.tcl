# one corner a session, so that each view keeps its own clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written from the clock alone. The top times the ports with its own budgets and drivers, and a
# driving cell here would be counted into every arc.
set corner $::env(CORNERS)
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(BANK_SPEF)] || [info exists ::env(BANK_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name rmp_bank_$corner -cell_name rmp_bank $::env(BANK_VIEWS)/rmp_bank_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(BANK_VIEWS)/rmp_bank.lef
