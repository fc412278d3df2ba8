source $::env(SCRIPTS_DIR)/util.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set constraints $root/flow/constraints
if {[info exists ::env(EXCEPTION_CONSTRAINTS)]} {
  set constraints [file normalize $::env(EXCEPTION_CONSTRAINTS)]
}
set level $::env(EXCEPTION_LEVEL)
set reports [file normalize $::env(EXCEPTION_REPORTS)]
set groups {data gate macro output reset other}

# every mode of the level, one session a mode
if {![info exists ::env(EXCEPTION_MODE)]} {
  set sdcs [lsort [glob -nocomplain $constraints/${level}_*.sdc]]
  if {![llength $sdcs]} {
    puts "exception endpoints: no constraints for $level in $constraints"
    exit 1
  }
  file mkdir $reports
  set failed 0
  set table ""
  set exceptions 0
  set endpoints 0
  foreach sdc $sdcs {
    set mode [string range [file rootname [file tail $sdc]] [string length ${level}_] end]
    set ::env(EXCEPTION_MODE) $mode
    set log $reports/${level}_$mode.log
    file delete $reports/${level}_$mode.tsv
    if {[catch {exec [info nameofexecutable] -no_splash -threads 1 -exit $script >& $log}]} {
      set file [open $log]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      puts "$mode: [lindex $lines end] (${level}_$mode.log)"
      set failed 1
    }
    if {![file exists $reports/${level}_$mode.tsv]} {
      append table [format "%-6s no result\n" $mode]
      set failed 1
      continue
    }
    set file [open $reports/${level}_$mode.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} continue
      lassign [split $line \t] row_mode row_line command data gate macro output reset other total untimed reason
      append table [format "%-6s %5s %5s %5s %5s %6s %5s %5s %6s %7s  %s\n" $row_mode $row_line $data $gate $macro \
        $output $reset $other $total $untimed $command]
      append table [format "%-8s%s\n" "" $reason]
      incr exceptions
      incr endpoints $total
    }
    close $file
  }

  set header [format "%-6s %5s %5s %5s %5s %6s %5s %5s %6s %7s  %s\n" mode line data gate macro output reset other \
    total untimed exception]
  set summary "$level: $exceptions exceptions, $endpoints excepted endpoints over [llength $sdcs] modes\n"
  append summary "data: register data pins, gate: clock-gate enables, macro: macro and partition pins\n"
  append summary "output: output ports, reset: asynchronous set and reset pins\n"
  append summary "untimed: endpoints that no check would time without the exception\n"
  set file [open $reports/$level.txt w]
  puts -nonewline $file "$header$table\n$summary"
  close $file
  # one line a call, since the tool's console garbles long writes
  foreach line [split "$header$table\n$summary" "\n"] {
    puts $line
  }
  puts "exception endpoints [expr {$failed ? "failed" : "passed"}]"
  exit $failed
}

set mode $::env(EXCEPTION_MODE)
set sdc $constraints/${level}_$mode.sdc
set problems {}
proc fail {message} {
  puts "exception endpoints $::level $::mode: $message"
  exit 1
}
foreach file [list $::env(EXCEPTION_DATABASE) $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The kit's libraries warn about timing groups on output pins, thousands of lines that would hide the real messages.
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXCEPTION_DATABASE)

# exception lines of the file, with the comment block above each
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set pattern "\\m([join $exception_commands |])\\M"
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set entries {}
set comment {}
set previous code
for {set index 0} {$index < [llength $lines]} {incr index} {
  set number [expr {$index + 1}]
  set text [string trim [lindex $lines $index]]
  if {$text eq ""} {
    set comment {}
    set previous blank
    continue
  }
  if {[string index $text 0] eq "#"} {
    if {$previous ne "comment"} {
      set comment {}
    }
    lappend comment [string trim [string range $text 1 end]]
    set previous comment
    continue
  }
  if {![regexp $pattern $text]} {
    set comment {}
    set previous code
    continue
  }
  set command [lindex [regexp -inline {^\S+} $text] 0]
  if {$command ni $exception_commands} {
    lappend problems "line $number: exception inside another command: $text"
    continue
  }

  # continuation lines and open brackets
  while {[string index $text end] eq "\\" || ![info complete "$text\n"]} {
    incr index
    if {$index >= [llength $lines]} {
      lappend problems "line $number: incomplete command"
      break
    }
    set text "[string trimright $text \\] [string trim [lindex $lines $index]]"
  }
  set text [regsub -all {\s+} $text " "]
  if {[regexp -all $pattern $text] > 1 || [regexp {;} $text]} {
    lappend problems "line $number: more than one command on the line: $text"
    continue
  }
  # Exceptions of one group share the comment above the first of them, less a label line that heads the group.
  if {$previous ne "exception"} {
    set label [lindex $comment 0]
    if {[llength $comment] > 1 && [regexp -all {\S+} $label] <= 5 && [string index $label end] ne "."} {
      set comment [lrange $comment 1 end]
    }
    set group_reason [join $comment " "]
  }
  set reason $group_reason
  if {[regexp {\s-comment\s+(?:"([^"]*)"|\{([^\}]*)\}|(\S+))} $text -> quoted braced bare]} {
    set reason "$quoted$braced$bare"
  }
  if {$reason eq ""} {
    lappend problems "line $number: no comment gives a reason"
  }
  dict set entries $number [dict create command $command text $text reason $reason calls {}]
  set previous exception
}

# The exceptions are recorded, not applied, so that each can be traced against the paths that it would take over.
proc record {command args} {
  set text [regsub -all {\s+} [string map [list "\\\n" " "] [dict get [info frame -2] cmd]] " "]
  set text [string trim $text]
  foreach number [dict keys $::entries] {
    if {[dict get $::entries $number text] eq $text} {
      dict with ::entries $number {
        lappend calls $args
      }
      return
    }
  }
  lappend ::problems "$command $args: called from a command that is not a line of the file"
}
foreach command $exception_commands {
  rename ::$command ::held_$command
  proc ::$command {args} "record $command {*}\$args"
}
unset -nocomplain ::env(FLOW_ALL_MODES)
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc failed: $message"
}
foreach command $exception_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}

