# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails joined by via stacks to TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $TOP_STRAP_WIDTH -pitch $TOP_STRAP_PITCH \
    -offset [expr {$TOP_STRAP_PITCH / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells $MACRO_MASTERS -voltage_domains CORE -grid_over_boundary \
    -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $MACRO_STRAP_WIDTH -pitch $MACRO_STRAP_PITCH \
    -offset [expr {$MACRO_STRAP_PITCH / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
