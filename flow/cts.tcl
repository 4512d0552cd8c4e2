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

# the net that feeds a clock net, levels tree buffers up
proc clock_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# a clock buffer of its own at a place, fed from a tree net, driving a new clock net
proc clock_buffer {block master name x y feed} {
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer getFirstOutput] connect $net
  return $buffer
}

# A memory clock pin loads as much as fifty register pins, so each memory gets a buffer of its own, fed
# two levels above its nearest leaf buffer. It is then clocked about two buffers ahead of the registers
# around it, which covers the memories' 50 ps of input hold with few buffers. Fed one level above, the
# memories' wd_in still took 447 hold buffers (run r14), and the record of the hold buffers estimated that
# two levels leave at least 149 ps of setup into them at the slow corner.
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

  set feed [clock_net_above [[$best_buffer findITerm A] getNet] 2]
  set buffer [clock_buffer $block $memory_buffer_master memory_$index [expr {int($pin_x)}] [expr {int($pin_y)}] $feed]
  incr index
  $clock_pin connect [[$buffer getFirstOutput] getNet]
  puts [format "memory %s buffered from %s, %.1f um from leaf buffer %s" $inst_name [$feed getName] \
    [expr {$best_distance / 1000.0}] [$best_buffer getName]]
}

# Each lane copies its stage_scale and stage_bounds registers, behind u_stage_gate, into work_scale_inverted
# and work_near_inverted, behind u_work_node_gate, a few um away. The tree hung the two gates on leaves that
# met two levels up, and the pairs took about 1,500 hold buffers (record of the hold buffers), so the second
# gate is clocked from the first gate's own net.
foreach stage_gate [lsort [lmap inst [$block getInsts] {
    expr {[string match {*u_lane.u_stage_gate.*} [$inst getName]] ? $inst : [continue]}}]] {
  set work_gate [$block findInst [string map {u_stage_gate u_work_node_gate} [$stage_gate getName]]]
  if {$work_gate eq "NULL"} {
    utl::error FLW 9031 "no work node gate beside [$stage_gate getName]"
  }
  set stage_net [[$stage_gate findITerm CLK] getNet]
  set work_pin [$work_gate findITerm CLK]
  puts "clock gate [$work_gate getName] moved from [[$work_pin getNet] getName] to [$stage_net getName]"
  $work_pin connect $stage_net
}

global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(RTU_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The registers behind node_rsp_data, node_rsp_tag and ray_data capture against inputs that count from the
# mean clock arrival with a minimum delay of 0, so on a late leaf they missed hold by 9 to 19 ps and took over
# 1,400 hold buffers (record of the hold buffers). The response valid register joins them, because left on its
# own leaf it sat 52.0 ps after the mean at four lanes, near sign-off's port window of 55.6 ps (run r4-5). Their leaves are fed one level higher, the leaf buffer
# itself where a leaf holds port registers alone and a copy of it for them otherwise. A whole level is 32 to
# 45 ps at the slow corner, and sign-off holds registers on port paths within 30 ps of the mean arrival at
# every corner, so each moved leaf buffer is then sized to bring its registers nearest to 15 ps before the
# mean at the slow corner, and never more than 22 ps before it. A leaf that no size brings inside goes back.
proc clock_arrival_at {pin_name corner} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
  if {[llength $pin] != 1} {
    utl::error FLW 9032 "no single pin $pin_name"
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 9033 "no rising core_clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

set port_registers {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match {node_rsp_data*} [$bterm getName]] || [string match {node_rsp_tag*} [$bterm getName]] ||
      [$bterm getName] eq "node_rsp_valid" || [string match {ray_data*} [$bterm getName]]} {
    lappend pending [list [$bterm getNet] 0]
  }
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] $inst
      }
    } elseif {$depth < 4 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}
set port_leaves [dict create]
dict for {name inst} $port_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "port register $name stays on [$leaf getName]"
    continue
  }
  dict lappend port_leaves [$leaf getName] $inst
}

