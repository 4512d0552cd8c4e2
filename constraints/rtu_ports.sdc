# the hand-off views set skip_port_drivers, since a timing model would count the driver into every arc
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports node_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set fabric_io [at_mean_arrival fabric_clk]
set tck_io [at_mean_arrival tck]

# ray and completion, west
set west_inputs [get_ports {ray_* result_*} -filter "direction == input"]
set west_outputs [get_ports {ray_* result_*} -filter "direction == output"]
set_input_delay {*}$core_io -max $west_budget $west_inputs
set_input_delay {*}$core_io -min 0 $west_inputs
set_output_delay {*}$core_io -max $west_budget $west_outputs
set_output_delay {*}$core_io -min 0 $west_outputs

# node request and response, north
set north_inputs [get_ports node_* -filter "direction == input"]
set north_outputs [get_ports node_* -filter "direction == output"]
set_input_delay {*}$core_io -max $north_budget $north_inputs
set_input_delay {*}$core_io -min 0 $north_inputs
set_output_delay {*}$core_io -max $north_budget $north_outputs
set_output_delay {*}$core_io -min 0 $north_outputs

# leaf request and return, east
set east_inputs [get_ports leaf_* -filter "direction == input"]
set east_outputs [get_ports leaf_* -filter "direction == output"]
set_input_delay {*}$core_io -max $east_budget $east_inputs
set_input_delay {*}$core_io -min 0 $east_inputs
set_output_delay {*}$core_io -max $east_budget $east_outputs
set_output_delay {*}$core_io -min 0 $east_outputs

# AHB-Lite, south
set ahb_inputs [get_ports h* -filter "direction == input"]
set ahb_outputs [get_ports h* -filter "direction == output"]
set_input_delay {*}$fabric_io -max [expr {0.5 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric_io -min 0 $ahb_inputs
set_output_delay {*}$fabric_io -max [expr {0.5 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric_io -min 0 $ahb_outputs

# test access port, south
set_input_delay {*}$tck_io -max [expr {0.5 * $tck_period}] [get_ports {tdi tms}]
set_input_delay {*}$tck_io -min 0 [get_ports {tdi tms}]
# tdo launches on the falling edge of tck, so its half period counts from that edge
set_output_delay {*}$tck_io -clock_fall -max [expr {0.5 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_io -clock_fall -min 0 [get_ports tdo]

# scan, south
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_io -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}$core_io -min 0 $scan_inputs
set_output_delay {*}$core_io -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_io -min 0 [get_ports scan_out*]

# resets
# each reset counts from its own clock's edge so that every path from it is clocked; the bounds below decide
set_input_delay {*}$core_io 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_io 0 [get_ports fabric_rst_n]
set_input_delay {*}$tck_io 0 [get_ports trst_n]
# core_rst_n asserts asynchronously and is released through its synchronizer, or bypasses it in test mode; its delay into the core is bounded by one period
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n asserts asynchronously and is released through its synchronizer, or bypasses it in test mode, and it resets the AHB data-phase registers directly; its delay into the fabric side is bounded by one period
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports fabric_rst_n]
# trst_n clears the test access port directly, also with tck stopped; its delay to the clear pins is bounded by half a period
set_max_delay -ignore_clock_latency [expr {0.5 * $tck_period}] -from [get_ports trst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports trst_n]
