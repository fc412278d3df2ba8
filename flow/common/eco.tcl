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
  eco_read_constraints
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick from the
# arrivals as they stand when they are read, so they are read again whenever the parasitics or the clock change. Read
# only before the extraction, as until release 1.1, they made the trial run of release 1.2 repair the top's hold to
# +5.0 ps here, where sign-off then read -2.97 ps on ntc_data[1]; read again on the same database and extraction, they
# give -1.44 ps there.
proc eco_read_constraints {} {
  sta::worst_slack_cmd max
  read_sdc $::env(ECO_SDC)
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

# cells as routed, and each signal net's pins with their masters
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]:[[$inst getMaster] getName]:[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# The top's clock groups are trimmed against the extraction before the repairs (flow/top/clock_trim.tcl), so that
# these see the clock as it will be. The sized buffers count as changed cells against the record above. The bank's
# registers' clock arrival comes from its view step.
if {[info exists ::env(ECO_CLOCK_TRIM)]} {
  source $::env(ECO_CLOCK_TRIM)
  set insertion ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *rmp_bank_slow.lib $lib]} {
      set insertion [file join [file dirname $lib] rmp_bank_slow_insertion.txt]
    }
  }
  if {$insertion eq "" || ![file readable $insertion]} {
    utl::error FLW 181 "no bank register clock arrival beside the bank's slow view"
  }
  set text [read [set file [open $insertion]]]
  close $file
  if {![regexp -line {^mean ([0-9.]+)$} $text -> bank_mean] || ![regexp -line {^registers ([0-9]+)$} $text -> bank_count]} {
    utl::error FLW 182 "no register count or mean clock arrival in $insertion"
  }
  clock_trim::run $block $bank_mean $bank_count $report
  eco_read_constraints
}

# the filler masters of the routed level, for the refill
set filler_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# The extraction here is the one that sign-off times (the first routed bank read 34 slew violations, +67.0 ps of
# setup and +16.0 ps of hold, against 34, +67.0 and +16.9 at sign-off), so the slew and load margins (ECO_SLEW_MARGIN,
# ECO_CAP_MARGIN) only keep the level's figures where its release wants them, and cover the new wires. Hold is
# repaired to a few ps, as the bank loses about 5 ps of hold inside the top's flat timing.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# A net that repair_design leaves over the slew limit in the extraction gets a buffer halfway between its driver and
# its far loads. repair_design judges its buffering with estimated wires, and at the top of signoff 3 it left
# bist_invert, an INVx4 driving 165 um of M2 and M3, at 343.8 ps against the 320-ps limit. The buffer takes the
# driver's threshold voltage, and only loads past the halfway point move behind it.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc eco_split_net {block pin_name index report} {
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set driver "NULL"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set far 0
  foreach other [$net getITerms] {
    if {$other ne $driver} {
      lassign [$other getAvgXY] found x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  lassign [$iterm getAvgXY] found px py
  set mx [expr {($dx + $px) / 2.0 / $dbu}]
  set my [expr {($dy + $py) / 2.0 / $dbu}]
  # A midpoint over a hardened block or a macro moves to that macro's nearest edge, 1 um outside it, where rows are
  # (the top's bist_invert runs from the west band around u_bank0 to the column channel).
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} {
      set edges [list [list [expr {$mx - $x0}] [expr {$x0 - 1.0}] $my] [list [expr {$x1 - $mx}] [expr {$x1 + 1.0}] $my] \
        [list [expr {$my - $y0}] $mx [expr {$y0 - 1.0}]] [list [expr {$y1 - $my}] $mx [expr {$y1 + 1.0}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance mx my
    }
  }
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $driver} {
      lassign [$other getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $far / 2.0} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  set master [[[$driver getInst] getMaster] getName]
  regexp {_ASAP7_75t_(\S+)$} $master -> flavour
  set buffer BUFx6f_ASAP7_75t_$flavour
  insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads -location [list $mx $my] \
    -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
  set file [open $report a]
  puts $file "slew: $pin_name on [$net getName] from [[$driver getInst] getName] ($master), [llength $loads] loads\
    behind $buffer at ([format %.3f $mx], [format %.3f $my])"
  close $file
  return 1
}
set split_nets [dict create]
foreach pin [eco_slew_violators] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $split_nets [[$iterm getNet] getName]]} {
    dict set split_nets [[$iterm getNet] getName] $pin
  }
}
set index 0
dict for {net pin} $split_nets {
  if {[catch {incr index [eco_split_net $block $pin $index $report]} message]} {
    set file [open $report a]
    puts $file "slew: $pin on $net not split: $message"
    close $file
  }
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
# Setup is repaired to the level's margin (ECO_SETUP_MARGIN, 0 when unset). The top takes 15 ps: a path from a
# bank's output times about 7 ps worse in the project's flat timing, which reads the bank's netlist and its sign-off
# extraction, than against the bank's timing view (signoff 4: +15.4 ps at the top's sign-off, +8.3 ps flat; the top
# of the trial run before signoff 5: +3.5 ps in this stage, -3.2 ps flat on the flow's extraction).
# Setup repair can stop on a net whose global route it can't read back (RSZ-0074, seen on a small test block whose
# setup was missed); the stage then goes on with what it has, and the report says so.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
  set file [open $report a]
  puts $file "setup repair stopped: $message"
  close $file
}

