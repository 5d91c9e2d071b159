# Power grid

# Standard-cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM supplies, with the periphery and the array on the one core supply
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with its TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The kit's SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes only. The periphery's VDD! pins
# span 38.8 um of the macro's height, so a pitch of 30.24 um puts a whole 2.2 um stripe across them in
# either orientation, and the array's pins get two or three.
define_pdn_grid -name sram -macro -cells $::env(TABLE_MACRO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.24 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
