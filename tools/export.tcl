read_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL_*} $::env(NETLIST)

# a copy for the equivalence check, without the scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    # the port nets are held from the clock tree on, and this copy is never saved
    [$bterm getNet] setDoNotTouch 0
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_*} $::env(EQUIV_NETLIST)
