set script [file normalize [info script]]
set reports [file normalize $::env(ACTIVE_REPORTS)]
set corners {slow fast}

# each level in the at-speed modes at both corners, one corner a session
if {![info exists ::env(ACTIVE_LEVEL)]} {
  file mkdir $reports
  set failed 0
  set rows {}
  foreach level {linosa_rmp rmp_bank} {
    foreach mode {func mbist} {
      set sessions {}
      foreach corner $corners {
        set name ${level}_${mode}_$corner
        file delete $reports/$name.row
        set ::env(ACTIVE_LEVEL) $level
        set ::env(ACTIVE_MODE) $mode
        set ::env(ACTIVE_CORNER) $corner
        lappend sessions $name [open "|[list [info nameofexecutable] -no_splash -exit $script] >& $reports/$name.log" w]
      }
      foreach {name session} $sessions {
        if {[catch {close $session}]} {
          set file [open $reports/$name.log]
          puts "[lindex [split [string trim [read $file]] "\n"] end] ($name.log)"
          close $file
          set failed 1
        }
        if {![file exists $reports/$name.row]} {
          lappend rows "$name: no result"
          set failed 1
          continue
        }
        set file [open $reports/$name.row]
        lappend rows {*}[split [string trim [read $file]] "\n"]
        close $file
      }
    }
  }

  set table [format "%-10s %-6s %-5s %-5s %9s  %s\n" level mode corner check slack path]
  append table [join $rows "\n"] "\n"
  append table "\nslack in ps, from the MBIST controller's active register (at the bank, its bist_active pin) to each\n"
  append table "copy that the collars read, and in mbist from each copy to the pins of each macro behind its collars\n"
  append table "(the worst path over the macro's pins, and how many of the pins that the copy reaches are timed)\n"
  set file [open $reports/active_paths.txt w]
  puts -nonewline $file $table
  close $file
  puts -nonewline $table
  puts "active paths [expr {$failed ? "failed" : "passed"}]"
  exit $failed
}

set level $::env(ACTIVE_LEVEL)
set mode $::env(ACTIVE_MODE)
set corner $::env(ACTIVE_CORNER)
proc fail {message} {
  puts "active paths $::level $::mode $::corner: $message"
  exit 1
}
set prefix [dict get {linosa_rmp TOP rmp_bank BANK} $level]
foreach name [list ${prefix}_NETLIST ${prefix}_PARASITICS BANK_VIEWS] {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set spef $::env(${prefix}_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
set constraints [expr {[info exists ::env(ACTIVE_CONSTRAINTS)] ? $::env(ACTIVE_CONSTRAINTS) :
  "[file dirname $script]/../flow/constraints"}]
set sdc [file normalize $constraints/${level}_$mode.sdc]
set view $::env(BANK_VIEWS)/rmp_bank_$corner.lib
foreach file [list $::env(${prefix}_NETLIST) $spef $sdc $view] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

suppress_msg 1212

# libraries of the corner, the macros' typical views and, for the top, the bank's view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz \
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "linosa_rmp"} {
  read_liberty $view
}

read_verilog $::env(${prefix}_NETLIST)
if {[catch {link_design $level} message]} {
  fail "link failed: $message"
}
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# the active register and the copies behind it
if {$level eq "linosa_rmp"} {
  set from [get_cells u_mbist/bist_active*]
  set targets [get_pins -of_objects [get_cells {u_payload/active_q* u_backlog_memory/active_q*}] \
    -filter "lib_pin_name == D"]
  lappend targets {*}[get_pins -of_objects [get_cells -filter "ref_name == rmp_bank" *] -filter "lib_pin_name == bist_active"]
  set expected 6
} else {
  set from [get_ports bist_active]
  set targets [get_fanout -from $from -endpoints_only -flat]
  set expected 1
}
if {[llength $from] != 1 || [llength $targets] != $expected} {
  fail "[llength $from] start points and [llength $targets] copies found, 1 and $expected expected"
}

# each copy of the level and the macros behind its collars: the payload and backlog register files at the top, the
# tag and four bitmap SRAMs in the bank
if {$level eq "linosa_rmp"} {
  set copies {}
  foreach {collar count} {u_payload 1 u_backlog_memory 1} {
    set copy [get_cells $collar/active_q*]
    set macros [get_cells -filter "ref_name =~ fakeregfile_*" $collar/*]
    if {[llength $copy] != 1 || [llength $macros] != $count} {
      fail "[llength $copy] copies and [llength $macros] macros found in $collar, 1 and $count expected"
    }
    lappend copies $copy [lmap macro $macros { get_full_name $macro }]
  }
} else {
  set copy [get_cells -of_objects $targets]
  set macros [get_cells -filter "ref_name =~ fakeram_*" *]
  if {[llength $macros] != 5} {
    fail "[llength $macros] macros found, 5 expected"
  }
  set copies [list $copy [lmap macro $macros { get_full_name $macro }]]
}

set rows {}
set missing 0
set report $reports/${level}_${mode}_$corner.rpt
file delete $report
foreach target $targets {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set paths [find_timing_paths -from $from -to $target -path_delay $side]
    if {![llength $paths]} {
      lappend rows [format "%-10s %-6s %-5s %-5s %9s  %s" $level $mode $corner $check none [get_full_name $target]]
      set missing 1
      continue
    }
    # the path objects are gone once report_checks has run
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend rows [format "%-10s %-6s %-5s %-5s %9.2f  %s -> %s" $level $mode $corner $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set missing 1
    }
    report_checks -from $from -to $target -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
      -digits 2 >> $report
  }
}
# In the mbist mode each copy steers its macros' pins from the cycle after it rises, so every pin that it reaches must
# be timed. In func the copies hold still and the constraints hold them constant.
if {$mode eq "mbist"} {
  source [file join [file dirname $script] copy_paths.tcl]
  foreach {copy macros} $copies {
    lassign [copy_paths $copy $macros $report [format "%-10s %-6s %-5s" $level $mode $corner]] copy_rows copy_failed
    lappend rows {*}$copy_rows
    if {$copy_failed} {
      set missing 1
    }
  }
}

set file [open $reports/${level}_${mode}_$corner.row w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
if {$missing} {
  fail "a path from the active register to a copy, or from a copy to a macro pin, is not timed or misses its slack"
}
