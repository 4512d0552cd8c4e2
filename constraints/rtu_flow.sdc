set core_period 1111.0
set fabric_period 2000.0
set tck_period 20000.0
set core_fabric_synchronous 0
source constraints/rtu_clocks.sdc

set west_budget 445.0
set north_budget 610.0
set east_budget 500.0
source constraints/rtu_ports.sdc

# test_mode is left free so that synthesis and layout time and buffer the reset bypass too; the sign-off modes hold it
set_input_delay {*}$core_io -max [expr {0.5 * $core_period}] [get_ports test_mode]
set_input_delay {*}$core_io -min 0 [get_ports test_mode]
