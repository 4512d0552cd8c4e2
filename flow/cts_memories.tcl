# clock wires of the tree are estimated on M5
set_wire_rc -clock -layer M5

# the memories are kept out of the tree builder, which would give them a macro tree of their
# own, and are hung on the register tree once it is built
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::memory_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
