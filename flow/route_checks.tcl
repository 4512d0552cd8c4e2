# timing on global-route parasitics, by corner
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_worst_slack -min -digits 1
