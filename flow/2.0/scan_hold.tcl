source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
# delay cells pad hold in every stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-M7 -clock M4-M7

# shift mode has its own hold paths, from the scan inputs and along the chains, which the functional
# constraints switch off by case analysis
# the scan inputs are padded as if they came 40 ps early. Routed, they came out up to 25 ps short of hold at
# sign-off, which measures from a reference register elsewhere on the tree.
set core [at_mean_arrival clk]
set_input_delay {*}$core -min -40 [delete_from_list [get_ports scan_in*] [get_ports scan_in[31]]]
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -min -40 [get_ports scan_in[31]]

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

check_supplies

# reports
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt

write_db $::env(OUT).odb
