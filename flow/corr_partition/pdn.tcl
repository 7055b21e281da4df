# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top-metal pins in pairs, 75.6 um apart
# A pair is centred 25.8 um (12 um short of half a pitch) from the west edge. Copies placed mirrored
# with 24 um between them then leave the same free lanes, which the top's own straps use.
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 75.6
set pair_centre 25.8
lassign [core_box] core_x0
set strap_offset [expr {$pair_centre - $core_x0 - ($strap_width + $strap_spacing) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4: cross them on Metal5
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
