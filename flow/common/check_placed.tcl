read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# legal cells and macros
check_placement -verbose

# every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are on no net"
}

# each supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "placed design: legal, supplies connected"
