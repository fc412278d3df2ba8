# A further closure round on a level that flow/common/eco.tcl has closed: the slew and hold misses that the first
# round's route left are repaired against the level's own extraction, and only the changed nets are routed again.
# This round never routes the whole level again. When the router stops on a pin without an access point (DRT-1231),
# the wires of every net on that pin's cell are cleared too and the route is run again, a few times at most; should
# it still stop, or end with more violations than the first round left, the stage fails.
#
# The procedures of the first round (extraction, figures, net pins, slew splits, wire clearing, violation count) are
# read from flow/common/eco.tcl (ECO_PROCS), so that both rounds repair and judge alike.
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

set file [open $::env(ECO_PROCS)]
set command ""
set procs 0
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      uplevel #0 $command
      incr procs
    }
    set command ""
  }
}
close $file
foreach name {eco_extract eco_figures net_pins eco_slew_violators eco_split_net route_violations clear_wires} {
  if {[info procs $name] eq ""} {
    utl::error FLW 190 "no procedure $name in $::env(ECO_PROCS)"
  }
}

set report $::env(ECO_REPORTS)/eco.rpt
close [open $report w]
proc round_note {report text} {
  set file [open $report a]
  puts $file $text
  close $file
}

# the router's violations that the first round left, against which this round's route is judged
# (the first round writes no report when it changed no net)
set first_violations [route_violations $::env(ECO_FIRST_DRC)]
if {[file exists $::env(ECO_FIRST_DRC)]} {
  round_note $report "first round: router violations at its end $first_violations"
} else {
  round_note $report "first round: no route report, so no net was routed again and no violation is counted"
}

eco_extract $::env(ECO_INPUT) $::env(ECO_REPORTS)/eco_input.spef
eco_figures $report input
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_input_violators.rpt

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}
set filler_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Slew: the stock repair, then a buffer halfway along each net that is still over the limit in the extraction. The
# split buffers and nets are numbered from 1000, apart from the first round's.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set split_nets [dict create]
foreach pin [eco_slew_violators] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $split_nets [[$iterm getNet] getName]]} {
    dict set split_nets [[$iterm getNet] getName] $pin
  }
}
set index 1000
dict for {net pin} $split_nets {
  if {[catch {incr index [eco_split_net $block $pin $index $report]} message]} {
    round_note $report "slew: $pin on $net not split: $message"
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
  round_note $report "setup repair stopped: $message"
}
global_route -end_incremental
global_route -start_incremental
if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
  round_note $report "final slew repair stopped: $message"
}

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

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
clear_wires $block $touched
global_route -end_incremental

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set attempts 0
set cleared {}
if {[llength $changed] > 0 || [llength $touched] > 0} {
  while 1 {
    incr attempts
    file delete -force $drc_report
    set route_log $::env(ECO_REPORTS)/eco_route_$attempts.log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
      break
    }
    set text [read [set file [open $route_log]]]
    close $file
    if {$attempts >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      round_note $report "route stopped after $attempts attempts: $message"
      utl::error FLW 192 "the route of the changed nets stopped: $message"
    }
    # the router names the pin as the database does, brackets escaped; the unescaped name is tried next
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 193 "the router named pin $pin_name, which the database does not hold"
    }
    set nets {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        lappend nets [$other getNet]
      }
    }
    clear_wires $block $nets
    lappend cleared "[[$iterm getInst] getName] ([llength $nets] nets)"
    round_note $report "route attempt $attempts stopped at $pin_name without an access point: the wires of its cell's\
      [llength $nets] nets cleared"
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
set violations [route_violations $drc_report]
round_note $report "changed cells [llength $changed], nets with changed pins [llength $touched], route attempts\
  $attempts, cells whose nets were cleared: [expr {[llength $cleared] ? [join $cleared {, }] : {none}}], violations\
  at the end $violations"
if {$violations > $first_violations} {
  utl::error FLW 194 "the route ended with $violations violations, more than the first round's $first_violations"
}

filler_placement [dict keys $filler_masters]
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc

eco_extract $::env(ECO_RESULTS)/6_1_fill.odb $::env(ECO_REPORTS)/eco_output.spef
eco_figures $report output
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_output_violators.rpt
