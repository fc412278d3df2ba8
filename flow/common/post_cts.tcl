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
foreach pin $::sram_clock_pins {
  set name [string map {. _ / _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {$x + 2000}] $y
  $buffer setPlacementStatus PLACED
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
