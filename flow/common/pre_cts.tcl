# the platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked apart from the registers that drive them. The SRAM
# clock pins are taken off the net here and joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(SRAM_CLOCK_PINS) {
    lassign [split $pattern /] master_pattern pin_name
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 110 "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
