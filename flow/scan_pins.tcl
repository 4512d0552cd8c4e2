set block [ord::get_db_block]
set die [$block getDieArea]

# The chains are stitched in strips across the south edge, each with the same number of flops, and
# chain i takes the i-th strip from the west. Each chain's scan_in and scan_out stand together under
# the middle of its strip, so that a chain starts and ends at its own flops. With the scan pins in two
# groups at the south-west and south-east corners, every chain ran across the die to reach them, and
# those wires crowded the strip under the centre memories (congestion map of run r14).
set positions {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set positions [lsort -integer $positions]

set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $positions] < 2 * $chain_count} {
  utl::error FLW 9041 "scan pins: $chain_count chains for [llength $positions] scan flops"
}

set base [expr {[llength $positions] / $chain_count}]
set extra [expr {[llength $positions] % $chain_count}]
set start 0
set half_width 1.5
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set low [lindex $positions $start]
  set high [lindex $positions [expr {$start + $length - 1}]]
  incr start $length
  set middle [ord::dbu_to_microns [expr {($low + $high) / 2}]]
  set middle [expr {min(max($middle, $half_width + 1.0), [ord::dbu_to_microns [$die xMax]] - $half_width - 1.0)}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - $half_width}] [expr {$middle + $half_width}]] \
    -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
utl::info FLW 9042 "scan pins: $chain_count pairs under their strips of $base or [expr {$base + 1}] flops"
