set core_period 1111.0
set fabric_period 2000.0
set tck_period 20000.0
set core_fabric_synchronous 0
source constraints/rtu_clocks.sdc

set west_budget 445.0
set north_budget 610.0
set east_budget 500.0
source constraints/rtu_ports.sdc

# test_mode is left free so that synthesis and layout time and buffer the reset bypass too; the sign-off modes hold it.
# It counts from the ideal clock edge, because it is static in every mode and a delay from the tree's mean
# arrival would put the tree's latency into the crossing bounds that it meets on its way to the fabric side.
set_input_delay -clock core_clk -max [expr {0.5 * $core_period}] [get_ports test_mode]
set_input_delay -clock core_clk -min 0 [get_ports test_mode]

# test_mode is a mode pin, held by case analysis in every sign-off mode (0 in func and bist, 1 in shift and
# capture), so no mode has a hold check from it. Timed for hold here it took 108 hold buffers on the reset
# bypass (record of the hold buffers).
set_false_path -hold -from [get_ports test_mode]

# scan_en is held by case analysis in every sign-off mode (0 in func, capture and bist, 1 in shift), so no mode
# times a path from it. Timed here against the core period it was the flow's worst path (-44.6 ps at placement
# of run r4-2) and drew repair onto its tree. It stays an input without case analysis, so the scan paths
# through the flops' scan inputs are still timed and repaired for hold.
set_false_path -from [get_ports scan_en]