# each leaf's port registers on a buffer fed one level higher
set moved {}
set index 0
dict for {leaf_name registers} $port_leaves {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set feed [clock_net_above $leaf 2]
  if {$feed eq $parent} {
    puts "port registers: $leaf_name has no tree buffer two levels up"
    continue
  }

  # Fed from a clock gate's own output, the ray port's input register leaves came 60 to 90 ps after the mean
  # arrival (runs r40 and r4-14), so a leaf stays below the gate's first tree buffer.
  if {![string match BUF* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} {
    puts "port registers: $leaf_name stays, the net above is a clock gate's output"
    continue
  }
  set sinks [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$sinks == [llength $registers]} {
    [$leaf_buffer findITerm A] connect $feed
    lappend moved [list $leaf_buffer $parent [$leaf_buffer getMaster] {}]
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach inst $registers {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set buffer [clock_buffer $block [$leaf_buffer getMaster] port_$index [expr {$x_sum / [llength $registers]}] \
    [expr {$y_sum / [llength $registers]}] $feed]
  incr index
  foreach inst $registers {
    [$inst findITerm CLK] connect [[$buffer getFirstOutput] getNet]
  }
  lappend moved [list $buffer $leaf [$buffer getMaster] $registers]
}
estimate_parasitics -placement

# Each moved buffer is sized for its registers' arrival, within a clock slew of 70 ps at their pins at the
# slow corner. Sized by arrival alone, one leaf of 43 response registers became a BUFx3 whose slew at the
# typical corner, where sign-off's limit of 60 ps binds, was 71.1 ps (run r4-2); on the port leaves the
# typical slew was 0.69 to 0.71 times the slow one, so 70 ps leaves about 10 ps to that limit. A leaf that
# no size brings inside is split in two by position and each half sized again; one that still misses goes back.
proc leaf_slew {buffer} {
  set worst 0.0
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc loads_of {buffer} {
  lmap iterm [[[$buffer getFirstOutput] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

proc place_at_loads {buffer} {
  set x_sum 0
  set y_sum 0
  set loads [loads_of $buffer]
  foreach inst $loads {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
}

# the size whose arrival lies nearest the target, not before the earliest and within the slew bound
proc size_for_arrival {buffer sizes target earliest slew_bound} {
  set sample [lindex [loads_of $buffer] 0]
  set best {}
  set best_gap inf
  foreach size $sizes {
    $buffer swapMaster $size
    set arrival [clock_arrival_at "[$sample getName]/CLK" slow]
    set slew [leaf_slew $buffer]
    if {$arrival >= $earliest && $slew <= $slew_bound && abs($arrival - $target) < $best_gap} {
      set best_gap [expr {abs($arrival - $target)}]
      set best [list $size $arrival $slew]
    }
  }
  if {[llength $best] > 0} {
    $buffer swapMaster [lindex $best 0]
  }
  return $best
}

set mean_slow [mean_clock_arrival core_clk slow]
set target [expr {$mean_slow - 15.0}]
set earliest [expr {$mean_slow - 22.0}]
set slew_bound 70.0
set sizes [lmap name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
set kept 0
set split_index 0
foreach entry $moved {
  lassign $entry buffer old_net master registers
  set chosen [list $buffer [size_for_arrival $buffer $sizes $target $earliest $slew_bound]]

  # split by position along the wider spread of the loads, the second half on a copy with the same feed
  if {[llength [lindex $chosen 1]] == 0 && [llength [loads_of $buffer]] >= 2} {
    set loads [loads_of $buffer]
    set xs [lmap inst $loads {lindex [[$inst findITerm CLK] getAvgXY] 1}]
    set ys [lmap inst $loads {lindex [[$inst findITerm CLK] getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lmap pair [lsort -integer -index 1 [lmap inst $loads {
      list $inst [lindex [[$inst findITerm CLK] getAvgXY] $axis]}]] {lindex $pair 0}]
    set half [expr {[llength $ordered] / 2}]
    set feed [[$buffer findITerm A] getNet]
    set copy [clock_buffer [ord::get_db_block] $master port_split_$split_index 0 0 $feed]
    incr split_index
    foreach inst [lrange $ordered $half end] {
      [$inst findITerm CLK] connect [[$copy getFirstOutput] getNet]
    }
    place_at_loads $buffer
    place_at_loads $copy
    estimate_parasitics -placement
    set chosen [list $buffer [size_for_arrival $buffer $sizes $target $earliest $slew_bound] \
      $copy [size_for_arrival $copy $sizes $target $earliest $slew_bound]]
    puts "port registers: [$buffer getName] split, [llength [loads_of $copy]] of [llength $ordered] loads on [$copy getName]"
    if {[llength [lindex $chosen 1]] == 0 || [llength [lindex $chosen 3]] == 0} {
      set leaf_net [[$buffer getFirstOutput] getNet]
      foreach inst [loads_of $copy] {
        [$inst findITerm CLK] connect $leaf_net
      }
      set copy_net [[$copy getFirstOutput] getNet]
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      set chosen [list $buffer {}]
    }
  }

  if {[llength [lindex $chosen 1]] > 0} {
    foreach {sized best} $chosen {
      puts [format "port registers: %s as %s, %.1f ps from the mean at the slow corner, slew %.1f ps" \
        [$sized getName] [[lindex $best 0] getName] [expr {[lindex $best 1] - $mean_slow}] [lindex $best 2]]
    }
    incr kept
    continue
  }
  puts "port registers: [$buffer getName] goes back, no size keeps it inside"
  $buffer swapMaster $master
  if {[llength $registers] == 0} {
    [$buffer findITerm A] connect $old_net
  } else {
    foreach inst $registers {
      [$inst findITerm CLK] connect $old_net
    }
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# tree buffers left without loads
set parents [lsort -unique [lmap entry $moved {expr {[lindex $entry 3] eq {} ? [[lindex $entry 1] getName] : [continue]}}]]
foreach name $parents {
  while {1} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set unused [[$net getFirstOutput] getInst]
    set name [[[$unused findITerm A] getNet] getName]
    puts "clock buffer [$unused getName] left without loads and removed"
    odb::dbInst_destroy $unused
    odb::dbNet_destroy $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "port registers: [dict size $port_registers] on [dict size $port_leaves] leaves, $kept leaves moved"
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set offsets [lmap inst [dict values $port_registers] {
    expr {[clock_arrival_at "[$inst getName]/CLK" $corner] - $mean}
  }]
  puts [format "port registers, %s: %.1f to %.1f ps from the mean arrival" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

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
# Hold repair also sized the buffer of node_req_ready up to a delay cell, which fixed hold on its short
# branches but took 70 ps from its long ones, so the port cells keep their size too.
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
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  incr port_nets
}
puts "port nets and cells held: $port_nets"

source $::env(REPAIR_HOLD_TCL)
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
