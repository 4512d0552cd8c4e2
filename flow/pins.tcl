set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set lower_half [format %.3f [expr {$height / 2}]]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

# ray and completion, west, lower half
set_io_pin_constraint -region left:0-$lower_half -pin_names [port_names {ray_* result_*}]

# node request and response, north
set_io_pin_constraint -region top:* -pin_names [port_names node_*]

# leaf request and return, east, lower half
set_io_pin_constraint -region right:0-$lower_half -pin_names [port_names leaf_*]

# AHB-Lite, test access port, scan enable, resets, south; the core clock at the middle. The scan inputs and
# outputs are placed with the cells, under the strips of their chains.
set_io_pin_constraint -region bottom:* -pin_names [port_names {h* fabric_* tck trst_n tms tdi tdo scan_en test_mode core_rst_n}]
set_io_pin_constraint -region bottom:[format %.3f [expr {$width / 2 - 5}]]-[format %.3f [expr {$width / 2 + 5}]] -pin_names core_clk

# every bus in bit order, but for the scan pins
set buses [dict create]
foreach name [port_names *] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && $base ni {scan_in scan_out}} {
    dict lappend buses $base [list $bit $name]
  }
}
dict for {base bits} $buses {
  set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
