set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en has no net to join the scan flops to"
}

# Swap each plain flop for the scan flop of its drive strength. Both have only QN, so the data pins keep their
# nets. The scan input joins the flop's own D net until the chains are stitched by placement, so that no tie
# cells are added now and removed later.
# Flops that stay out of the chains: the TAP (clocked by tck, reset by trst_n) and the reset synchronizer, whose
# flops clear asynchronously.
set unscanned [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc is_unscanned {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  if {[is_unscanned [$inst getName] $unscanned]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set name [$inst getName]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SI] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr swapped
}

# plain flops left over have no scan twin and would break the chains
set left [list]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![is_unscanned [$inst getName] $unscanned]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 102 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 103 "scan flops swapped in: $swapped, flops kept out of the chains: $kept"
