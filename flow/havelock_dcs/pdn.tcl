# SUPPLIES
# global_connect skips a cell kept from repair, so the divider's output
# buffer is released while the supplies are tied.
set divider_buffer [[ord::get_db_block] findInst {u_clock_divider\/u_axi_clk_buf}]
$divider_buffer setDoNotTouch 0
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
$divider_buffer setDoNotTouch 1
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(TOP_M5_STRAPS) offset width spacing pitch
add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# MESH OVER THE WHOLE DIE
# M7 crosses the partitions' M6 supply straps. M8 and M9 form the mesh that
# the bumps feed, with a strap pair every 10 um so that every 16 um pad
# covers a strap of its own rail.
lassign $::env(TOP_M7_STRAPS) offset width spacing pitch
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts at the default 34 nm pitch break the deck's V6 spacing (45 nm) and
# the GDS wire check between M8 and M9, so both connections get a wider
# cut pitch across and along the strap.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.34 0.114}

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dcs_partition \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
