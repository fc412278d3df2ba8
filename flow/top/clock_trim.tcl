# Clock trim in the top's ECO stage (sourced by flow/common/eco.tcl when ECO_CLOCK_TRIM names this file), on the
# routed top with its extraction: the bands and the banks' registers are brought to one mean clock arrival by sizing
# the buffers that each group has to itself, its tap or bank-row buffer and the delay buffers ahead of it. Sizing
# changes no connection, so the extraction stays valid for every net; the sized cells are legalized and their nets
# routed again with the rest of the stage's changes.
#
# The clock tree step balances the groups on estimated parasitics. In signoff 5, routed, the top's registers sat
# 24 ps ahead of the banks' and the bands spread over 48 ps (runs/2026-12-22-repair-trials.rst).
#
# A group's arrival counts at the slow corner midway between early and late, as the port budgets and the clock tree
# step count it; a bank row's registers at its clock pins plus the bank's registers' mean arrival from its view
# step. The target is the mean over all registers of both levels, as the flat timing's port budgets count it. Each
# round tries one size step on one buffer of every group that is more than 2 ps off, keeps the steps that bring
# their group nearer and takes back the others; a group stops when none of its steps is left to try.

namespace eval clock_trim {
  variable ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  variable flavour _ASAP7_75t_L
  # a tap or bank-row buffer drives a tree's root or two bank pins, and keeps this strength at least
  variable driver_floor BUFx12f
  variable tolerance 2.0
}

proc clock_trim::arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    utl::error FLW 180 "no rising clk arrival at the slow corner on [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

proc clock_trim::db_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the groups: each band's registers below its tap, and each bank row's clock pins
proc clock_trim::groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_tap_* $name] && ![string match clk_banks_* $name]} {
      continue
    }
    set pins {}
    set banks 0
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "rmp_bank"} {
          lappend pins [db_pin $iterm]
          incr banks
        } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
          lappend pins [db_pin $iterm]
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && [[$iterm getInst] getFirstOutput] ne "NULL"} {
          set output [[[$iterm getInst] getFirstOutput] getNet]
          if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
            lappend pending $output
          }
        }
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    # the buffers of the group alone: its driver and the delay buffers ahead of it
    set own [list $inst]
    set current $inst
    while {1} {
      set feed [[$current findITerm A] getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} {
        break
      }
      set current [$driver getInst]
      lappend own $current
    }
    dict set groups $name [list $pins [expr {$banks > 0}] $own]
  }
  return $groups
}

proc clock_trim::measure {groups bank_insertion} {
  sta::worst_slack_cmd max
  set result [dict create]
  dict for {name entry} $groups {
    lassign $entry pins is_bank own
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [arrival $pin]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {$is_bank} {
      set mean [expr {$mean + $bank_insertion}]
    }
    dict set result $name $mean
  }
  return $result
}

proc clock_trim::run {block bank_insertion bank_registers report} {
  variable ladder
  variable flavour
  variable driver_floor
  variable tolerance
  set groups [groups $block]
  set start [dict create]
  dict for {name entry} $groups {
    foreach inst [lindex $entry 2] {
      dict set start $inst [$inst getMaster]
    }
  }
  set arrivals [measure $groups $bank_insertion]
  # the target: the mean over every register of both levels, a bank pin counting for the bank's registers
  set sum 0.0
  set count 0
  dict for {name entry} $groups {
    lassign $entry pins is_bank own
    set weight [expr {$is_bank ? [llength $pins] * $bank_registers : [llength $pins]}]
    set sum [expr {$sum + $weight * [dict get $arrivals $name]}]
    incr count $weight
  }
  set target [expr {$sum / $count}]
  set file [open $report a]
  puts $file [format "clock trim: target %.1f ps at SS, the mean over %d registers" $target $count]
  dict for {name arrival} $arrivals {
    puts $file [format "clock trim: %s at %.1f ps before" $name $arrival]
  }
  close $file

  # each group's candidate steps: every own buffer one size up and one size down
  set candidates [dict create]
  dict for {name entry} $groups {
    lassign $entry pins is_bank own
    set steps {}
    foreach inst $own {
      lappend steps [list $inst 1] [list $inst -1]
    }
    dict set candidates $name $steps
  }
  for {set round 0} {$round < 60} {incr round} {
    set tried {}
    dict for {name arrival} $arrivals {
      if {abs($arrival - $target) <= $tolerance || [llength [dict get $candidates $name]] == 0} {
        continue
      }
      # The direction is not known beforehand: at the light load of a delay buffer a larger buffer is slower, at a
      # tap's load faster. Each group's steps are tried in turn, and a step that helped is tried again.
      # the group's next step that its ladder allows
      while {[llength [dict get $candidates $name]] > 0} {
        set steps [dict get $candidates $name]
        set step [lindex $steps 0]
        dict set candidates $name [lrange $steps 1 end]
        lassign $step inst direction
        set master [string map [list $flavour ""] [[$inst getMaster] getName]]
        set index [expr {[lsearch -exact $ladder $master] + $direction}]
        set floor [expr {[string match clk_delay_* [$inst getName]] ? 0 : [lsearch -exact $ladder $driver_floor]}]
        if {[lsearch -exact $ladder $master] < 0 || $index < $floor || $index >= [llength $ladder]} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]$flavour]
        lappend tried [list $name $inst $master $step]
        break
      }
    }
    if {[llength $tried] == 0} {
      break
    }
    set after [measure $groups $bank_insertion]
    set undone 0
    foreach entry $tried {
      lassign $entry name inst master step
      if {abs([dict get $after $name] - $target) < abs([dict get $arrivals $name] - $target) - 0.2} {
        # a step that helped is tried again in the next rounds
        dict set candidates $name [concat [list $step] [dict get $candidates $name]]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master$flavour]
        incr undone
      }
    }
    set arrivals [expr {$undone > 0 ? [measure $groups $bank_insertion] : $after}]
  }
  # The clock tree's buffers are FIRM, which the legalizer leaves where they are; a sized one is set PLACED, so that
  # it can move off its neighbours.
  dict for {name entry} $groups {
    foreach inst [lindex $entry 2] {
      if {[$inst getMaster] ne [dict get $start $inst]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  set file [open $report a]
  dict for {name arrival} $arrivals {
    puts $file [format "clock trim: %s at %.1f ps after, buffers %s" $name $arrival \
      [join [lmap inst [lindex [dict get $groups $name] 2] {string map [list $flavour ""] [[$inst getMaster] getName]}] ,]]
  }
  close $file
}

# The mean clock arrival over all registers of both levels at the slow corner, as the trim counts its target, for the
# groups as they now stand.
proc clock_trim::mean {block bank_insertion bank_registers} {
  set groups [groups $block]
  set arrivals [measure $groups $bank_insertion]
  set sum 0.0
  set count 0
  dict for {name entry} $groups {
    lassign $entry pins is_bank own
    set weight [expr {$is_bank ? [llength $pins] * $bank_registers : [llength $pins]}]
    set sum [expr {$sum + $weight * [dict get $arrivals $name]}]
    incr count $weight
  }
  return [expr {$sum / $count}]
}
