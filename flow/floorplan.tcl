# the stage repairs timing before the flow first bars its dont-use cells
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# memories, three per lane
set memory_area 0.0
set memory_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr memory_count
    set memory_area [expr {$memory_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set lanes [expr {$memory_count / 3}]
if {$memory_count != 3 * $lanes || $lanes ni {3 4}} {
  utl::error FLW 9001 "found $memory_count memories, where 9 or 12 were expected"
}

# standard-cell area (logic, buffers, clock tree and taps) in um2: the plan's by lane count, unless
# CELL_AREA_ESTIMATE gives a later one
set cell_area [dict get {3 9800.0 4 12400.0} $lanes]
if {[info exists ::env(CELL_AREA_ESTIMATE)] && $::env(CELL_AREA_ESTIMATE) ne ""} {
  set cell_area $::env(CELL_AREA_ESTIMATE)
}
set utilization 0.56
set aspect 1.2
set margin 1.08
set core_area [expr {$cell_area / $utilization + $memory_area}]

# die height whose core, less the margins, holds that area; whole rows make the width whole sites
set height [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2) - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set row_height 0.27
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {$aspect * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 9002 [format "LANES %d: %.0f um2 of cells at %.0f%% and %.0f um2 of memory give a die of %.3f x %.3f um" \
  $lanes $cell_area [expr {100 * $utilization}] $memory_area $width $height]
