source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
# delay cells pad hold in every stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-M7 -clock M4-M7

# first route, for parasitics
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed wires, then route again around the new cells
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

check_supplies
check_endpoints

# reports
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).drv.rpt

write_db $::env(OUT).odb
