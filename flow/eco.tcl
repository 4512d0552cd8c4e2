source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# change list from the comparison of the two syntheses
set remove {}
set new_nets {}
set additions {}
set connections {}
set file [open $::env(ECO_CHANGES)]
while { [gets $file line] >= 0 } {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    remove { lappend remove [lindex $fields 1] }
    net { lappend new_nets [lindex $fields 1] }
    add { lappend additions [lrange $fields 1 end] }
    connect { lappend connections [lrange $fields 1 end] }
    default { utl::error FLW 9101 "eco: unknown change line: $line" }
  }
}
close $file
puts "eco: [llength $remove] cells to remove, [llength $additions] to add, [llength $new_nets] new nets, [llength $connections] pins to connect"

# nets whose wires are taken up and routed again
set touched {}
proc touch {net} {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# global route state of the released layout, which the edits below update
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# logic of the old cones
set removed_logic {}
foreach name $remove {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9102 "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      touch [$iterm getNet]
    }
  }
  lappend removed_logic "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

foreach name $new_nets {
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 9103 "eco: net $name is there already"
  }
  touch [odb::dbNet_create $block $name]
}

# new cells, at first unplaced
set new_cells {}
foreach addition $additions {
  lassign $addition name master_name x y
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9104 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells [list $inst $x $y]
}

foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if { $inst == "NULL" || $net == "NULL" } {
    utl::error FLW 9105 "eco: cannot connect $inst_name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  # the port buffers are held; one keeps its place and cell and only takes the new net at its input
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}

# nets left with no pin
set dropped_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: [dict size $touched] nets to route again, $dropped_nets nets dropped"

# Each new cell takes the filler sites nearest the centre of its pins, in a row where fillers cover
# the whole width it needs; only the fillers on those sites go, and no other cell moves.
proc is_filler {inst} {
  return [string match {FILLER*} [$inst getName]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# cells of each row, by left edge
set row_cells [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCoreAutoPlaceable] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc free_spans {cells} {
  # runs of neighbouring fillers, as {left right {fillers}}
  set spans {}
  set left ""
  set right ""
  set fillers {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if { [is_filler $inst] && ($left == "" || $x0 == $right) } {
      if { $left == "" } {
        set left $x0
      }
      set right $x1
      lappend fillers $cell
    } else {
      if { $left != "" } {
        lappend spans [list $left $right $fillers]
      }
      if { [is_filler $inst] } {
        set left $x0
        set right $x1
        set fillers [list $cell]
      } else {
        set left ""
        set right ""
        set fillers {}
      }
    }
  }
  if { $left != "" } {
    lappend spans [list $left $right $fillers]
  }
  return $spans
}

set removed_fillers {}
foreach new_cell $new_cells {
  lassign $new_cell inst x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y - $y)}]
    if { $best != "" && $dy >= [lindex $best 0] } {
      continue
    }
    if { ![dict exists $row_cells $row_y] } {
      continue
    }
    foreach span [free_spans [dict get $row_cells $row_y]] {
      lassign $span left right fillers
      if { $right - $left < $width } {
        continue
      }
      set px [expr {max($left, min($right - $width, $x - $width / 2))}]
      set px [expr {$left + (($px - $left) / $site_width) * $site_width}]
      set cost [expr {abs($px + $width / 2 - $x) + $dy}]
      if { $best == "" || $cost < [lindex $best 0] } {
        set best [list $cost $row_y $px $fillers]
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 9106 "eco: no filler sites for [$inst getName]"
  }
  lassign $best cost row_y px fillers
  set row [dict get $rows $row_y]
  set kept {}
  foreach cell [dict get $row_cells $row_y] {
    lassign $cell x0 x1 other
    if { [lsearch -exact $fillers $cell] >= 0 && $x1 > $px && $x0 < $px + $width } {
      lappend removed_fillers "[$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $px $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $px [expr {$px + $width}] $inst]
  dict set row_cells $row_y $kept
  puts [format "eco: %s %s at (%.3f, %.3f) um, %.2f um from the centre of its pins" [$inst getName] \
    [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$row_y / 1000.0}] [expr {$cost / 1000.0}]]
}

# supplies of the new cells
global_connect

# wires of every touched net are taken up, so the router lays them anew
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Congestion markers that global route left, the released route's and any of the edit's, within 10 um of
# the new cells
set margin 10000
set markers 0
set near {}
set category [$block findMarkerCategory "Global route"]
if { $category != "NULL" } {
  foreach marker [$category getAllMarkers] {
    incr markers
    set box [$marker getBBox]
    foreach new_cell $new_cells {
      set cell_box [[lindex $new_cell 0] getBBox]
      if { [$box xMax] > [$cell_box xMin] - $margin && [$box xMin] < [$cell_box xMax] + $margin &&
           [$box yMax] > [$cell_box yMin] - $margin && [$box yMin] < [$cell_box yMax] + $margin } {
        lappend near [format "(%.2f, %.2f) um [[$marker getCategory] getName]" [expr {[$box xMin] / 1000.0}] \
          [expr {[$box yMin] / 1000.0}]]
        break
      }
    }
  }
}
puts "eco: global route markers $markers, [llength $near] of them within 10 um of a new cell"
foreach line $near {
  puts "eco: marker at $line"
}

set report [open $::env(ECO_REMOVED) w]
foreach line $removed_logic {
  puts $report "logic $line"
}
foreach line $removed_fillers {
  puts $report "filler $line"
}
close $report
set report [open $::env(ECO_NETS) w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
puts "eco: removed [llength $removed_logic] logic cells and [llength $removed_fillers] filler cells"

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb
if { [env_var_equals ECO_STOP global_route] } {
  exit
}

# detailed route of the touched nets; the router loads the other wires as they stand
set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
  }
  close $file
}
puts "eco: $markers markers left after routing"
if { $markers > 0 } {
  utl::error FLW 9107 "eco: the router left $markers markers, listed in $drc_report"
}

# timing of the changed paths on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
set new_pins [get_pins -of_objects [get_cells eco_*]]
report_checks -through $new_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -through $new_pins -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# rows filled again where the new cells left part of a filler free
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
