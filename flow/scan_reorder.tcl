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
# A scan hop needs hold buffers where the capturing flop's clock arrives late
# against the launching flop's. At the fast corner the launch counts the early
# arrival and the capture the late one, each from the tree net where the two
# clock paths part, so two leaves that part high in the tree make a short hop
# even at equal arrivals, while a hop towards an earlier leaf is free. A hop is
# priced as its Manhattan wire plus 0.65 um for every ps of that skew beyond
# 8 ps, above which the layout of release 1.0 got hold buffers on scan hops. On
# that layout's clock-tree database, gathering flops by leaf in windows of the
# stitched order left 4,632 hops short by 31,287 ps with 34,389 um of hop wire,
# and the search below leaves 2,819 hops short by 13,294 ps with 31,871 um. With
# the scan pins under their strips the routed scan wiring came to 2.98% to 3.16%
# of all routed wire in runs r23 to r27, against the 4% limit.
set ::scan_wire_per_ps 0.65
set ::scan_skew_limit 8.0
set ::scan_neighbours 8
set ::scan_neighbour_reach 6.0
set ::scan_segment_length 16
set ::scan_reversal_length 200
set ::scan_swaps_per_flop 0.5
set ::scan_swap_length 15

set ::scan_dbu [$block getDbUnitsPerMicron]
set ::scan_price [expr { $::scan_wire_per_ps * $::scan_dbu }]
set ::scan_reach [expr { int($::scan_neighbour_reach * $::scan_dbu) }]

