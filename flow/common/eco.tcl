# Closure ECO on a routed level: slew, load and hold repaired against the level's own extraction, then the changed
# nets routed again. Unchanged cells hold their places.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set report $::env(ECO_REPORTS)/eco.rpt
close [open $report w]

# The extraction runs in a session of its own on a written database. Extraction reorders the wires of the database
# it runs in, and the GDS streamed from a reordered database lost three short M2 segments (closure 1).
proc eco_extract {database spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file "read_db $database"
  # the technology has no cut resistance, which the platform's RC file gives in kohm
  puts $file {set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]}
  puts $file {foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}}
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_splash -exit -threads $::env(NUM_CORES) $script >& [file rootname $spef].log
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

proc eco_figures {path stage} {
  set report [open $path a]
  puts $report "$stage: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  close $report
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      set report [open $path a]
      puts $report "$stage: $scene $delay"
      close $report
      report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1 >> $path
    }
  }
}

eco_extract $::env(ECO_INPUT) $::env(ECO_REPORTS)/eco_input.spef
eco_figures $report input
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_input_violators.rpt

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# the filler masters of the routed bank, for the refill
set filler_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# The extraction here is the one that sign-off times (the first routed bank read 34 slew violations, +67.0 ps of
# setup and +16.0 ps of hold, against 34, +67.0 and +16.9 at sign-off), so slew and load take no margin: any change
# costs a detailed route of the whole bank. Hold is repaired to a few ps, as the bank loses about 5 ps of hold inside
# the top's flat timing.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
repair_timing -setup -setup_margin 0 -skip_pin_swap

# only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}
check_placement -verbose

# A routed ECO clears every signal wire and keeps the guides, which the incremental global route updates for the
# changed nets. Clearing only the changed nets' wires, with the other nets' guides removed so that the router leaves
# them alone, stopped on a pin of an untouched net without an access point (DRT-1231, closure 1).
global_route -end_incremental
set nets 0
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
}
set file [open $report a]
puts $file "changed cells [llength $changed], nets routed again $nets"
close $file

set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
if {[llength $changed] > 0} {
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
filler_placement [dict keys $filler_masters]
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc

# the figures of the written database
eco_extract $::env(ECO_RESULTS)/6_1_fill.odb $::env(ECO_REPORTS)/eco_output.spef
eco_figures $report output
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_output_violators.rpt
