set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS)
set view_name $::env(VIEWS_NAME)
set_thread_count 4

source [file join [file dirname [info script]] views_common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(ODB)

# the kit has one RC set, so the slow session extracts and every session times with that SPEF
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$view_name.spef
}
read_spef $views/$view_name.spef

# functional constraints, with the port budgets at the built tree's mean arrival and without the
# port drivers, because the model would count the clock port's driver into every arc
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc constraints/rtu_func.sdc
set_propagated_clock [all_clocks]

# timing model and abstract
set writer_model $views/logs/${view_name}_${corner}_writer.lib
write_timing_model -library_name ${view_name}_$corner -cell_name rtu $writer_model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$view_name.lef
}

# parasitics: a driver may lack them only where its net has no load
report_parasitic_annotation -report_unannotated > $views/logs/annotation_$corner.txt
foreach line [split [text_of $views/logs/annotation_$corner.txt] \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    error "$count drivers are partly annotated by $view_name.spef"
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {$net eq "NULL"} continue
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "$view_name.spef has no parasitics for [get_full_name $net], which $name drives"
  }
}

# abstract: every pin of the block, on the block's layers, and M1 to M7 blocked
read_lef $views/$view_name.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster rtu]
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$view_name.lef has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set mterm [$master findMTerm [$bterm getName]]
  set placed [lsort -unique [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]]
  set written [lsort -unique [lmap mpin [$mterm getMPins] { [[lindex [$mpin getGeometry] 0] getTechLayer] getName }]]
  if {$placed ne $written} {
    error "$view_name.lef puts [$bterm getName] on $written, the layout on $placed"
  }
}
set blocked [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} { error "$view_name.lef leaves $layer open" }
}

# supply pins: M9 straps only, with every feed point of the bump plan on a strap of its own net
set bumps [text_of $::env(BUMPS)]
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} { error "$view_name.lef has no $net pin" }
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} { error "$view_name.lef has a $net shape on $layer" }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*$" $bumps -> entries]} {
    error "$::env(BUMPS) gives no feed points for $net"
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $entries]
  if {![llength $points]} { error "$::env(BUMPS) gives no feed points for $net" }
  foreach {entry layer x y} $points {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$layer eq "M9" && $x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} { set found 1 }
    }
    if {!$found} { error "the $net feed point $entry of $::env(BUMPS) lies on no M9 shape of the $net pin in $view_name.lef" }
  }
  puts "$view_name.lef: [expr {[llength $points] / 4}] feed points of $net, each on one of its [llength $straps] M9 shapes"
}

# the writer's model, which flow/views_late.tcl and scripts/model_late_tables.py give late tables on a finer grid
source [file join [file dirname [info script]] views_model.tcl]
check_model $writer_model $view_name $corner $views/logs ${corner}_writer
