# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows. The M6 straps are the supply pins that
# the level above lands on, and the pin script keeps signal pins off their
# positions.
# The M5 straps are denser than the M6 pins and placed by the macro
# channels, because the M1 rails drop about 28 ohm/um and a channel row is
# fed only from the straps that miss the halos.
set strap_pitch $::env(PDN_STRAP_PITCH)
lassign $::env(PDN_M6_STRAP) m6_offset m6_width m6_spacing
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files bring their supplies on M4, under the M5 straps. The
# rails stop at the same halo as the rows, so every row keeps its rails.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

# UPPER LEVELS
if {[info exists ::env(PDN_UPPER_TCL)]} {
  source $::env(PDN_UPPER_TCL)
}
