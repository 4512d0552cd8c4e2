# The timing-driven placement repairs the design as it goes and can remove a
# port's buffer, so that the port meets logic directly. The port buffers are
# therefore inserted here and kept untouched until the placement is done.

proc port_buffer_names {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [regexp {^(input|output)\d+$} [$inst getName]] } {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

remove_buffers
buffer_ports
set_dont_touch [get_cells [port_buffer_names]]
puts "port buffers: [llength [port_buffer_names]] kept through placement"
