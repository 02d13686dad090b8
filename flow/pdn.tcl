# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps, and a mesh that is denser over the two sram clusters. The M8 straps stop at
# the core, so that no supply pin lies on the west or east edge, whose pins both outlines share.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 21.6 -offset 4.0 -extend_to_boundary

# second set of mesh straps over the write buffer rows and columns and over the read return column
set cluster_bottom $::wb_bottom
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 21.6 \
  -offset [expr {$cluster_bottom + 6.0}] -number_of_straps 4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 21.6 -offset 12.0 -number_of_straps 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 21.6 -offset [expr {$::wb_west - 9.2}] \
  -number_of_straps 5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 21.6 -offset [expr {$::rr_x + 11.65}] \
  -number_of_straps 1 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break V6 and M8 to M9 spacing in the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grids: M5 straps over each macro join its M4 supply pins to the core straps. The halo stays
# inside the rows' cut of 2 um, or the rails next to a macro lose their straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
