# routed database as the router left it, for a later fix to start from
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# markers that the router left, then timing on extracted parasitics; each round of repair is routed
# and extracted again, and a round that makes timing worse is taken back
set markers [finish_route]
puts "route finish: $markers markers left after mending"

# The router's extracted hold came within 0.5 ps of sign-off's at three lanes (+9.64 against +9.29 ps, +7.4
# against +6.9 ps), but at four lanes the port inputs into the response and ray registers read 2 to 4 ps
# better here than at sign-off: +2.18 against +0.3 ps with a margin of 2 ps (run r4-5), +4.09 against +1.7 ps
# with 4 ps (run r4-6), and +4.06 against -0.17 ps at node_rsp_data[259] (run r4-7), where the final layout
# extracted by the router read +1.13 ps. A margin of 8 ps covers that; setup keeps the flow's margin.
define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 3 -setup_margin 30 -hold_margin 8 -hold_args -hold_missed_only -extract_args [list -ext_model_file $::env(RCX_RULES)]

set markers [finish_route]
puts "route finish: $markers markers left after timing repair"

# Nets that the markers still name are taken up and routed again first, with the wires around them free to
# move. The try is kept only if it leaves fewer markers and no new fault of wiring, because a knot that the
# router could not open before can end as an open net, which is worse than the marker.
proc marker_nets {report} {
  drt::check_drc -output_file $report
  set nets {}
  set count 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    if { [regexp {srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match net:* $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

set report $::env(REPORTS_DIR)/5_route_left.rpt
lassign [marker_nets $report] markers nets
puts "route finish: $markers markers naming [llength $nets] nets: $nets"
if { [llength $nets] > 0 } {
  source $::env(FASTROUTE_TCL)
  set block [ord::get_db_block]
  set faults_before [check_wiring]
  begin_trial
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -first_nets $nets -output_drc $::env(REPORTS_DIR)/5_route_mend.rpt -verbose 1
  set faults [check_wiring]
  lassign [marker_nets $report] markers_after nets_after
  if { $faults > $faults_before || $markers_after >= $markers } {
    end_trial -undo
    puts "route finish: rerouting left $markers_after markers and $faults wiring faults, so it was taken back"
  } else {
    end_trial -keep
    puts "route finish: rerouting left $markers_after markers"
  }
}
