# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Supply nets, the memories' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 runs along the rails, so over the cells it would join
# nothing, and it stays off them to leave its tracks to the crossbar.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $topmetal1_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories: the straps cross their Metal4 supply bars
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 0
lassign $metal5_strap width pitch offset
add_pdn_stripe -grid memories -layer Metal5 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
