# Paths from a collar's copy of the MBIST active register to the pins of the macros behind its collars, read by
# scripts/active_paths.tcl and scripts/flat_timing.tcl in the mbist mode. A copy rises at the same edge as the first
# write command of a test, so its select must have switched every macro pin that it steers before the next edge.
#
# copy_paths copy macros report prefix
#   copy    the copy's register
#   macros  the macros that the copy steers
#   report  file that receives the worst setup and hold path of each macro
#   prefix  text that opens each row
# Returns a list of two items: the rows, one for each macro and check, and 1 if a macro is reached by no pin, a pin
# reached from the copy has no path for a check, or a path has negative slack, else 0. Reach is traced through every
# arc, constants included, so a pin whose path a constant removes counts as reached and not timed.
proc copy_paths {copy macros report prefix} {
  set failed 0
  set rows {}
  set outputs [get_pins -of_objects $copy -filter "direction == output"]
  set reached [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]
  set copy_name [get_full_name $copy]
  foreach macro $macros {
    set pins($macro) {}
  }
  foreach pin $reached {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists pins($cell)]} {
      lappend pins($cell) $pin
    }
  }
  foreach macro $macros {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set count [llength $pins($macro)]
      if {!$count} {
        lappend rows [format "%s %-5s %9s  %s -> %s (no pin reached)" $prefix $check none $copy_name $macro]
        set failed 1
        continue
      }
      set paths [find_timing_paths -from $outputs -to $pins($macro) -path_delay $side \
        -group_path_count [expr {2 * $count}] -endpoint_path_count 1]
      set timed [dict create]
      set worst {}
      foreach path $paths {
        dict set timed [get_full_name [get_property $path endpoint]] 1
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set timed [dict size $timed]
      if {!$timed} {
        lappend rows [format "%s %-5s %9s  %s -> %s (0 of %d pins timed)" $prefix $check none $copy_name $macro $count]
        set failed 1
        continue
      }
      lappend rows [format "%s %-5s %9.2f  %s -> %s (%d of %d pins timed)" $prefix $check $worst $copy_name $macro \
        $timed $count]
      if {$timed < $count || $worst < 0} {
        set failed 1
      }
      report_checks -from $outputs -to $pins($macro) -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 >> $report
    }
  }
  return [list $rows $failed]
}
