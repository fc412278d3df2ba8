set db [ord::get_db]
set block [ord::get_db_block]

foreach name {SCAN_CHAINS RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 120 "$name is not set"
  }
}
set chain_count $::env(SCAN_CHAINS)
set band_pitch 2.16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set first_stages {*sync/stage* *sync.stage*}

proc scan_center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 121 "no port $name"
  }
  return $bterm
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# the RTL ties scan_out low
proc scan_remove_tie {bterm} {
  set net [$bterm getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 122 "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# The flow buffers the ports before the chains exist, so each scan output gets its own port buffer here, beside
# the port: the chain's last driver feeds the buffer, and the buffer drives the port.
proc scan_port_buffer {block master driver_net port chain} {
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect [$port getNet]
  scan_place_near $block $buffer [scan_center [$port getBBox]]
  return $buffer
}

# Items are {across along inst}. Bands of the given pitch are taken in order across, and each band is swept along,
# in alternate directions, so that consecutive flops are neighbours.
proc scan_serpentine {items pitch} {
  set bands [dict create]
  foreach item $items {
    lassign $item across along inst
    dict lappend bands [expr {int(floor($across / $pitch))}] [list $along $inst]
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set sweep [lsort -real -index 0 [dict get $bands $band]]
    if {!$forward} {
      set sweep [lreverse $sweep]
    }
    foreach entry $sweep {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Splits the flops {x y inst} between chains {chain x y size} by halving both lists in turn, along the axis on
# which the chains' ends lie farther apart, or along the longer side of the flops where the ends coincide.
proc scan_split {chains flops} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0 0] $flops]
  }
  set spread {}
  foreach index {1 2} {
    set values [lsort -real [lmap chain $chains {lindex $chain $index}]]
    lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
  }
  if {max([lindex $spread 0], [lindex $spread 1]) == 0} {
    set spread {}
    foreach index {0 1} {
      set values [lsort -real [lmap flop $flops {lindex $flop $index}]]
      lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
    }
  }
  set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 0 : 1}]

  set chains [lsort -real -index [expr {$axis + 1}] $chains]
  set half [expr {[llength $chains] / 2}]
  set count 0
  foreach chain [lrange $chains 0 [expr {$half - 1}]] {
    incr count [lindex $chain 3]
  }
  set flops [lsort -real -index $axis $flops]
  concat [scan_split [lrange $chains 0 [expr {$half - 1}]] [lrange $flops 0 [expr {$count - 1}]]] \
    [scan_split [lrange $chains $half end] [lrange $flops $count end]]
}

# Places an instance on the row nearest to a point, on the row's site grid; detailed placement legalizes it.
proc scan_place_near {block inst point} {
  set x [ord::microns_to_dbu [lindex $point 0]]
  set y [ord::microns_to_dbu [lindex $point 1]]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# Flops behind one clock gate stay together, in the order of their first place along the chain. A link between two
# gates' branches, or a gate's branch and the free one, sees their skew as hold, so there are few such links.
proc scan_by_clock {order} {
  set groups [dict create]
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  concat {*}[dict values $groups]
}

proc scan_is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# a chain or segment ends on a synchronizer's first stage only if nothing else is left to swap in
proc scan_last_not_first_stage {order patterns} {
  if {[llength $order] > 1 && [scan_is_first_stage [lindex $order end] $patterns]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc scan_stitch_flops {block order input_net} {
  set net $input_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [scan_output_net $block $flop]
  }
  return $net
}

proc scan_wire_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set length [expr {$length + [scan_distance [lindex $points $i-1] [lindex $points $i]]}]
  }
  return $length
}

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 123 "no scan flops to stitch"
}
set place [dict create]
foreach flop $flops {
  dict set place $flop [scan_center [$flop getBBox]]
}

