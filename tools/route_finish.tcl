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
report_tns -digits 1
report_tns -min -digits 1
report_worst_slack -digits 1
report_worst_slack -min -digits 1
