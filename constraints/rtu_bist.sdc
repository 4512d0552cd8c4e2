set core_period 1111.0
set fabric_period 2000.0
set tck_period 20000.0
set core_fabric_synchronous 0
source constraints/rtu_clocks.sdc

# BIST runs in functional use
set_case_analysis 0 [get_ports test_mode]
# BIST runs in functional use
set_case_analysis 0 [get_ports scan_en]
set active_pin [get_pins -of_objects [get_cells {u_bist.bist_active*}] -filter "direction == output"]
set active_value [expr {[string match */QN [get_full_name $active_pin]] ? 0 : 1}]
# the engine owns every bank for the whole run, so its active register is held (a QN output holds the complement)
set_case_analysis $active_value $active_pin

set west_budget 445.0
set north_budget 610.0
set east_budget 500.0
source constraints/rtu_ports.sdc
