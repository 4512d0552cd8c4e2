# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 stripes, and the top mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The bumps stand on a 50 um checkerboard from (25, 25). M7 pairs on a 12.5 um pitch carry the via stacks,
# VDD centred 3.125 um before each bump line and VSS 3.125 um after it. M8 and M9 pairs stand on a 6.25 um
# pitch, VDD 1.5625 um before each bump line, so that two straps of each net lie under every bump pad; with
# one strap of each net a pad on a 12.5 um pitch, VSS dropped 2.45% at the die corner farthest from its bumps
# against the 2.4% limit (run r4), and 2 um is the widest strap that the layers allow.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset [expr {9.375 - $core_x0}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset [expr {4.6875 - $core_y0}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset [expr {4.6875 - $core_x0}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut array breaks V6 spacing, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default cut array breaks the spacing of the top cuts, so they are spread
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: their M4 supply pins meet the M5 stripes above them
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memory -layers {M4 M5}
