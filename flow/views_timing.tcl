set corner $::env(VIEWS_CORNER)
set sdc $::env(SDC)
set_thread_count 4

source [file join [file dirname [info script]] views_common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]
read_verilog $::env(NETLIST)
link_design rtu
read_spef $::env(SPEF)

# a written file must stand alone and find every object; the committed one places its port budgets
# on the built tree
if {[info exists ::env(REFERENCE)]} {
  foreach line [split [text_of $sdc] \n] {
    if {[regexp {^\s*source\s} $line]} { error "$sdc sources another file: $line" }
  }
  with_output_to_variable messages { read_sdc $sdc }
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { error "$sdc: $line" }
  }
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
}

# worst slacks and constrained endpoints
with_output_to_variable text { report_worst_slack -max -digits 3 }
regexp {worst slack max (\S+)} $text -> setup
with_output_to_variable text { report_worst_slack -min -digits 3 }
regexp {worst slack min (\S+)} $text -> hold
set endpoints 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
    incr endpoints
  }
}
set figures [dict create setup $setup hold $hold endpoints $endpoints]
set file [open $::env(FIGURES) w]
dict for {name value} $figures { puts $file "$name $value" }
close $file
puts "$sdc at the $corner corner: setup $setup, hold $hold, $endpoints constrained endpoints"

# the same timing as the committed file, to 1 ps
if {[info exists ::env(REFERENCE)]} {
  set reference [text_of $::env(REFERENCE)]
  foreach name {setup hold} {
    if {![regexp "$name (\\S+)" $reference -> expected] || abs([dict get $figures $name] - $expected) > 1.0} {
      error "$sdc gives a worst $name slack of [dict get $figures $name] ps, the committed constraints $expected ps"
    }
  }
  if {![regexp {endpoints (\d+)} $reference -> expected] || $endpoints != $expected} {
    error "$sdc constrains $endpoints endpoints, the committed constraints $expected"
  }
}
