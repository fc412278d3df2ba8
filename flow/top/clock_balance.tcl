# After the tree builder (POST_CTS_TCL at the top): hang the register files on the east band's tap, balance the band
# trees and the banks, read the constraints again and repair.
#
# Each band's tree is balanced within the band only. A band's clock arrives at its mean register arrival; a bank's
# registers at the bank pin's arrival plus the mean clock arrival of the bank's registers from its clk port, which
# the bank's view step writes beside its slow view. The latest group sets the target, and each earlier group gets a
# chain of buffers ahead of its tap, until it is within the tolerance or the rounds run out.
#
# Arrivals count at the slow corner midway between early and late, as the port budgets' mean clock arrival counts
# them. The view's clock tree paths are no measure of the bank's registers: their minimum is the bank's SRAM clock
# pins, a stage ahead of the registers. Balanced to the midpoint of those paths and by late arrival, the top's
# registers sat 41 ps ahead of the banks' in the flat design of signoff 4, which moved the flat port budgets'
# reference 31.5 ps later.

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# the clock arrival of the bank's registers at the slow corner, written with its slow view
set bank_insertion ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *rmp_bank_slow.lib $lib]} {
    set figures [file join [file dirname $lib] rmp_bank_slow_insertion.txt]
    if {![file readable $figures]} {
      utl::error FLW 145 "no $figures beside the bank's slow view"
    }
    set text [read [set file [open $figures]]]
    close $file
    if {![regexp -line {^mean ([0-9.]+)$} $text -> bank_insertion]} {
      utl::error FLW 153 "no mean clock arrival in $figures"
    }
  }
}
if {$bank_insertion eq ""} {
  utl::error FLW 146 "no rmp_bank_slow.lib in SLOW_LIB_FILES"
}
utl::info FLW 147 "bank register clock arrival at SS from its clk port, mean: [format %.1f $bank_insertion] ps"

# A pin's clock arrival at the slow corner midway between early and late, counted by the procedure behind the port
# budgets' mean arrival, which the constraints load. The session holds the slow and the fast corner, and a pin's
# arrival properties take the latest and the earliest over both, which would mix the fast corner's early arrival in.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  utl::error FLW 154 "the constraints did not load the clock arrival procedures"
}
proc clock_mean_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    utl::error FLW 155 "no rising clk arrival at the slow corner on [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

# The register files' clock pins each get a buffer of their own on the east band's tap, so that they are clocked
# ahead of the band's registers, which covers their 50 ps of input hold. They go on before the bands are balanced,
# since their load delays the east band's registers (by 8 ps when they went on after it).
set tap_net [$block findNet clk_tap_east_out]
if {$tap_net eq "NULL"} {
  utl::error FLW 111 "no east band tap net clk_tap_east_out"
}
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  set name [string map {. _ / _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 112 "register file clock buffers on [$tap_net getName]: [llength $::sram_clock_pins]"

# mean slow-corner arrival of each group: a band's registers, found by their place in the band list, and a bank
# row's clock pins plus the bank's register arrival
proc clock_arrivals {block bank_insertion} {
  # the arrivals that the path walk below reads exist only once timing is updated
  sta::worst_slack_cmd max
  set ::clock_spread [dict create]
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $clock_bands::band_of $iterm]} {
      continue
    }
    set band [dict get $clock_bands::band_of $iterm]
    if {![dict exists $sums $band]} {
      dict set sums $band 0.0
    }
    dict incr counts $band
    set arrival [clock_mean_arrival $pin]
    dict set sums $band [expr {[dict get $sums $band] + $arrival}]
    if {![dict exists $::clock_spread $band]} {
      dict set ::clock_spread $band [list $arrival $arrival]
    }
    lassign [dict get $::clock_spread $band] low high
    dict set ::clock_spread $band [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  set arrivals [dict create]
  dict for {band pins} $clock_bands::bands {
    if {![dict exists $counts $band]} {
      utl::error FLW 150 "no register of clock band $band is timed"
    }
    dict set arrivals $band [expr {[dict get $sums $band] / [dict get $counts $band]}]
  }
  foreach net_name $::clock_bank_nets {
    set net [$block findNet $net_name]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum [expr {$sum + [clock_mean_arrival [get_pins $name]]}]
        incr count
      }
    }
    dict set arrivals $net_name [expr {$sum / $count + $bank_insertion}]
  }
  return $arrivals
}

proc clock_driver {block group} {
  if {[string match clk_banks_* $group]} {
    return [$block findInst [string range $group 0 end-4]]
  }
  return [$block findInst clk_tap_$group]
}

# one more delay buffer ahead of a group's driver, placed beside it
set ::clock_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::clock_delay_count 0
proc clock_add_delay {block driver} {
  set input [$driver findITerm A]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block $::clock_delay_master "clk_delay_$::clock_delay_count"]
  set net [odb::dbNet_create $block "clk_delay_${::clock_delay_count}_out"]
  $net setSigType CLOCK
  incr ::clock_delay_count
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The group that is latest at first sets the target. A round adds to each early group the number of buffers
# nearest to its lead at the delay that one buffer added there last time, or at 19 ps (a BUFx2 stage at SS) in the
# first round, so that each group ends within half a buffer of the target.
set steps [dict create]
set added_last [dict create]
set arrival_last [dict create]
set target ""
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals $block $bank_insertion]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set added 0
  dict for {group arrival} $arrivals {
    if {[dict exists $added_last $group] && [dict get $added_last $group] > 0} {
      set moved [expr {$arrival - [dict get $arrival_last $group]}]
      if {$moved > 0} {
        dict set steps $group [expr {$moved / [dict get $added_last $group]}]
      }
    }
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : 19.0}]
    set deficit [expr {$target - $arrival}]
    set count [expr {max(0, int(round($deficit / $step)))}]
    utl::info FLW 148 "clock round $round: $group at [format %.1f $arrival] ps, [format %.1f $deficit] ps early,\
      [format %.1f $step] ps a buffer, $count added"
    for {set i 0} {$i < $count} {incr i} {
      clock_add_delay $block [clock_driver $block $group]
    }
    dict set added_last $group $count
    dict set arrival_last $group $arrival
    incr added $count
  }
  if {$added == 0} {
    break
  }
}
utl::info FLW 149 "clock delay buffers: $::clock_delay_count"
estimate_parasitics -placement
dict for {group arrival} [clock_arrivals $block $bank_insertion] {
  set spread [expr {[dict exists $::clock_spread $group] ? \
    "registers [format %.1f [lindex [dict get $::clock_spread $group] 0]] to [format %.1f [lindex [dict get $::clock_spread $group] 1]] ps" : \
    "registers behind the bank pins"}]
  utl::info FLW 151 "clock $group: mean [format %.1f $arrival] ps at SS, $spread"
}
detailed_placement

# port budgets count from the mean register arrival, which exists only now
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
if {![info exists ::env(CLOCK_BALANCE_ONLY)]} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
