set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_en has no net to join the scan flops to"
}

# Swap each plain flop for the scan flop of its drive strength. Both have only QN, so the data pins keep their
# nets. The scan input joins the flop's own D net until the chains are stitched by placement, so that no tie
# cells are added now and removed later.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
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
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 2 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 3 "scan flops swapped in: $swapped"
