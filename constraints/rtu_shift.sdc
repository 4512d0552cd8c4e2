set core_period 10000.0
set fabric_period 10000.0
set tck_period 20000.0
set core_fabric_synchronous 1
source constraints/rtu_clocks.sdc

# shift runs with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift takes the scan inputs of the scan flip-flops
set_case_analysis 1 [get_ports scan_en]

set west_budget [expr {0.5 * $core_period}]
set north_budget [expr {0.5 * $core_period}]
set east_budget [expr {0.5 * $core_period}]
source constraints/rtu_ports.sdc
