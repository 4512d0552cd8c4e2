lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

# slow corner, LVT first, the memory last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib

# the layout bars the weakest cells; scan cells and clock gates come only by swap or by hand, and
# the Q-output flip-flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# registers as written, so that the layout and the proofs find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rtu -define RTU_LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# clock gates stay even where an enable looks constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

write_netlist $out_dir/rtu.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
