set block [ord::get_db_block]
set db [ord::get_db]

namespace eval scan {
  variable clock_memo
  variable source_memo
  array set clock_memo {}
  array set source_memo {}

  proc kind {inst} {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      return macro
    }
    switch -regexp -- [$master getName] {
      {^(BUF|HB)} { return buffer }
      {^(INV|CKINV)} { return inverter }
      {^ICG} { return gate }
      {^(DFF|SDF|DHL|DLL)} { return register }
      {^TIE} { return tie }
      default { return logic }
    }
  }

  proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [string match -nocase *clk* [[$iterm getMTerm] getName]] } {
        return $iterm
      }
    }
    return NULL
  }

  # clock root of a net: port name and inversion, through buffers, inverters and gates
  proc clock_root {net} {
    variable clock_memo
    if { $net == "NULL" } {
      return {{} 0}
    }
    set id [$net getId]
    if { [info exists clock_memo($id)] } {
      return $clock_memo($id)
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set root {{} 0}
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          set root [list [$bterm getName] 0]
        }
      }
    } else {
      set inst [$driver getInst]
      switch [kind $inst] {
        buffer {
          set root [clock_root [[$inst getFirstInput] getNet]]
        }
        inverter {
          lassign [clock_root [[$inst getFirstInput] getNet]] port inverted
          set root [list $port [expr { !$inverted }]]
        }
        gate {
          set root [clock_root [[$inst findITerm CLK] getNet]]
        }
        default {
          set root [list [$inst getName]/[[$driver getMTerm] getName] 0]
        }
      }
    }
    set clock_memo($id) $root
    return $root
  }

  # shift domain of a register: clock port, with the edge that launches
  proc domain {inst} {
    lassign [clock_root [[clock_pin $inst] getNet]] port inverted
    if { [regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]] } {
      set falling 1
    } else {
      set falling 0
    }
    if { $falling != $inverted } {
      return $port:fall
    }
    return $port
  }

  # clock ports of the registers and macros that feed a net through logic
  proc sources {start} {
    variable source_memo
    set stack [list $start]
    array set visiting {}
    while { [llength $stack] > 0 } {
      set net [lindex $stack end]
      set id [$net getId]
      if { [info exists source_memo($id)] } {
        set stack [lreplace $stack end end]
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        set source_memo($id) {}
        set stack [lreplace $stack end end]
        continue
      }
      set inst [$driver getInst]
      set inst_kind [kind $inst]
      if { $inst_kind in {register macro gate} } {
        set source_memo($id) [lindex [clock_root [[clock_pin $inst] getNet]] 0]
        set stack [lreplace $stack end end]
        continue
      }
      set visiting($id) 1
      set pending 0
      set found {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set input [$iterm getNet]
        if { $input == "NULL" } {
          continue
        }
        set input_id [$input getId]
        if { [info exists source_memo($input_id)] } {
          lappend found {*}$source_memo($input_id)
        } elseif { ![info exists visiting($input_id)] } {
          lappend stack $input
          set pending 1
        }
      }
      if { !$pending } {
        set source_memo($id) [lsort -unique $found]
        set stack [lreplace $stack end end]
      }
    }
    return $source_memo([$start getId])
  }

  # serpentine over bands across the scan axis, from one end of the strip to the other
  proc serpentine {flops width reverse} {
    variable location
    if { [llength $flops] == 0 } {
      return {}
    }
    set low 1e30
    set high -1e30
    foreach flop $flops {
      lassign $location($flop) u v
      set low [expr { min($low, $v) }]
      set high [expr { max($high, $v) }]
    }
    # bands of sqrt(area / 2n) gave the shortest chains on trial placements
    set area [expr { max($width, 1.0) * max($high - $low, 1.0) }]
    set band [expr { max(0.54, sqrt($area / 2.0 / [llength $flops])) }]
    set keyed {}
    foreach flop $flops {
      lassign $location($flop) u v
      set index [expr { int(($v - $low) / $band) }]
      if { $reverse } {
        set index [expr { int(($high - $v) / $band) }]
      }
      set along [expr { $index % 2 ? -$u : $u }]
      lappend keyed [list $index $along $flop]
    }
    set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $order { lindex $entry 2 }]
  }

  # groups of at most limit {iterm x y} items, halved along the wider side
  proc partition {items limit} {
    if { [llength $items] <= $limit } {
      return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -real -index $index $items]
    set middle [expr { [llength $sorted] / 2 }]
    return [concat [partition [lrange $sorted 0 $middle-1] $limit] [partition [lrange $sorted $middle end] $limit]]
  }

  # windowed 2-opt, both ends fixed
  proc untangle {order} {
    variable location
    set count [llength $order]
    set xs {}
    set ys {}
    foreach flop $order {
      lassign $location($flop) u v
      lappend xs $u
      lappend ys $v
    }
    for { set pass 0 } { $pass < 10 } { incr pass } {
      set changed 0
      for { set i 0 } { $i < $count - 3 } { incr i } {
        set ax [lindex $xs $i]
        set ay [lindex $ys $i]
        set bx [lindex $xs $i+1]
        set by [lindex $ys $i+1]
        set last [expr { min($count - 2, $i + 30) }]
        for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
          set cx [lindex $xs $j]
          set cy [lindex $ys $j]
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          if { abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
               abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) - 1e-6 } {
            set first [expr { $i + 1 }]
            set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
            set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
            set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
            set bx [lindex $xs $first]
            set by [lindex $ys $first]
            set changed 1
          }
        }
      }
      if { !$changed } {
        break
      }
    }
    return $order
  }
}

