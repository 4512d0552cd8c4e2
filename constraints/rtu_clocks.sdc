create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period -waveform [list 0 [expr {$fabric_period / 2.0}]] [get_ports fabric_clk]
create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_period / 2.0}]] [get_ports tck]

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk tck}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# core and fabric crossings
if {!$core_fabric_synchronous} {
  # fabric to core passes only the request synchronizer and the held configuration word it qualifies; one core period keeps the word ahead of the synchronized request
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  # the clocks are unrelated, so no hold relation exists between them
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  # core to fabric passes only the acknowledge synchronizer; its delay is kept within one core period
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  # the clocks are unrelated, so no hold relation exists between them
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
} else {
  set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
  set fabric_data_pins [get_pins -of_objects [all_registers -clock fabric_clk -edge_triggered] -filter "name == D"]
  # in shift every scan flip-flop takes its scan input, so a functional path from the fabric ends at a data input that captures nothing; scan paths and lockup latches between the domains keep their checks
  set_false_path -hold -from [get_clocks fabric_clk] -to $core_data_pins
  # in shift every scan flip-flop takes its scan input, so a functional path from the core ends at a data input that captures nothing; scan paths and lockup latches between the domains keep their checks
  set_false_path -hold -from [get_clocks core_clk] -to $fabric_data_pins
}

# core and tck crossings
# the start bit enters the core through its synchronizer; the delay is kept within the faster clock's period
set_max_delay -ignore_clock_latency [expr {min($core_period, $tck_period)}] -from [get_clocks tck] -to [get_clocks core_clk]
# the clocks are unrelated, so no hold relation exists between them
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# done crosses through its synchronizer, and the result bits it qualifies change only on the edge on which done rises; the delay is kept within the faster clock's period
set_max_delay -ignore_clock_latency [expr {min($core_period, $tck_period)}] -from [get_clocks core_clk] -to [get_clocks tck]
# the clocks are unrelated, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