# partitions: hard blocks with their own scan ports
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions $inst
  }
}
set level [expr {[info exists ::env(SCAN_PARTITION_CHAINS)] ? "top" : "partition"}]
if {$level eq "partition" && [llength $partitions] > 0} {
  utl::error FLW 124 "[llength $partitions] partitions with scan ports, but SCAN_PARTITION_CHAINS is not set"
}
if {$level eq "top" && [llength $partitions] == 0} {
  utl::error FLW 125 "SCAN_PARTITION_CHAINS is set, but no partition has scan ports"
}
if {$level eq "top" && $lockup_master eq "NULL"} {
  utl::error FLW 125 "no lockup latch cell in the libraries"
}
set scan_inputs [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$scan_inputs != $chain_count} {
  utl::error FLW 121 "$scan_inputs scan_in ports for $chain_count chains"
}

set chains [dict create]

if {$level eq "partition"} {
  # ports and the point between them where every chain starts and ends
  set ports {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lappend ports [scan_center [[scan_port $block $name] getBBox]]
    }
  }
  set port_x [expr {[tcl::mathop::+ {*}[lmap point $ports {lindex $point 0}]] / [llength $ports]}]
  set port_y [expr {[tcl::mathop::+ {*}[lmap point $ports {lindex $point 1}]] / [llength $ports]}]

  # inward normal of the edge nearest to the ports, and the tangent along it
  set die [$block getDieArea]
  set edges [list \
    [expr {[ord::dbu_to_microns [$die xMax]] - $port_x}] {-1 0} \
    [expr {$port_x - [ord::dbu_to_microns [$die xMin]]}] {1 0} \
    [expr {[ord::dbu_to_microns [$die yMax]] - $port_y}] {0 -1} \
    [expr {$port_y - [ord::dbu_to_microns [$die yMin]]}] {0 1}]
  lassign [lindex [lsort -real -index 0 -stride 2 $edges] 1] normal_x normal_y
  set tangent_x [expr {-$normal_y}]
  set tangent_y $normal_x

  # Each chain takes a wedge around the ports, so that it starts and ends beside them. It runs out through one
  # half of the wedge and back through the other, ring by ring.
  set polar {}
  foreach flop $flops {
    lassign [dict get $place $flop] x y
    set dx [expr {$x - $port_x}]
    set dy [expr {$y - $port_y}]
    set angle [expr {atan2($dx * $normal_x + $dy * $normal_y, $dx * $tangent_x + $dy * $tangent_y)}]
    lappend polar [list $angle [expr {hypot($dx, $dy)}] $flop]
  }
  set polar [lsort -real -index 0 $polar]

  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {[llength $flops] / $chain_count + ($chain < [llength $flops] % $chain_count)}]
    set wedge [lrange $polar $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set rings [lmap item $wedge {lassign $item angle radius flop; list $radius $angle $flop}]
    set outward [scan_serpentine [lrange $rings 0 [expr {$half - 1}]] $band_pitch]
    set inward [scan_serpentine [lrange $rings $half end] $band_pitch]
    set order [scan_by_clock [concat $outward [lreverse $inward]]]
    dict set chains $chain order [scan_last_not_first_stage $order $first_stages]
  }

  # stitch: scan_in, the flops, and the last flop's output on scan_out
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [scan_port $block "scan_in\[$chain\]"]
    set output [scan_port $block "scan_out\[$chain\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $input_net
    }
    if {[llength [$input_net getITerms]] > 0} {
      utl::error FLW 126 "scan_in\[$chain\] already drives [llength [$input_net getITerms]] pins"
    }
    set order [dict get $chains $chain order]
    set last_net [scan_stitch_flops $block $order $input_net]
    scan_remove_tie $output
    scan_port_buffer $block $port_buffer_master $last_net $output $chain

    set points [list [scan_center [$input getBBox]]]
    foreach flop $order {
      lappend points [dict get $place $flop]
    }
    lappend points [scan_center [$output getBBox]]
    dict set chains $chain input $input
    dict set chains $chain output $output
    dict set chains $chain length [llength $order]
    dict set chains $chain wire [scan_wire_length $points]
  }
}


