set core_period 1111.0
set fabric_period 2000.0
set tck_period 20000.0
set core_fabric_synchronous 0
source constraints/rtu_clocks.sdc

# capture runs at functional rates with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# capture takes the functional data inputs of the scan flip-flops
set_case_analysis 0 [get_ports scan_en]

set west_budget 445.0
set north_budget 610.0
set east_budget 500.0
source constraints/rtu_ports.sdc
