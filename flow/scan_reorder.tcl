set block [ord::get_db_block]

# chain description written at stitching
set stitched_path $::env(RESULTS_DIR)/scan_chains.txt
set reordered_path $::env(RESULTS_DIR)/scan_chains_cts.txt
set file [open $stitched_path]
set header {}
set chain_lines {}
set elements {}
while { [gets $file line] >= 0 } {
  set words [split [string trim $line]]
  if { [string match #* $line] } {
    lappend header $line
  } elseif { [lindex $words 0] eq "chain" && [llength $words] == 7 } {
    lappend chain_lines $line
  } elseif { [llength $words] == 6 && [lindex $words 2] in {flop lockup} } {
    lappend elements $words
  } elseif { [string trim $line] ne "" } {
    close $file
    error "scan reorder: line not understood in $stitched_path: $line"
  }
}
close $file

# the description drops the escapes of the database's names
set ::scan_instances {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict set ::scan_instances [string map {\\ ""} [$inst getName]] $inst
  }
}

proc scan_instance {block name} {
  if { ![dict exists $::scan_instances $name] } {
    error "scan reorder: no scan flop $name"
  }
  return [dict get $::scan_instances $name]
}

# a scan input's old driver chain, once nothing reads it
proc scan_remove_dangling {net} {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]] } {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# groups of flops between lockup latches, in chain order
set groups {}
set group {}
set previous_chain -1
foreach element $elements {
  lassign $element chain position kind name
  if { $chain != $previous_chain || $kind eq "lockup" } {
    if { [llength $group] > 0 } {
      lappend groups $group
    }
    set group {}
    set previous_chain $chain
  }
  if { $kind eq "flop" } {
    lappend group $name
  }
}
if { [llength $group] > 0 } {
  lappend groups $group
}

# Within each group the first and last flops stay, so that lockup latches, the
# scan ports and the rule that no chain ends on a synchronizer hold as stitched.
# A hop between flops of different clock leaves usually needs hold buffers,
# because the leaves' arrivals spread by tens of ps and their paths part high in
# the tree. In windows of 48 flops along the stitched order, the flops are first
# gathered by leaf, each leaf taking its flops in stitched order and the leaves
# following the mean place of their flops. Gathering whole groups cut the leaf
# changes from 11,970 to 3,586 but tripled the scan wiring (10.75% against the
# 4% target, run r11); in windows it leaves 6,294 changes and 3.9% (run r12).
# Each flop may then move up to 32 places where that lowers the wire of its hops
# plus 2 um for every change of leaf.
set window 32
set ::scan_leaf_change_cost 2000
set ::scan_gather_window 48

# flops of a group gathered by clock leaf; the ends stay in place
proc scan_gather_by_leaf {group} {
  set first [lindex $group 0]
  set last [lindex $group end]
  set sums [dict create]
  set counts [dict create]
  set index 0
  foreach name $group {
    dict incr sums $::scan_leaf($name) $index
    dict incr counts $::scan_leaf($name)
    incr index
  }
  set keys {}
  dict for {leaf count} $counts {
    set place [expr { double([dict get $sums $leaf]) / $count }]
    if { $leaf eq $::scan_leaf($first) } {
      set place -1.0
    } elseif { $leaf eq $::scan_leaf($last) } {
      set place [expr { [llength $group] + 1.0 }]
    }
    lappend keys [list $place $leaf]
  }
  set order [list $first]
  foreach key [lsort -real -index 0 $keys] {
    set leaf [lindex $key 1]
    foreach name [lrange $group 1 end-1] {
      if { $::scan_leaf($name) eq $leaf } {
        lappend order $name
      }
    }
  }
  lappend order $last
  return $order
}

# wire of a hop plus a price for changing clock leaf
proc scan_hop_cost {from to} {
  lassign $::scan_at($from) x0 y0
  lassign $::scan_at($to) x1 y1
  set cost [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $::scan_leaf($from) ne $::scan_leaf($to) } {
    set cost [expr { $cost + $::scan_leaf_change_cost }]
  }
  return $cost
}

proc scan_leaf_changes {order} {
  set changes 0
  for { set index 1 } { $index < [llength $order] } { incr index } {
    if { $::scan_leaf([lindex $order $index]) ne $::scan_leaf([lindex $order $index-1]) } {
      incr changes
    }
  }
  return $changes
}

set changes_before 0
set changes_after 0
set new_order {}
foreach group $groups {
  foreach name $group {
    set inst [scan_instance $block $name]
    set ::scan_leaf($name) [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set ::scan_at($name) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  incr changes_before [scan_leaf_changes $group]

  # gathered in windows along the stitched order, so that no flop leaves its neighbourhood
  set order [lrange $group 0 0]
  for { set start 1 } { $start < [llength $group] - 1 } { incr start $::scan_gather_window } {
    set end [expr { min($start + $::scan_gather_window, [llength $group] - 1) }]
    set piece [lrange $group [expr { $start - 1 }] $end]
    if { [llength $piece] > 3 } {
      set piece [scan_gather_by_leaf $piece]
    }
    lappend order {*}[lrange $piece 1 end-1]
  }
  lappend order [lindex $group end]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    for { set index 1 } { $index < [llength $order] - 1 } { incr index } {
      set flop [lindex $order $index]
      set previous [lindex $order $index-1]
      set next [lindex $order $index+1]
      set gain [expr { [scan_hop_cost $previous $flop] + [scan_hop_cost $flop $next] - [scan_hop_cost $previous $next] }]
      set best_change 0.0
      set best_place -1
      set low [expr { max(0, $index - $window) }]
      set high [expr { min([llength $order] - 2, $index + $window) }]
      for { set place $low } { $place <= $high } { incr place } {
        if { $place == $index - 1 || $place == $index } {
          continue
        }
        set left [lindex $order $place]
        set right [lindex $order $place+1]
        set change [expr { [scan_hop_cost $left $flop] + [scan_hop_cost $flop $right] - [scan_hop_cost $left $right] - $gain }]
        if { $change < $best_change - 1.0 } {
          set best_change $change
          set best_place $place
        }
      }
      if { $best_place >= 0 } {
        set order [lreplace $order $index $index]
        if { $best_place > $index } {
          incr best_place -1
        }
        set order [linsert $order $best_place+1 $flop]
        incr moved
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  incr changes_after [scan_leaf_changes $order]

  # rewire every scan input whose source changed
  set count [llength $order]
  set rewired {}
  for { set index 1 } { $index < $count } { incr index } {
    set position [lsearch -exact $group [lindex $order $index]]
    if { [lindex $group $position-1] ne [lindex $order $index-1] } {
      lappend rewired $index
      set scan_input [[scan_instance $block [lindex $order $index]] findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      scan_remove_dangling $old_net
    }
  }
  foreach index $rewired {
    set source_net [[[scan_instance $block [lindex $order $index-1]] findITerm QN] getNet]
    [[scan_instance $block [lindex $order $index]] findITerm SI] connect $source_net
  }
  lappend new_order {*}$order
}

# description with the new order; positions, domains and parities stay
set file [open $reordered_path w]
foreach line $header {
  if { [string match "# scan chains of *" $line] } {
    set line "$line, then ordered by clock leaf after the clock tree"
  }
  puts $file $line
}
set flop_index 0
set chain_index 0
set previous_chain -1
foreach element $elements {
  lassign $element chain position kind name domain parity
  if { $chain != $previous_chain } {
    puts $file [lindex $chain_lines $chain_index]
    incr chain_index
    set previous_chain $chain
  }
  if { $kind eq "flop" } {
    set name [lindex $new_order $flop_index]
    incr flop_index
  }
  puts $file [join [list $chain $position $kind $name $domain $parity] " "]
}
close $file
puts "scan reorder: hops between flops of different clock leaves, $changes_before before and $changes_after after"
puts "scan reorder: description in $reordered_path"