if {$level eq "top"} {
  # each partition chain's length and output by the pin it enters
  set partition_chains [dict create]
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ (\S+) (\S+) length (\d+)$} $line -> input output length]} {
      dict set partition_chains $input [list $output $length]
    }
  }
  close $file
  if {[dict size $partition_chains] == 0} {
    utl::error FLW 127 "no chains in $::env(SCAN_PARTITION_CHAINS)"
  }

  # Every partition scan input is driven from a scan_in port, directly or through the port buffer. That net
  # starts the chain's top segment, and the port's number is the chain's.
  foreach partition $partitions {
    set pin_center {0 0}
    dict for {pin_name partition_chain} $partition_chains {
      set pin [$partition findITerm $pin_name]
      if {$pin eq "NULL"} {
        utl::error FLW 128 "[$partition getName] has no pin $pin_name"
      }
      set net [$pin getNet]
      set source $net
      set port ""
      while {$source ne "NULL"} {
        foreach bterm [$source getBTerms] {
          set port [$bterm getName]
        }
        set driver ""
        foreach other [$source getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$port ne "" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set source [[$driver findITerm A] getNet]
      }
      if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        utl::error FLW 129 "[$partition getName]/$pin_name is not driven from a scan_in port"
      }
      if {[dict exists $chains $chain]} {
        utl::error FLW 130 "scan_in\[$chain\] drives two partition chains"
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal] && $other ne $pin} {
          utl::error FLW 131 "scan_in\[$chain\] also drives [[$other getInst] getName]"
        }
      }
      lassign $partition_chain output_name length
      if {[$partition findITerm $output_name] eq "NULL"} {
        utl::error FLW 128 "[$partition getName] has no pin $output_name"
      }
      dict set chains $chain partition $partition
      dict set chains $chain partition_input $pin
      dict set chains $chain partition_output [$partition findITerm $output_name]
      dict set chains $chain partition_length $length
      dict set chains $chain input_net $net
      dict set chains $chain input [$block findBTerm $port]
      dict set chains $chain output [scan_port $block "scan_out\[$chain\]"]
      set pin_center [lmap sum $pin_center value [scan_center [$pin getBBox]] {
        expr {$sum + $value / [dict size $partition_chains]}
      }]
    }
    dict for {chain info} $chains {
      if {[dict get $info partition] eq $partition} {
        dict set chains $chain end $pin_center
      }
    }
  }
  set expected {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend expected $chain
  }
  if {[lsort -integer [dict keys $chains]] ne $expected} {
    utl::error FLW 132 "partition chains start at scan_in [lsort -integer [dict keys $chains]],\
      not at 0 to [expr {$chain_count - 1}]"
  }

  # top segments that bring every chain to the same length, within one flop
  set total [llength $flops]
  dict for {chain info} $chains {
    incr total [dict get $info partition_length]
  }
  set split_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set size [expr {$length - [dict get $chains $chain partition_length]}]
    if {$size < 1} {
      utl::error FLW 133 "chain $chain would have no top flops"
    }
    lappend split_chains [list $chain {*}[dict get $chains $chain end] $size]
  }

  # Chains that end at the same partition share a region. A segment runs band by band along its region's longer
  # side, in the direction that puts its first flop near the scan_in port and its last near the partition pin.
  set located [lmap flop $flops {list {*}[dict get $place $flop] $flop}]
  foreach {chain segment} [scan_split $split_chains $located] {
    set xs [lsort -real [lmap item $segment {lindex $item 0}]]
    set ys [lsort -real [lmap item $segment {lindex $item 1}]]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
      set items [lmap item $segment {lassign $item x y flop; list $x $y $flop}]
    } else {
      set items [lmap item $segment {lassign $item x y flop; list $y $x $flop}]
    }
    set order [scan_by_clock [scan_serpentine $items $band_pitch]]
    set start [scan_center [[dict get $chains $chain input] getBBox]]
    set end [dict get $chains $chain end]
    set first [dict get $place [lindex $order 0]]
    set last [dict get $place [lindex $order end]]
    set forward [expr {[scan_distance $start $first] + [scan_distance $last $end]}]
    if {[scan_distance $start $last] + [scan_distance $first $end] < $forward} {
      set order [lreverse $order]
    }
    dict set chains $chain order [scan_last_not_first_stage $order $first_stages]
  }

  # stitch: scan_in, the top segment, the lockup latch, the partition chain and scan_out
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain order]
    set pin [dict get $chains $chain partition_input]
    set partition_output [dict get $chains $chain partition_output]
    set output [dict get $chains $chain output]
    $pin disconnect
    set last_net [scan_stitch_flops $block $order [dict get $chains $chain input_net]]

    # The latch is open while the clock is low, so a shift reaches the partition half a cycle after the top's
    # edge. This holds across the skew between the top's clock branch and the partition's.
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm D] connect $last_net
    [$lockup findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
    [$lockup findITerm Q] connect $lockup_net
    $pin connect $lockup_net
    scan_place_near $block $lockup [scan_center [$pin getBBox]]

    set unused_net [$partition_output getNet]
    if {$unused_net ne "NULL" && [llength [$unused_net getITerms]] + [llength [$unused_net getBTerms]] > 1} {
      utl::error FLW 134 "[[$partition_output getInst] getName]/[[$partition_output getMTerm] getName] already has loads"
    }
    scan_remove_tie $output
    if {$unused_net ne "NULL"} {
      odb::dbNet_destroy $unused_net
    }
    set partition_net [odb::dbNet_create $block "scan_out_${chain}_partition"]
    $partition_output connect $partition_net
    scan_port_buffer $block $port_buffer_master $partition_net $output $chain

    set points [list [scan_center [[dict get $chains $chain input] getBBox]]]
    foreach flop $order {
      lappend points [dict get $place $flop]
    }
    foreach object [list $pin $partition_output $output] {
      lappend points [scan_center [$object getBBox]]
    }
    dict set chains $chain wire [scan_wire_length $points]
    dict set chains $chain lockup $lockup
    dict set chains $chain length [expr {[llength $order] + [dict get $chains $chain partition_length]}]
  }
}

