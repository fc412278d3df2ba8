set script [file normalize [info script]]
set reports [file normalize $::env(FLAT_REPORTS)]
set modes {func mbist shift}
set corners {slow fast}

# every mode at both corners, one corner a session and two sessions at a time
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $reports
  set failed 0
  foreach mode $modes {
    set sessions {}
    foreach corner $corners {
      file delete $reports/${mode}_$corner.row $reports/${mode}_$corner.active
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $reports/${mode}_$corner.log
      lappend sessions $corner [open "|[list [info nameofexecutable] -no_splash -exit $script] >& $log" w]
    }
    foreach {corner session} $sessions {
      if {[catch {close $session}]} {
        set file [open $reports/${mode}_$corner.log]
        puts "[lindex [split [string trim [read $file]] "\n"] end] (${mode}_$corner.log)"
        close $file
        set failed 1
      }
    }
  }

  set table [format "%-6s %-5s %9s %11s %9s %11s %9s %9s %9s %9s %9s %9s\n" mode corner setup_wns setup_tns \
    hold_wns hold_tns in_setup in_hold out_setup out_hold bank_setup bank_hold]
  set crossings {}
  foreach mode $modes {
    foreach corner $corners {
      if {![file exists $reports/${mode}_$corner.row]} {
        append table [format "%-6s %-5s %s\n" $mode $corner "no result"]
        set failed 1
        continue
      }
      set file [open $reports/${mode}_$corner.row]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      append table [lindex $lines 0] "\n"
      lappend crossings {*}[lrange $lines 1 end]
    }
  }
  append table "\nworst paths across the partition boundary\n" [join $crossings "\n"] "\n"
  set active {}
  foreach mode {func mbist} {
    foreach corner $corners {
      if {![file exists $reports/${mode}_$corner.active]} {
        set failed 1
        continue
      }
      set file [open $reports/${mode}_$corner.active]
      lappend active {*}[split [string trim [read $file]] "\n"]
      close $file
    }
  }
  append table "\npaths from the MBIST active register to its copies and, in mbist, from each copy to the pins of the\n"
  append table "macros behind its collars (the worst path over a macro's pins, and how many of the pins reached are timed)\n"
  append table [join $active "\n"] "\n"
  append table "\nslack and TNS in ps; in, out: paths through the partitions' inputs or outputs; bank: paths that start\n"
  append table "and end inside the partitions\n"
  set file [open $reports/flat_timing.txt w]
  puts -nonewline $file $table
  close $file
  puts -nonewline $table

  puts "flat timing [expr {$failed ? "failed" : "passed"}]"
  exit $failed
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
proc fail {message} {
  puts "flat timing $::mode $::corner: $message"
  exit 1
}
foreach name {TOP_NETLIST BANK_NETLIST TOP_PARASITICS BANK_PARASITICS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
# sign-off names its parasitics by corner: SS for slow, FF for fast
set spef_name [dict get {slow SS fast FF} $corner]
set top_spef $::env(TOP_PARASITICS)/$spef_name.spef
set bank_spef $::env(BANK_PARASITICS)/$spef_name.spef
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) :
  "[file dirname $script]/../flow/constraints"}]
set sdc [file normalize $constraints/linosa_rmp_$mode.sdc]
foreach file [list $::env(TOP_NETLIST) $::env(BANK_NETLIST) $top_spef $bank_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The kit's libraries warn about timing groups on output pins, thousands of lines that would hide the real messages.
suppress_msg 1212

# libraries of the corner at every threshold voltage the levels use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz \
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
# the macros have a typical view only, which the constraints derate by 10%
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
if {[catch {link_design linosa_rmp} message]} {
  fail "link failed: $message"
}
set banks [get_cells -filter "ref_name == rmp_bank" *]
if {[llength $banks] != 4} {
  fail "[llength $banks] instances of rmp_bank, 4 expected"
}

# Physical-only cells (taps, fillers, decaps) have no Liberty view and link as black boxes. Any other cell without a
# view would drop its paths silently, so it stops the run.
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
  lappend unbound [get_full_name $cell]
}
if {[llength $unbound]} {
  fail "[llength $unbound] cells without a timing view, e.g. [lrange $unbound 0 2]"
}

# parasitics, the bank's once for each copy
proc read_parasitics {} {
  read_spef $::top_spef
  foreach bank $::banks {
    read_spef -path [get_full_name $bank] $::bank_spef
  }
}
read_parasitics

# Drivers whose net has no load (unused inputs, dummy clock loads) have no parasitics in any extraction, so only
# loaded nets count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set unannotated {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  # a port's net carries the port's name in a written netlist
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 2]"
}

# constraints with the clock trees built, so that port budgets count from the mean clock arrival
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each bank's func constraints hold its boundary copy of bist_active at 0, and the flat timing holds every bank's
# copy the same way. The copies have only an inverted output (QN) after mapping. In mbist the copies are free, as
# the top's own copies are in its mbist constraints.
set bank_copies {}
foreach bank $banks {
  set copy [get_cells -of_objects [get_fanout -from [get_pins [get_full_name $bank]/bist_active] -endpoints_only -flat]]
  if {[llength $copy] != 1} {
    fail "[llength $copy] registers behind [get_full_name $bank]/bist_active, 1 expected"
  }
  lappend bank_copies $copy
  if {$mode eq "func"} {
    set output [get_pins -of_objects $copy -filter "direction == output"]
    set_case_analysis [expr {[get_property $output lib_pin_name] eq "QN"}] $output
  }
}
# the constraints set loads on the ports, which are timed right only once the parasitics are read again
read_parasitics

