# routed database as the router left it, for a later fix to start from
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# markers that the router left, then timing on extracted parasitics; each round of repair is routed
# and extracted again, and a round that makes timing worse is taken back
set markers [finish_route]
puts "route finish: $markers markers left after mending"

define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 3 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]

set markers [finish_route]
puts "route finish: $markers markers left after timing repair"

# nets that the markers still name are taken up and routed again first, the wires around them free to move
set report $::env(REPORTS_DIR)/5_route_left.rpt
drt::check_drc -output_file $report
set nets {}
set file [open $report]
while { [gets $file line] >= 0 } {
  if { [regexp {srcs:(.*)$} $line -> sources] } {
    foreach source $sources {
      if { [string match net:* $source] } {
        lappend nets [string range $source 4 end]
      }
    }
  }
}
close $file
set nets [lsort -unique $nets]
puts "route finish: [llength $nets] nets named by the markers left: $nets"
if { [llength $nets] > 0 } {
  source $::env(FASTROUTE_TCL)
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -first_nets $nets -output_drc $::env(REPORTS_DIR)/5_route_mend.rpt -verbose 1
  drt::check_drc -output_file $report
}
report_tns -digits 1
report_tns -min -digits 1
report_worst_slack -digits 1
report_worst_slack -min -digits 1
