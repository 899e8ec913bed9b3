# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: TopMetal2 straps run the die's full length as the block's supply pins. The chip
# feeds them at both ends only, so their width sets the drop at the middle of the die: 4.0 um
# straps dropped 1.8% there against the top's share of 1.0%
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch 75.6 -offset 9.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tiles: their TopMetal1 pins under the TopMetal2 straps
define_pdn_grid -name tile -macro -cells {vsc_tile} -voltage_domains CORE
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# upright srams: Metal5 straps across their Metal4 pins
lassign $::env(SRAM_STRAPS) width spacing pitch offset
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# the turned park_data: Metal5 straps along its east-west pins, TopMetal1 across. Its pins
# stand on two grids 11.24 apart, counted from the macro's south end once turned: VDD
# first from 4.26 in one half, VSS first from 423.35 in the other, with the periphery's
# few pins between left out.
define_pdn_grid -name turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
add_pdn_stripe -grid turned -layer Metal5 -width 2.81 -spacing 2.81 -pitch 11.24 -offset 4.26 \
  -starts_with POWER -number_of_straps 33
add_pdn_stripe -grid turned -layer Metal5 -width 2.81 -spacing 2.81 -pitch 11.24 -offset 423.35 \
  -starts_with GROUND -number_of_straps 32
add_pdn_connect -grid turned -layers {Metal4 Metal5}
add_pdn_connect -grid turned -layers {Metal5 TopMetal1}