# every scan flop in exactly one chain
set owner [dict create]
dict for {chain info} $chains {
  foreach flop [dict get $info order] {
    if {[dict exists $owner $flop]} {
      utl::error FLW 135 "[$flop getName] is in chains [dict get $owner $flop] and $chain"
    }
    dict set owner $flop $chain
  }
}
foreach flop $flops {
  if {![dict exists $owner $flop]} {
    utl::error FLW 136 "[$flop getName] is in no chain"
  }
}

# chain list for the checks and the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set info [dict get $chains $chain]
  set input [dict get $info input]
  set output [dict get $info output]
  puts $file "chain $chain [$input getName] [$output getName] length [dict get $info length]"
  foreach flop [dict get $info order] {
    puts $file "flop [$flop getName]"
  }
  if {$level eq "top"} {
    set partition [dict get $info partition]
    puts $file "lockup [[dict get $info lockup] getName]"
    puts $file "partition [$partition getName] [[[dict get $info partition_input] getMTerm] getName]\
      [[[dict get $info partition_output] getMTerm] getName] length [dict get $info partition_length]"
  }
  puts $file "end"
  utl::info FLW 137 "scan chain $chain: [dict get $info length] flops ([llength [dict get $info order]] here),\
    [format %.0f [dict get $info wire]] um between stages"
  set wire [expr {$wire + [dict get $info wire]}]
}
close $file
utl::info FLW 138 "[llength $flops] scan flops in $chain_count chains, [format %.0f $wire] um between stages"
