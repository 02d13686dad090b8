source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
# delay cells pad hold in every stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-M7 -clock M4-M7

# the global routes are rebuilt from the database, which keeps no guides
global_route -verbose

detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# timing on extracted wires, mended by the router's own repair where it has one
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  source $::env(ROUTE_REPAIR_HOOK)
}

check_antennas

write_db $::env(OUT).odb
