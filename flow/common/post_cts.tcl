# SRAM clocks from the register tree
# Each SRAM clock pin gets a buffer of its own beside it, fed from the trunk of the register tree above its
# leaves. The SRAMs are then clocked about one buffer stage ahead of the registers, which covers the 50 ps hold
# of their inputs and gives the read path the same time back.
set block [ord::get_db_block]
set trunk [$block findNet clk_regs]
if {$trunk eq "NULL"} {
  utl::error FLW 111 "the clock tree has no register trunk clk_regs"
}
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffers {}
foreach pin $::sram_clock_pins {
  set name [string map {. _ / _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers [list $buffer $pin]
}

# Each buffer sits centred under an M5 strap pair, with no other clock buffer on its rows or the rows beside them
# within a strap pitch. Two of them legalized one above the other at a row's end, 0.84 um of rail from the nearest
# strap, and dropped 0.408% on their shared VSS rail (limit 0.4%).
set dbu [$block getDbUnitsPerMicron]
set strap_pitch [expr {round(2.7 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc strap_centres {net} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 20 * [$box getDX]} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}
set vdd_straps [strap_centres [$block findNet VDD]]
set strap_pairs {}
foreach vss [strap_centres [$block findNet VSS]] {
  set nearest [lindex $vdd_straps 0]
  foreach vdd $vdd_straps {
    if {abs($vdd - $vss) < abs($nearest - $vss)} {
      set nearest $vdd
    }
  }
  if {abs($nearest - $vss) < $strap_pitch / 2} {
    lappend strap_pairs [expr {($vss + $nearest) / 2}]
  }
}
if {[llength $strap_pairs] == 0} {
  utl::error FLW 113 "no M5 strap pairs for the SRAM clock buffers"
}

set busy {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend busy [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

foreach entry $sram_buffers {
  lassign $entry buffer pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    foreach centre $strap_pairs {
      set x [expr {[$row_box xMin] + round(double($centre - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set clash 0
      foreach other $busy {
        lassign $other other_x other_y
        if {abs($other_y - $row_y) <= $row_height && abs($other_x - $centre) < $strap_pitch} {
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      set cost [expr {abs($centre - $pin_x) + abs($row_y + $row_height / 2 - $pin_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y [$row getOrient] $centre]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 114 "no free strap position for [$buffer getName]"
  }
  lassign $best cost x y orient centre
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend busy [list $centre $y]
  utl::info FLW 115 "[$buffer getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) under the strap pair at [expr {double($centre) / $dbu}]"
}
detailed_placement
utl::info FLW 112 "SRAM clock buffers on [$trunk getName]: [llength $::sram_clock_pins]"

# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# SDC is read again before the repair that the flow's own step would otherwise make against the ideal budgets.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
