# ============================================================================
# pdn.tcl
# Power grid of the channel partition
# ============================================================================

# Supplies
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails rise straight to TopMetal1, which carries the partition's supply
# pins for the top's TopMetal2 mesh. Metal5 straps run only over the SRAMs,
# because horizontal Metal5 over the rows would block the rails' via stacks
# and take tracks from signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them over the whole macro and join the core's TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
