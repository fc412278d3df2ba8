# The top's clock trunk, built before the tree builder runs (PRE_CTS_TCL).
#
# The top's registers lie in bands around the 2 x 2 bank array: the tracker's east band, the channels between the
# banks, and thin bands on the other edges. One H-tree over all of them puts its branch points on the banks, and
# the placer moved those buffers into the centre channel, which hung the east band's leaves on 200-um branches
# (top route 1: register arrivals 342 to 625 ps at SS). Here each band gets a net of its own, driven by a tap
# buffer at the band's centre, and a trunk of placed buffers runs from the clock port along the channels to the
# taps and to the banks' clock pins. The tree builder then builds one tree per band net (-clk_nets), inside the
# band. The bands are balanced against each other and against the banks after the tree (clock_balance.tcl).

source [file join [file dirname [info script]] ../common/pre_cts.tcl]

namespace eval clock_bands {
  variable block [ord::get_db_block]
  variable buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  variable bands [dict create]
  variable band_of [dict create]

  proc um {value} { ord::microns_to_dbu $value }
  proc dbu {value} { ord::dbu_to_microns $value }

  # a buffer driving a new net, its input on the given net, placed at a point in um
  proc add_buffer {name input_net x y} {
    variable block
    variable buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    if {$inst eq "NULL"} {
      utl::error FLW 140 "cannot create clock trunk buffer $name"
    }
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $net
  }
}

set clock_bands::root_port [[ord::get_db_block] findBTerm clk]
if {$clock_bands::root_port eq "NULL"} {
  utl::error FLW 141 "no clock port clk"
}
set clock_bands::root_net [$clock_bands::root_port getNet]

# the bank array and the channels between its columns and rows
set banks [lsearch -all -inline -glob [lmap inst [$clock_bands::block getInsts] {
  expr {[[$inst getMaster] getName] eq "rmp_bank" ? $inst : ""}
}] ?*]
if {[llength $banks] != 4} {
  utl::error FLW 142 "[llength $banks] banks found, 4 expected"
}
set boxes [lmap bank $banks {
  set box [$bank getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {clock_bands::dbu $value}
}]
set array_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set channel_x0 [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 0] == $array_x0 ? [lindex $box 2] : $array_x0}}]]
set channel_x1 [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 2] == $array_x1 ? [lindex $box 0] : $array_x1}}]]
set channel_y0 [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] == $array_y0 ? [lindex $box 3] : $array_y0}}]]
set channel_y1 [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 3] == $array_y1 ? [lindex $box 1] : $array_y1}}]]
set centre_x [expr {($channel_x0 + $channel_x1) / 2}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2}]

# sinks by band
set bank_pins {}
foreach iterm [$clock_bands::root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rmp_bank"} {
    lappend bank_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set x [clock_bands::dbu $x]
  set y [clock_bands::dbu $y]
  if {$x >= $array_x1} {
    set band east
  } elseif {$x <= $array_x0} {
    set band west
  } elseif {$y <= $array_y0} {
    set band south
  } elseif {$y >= $array_y1} {
    set band north
  } elseif {$x >= $channel_x0 && $x <= $channel_x1} {
    set band column
  } elseif {$x < $channel_x0} {
    set band row_west
  } else {
    set band row_east
  }
  dict lappend clock_bands::bands $band $iterm
  dict set clock_bands::band_of $iterm $band
}

# the trunk: a root buffer at the port, a centre buffer where the channels cross, and repeaters along the row
# channel toward the east and west bands and along the column channel toward the north band
set port_x [clock_bands::dbu [[$clock_bands::root_port getBBox] xMin]]
set port_y [clock_bands::dbu [[$clock_bands::root_port getBBox] yMin]]
set trunk_root [clock_bands::add_buffer clk_trunk_root $clock_bands::root_net $port_x [expr {$port_y + 2.0}]]
set trunk_centre [clock_bands::add_buffer clk_trunk_centre $trunk_root $centre_x $centre_y]
set trunk_east [clock_bands::add_buffer clk_trunk_east $trunk_centre \
  [expr {($centre_x + $array_x1) / 2}] $centre_y]
set trunk_west [clock_bands::add_buffer clk_trunk_west $trunk_centre \
  [expr {($centre_x + $array_x0) / 2}] $centre_y]
set trunk_north [clock_bands::add_buffer clk_trunk_north $trunk_centre $centre_x \
  [expr {($centre_y + $array_y1) / 2}]]
set feeds [dict create east $trunk_east row_east $trunk_east west $trunk_west row_west $trunk_west \
  north $trunk_north column $trunk_centre south $trunk_root]

# A band in a channel or along an edge (at most 20 um wide) is cut into segments of at most 60 um along its length,
# each with a tap of its own. The column channel's
# registers run 230 um up a 10-um channel, and its one tree hung 33 of them on a leaf 110 um long, whose slew reached
# 130.7 ps at TT (limit 60 ps, signoff 2).
set segment_length 60.0
foreach band [dict keys $clock_bands::bands] {
  set pins [dict get $clock_bands::bands $band]
  set xs [lmap pin $pins {clock_bands::dbu [lindex [[$pin getInst] getLocation] 0]}]
  set ys [lmap pin $pins {clock_bands::dbu [lindex [[$pin getInst] getLocation] 1]}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {max($dx, $dy)}]
  if {$length <= $segment_length || min($dx, $dy) > 20.0} {
    continue
  }
  set segments [expr {int(ceil($length / $segment_length))}]
  set coordinates [expr {$dy > $dx ? $ys : $xs}]
  set low [tcl::mathfunc::min {*}$coordinates]
  dict unset clock_bands::bands $band
  foreach pin $pins coordinate $coordinates {
    set index [expr {min($segments - 1, int(($coordinate - $low) * $segments / $length))}]
    dict lappend clock_bands::bands ${band}_$index $pin
    dict set clock_bands::band_of $pin ${band}_$index
  }
  for {set index 0} {$index < $segments} {incr index} {
    dict set feeds ${band}_$index [dict get $feeds $band]
  }
  utl::info FLW 152 "clock band $band cut into $segments segments over [format %.1f $length] um"
}

# the banks' clock pins: one buffer for each row of banks, between its two pins
set bank_rows [dict create]
foreach pin $bank_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend bank_rows [expr {[clock_bands::dbu $y] < $centre_y ? "south" : "north"}] $pin
}
set ::clock_bank_nets {}
dict for {row pins} $bank_rows {
  set ys [lmap pin $pins {lassign [$pin getAvgXY] found x y; clock_bands::dbu $y}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [clock_bands::add_buffer clk_banks_$row $trunk_centre $centre_x $y]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend ::clock_bank_nets [$net getName]
}

# a tap buffer at each band's centre drives the band's own net
set ::clock_band_nets {}
dict for {band pins} $clock_bands::bands {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set x [clock_bands::dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [clock_bands::dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set net [clock_bands::add_buffer clk_tap_$band [dict get $feeds $band] $x $y]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend ::clock_band_nets [$net getName]
  utl::info FLW 143 "clock band $band: [llength $pins] sinks, tap at ([format %.1f $x], [format %.1f $y])"
}
utl::info FLW 144 "clock banks: [llength $bank_pins] pins on [join $::clock_bank_nets {, }]"

# The tree builder builds a tree on each band net and on the test clock's net, and leaves the trunk as it is.
set other_clocks {}
foreach port {tck} {
  set bterm [$clock_bands::block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend other_clocks [[$bterm getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [concat $::clock_band_nets $other_clocks]]