# scan flops
set dbu [$block getDefUnits]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "scan stitch: no scan flops"
}

# scan ports
set chain_count 0
while { [$block findBTerm scan_in\[$chain_count\]] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  error "scan stitch: no scan_in ports"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      error "scan stitch: no port $port"
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if { !$placed } {
      error "scan stitch: port $port is not placed"
    }
    set pin($port) [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}

# scan axis
# Strips run away from the edge that holds most scan pins, so that each chain
# starts and ends close to its own pins.
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set horizontal_edges 0
set vertical_edges 0
foreach port [array names pin] {
  lassign $pin($port) x y
  set to_side [expr { min($x, $die_width - $x) }]
  set to_end [expr { min($y, $die_height - $y) }]
  if { $to_end <= $to_side } {
    incr horizontal_edges
  } else {
    incr vertical_edges
  }
}
set axis_is_x [expr { $horizontal_edges >= $vertical_edges }]
set depth [expr { $axis_is_x ? $die_height : $die_width }]
foreach flop $flops {
  set box [$flop getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set scan::location($flop) [expr { $axis_is_x ? [list $x $y] : [list $y $x] }]
}
foreach port [array names pin] {
  lassign $pin($port) x y
  set pin_at($port) [expr { $axis_is_x ? [list $x $y] : [list $y $x] }]
}

# domains
set domains {}
foreach flop $flops {
  set domain [scan::domain $flop]
  if { [string match {} [lindex [split $domain :] 0]] || [string match */* $domain] } {
    error "scan stitch: clock of [$flop getName] reaches no clock port"
  }
  set domain_of($flop) $domain
  dict incr domains $domain
}

# crossing receivers
# A flop whose data comes from another clock's registers is the first stage of
# a synchronizer (or a held data register), and no chain may end on one.
set receivers 0
foreach flop $flops {
  set port [lindex [split $domain_of($flop) :] 0]
  set receiver($flop) 0
  set data [[$flop findITerm D] getNet]
  if { $data == "NULL" } {
    continue
  }
  foreach source [scan::sources $data] {
    if { $source != $port && $source != "" } {
      set receiver($flop) 1
    }
  }
  incr receivers $receiver($flop)
}

# balanced lengths
set flop_count [llength $flops]
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
if { $base < 2 } {
  error "scan stitch: $flop_count flops for $chain_count chains"
}

# strips
set keyed [lmap flop $flops { list [lindex $scan::location($flop) 0] $flop }]
set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
set start 0
set strips {}
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set length [expr { $base + ($strip < $extra ? 1 : 0) }]
  lappend strips [lrange $sorted $start [expr { $start + $length - 1 }]]
  incr start $length
}

# chains to pins
set pin_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set u [expr { ([lindex $pin_at(scan_in\[$chain\]) 0] + [lindex $pin_at(scan_out\[$chain\]) 0]) / 2.0 }]
  lappend pin_order [list $chain $u]
}
set pin_order [lmap entry [lsort -real -index 1 $pin_order] { lindex $entry 0 }]

# domains by flop count
set domain_order [lmap entry [lsort -integer -index 1 [lmap domain [dict keys $domains] { list $domain [dict get $domains $domain] }]] { lindex $entry 0 }]

# order within each strip
set lockup_count 0
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set chain [lindex $pin_order $strip]
  set members [lindex $strips $strip]
  set low 1e30
  set high -1e30
  foreach flop $members {
    set u [lindex $scan::location($flop) 0]
    set low [expr { min($low, $u) }]
    set high [expr { max($high, $u) }]
  }
  set middle [expr { ($low + $high) / 2.0 }]
  set in_far [expr { [lindex $pin_at(scan_in\[$chain\]) 1] > $depth / 2.0 }]
  set out_far [expr { [lindex $pin_at(scan_out\[$chain\]) 1] > $depth / 2.0 }]
  set in_high [expr { [lindex $pin_at(scan_in\[$chain\]) 0] > [lindex $pin_at(scan_out\[$chain\]) 0] }]

  # domains with fewer flops come first, so that every chain ends in the core domain and the scan
  # outputs, which are timed against core_clk, leave from its tree
  set groups {}
  foreach domain $domain_order {
    set group [lmap flop $members { expr { $domain_of($flop) eq $domain ? $flop : [continue] } }]
    if { [llength $group] == 0 } {
      continue
    }
    if { $in_far == $out_far } {
      # out along one half and back along the other
      set near_half {}
      set far_half {}
      set split [lindex [lsort -real [lmap flop $group { lindex $scan::location($flop) 0 }]] [expr { [llength $group] / 2 }]]
      foreach flop $group {
        set upper [expr { [lindex $scan::location($flop) 0] >= $split }]
        if { $upper == $in_high } {
          lappend near_half $flop
        } else {
          lappend far_half $flop
        }
      }
      set order [concat \
        [scan::serpentine $near_half [expr { ($high - $low) / 2.0 }] $in_far] \
        [scan::serpentine $far_half [expr { ($high - $low) / 2.0 }] [expr { !$in_far }]]]
    } else {
      set order [scan::serpentine $group [expr { $high - $low }] $in_far]
    }
    lappend groups [scan::untangle $order]
  }

  # no chain ends on a crossing receiver
  set last [lindex $groups end]
  set keep [llength $last]
  for { set index [expr { [llength $last] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { !$receiver([lindex $last $index]) } {
      set keep $index
      break
    }
  }
  if { $keep == [llength $last] } {
    error "scan stitch: chain $chain ends in a group of crossing receivers only"
  }
  set last [concat [lrange $last 0 [expr { $keep - 1 }]] [lreverse [lrange $last $keep end]]]
  lset groups end $last

  set chain_groups($chain) $groups
}

# stitch
set description {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]

  # scan_in through its port buffers
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $in_port connect $net
  }
  set parity 0
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || [scan::kind [[lindex $loads 0] getInst]] ni {buffer inverter} } {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    if { [scan::kind $buffer] == "inverter" } {
      set parity [expr { !$parity }]
    }
    set net [[$buffer getFirstOutput] getNet]
  }

  # an unread port has no buffer yet, and every port that switches gets one
  if { $net == [$in_port getNet] } {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
    lassign [[lindex [lindex $chain_groups($chain) 0] 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    set_dont_touch [get_cells scan_in_buffer_$chain]
  }

  set position 0
  set flop_total 0
  set previous ""
  foreach group $chain_groups($chain) {
    set domain $domain_of([lindex $group 0])
    if { $previous != "" } {
      # lockup latch
      # The latch is clocked by the launching flop and open while its clock is
      # low, so the capturing domain sees the bit half a cycle later.
      set launch_domain $domain_of($previous)
      set latch_master [expr { [string match *:fall $launch_domain] ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L" }]
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] $name]
      set first [lindex $group 0]
      lassign [$previous getLocation] x0 y0
      lassign [$first getLocation] x1 y1
      $latch setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[scan::clock_pin $previous] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      set_dont_touch [get_cells $name]
      incr lockup_count
      lappend description [list $chain $position lockup $name $launch_domain $parity]
      incr position
    }
    foreach flop $group {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
      lappend description [list $chain $position flop [string map {\\ ""} [$flop getName]] $domain $parity]
      set parity [expr { !$parity }]
      incr position
      incr flop_total
      set previous $flop
    }
  }

  # scan_out through its port buffers to the tie that holds it
  set reader $out_port
  set tied [$out_port getNet]
  while { 1 } {
    if { $tied == "NULL" } {
      error "scan stitch: scan_out\[$chain\] is not connected"
    }
    set driver [$tied getFirstOutput]
    if { $driver == "NULL" } {
      error "scan stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_kind [scan::kind $driver_inst]
    if { $driver_kind == "tie" } {
      break
    }
    if { $driver_kind ni {buffer inverter} } {
      error "scan stitch: scan_out\[$chain\] is driven by [$driver_inst getName], not by a tie cell"
    }
    if { $driver_kind == "inverter" } {
      set parity [expr { !$parity }]
    }
    set reader [$driver_inst getFirstInput]
    set tied [$reader getNet]
  }
  if { $reader == $out_port } {
    # the port keeps its own net, and a buffer takes it over from the tie
    if { [llength [$tied getITerms]] != 1 } {
      error "scan stitch: scan_out\[$chain\] shares its tie net"
    }
    set tie_inst [[$tied getFirstOutput] getInst]
    odb::dbInst_destroy $tie_inst
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    lassign [[lindex [lindex $chain_groups($chain) end] end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tied
  } else {
    $reader disconnect
    $reader connect $net
    if { [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
      set tie_inst [[$tied getFirstOutput] getInst]
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tied
    }
  }
  set chain_summary($chain) [list $flop_total $parity]
}

# scan_en tree
# The enable reaches every scan flop and clock gate through a tree clustered
# by placement, 32 loads a leaf and eight branches above, so that repair only
# has to mend the long upper nets.
set enable_root [[$block findBTerm scan_en] getNet]
while { 1 } {
  set loads [lmap iterm [$enable_root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 || [scan::kind [[lindex $loads 0] getInst]] != "buffer" } {
    break
  }
  set enable_root [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}
set enable_sinks {}
set pending [list [list $enable_root 0]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending end] net inverted
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set inst_kind [scan::kind $inst]
    if { $inst_kind in {buffer inverter} } {
      lappend pending [list [[$inst getFirstOutput] getNet] [expr { $inverted ^ ($inst_kind == "inverter") }]]
      continue
    }
    if { $inverted } {
      error "scan stitch: [$inst getName] takes scan_en inverted"
    }
    set box [$inst getBBox]
    lappend enable_sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { $net != $enable_root } {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
foreach sink $enable_sinks {
  [lindex $sink 0] disconnect
}
set nodes $enable_sinks
set limit 32
set master BUFx4f_ASAP7_75t_L
set tree_buffers 0
while { [llength $nodes] > 1 || $tree_buffers == 0 } {
  set parents {}
  foreach group [scan::partition $nodes $limit] {
    set x [expr { [tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / [llength $group] }]
    incr tree_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_buffer_$tree_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_tree_$tree_buffers]
    [$buffer findITerm Y] connect $net
    foreach node $group {
      [lindex $node 0] connect $net
    }
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  set nodes $parents
  set limit 8
  set master BUFx8_ASAP7_75t_L
}
[lindex $nodes 0 0] connect $enable_root

# chain description
set path $::env(RESULTS_DIR)/scan_chains.txt
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set path $::env(SCAN_CHAINS_FILE)
}
set file [open $path w]
puts $file "# scan chains of [$block getName], stitched in placement order after global placement"
puts $file "# shift with scan_en and test_mode high and every listed clock running in phase"
puts $file "# chain CHAIN SCAN_IN SCAN_OUT FLOPS LOCKUPS OUTPUT_PARITY"
puts $file "# CHAIN POSITION flop|lockup INSTANCE DOMAIN PARITY"
puts $file "# position 0 is next to the scan input; a flop holds the complement of its QN"
puts $file "# PARITY counts inversions from the scan input to the state of a flop or the output of a latch"
puts $file "# OUTPUT_PARITY counts inversions from the scan input to the scan output"
puts $file "# DOMAIN is the clock port, with :fall for a falling launch edge; a lockup latch names its launching domain"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign $chain_summary($chain) flop_total parity
  set lockups 0
  foreach entry $description {
    if { [lindex $entry 0] == $chain && [lindex $entry 2] == "lockup" } {
      incr lockups
    }
  }
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_total $lockups $parity"
  foreach entry $description {
    if { [lindex $entry 0] == $chain } {
      puts $file [join $entry " "]
    }
  }
}
close $file

set lengths [lmap chain [lsort -integer [array names chain_summary]] { lindex $chain_summary($chain) 0 }]
puts "scan stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches, [dict size $domains] domains ([join [dict keys $domains] {, }]), $receivers crossing receivers"
puts "scan stitch: scan_en reaches [llength $enable_sinks] pins through $tree_buffers buffers"
puts "scan stitch: description in $path"
