# routed database as the router left it, for a later fix to start from
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# markers that the router left, then timing on extracted parasitics; each round of repair is routed
# and extracted again, and a round that makes timing worse is taken back
set markers [finish_route]
puts "route finish: $markers markers left after mending"

# The port budgets count from the register clock pin nearest the mean clock arrival, which the constraints
# choose when they are read. The stage reads them as the clock tree step wrote them, with the pin chosen on
# that step's estimate, u_leaf_port.g_entry[6].addr[13] at four lanes; on the routed layout at the fast corner
# it is clocked 8.5 ps after the pin that sign-off chooses there (run r4-8). The repair thus read every port
# input's hold 8.5 ps better than sign-off: with a margin of 8 ps it read +8.0 ps and sign-off -0.15 ps at
# node_rsp_data[259] (run r4-8), as with margins of 2 and 4 ps (runs r4-5 to r4-7). The constraints are read
# again here on the routed layout's extraction, so that the pin is chosen as sign-off chooses it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
source $::env(RTU_FLOW_SDC)
set_propagated_clock [all_clocks]
set reference [at_mean_arrival core_clk]
if { [lsearch -exact $reference -reference_pin] < 0 } {
  utl::error FLW 9043 "route finish: the constraints chose no reference pin for the port budgets"
}
puts "route finish: core_clk port budgets count from [get_full_name [lindex $reference end]]"
# The margin of 8 ps covers the repair's working extraction against the final one (up to 3 ps in run r4-7)
# and the router's extraction against sign-off's (1.1 ps at node_rsp_data[259] in run r4-8); setup keeps the
# flow's margin.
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
