source $::env(OBJECTS_DIR)/regions.tcl

# the TAP and the MBIST controller take the west strip, beside the TAP pins
set block [ord::get_db_block]
set region [odb::dbRegion_create $block west_strip]
$region setRegionType EXCLUSIVE
lassign [lmap value $west_strip {ord::microns_to_dbu $value}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region west_strip]
foreach inst [$block getInsts] {
  if {[string match u_tap/* [$inst getName]] || [string match u_mbist/* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "west strip: [llength [$group getInsts]] instances"