# options of each kind of exception
set path_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
set path_flags {-setup -hold -rise -fall -reset_path}
dict set keys set_false_path [list {*}$path_keys -comment]
dict set flags set_false_path $path_flags
dict set keys set_multicycle_path [list {*}$path_keys -comment]
dict set flags set_multicycle_path [list {*}$path_flags -start -end]
dict set keys set_max_delay [list {*}$path_keys -comment]
dict set flags set_max_delay {-rise -fall -reset_path -ignore_clock_latency -probe}
dict set keys set_min_delay [dict get $keys set_max_delay]
dict set flags set_min_delay [dict get $flags set_max_delay]
dict set keys set_clock_groups {-name -group -comment}
dict set flags set_clock_groups {-logically_exclusive -physically_exclusive -asynchronous -allow_paths}

proc parse {command words} {
  set options {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in [dict get $::keys $command]} {
      incr i
      if {$i >= [llength $words]} {
        error "$word has no value"
      }
      lappend options $word [lindex $words $i]
    } elseif {$word in [dict get $::flags $command]} {
      lappend options $word {}
    } elseif {[string is double -strict $word]} {
      lappend values $word
    } else {
      error "unknown option $word"
    }
  }
  set needed [expr {$command in {set_multicycle_path set_max_delay set_min_delay}}]
  if {[llength $values] != $needed} {
    error "[llength $values] values where $needed is expected"
  }
  return $options
}

# checks that the exception takes over
proc sides {command options} {
  set setup [dict exists $options -setup]
  set hold [dict exists $options -hold]
  switch $command {
    set_max_delay { return max }
    set_min_delay { return min }
    set_clock_groups { return {max min} }
  }
  if {$setup && !$hold} {
    return max
  }
  if {$hold && !$setup} {
    return min
  }
  return {max min}
}

# path queries: the exception's own points, or each ordered pair of clock groups
proc queries {command options} {
  if {$command ne "set_clock_groups"} {
    set query {}
    foreach {key value} $options {
      if {$key in $::path_keys} {
        lappend query $key $value
      }
    }
    return [list $query]
  }
  set clock_groups {}
  foreach {key value} $options {
    if {$key eq "-group"} {
      lappend clock_groups $value
    }
  }
  if {[llength $clock_groups] == 1} {
    set others [lmap clock [all_clocks] { if {$clock in [lindex $clock_groups 0]} continue; set clock }]
    lappend clock_groups $others
  }
  set found {}
  foreach from $clock_groups {
    foreach to $clock_groups {
      if {$from ne $to} {
        lappend found [list -from $from -to $to]
      }
    }
  }
  return $found
}

proc master {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

# kind of endpoint, from the pin and the checks of its cell
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  if {[[master $pin] isBlock]} {
    return macro
  }
  set instance [$pin instance]
  set pins [$instance pin_iterator]
  set clocked 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
      set clocked 1
    }
  }
  $pins finish
  if {$clocked} {
    return gate
  }
  set port [$pin liberty_port]
  set cell [$instance liberty_cell]
  if {$port eq "NULL" || $cell eq "NULL"} {
    return other
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    if {[[$arcs to] name] eq [$port name]} {
      lappend roles [$arcs role]
    }
  }
  if {[lsearch -regexp $roles {^(recovery|removal)$}] >= 0} {
    return reset
  }
  if {[lsearch -regexp $roles {^(setup|hold)$}] >= 0} {
    return data
  }
  return other
}

# endpoints of each exception, from paths timed or untimed without it
set rows {}
set listed {}
dict for {number entry} $entries {
  set command [dict get $entry command]
  set calls [dict get $entry calls]
  if {![llength $calls]} {
    puts "line $number is not read in mode $mode: [dict get $entry text]"
    continue
  }
  set ends {}
  set timed {}
  foreach call $calls {
    if {[catch {parse $command $call} options]} {
      lappend problems "line $number: $options"
      continue
    }
    foreach side [sides $command $options] {
      foreach query [queries $command $options] {
        set paths [find_timing_paths {*}$query -path_delay $side -unconstrained -group_path_count 10000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
          set pin [$path pin]
          set name [get_full_name $pin]
          dict set ends $name $pin
          if {![$path is_unconstrained]} {
            dict set timed $name 1
          }
        }
      }
    }
  }
  set count {}
  foreach group $groups {
    dict set count $group 0
  }
  dict for {name pin} $ends {
    dict incr count [kind $pin]
  }
  set total [dict size $ends]
  lappend rows [join [list $mode $number [dict get $entry text] {*}[dict values $count] $total \
    [expr {$total - [dict size $timed]}] [dict get $entry reason]] \t]
  dict for {name pin} $ends {
    lappend listed [join [list $number [kind $pin] $name] \t]
  }
}

set file [open $reports/${level}_$mode.tsv w]
puts $file [join $rows "\n"]
close $file
set file [open $reports/${level}_$mode.endpoints w]
puts $file [join $listed "\n"]
close $file
foreach problem $problems {
  puts $problem
}
if {[llength $problems]} {
  fail "[llength $problems] problems"
}
puts "exception endpoints $level $mode: [llength $rows] exceptions"
