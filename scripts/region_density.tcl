# standard-cell density of the channels beside the memory columns and of the strips above and below them
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y0 [ord::dbu_to_microns [$core yMin]]
set y1 [ord::dbu_to_microns [$core yMax]]

# memory columns and their vertical extent
set columns {}
set low $y1
set high $y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
  set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
}
set columns [lsort -unique -real -index 0 $columns]

# gaps between the memories of a column, where a column is spread
set gaps {}
foreach column $columns {
  lassign $column left right
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([ord::dbu_to_microns [$box xMin]] - $left) < 0.01} {
      lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set bottom [lindex $spans [expr {$index - 1}] 1]
    set top [lindex $spans $index 0]
    if {$top - $bottom > 10.0} {
      lappend gaps [list gap[expr {[llength $gaps] + 1}] $left $bottom $right $top]
    }
  }
}

# regions: the strips, and the channels between and beside the columns
set regions [list [list south $x0 $y0 $x1 $low] [list north $x0 $high $x1 $y1]]
set edge $x0
set count 0
foreach column $columns {
  lassign $column left right
  if {$left - $edge > 1.0} {
    lappend regions [list channel[incr count] $edge $low $left $high]
  }
  set edge [expr {max($edge, $right)}]
}
if {$x1 - $edge > 1.0} {
  lappend regions [list channel[incr count] $edge $low $x1 $high]
}

foreach region [concat $regions $gaps] {
  lassign $region name left bottom right top
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set x [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns [$master getWidth]] / 2.0}]
    set y [expr {[ord::dbu_to_microns $y] + [ord::dbu_to_microns [$master getHeight]] / 2.0}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set area [expr {($right - $left) * ($top - $bottom)}]
  puts [format "%-9s x %6.1f to %6.1f  y %6.1f to %6.1f  %8.0f um2 of cells in %8.0f um2  %5.1f%%" \
    $name $left $right $bottom $top $used $area [expr {100.0 * $used / $area}]]
}