# setup and hold over the whole hierarchy
proc figure {command args} {
  sta::redirect_string_begin
  $command {*}$args -digits 2
  return [lindex [sta::redirect_string_end] end]
}
set setup_wns [figure report_worst_slack -max]
set setup_tns [figure report_tns -max]
set hold_wns [figure report_worst_slack -min]
set hold_tns [figure report_tns -min]

# worst paths into, out of and inside the partitions
set bank_inputs [get_pins -filter "direction == input" [lmap bank $banks { string cat [get_full_name $bank] /* }]]
set bank_inputs [lsearch -all -inline -not -glob [lmap pin $bank_inputs { get_full_name $pin }] */clk]
set bank_outputs [get_pins -filter "direction == output" [lmap bank $banks { string cat [get_full_name $bank] /* }]]
set bank_cells [get_cells [lmap bank $banks { string cat [get_full_name $bank] /* }]]
set crossings {}
set report $reports/${mode}_$corner.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
foreach {label side through} [list in max [get_pins $bank_inputs] in min [get_pins $bank_inputs] \
                                     out max $bank_outputs out min $bank_outputs] {
  set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    set slack($label,$side) none
    continue
  }
  set path [lindex $paths 0]
  set slack($label,$side) [format %.2f [get_property $path slack]]
  lappend crossings [format "%-6s %-5s %-5s %-4s %9s  %s -> %s" $mode $corner [dict get {max setup min hold} $side] \
    $label $slack($label,$side) [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -through $through -path_delay $side -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 >> $report
}
foreach side {max min} {
  set paths [find_timing_paths -from $bank_cells -to $bank_cells -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack(bank,$side) [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
}

# The MBIST controller's active register reaches its six copies (the payload's, the backlog's and each bank's) in
# one cycle, since it rises with the first write of a test. Each path must be timed in the at-speed modes.
set active_rows {}
if {$mode in {func mbist}} {
  set active [get_cells u_mbist/bist_active*]
  set copies [concat [get_cells {u_payload/active_q* u_backlog_memory/active_q*}] $bank_copies]
  if {[llength $active] != 1 || [llength $copies] != 6} {
    fail "[llength $active] active registers and [llength $copies] copies found, 1 and 6 expected"
  }
  foreach copy $copies {
    set data [get_pins -of_objects $copy -filter "lib_pin_name == D"]
    foreach side {max min} {
      set paths [find_timing_paths -from $active -to $data -path_delay $side]
      set label [dict get {max setup min hold} $side]
      if {![llength $paths]} {
        lappend active_rows [format "%-6s %-5s %-5s %9s  %s" $mode $corner $label none [get_full_name $copy]]
        set active_missing 1
        continue
      }
      set path [lindex $paths 0]
      lappend active_rows [format "%-6s %-5s %-5s %9.2f  %s -> %s" $mode $corner $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -from $active -to $data -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
        -digits 2 >> $report
    }
  }
}
# In mbist each copy steers the pins of the macros behind its collars from the cycle after it rises: the payload and
# backlog register files at the top, the tag and four bitmap SRAMs in each bank. Every pin that a copy reaches must be
# timed.
if {$mode eq "mbist"} {
  source [file join [file dirname $script] copy_paths.tcl]
  set steered {}
  foreach collar {u_payload u_backlog_memory} {
    lappend steered [get_cells $collar/active_q*] [get_cells -filter "ref_name =~ fakeregfile_*" $collar/*] 1
  }
  foreach bank $banks copy $bank_copies {
    lappend steered $copy [get_cells -filter "ref_name =~ fakeram_*" [get_full_name $bank]/*] 5
  }
  foreach {copy macros count} $steered {
    if {[llength $copy] != 1 || [llength $macros] != $count} {
      fail "[llength $copy] copies and [llength $macros] macros found, 1 and $count expected"
    }
    lassign [copy_paths $copy [lmap macro $macros { get_full_name $macro }] $report \
      [format "%-6s %-5s" $mode $corner]] copy_rows copy_failed
    lappend active_rows {*}$copy_rows
    if {$copy_failed} {
      set copy_missing 1
    }
  }
}
set file [open $reports/${mode}_$corner.active w]
puts -nonewline $file [join $active_rows "\n"]
close $file

set row [open $reports/${mode}_$corner.row w]
puts $row [format "%-6s %-5s %9s %11s %9s %11s %9s %9s %9s %9s %9s %9s" $mode $corner $setup_wns $setup_tns \
  $hold_wns $hold_tns $slack(in,max) $slack(in,min) $slack(out,max) $slack(out,min) $slack(bank,max) $slack(bank,min)]
puts $row [join $crossings "\n"]
close $row
puts "mode $mode corner $corner setup $setup_wns ($setup_tns) hold $hold_wns ($hold_tns)"

if {$setup_wns < 0 || $hold_wns < 0} {
  fail "negative slack"
}
if {[info exists active_missing]} {
  fail "a path from the MBIST active register to a copy is not timed"
}
if {[info exists copy_missing]} {
  fail "a pin that a copy of the MBIST active register steers is not timed or misses its slack"
}
