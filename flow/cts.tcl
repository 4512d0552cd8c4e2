set block [ord::get_db_block]

# leaf buffers of each memory's former clock net, found through the tree's buffers
foreach net_name [lsort -unique [lmap entry $::memory_clock_pins {lindex $entry 1}]] {
  set leaf_buffers($net_name) {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst getFirstOutput]
        set output_net [$output getNet]
        lappend pending $output_net
        foreach sink [$output_net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$sink_master getName]]} {
            lappend leaf_buffers($net_name) $inst
            break
          }
        }
      }
    }
  }
  puts "leaf buffers under $net_name: [llength $leaf_buffers($net_name)]"
}

# a memory clock pin loads as much as fifty register pins, so each memory gets a buffer of its
# own, fed one level above its nearest leaf buffer; it is then clocked about one buffer ahead
# of the registers around it and its input hold needs few buffers
set memory_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name net_name
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] pin_found pin_x pin_y
  set best_distance inf
  foreach buffer $leaf_buffers($net_name) {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_buffer $buffer
    }
  }
  if {$best_distance == inf} {
    $clock_pin connect [$block findNet $net_name]
    puts "memory $inst_name back on $net_name, no leaf buffer found"
    continue
  }

  set feed [[$best_buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$index]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  incr index
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer getFirstOutput] connect $memory_net
  $clock_pin connect $memory_net
  puts [format "memory %s buffered from %s, %.1f um from leaf buffer %s" $inst_name [$feed getName] \
    [expr {$best_distance / 1000.0}] [$best_buffer getName]]
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(RTU_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan chains by clock leaf, before hold repair
if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
  source $::env(SCAN_REORDER_TCL)
}

# memory clock against the registers, before repair
set memories [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk"]
foreach corner {slow fast} {
  puts "mean core_clk arrival at the registers, $corner: [format %.1f [mean_clock_arrival core_clk $corner]]"
  foreach pin [get_pins -of_objects $memories -filter "name == clk"] {
    report_arrival -scene $corner -digits 1 $pin
  }
}
report_clock_latency -digits 1
report_checks -path_delay min -to $memory_inputs -group_path_count 3 -format end -digits 1
report_checks -path_delay min -to $memory_inputs -digits 1

# Every signal port keeps the buffer or inverter that placement gave it. Timing repair after the tree
# once took the buffer off core_rst_n and left a NAND gate on the pin (run r10), which the block's
# electrical rules do not allow, so the nets between the pins and those cells are not touched from here on.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  if {[llength [$net getITerms]] != 1 || ![regexp {^(BUF|HB|INV)} $cells]} {
    puts "port [$bterm getName] has [llength [$net getITerms]] cell pins on its net: $cells"
    continue
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets held: $port_nets"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after repair, by corner
report_metrics 4 "cts post repair"
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -to $memory_inputs -group_path_count 3 -format end -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
