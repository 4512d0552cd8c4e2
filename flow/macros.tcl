set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# memories by lane and role, from their instance names
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> lane] || ![regexp {(node|stack|ray)} $name -> role]} {
    utl::error FLW 9011 "no lane or role in the memory name $name"
  }
  if {[dict exists $columns $lane $role]} {
    utl::error FLW 9012 "two $role memories in lane $lane: $name and [[dict get $columns $lane $role] getName]"
  }
  dict set columns $lane $role $inst
}
set lanes [dict size $columns]
set master [[dict get $columns 0 node] getMaster]
set site_width 0.054
set track_step 2.16
set memory_width [expr {ceil([ord::dbu_to_microns [$master getWidth]] / $site_width) * $site_width}]
set memory_height [ord::dbu_to_microns [$master getHeight]]

# lanes in pairs round a channel, pins facing it: [0]> channel <[1][2]> channel <[3]; memories that
# stand back to back keep a gap, because their obstructions reach their edges and abutted they break
# metal spacing on M1 to M4
set pairs [expr {($lanes + 1) / 2}]
set back_gap 0.54
set channel_total [expr {$core_x1 - $core_x0 - $lanes * $memory_width - ($pairs - 1) * $back_gap}]

# Each channel is as wide as its share of the registers: its lanes', the west port units' in the first
# channel and the leaf port's in the last, and an equal share of the units in the north and south strips.
# With three lanes, equal channels left the first at its density limit, a third of lane 1 was placed in
# the second, and its wires crossed the centre memories in the south strip, where global routing
# overflowed (congestion map of run r14).
set registers [lrepeat $pairs 0.0]
set shared 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set pair [expr {$lane / 2}]
  } elseif {[regexp {^(u_ray_port|u_result_port)\.} $name]} {
    set pair 0
  } elseif {[regexp {^u_leaf_port\.} $name]} {
    set pair [expr {$pairs - 1}]
  } else {
    incr shared
    continue
  }
  lset registers $pair [expr {[lindex $registers $pair] + 1}]
}
set registers [lmap count $registers {expr {$count + double($shared) / $pairs}}]
set register_total [tcl::mathop::+ {*}$registers]
set channels [lmap count $registers {expr {floor($channel_total * $count / $register_total / $site_width) * $site_width}}]

# columns of node, stack and ray memories from north to south; 2.16 um is a whole number of rows and of
# M4 tracks, so every memory pin lands on a track
set row_pitch [expr {ceil(($memory_height + 2.5) / $track_step) * $track_step}]

# Four lanes widen the die by less than a fourth column, so beside stacked memories the channels would
# reach about 76% density. MEMORY_COLUMN_SPAN spreads each column over that height instead, and the gaps
# between its memories stay open for cells and for east-west wires below M5.
set spread [expr {[info exists ::env(MEMORY_COLUMN_SPAN)] && $::env(MEMORY_COLUMN_SPAN) ne ""}]
if {$spread} {
  set row_pitch [expr {floor(($::env(MEMORY_COLUMN_SPAN) - $memory_height) / 2 / $track_step) * $track_step}]
}
set stack_height [expr {2 * $row_pitch + $memory_height}]
# The west and east ports stand in the lower half, so the traffic between the ray port, the lanes and the
# leaf port crosses under the centre memories, and global routing overflowed there and nowhere in the north
# strip (congestion map of the 1.1 trials). The south strip takes 65% of the height that the memories leave.
set south_share 0.65
set stack_y0 [expr {($core_y0 + ($core_y1 - $core_y0 - $stack_height) * $south_share) / $track_step}]
# Spread columns leave all the east-west traffic below the centre columns to the south strip, so they start at
# the nearest whole step, not the one below: on the four-lane die sized for run r4-3's cells the step below
# left a strip of 24.8 um where 65% is 27.0 um, and global routing overflowed by 232 tracks, against 165.
set stack_y0 [expr {($spread ? round($stack_y0) : floor($stack_y0)) * $track_step}]
set pin_halo $::env(MACRO_ROWS_HALO_X)

foreach lane [lsort -integer [dict keys $columns]] {
  set pair [expr {$lane / 2}]
  set side [expr {$lane % 2}]
  set x [expr {$core_x0 + $lane * $memory_width + $side * [lindex $channels $pair] + $pair * $back_gap}]
  for {set before 0} {$before < $pair} {incr before} {
    set x [expr {$x + [lindex $channels $before]}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set orientation [expr {$side ? "R0" : "MY"}]
  foreach role {ray stack node} level {0 1 2} {
    set inst [dict get $columns $lane $role]
    set y [expr {$stack_y0 + $level * $row_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  # halo along the pin edge, over each memory alone where the column is spread, so that the rows of the
  # gaps keep their tap cells; the tap step also cuts the rows there
  set box [[dict get $columns $lane node] getBBox]
  set y0 [ord::dbu_to_microns [[[dict get $columns $lane ray] getBBox] yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$side} {
    set halo_x0 [expr {[ord::dbu_to_microns [$box xMin]] - $pin_halo}]
  } else {
    set halo_x0 [ord::dbu_to_microns [$box xMax]]
  }
  if {$spread} {
    foreach role {ray stack node} {
      set memory_box [[dict get $columns $lane $role] getBBox]
      create_blockage -region [list $halo_x0 [ord::dbu_to_microns [$memory_box yMin]] [expr {$halo_x0 + $pin_halo}] \
        [ord::dbu_to_microns [$memory_box yMax]]]
    }
  } else {
    create_blockage -region [list $halo_x0 $y0 [expr {$halo_x0 + $pin_halo}] $y1]
  }

  # Where the channel opens onto the south strip, the ray bank's pin wiring meets the ray write
  # bus and the strip's own logic; global routing put its tightest spots at these corners in
  # every run, so global placement leaves them to the wires. The blockage is soft, because the
  # rows there keep their tap cells and repair may still place buffers.
  set mouth_x0 [expr {$side ? $halo_x0 - 12.0 : $halo_x0 - 8.0}]
  set mouth_x1 [expr {$side ? $halo_x0 + $pin_halo + 8.0 : $halo_x0 + $pin_halo + 12.0}]
  create_blockage -region [list [expr {max($mouth_x0, $core_x0)}] $core_y0 [expr {min($mouth_x1, $core_x1)}] [expr {$y0 + 4.0}]] \
    -soft

  # gaps between stacked memories take no cells, unless the column is spread
  if {$spread} {
    continue
  }
  foreach lower {ray stack} upper {stack node} {
    set box_lower [[dict get $columns $lane $lower] getBBox]
    set box_upper [[dict get $columns $lane $upper] getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$box_lower xMin]] [ord::dbu_to_microns [$box_lower yMax]] \
      [ord::dbu_to_microns [$box_lower xMax]] [ord::dbu_to_microns [$box_upper yMin]]]
  }
}
utl::info FLW 9013 [format "%d memory columns, channels %s um wide for %s registers, memory rows %.2f um apart from y %.2f" \
  $lanes [join [lmap width $channels {format %.2f $width}] " and "] [join [lmap count $registers {format %.0f $count}] " and "] \
  $row_pitch $stack_y0]
