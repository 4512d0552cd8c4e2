set core_period 1111.0
set fabric_period 2000.0
set tck_period 20000.0
set core_fabric_synchronous 0
source constraints/rtu_clocks.sdc

# functional use holds the test pins low
set_case_analysis 0 [get_ports test_mode]
# functional use holds the test pins low
set_case_analysis 0 [get_ports scan_en]

set west_budget 445.0
set north_budget 610.0
set east_budget 500.0
source constraints/rtu_ports.sdc