# The project's flat timing reads the top's input budgets from the register nearest the mean clock arrival of both
# levels, where the top's own constraints take the mean of the top's registers alone. In signoff 8 the flat reference
# stood later than the top's own, so an input path that this stage had repaired to +15 ps against the top's
# constraints missed by 6.69 ps flat (rsp_ready into the response egress, whose band the clock trim had made 15 ps
# earlier). With ECO_FLAT_OFFSET set, setup is repaired once more to the same margin with the clk budgets counted
# from a top register at the mean of both levels, as the trim counts it (the banks at their clk pins plus their
# registers' mean from the view step), plus ECO_FLAT_OFFSET, the measured gap between that estimate and the flat
# run's mean. The level's own constraints are then read again; repair that makes a path faster costs no setup
# against them.
proc eco_at_arrival {clock target} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  set best_off 1e9
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name slow]} continue
    set off [expr {abs([sta::time_sta_ui [dict get $rising $name slow]] - $target)}]
    if {$off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    utl::error FLW 183 "no register of $clock with a rising arrival at the slow corner"
  }
  return [list -clock $name -reference_pin $best]
}
if {[info exists ::env(ECO_FLAT_OFFSET)]} {
  if {![info exists ::env(ECO_CLOCK_TRIM)]} {
    utl::error FLW 184 "ECO_FLAT_OFFSET needs the clock groups of ECO_CLOCK_TRIM"
  }
  set flat_mean [clock_trim::mean $block $bank_mean $bank_count]
  set flat_target [expr {$flat_mean + $::env(ECO_FLAT_OFFSET)}]
  set file [open $::env(ECO_SDC)]
  set text [read $file]
  close $file
  set count [regsub -all {\[at_mean_arrival clk\]} $text "\[eco_at_arrival clk $flat_target\]" text]
  if {$count == 0} {
    utl::error FLW 185 "no clk budget from at_mean_arrival in $::env(ECO_SDC)"
  }
  set flat_sdc $::env(ECO_REPORTS)/eco_flat_budgets.sdc
  set file [open $flat_sdc w]
  puts -nonewline $file $text
  close $file
  sta::worst_slack_cmd max
  read_sdc $flat_sdc
  set file [open $report a]
  puts $file [format "flat budgets: mean of both levels %.1f ps at SS, clk budgets from a register at %.1f ps,\
    worst setup %.1f ps before repair" $flat_mean $flat_target [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  close $file
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
    set file [open $report a]
    puts $file "flat budgets: setup repair stopped: $message"
    close $file
  }
  set file [open $report a]
  puts $file [format "flat budgets: worst setup %.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  close $file
  eco_read_constraints
}

# The hold and setup repairs add buffers and sizes whose new nets only the global route estimates, and in signoff 6
# the top's ECO stage ended with 3 pins over the slew limit: slew and load are repaired once more after them. Hold
# buffers can leave a net whose global route misses some of its pins (RSZ-0074), so the incremental route is closed
# and opened again first, which routes every changed net. Should the repair still stop, the stage goes on and the
# report says so; sign-off's electrical check judges the slew that is left.
global_route -end_incremental
global_route -start_incremental
if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
  set file [open $report a]
  puts $file "final slew repair stopped: $message"
  close $file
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

# The nets whose pins changed (new, resized, moved or removed cells) lose their wires and are routed again from
# their new guides; the router keeps the other nets' wires. If that route stops (a pin of an untouched net without
# an access point, DRT-1231, was met in closure 1) or ends with violations, every signal wire is cleared and the
# level is routed again from its guides.
proc route_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {violation type} [read $file]]
  close $file
  return $count
}
proc clear_wires {block nets} {
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}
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
if {[llength $changed] > 0 || [llength $touched] > 0} {
  clear_wires $block $touched
}
global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set route "none"
if {[llength $changed] > 0 || [llength $touched] > 0} {
  file delete -force $drc_report
  set route "changed nets"
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "ECO: the route of the changed nets stopped: $message"
    set route "whole level, after the changed nets' route stopped"
  } elseif {[route_violations $drc_report] > 0} {
    puts "ECO: the route of the changed nets ended with [route_violations $drc_report] violations"
    set route "whole level, after the changed nets' route left violations"
  }
  if {$route ne "changed nets"} {
    set signal {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        lappend signal $net
      }
    }
    clear_wires $block $signal
    file delete -force $drc_report
    detailed_route {*}$route_args
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
set file [open $report a]
puts $file "changed cells [llength $changed], nets with changed pins [llength $touched], routed again: $route,\
  violations at the end [route_violations $drc_report]"
close $file

filler_placement [dict keys $filler_masters]
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc

# the figures of the written database
eco_extract $::env(ECO_RESULTS)/6_1_fill.odb $::env(ECO_REPORTS)/eco_output.spef
eco_figures $report output
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_output_violators.rpt