# early and late clock arrival at the fast corner, in ps
proc scan_arrival {pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
  if { [llength $pin] != 1 } {
    error "scan reorder: no single pin $pin_name"
  }
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if { ![regexp {\((core_clk|fabric_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    error "scan reorder: no rising clock arrival at $pin_name: $text"
  }
  return [list $early $late]
}

# the tree net that drives a clock net, through buffers and clock gates
proc scan_tree_parent {net} {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] } {
    return [[$inst findITerm A] getNet]
  }
  if { [string match ICG* $master] } {
    return [[$inst findITerm CLK] getNet]
  }
  return NULL
}

proc scan_tree_path {net} {
  set path {}
  while { $net ne "NULL" } {
    lappend path $net
    set net [scan_tree_parent $net]
  }
  return $path
}

# early minus late arrival at the driver of the net where two leaves' paths part
proc scan_meet_offset {from_leaf to_leaf} {
  set meet NULL
  foreach net $::scan_path($to_leaf) {
    if { $net in $::scan_path($from_leaf) } {
      set meet $net
      break
    }
  }
  if { $meet eq "NULL" || [scan_tree_parent $meet] eq "NULL" } {
    return 0.0
  }
  if { ![info exists ::scan_net_offset($meet)] } {
    set driver [$meet getFirstOutput]
    lassign [scan_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] early late
    set ::scan_net_offset($meet) [expr { $early - $late }]
  }
  return $::scan_net_offset($meet)
}

# hold shortfall of a hop, in ps
proc scan_shortfall {from to} {
  global scan_leaf_id scan_early scan_late scan_offset scan_skew_limit
  set key $scan_leaf_id($from),$scan_leaf_id($to)
  if { ![info exists scan_offset($key)] } {
    set scan_offset($key) [scan_meet_offset $::scan_leaf_net($scan_leaf_id($from)) $::scan_leaf_net($scan_leaf_id($to))]
  }
  return [expr { $scan_late($to) - $scan_early($from) + $scan_offset($key) - $scan_skew_limit }]
}

# priced hop, kept for the group in hand
proc scan_hop {from to} {
  global scan_x scan_y scan_hop_cost scan_price
  if { [info exists scan_hop_cost($from,$to)] } {
    return $scan_hop_cost($from,$to)
  }
  set cost [expr { abs($scan_x($to) - $scan_x($from)) + abs($scan_y($to) - $scan_y($from)) }]
  set shortfall [scan_shortfall $from $to]
  if { $shortfall > 0 } {
    set cost [expr { $cost + $shortfall * $scan_price }]
  }
  set scan_hop_cost($from,$to) $cost
  return $cost
}

# wire in dbu, hops short of hold, shortfall in ps and leaf changes of an order
proc scan_figures {order} {
  global scan_x scan_y scan_leaf_id
  set wire 0
  set short 0
  set shortfall 0.0
  set changes 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr wire [expr { abs($scan_x($to) - $scan_x($from)) + abs($scan_y($to) - $scan_y($from)) }]
    set missing [scan_shortfall $from $to]
    if { $missing > 0 } {
      incr short
      set shortfall [expr { $shortfall + $missing }]
    }
    if { $scan_leaf_id($from) != $scan_leaf_id($to) } {
      incr changes
    }
  }
  return [list $wire $short $shortfall $changes]
}

# cheapest hops into and out of every flop, among flops close by
proc scan_neighbour_lists {flops} {
  global scan_x scan_y scan_in scan_out
  set by_y {}
  foreach flop $flops {
    lappend by_y [list $scan_y($flop) $flop]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set count [llength $by_y]
  set low 0
  set high 0
  foreach entry $by_y {
    lassign $entry y flop
    while { [lindex $by_y $low 0] < $y - $::scan_reach } {
      incr low
    }
    while { $high < $count && [lindex $by_y $high 0] <= $y + $::scan_reach } {
      incr high
    }
    set inward {}
    set outward {}
    foreach other [lrange $by_y $low $high-1] {
      set other [lindex $other 1]
      if { $other == $flop || abs($scan_x($other) - $scan_x($flop)) > $::scan_reach } {
        continue
      }
      lappend inward [list [scan_hop $other $flop] $other]
      lappend outward [list [scan_hop $flop $other] $other]
    }
    set scan_in($flop) [lmap entry [lrange [lsort -real -index 0 $inward] 0 $::scan_neighbours-1] { lindex $entry 1 }]
    set scan_out($flop) [lmap entry [lrange [lsort -real -index 0 $outward] 0 $::scan_neighbours-1] { lindex $entry 1 }]
  }
}

# Local search on the priced hops. A segment of up to 16 flops moves, whole or
# reversed, next to one of the cheapest neighbours of its ends, and a stretch of
# up to 200 flops is reversed to join a flop to a neighbour, until no move gains.
# A neighbour is tried only where its hop is cheaper than the hop it replaces,
# which cut the run time by two thirds for about 2% more shortfall. Every flop
# whose hops changed is visited again. forward and backward hold the cost of each
# hop and of the same hop reversed, so a stretch costs a sum of a range either
# way. Two neighbouring stretches are then swapped at pseudo-random places and the
# search runs again, kept only where the total fell. The sequence is fixed, so
# every run gives the same order.
proc scan_improve {order} {
  global scan_in scan_out
  set count [llength $order]
  set forward {}
  set backward {}
  set index 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lappend forward [scan_hop $from $to]
    lappend backward [scan_hop $to $from]
    set place($from) $index
    incr index
  }
  set place([lindex $order end]) $index
  set queue [lrange $order 1 end-1]
  foreach flop $queue {
    set queued($flop) 1
  }
  set head 0
  set moves 0
  set kept 0
  set trials [expr { int($::scan_swaps_per_flop * $count) }]
  set seed 1

  for { set trial 0 } { $trial <= $trials } { incr trial } {
    set change_sum 0.0
    set trial_moves 0
    if { $trial > 0 } {
      set saved [list $order $forward $backward]
      set seed [expr { ($seed * 1103515245 + 12345) % 2147483648 }]
      set cut_one [expr { 1 + ($seed >> 8) % ($count - 3) }]
      set seed [expr { ($seed * 1103515245 + 12345) % 2147483648 }]
      set cut_two [expr { $cut_one + 1 + ($seed >> 8) % $::scan_swap_length }]
      set seed [expr { ($seed * 1103515245 + 12345) % 2147483648 }]
      set cut_three [expr { $cut_two + 1 + ($seed >> 8) % $::scan_swap_length }]
      if { $cut_three > $count - 1 } {
        continue
      }
      set change_sum [expr { [scan_hop [lindex $order $cut_one-1] [lindex $order $cut_two]] + [scan_hop [lindex $order $cut_three-1] [lindex $order $cut_one]] + [scan_hop [lindex $order $cut_two-1] [lindex $order $cut_three]] - [lindex $forward $cut_one-1] - [lindex $forward $cut_two-1] - [lindex $forward $cut_three-1] }]
      set touched {}
      foreach index [list $cut_one $cut_two $cut_three] {
        lappend touched {*}[lrange $order $index-1 $index]
      }
      set order [lreplace $order $cut_one $cut_three-1 {*}[lrange $order $cut_two $cut_three-1] {*}[lrange $order $cut_one $cut_two-1]]
      set trial_moves 0
      set changed_low [expr { $cut_one - 1 }]
      set changed_high [expr { $cut_three - 1 }]
      for { set index $changed_low } { $index <= $changed_high } { incr index } {
        set from [lindex $order $index]
        set to [lindex $order $index+1]
        set place($from) $index
        lset forward $index [scan_hop $from $to]
        lset backward $index [scan_hop $to $from]
      }
      set queue {}
      set head 0
      foreach other $touched {
        if { ![info exists queued($other)] && $place($other) > 0 && $place($other) < $count - 1 } {
          set queued($other) 1
          lappend queue $other
        }
      }
    }

    while { $head < [llength $queue] } {
      set flop [lindex $queue $head]
      incr head
      unset queued($flop)
      set start $place($flop)
      set best_change -1.0
      set best {}

      # segments from this flop, to the right and to the left
      foreach direction {1 -1} {
        set along 0.0
        set against 0.0
        for { set length 1 } { $length <= $::scan_segment_length } { incr length } {
          if { $direction == 1 } {
            set first $start
            set last [expr { $start + $length - 1 }]
          } else {
            set first [expr { $start - $length + 1 }]
            set last $start
          }
          if { $first < 1 || $last > $count - 2 } {
            break
          }
          if { $length > 1 } {
            set hop [expr { $direction == 1 ? $last - 1 : $first }]
            set along [expr { $along + [lindex $forward $hop] }]
            set against [expr { $against + [lindex $backward $hop] }]
          } elseif { $direction == -1 } {
            continue
          }
          set head_flop [lindex $order $first]
          set tail_flop [lindex $order $last]
          set before [lindex $order $first-1]
          set after [lindex $order $last+1]
          set removed [expr { [lindex $forward $first-1] + [lindex $forward $last] - [scan_hop $before $after] }]
          set turn [expr { $against - $along }]
          if { $length > 1 } {
            set change [expr { [scan_hop $before $tail_flop] + [scan_hop $head_flop $after] - [lindex $forward $first-1] - [lindex $forward $last] + $turn }]
            if { $change < $best_change } {
              set best_change $change
              set best [list segment $first $last [expr { $first - 1 }] 1]
            }
          }
          set into [lindex $forward $first-1]
          set out_of [lindex $forward $last]
          set gaps {}
          foreach other $scan_in($head_flop) {
            if { [scan_hop $other $head_flop] >= $into } {
              break
            }
            lappend gaps $place($other) 0
          }
          foreach other $scan_out($tail_flop) {
            if { [scan_hop $tail_flop $other] >= $out_of } {
              break
            }
            lappend gaps [expr { $place($other) - 1 }] 0
          }
          if { $length > 1 } {
            foreach other $scan_in($tail_flop) {
              if { [scan_hop $other $tail_flop] >= $into } {
                break
              }
              lappend gaps $place($other) 1
            }
            foreach other $scan_out($head_flop) {
              if { [scan_hop $head_flop $other] >= $out_of } {
                break
              }
              lappend gaps [expr { $place($other) - 1 }] 1
            }
          }
          foreach {gap reversed} $gaps {
            if { ($gap >= $first - 1 && $gap <= $last) || $gap < 0 || $gap > $count - 2 } {
              continue
            }
            set left [lindex $order $gap]
            set right [lindex $order $gap+1]
            if { $reversed } {
              set change [expr { [scan_hop $left $tail_flop] + [scan_hop $head_flop $right] - [lindex $forward $gap] + $turn - $removed }]
            } else {
              set change [expr { [scan_hop $left $head_flop] + [scan_hop $tail_flop $right] - [lindex $forward $gap] - $removed }]
            }
            if { $change < $best_change } {
              set best_change $change
              set best [list segment $first $last $gap $reversed]
            }
          }
        }
      }

      # reversals that put a neighbour right after or right before this flop
      foreach other $scan_out($flop) {
        if { [scan_hop $flop $other] >= [lindex $forward $start] } {
          break
        }
        set last $place($other)
        set first [expr { $start + 1 }]
        if { $last <= $first || $last > $count - 2 || $last - $start > $::scan_reversal_length } {
          continue
        }
        set turn [expr { [tcl::mathop::+ {*}[lrange $backward $first $last-1]] - [tcl::mathop::+ {*}[lrange $forward $first $last-1]] }]
        set change [expr { [scan_hop $flop $other] + [scan_hop [lindex $order $first] [lindex $order $last+1]] - [lindex $forward $start] - [lindex $forward $last] + $turn }]
        if { $change < $best_change } {
          set best_change $change
          set best [list reversal $first $last]
        }
      }
      foreach other $scan_in($flop) {
        if { [scan_hop $other $flop] >= [lindex $forward $start-1] } {
          break
        }
        set first $place($other)
        set last [expr { $start - 1 }]
        if { $first >= $last || $first < 1 || $start - $first > $::scan_reversal_length } {
          continue
        }
        set turn [expr { [tcl::mathop::+ {*}[lrange $backward $first $last-1]] - [tcl::mathop::+ {*}[lrange $forward $first $last-1]] }]
        set change [expr { [scan_hop [lindex $order $first-1] [lindex $order $last]] + [scan_hop $other $flop] - [lindex $forward $first-1] - [lindex $forward $last] + $turn }]
        if { $change < $best_change } {
          set best_change $change
          set best [list reversal $first $last]
        }
      }
      if { $best eq {} } {
        continue
      }

      # apply the best move and queue the flops at the ends of the hops it changed
      if { [lindex $best 0] eq "reversal" } {
        lassign $best kind first last
        set touched [lrange $order $first-1 $first]
        lappend touched {*}[lrange $order $last $last+1]
        set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
        set low [expr { $first - 1 }]
        set high $last
      } else {
        lassign $best kind first last gap reversed
        set touched [lrange $order $first-1 $first]
        lappend touched {*}[lrange $order $last $last+1] {*}[lrange $order $gap $gap+1]
        set segment [lrange $order $first $last]
        if { $reversed } {
          set segment [lreverse $segment]
        }
        if { $gap == $first - 1 } {
          set order [lreplace $order $first $last {*}$segment]
          set low $gap
          set high $last
        } elseif { $gap > $last } {
          set order [lreplace $order $first $last]
          set order [linsert $order [expr { $gap - ($last - $first) }] {*}$segment]
          set low [expr { $first - 1 }]
          set high $gap
        } else {
          set order [lreplace $order $first $last]
          set order [linsert $order [expr { $gap + 1 }] {*}$segment]
          set low $gap
          set high $last
        }
      }
      for { set index $low } { $index <= $high } { incr index } {
        set from [lindex $order $index]
        set to [lindex $order $index+1]
        set place($from) $index
        if { $index < $count - 1 } {
          lset forward $index [scan_hop $from $to]
          lset backward $index [scan_hop $to $from]
        }
      }
      incr trial_moves
      set change_sum [expr { $change_sum + $best_change }]
      if { $trial > 0 } {
        set changed_low [expr { min($changed_low, $low) }]
        set changed_high [expr { max($changed_high, $high) }]
      }
      lappend touched $flop
      foreach other $touched {
        if { ![info exists queued($other)] && $place($other) > 0 && $place($other) < $count - 1 } {
          set queued($other) 1
          lappend queue $other
        }
      }
      if { $head > 50000 } {
        set queue [lrange $queue $head end]
        set head 0
      }
    }

    # keep the swap only where it paid
    if { $trial == 0 } {
      set moves $trial_moves
    } elseif { $change_sum < -1.0 } {
      incr kept
      incr moves $trial_moves
    } else {
      lassign $saved order forward backward
      for { set index $changed_low } { $index <= $changed_high } { incr index } {
        set place([lindex $order $index]) $index
      }
    }
  }
  return [list $order $moves $kept $trials]
}

# place, clock leaf and clock arrivals of every flop, all read before any rewiring
set start_time [clock seconds]
set ::scan_leaf_count 0
set flop 0
set numbered {}
foreach group $groups {
  set ids {}
  foreach name $group {
    set inst [scan_instance $block $name]
    set box [$inst getBBox]
    set ::scan_x($flop) [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set ::scan_y($flop) [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if { ![info exists leaf_ids($leaf_name)] } {
      set leaf_ids($leaf_name) $::scan_leaf_count
      set ::scan_leaf_net($::scan_leaf_count) $leaf
      set ::scan_path($leaf) [scan_tree_path $leaf]
      incr ::scan_leaf_count
    }
    set ::scan_leaf_id($flop) $leaf_ids($leaf_name)
    lassign [scan_arrival "[$inst getName]/CLK"] ::scan_early($flop) ::scan_late($flop)
    lappend ids $flop
    incr flop
  }
  lappend numbered $ids
}

set figures_before {0 0 0.0 0}
set figures_after {0 0 0.0 0}
set moves 0
set kept 0
set trials 0
set orders {}

# order of each group
foreach ids $numbered {
  set figures_before [lmap total $figures_before figure [scan_figures $ids] { expr { $total + $figure } }]
  set order $ids
  if { [llength $order] > 3 } {
    array unset ::scan_hop_cost
    scan_neighbour_lists $order
    lassign [scan_improve $order] order group_moves group_kept group_trials
    incr moves $group_moves
    incr kept $group_kept
    incr trials $group_trials
  }
  set figures_after [lmap total $figures_after figure [scan_figures $order] { expr { $total + $figure } }]
  lappend orders $order
}

set new_order {}
foreach group $groups ids $numbered order $orders {
  set order [lmap flop $order { lindex $group [lsearch -exact -integer $ids $flop] }]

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
lassign $figures_before wire_before short_before shortfall_before changes_before
lassign $figures_after wire_after short_after shortfall_after changes_after
puts "scan reorder: hops between flops of different clock leaves, $changes_before before and $changes_after after"
puts [format "scan reorder: hop wire %.0f um before and %.0f um after" [expr { $wire_before / double($::scan_dbu) }] [expr { $wire_after / double($::scan_dbu) }]]
puts [format "scan reorder: hops short of hold at the fast corner, %d before and %d after, by %.0f ps and %.0f ps in all" \
  $short_before $short_after $shortfall_before $shortfall_after]
puts "scan reorder: $moves moves, $kept of $trials swaps kept, in [expr { [clock seconds] - $start_time }] s"
puts "scan reorder: description in $reordered_path"
