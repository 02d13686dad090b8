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

# the technology LEF gives the cuts no resistance, so they take the platform's via table (kohm)
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

# The router's session puts the clk ports' reference register about 7 ps later on the fast tree than
# sign-off does, so their hold is repaired as if the data came 8 ps early. The slow corner stays loaded,
# because the same ports start the closest setup paths.
set core [at_mean_arrival clk]
set_input_delay {*}$core -min -8 [get_ports -filter "direction == input" {dfi_* fab_* cmd_*}]

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extraction
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set short [llength [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000 -slack_max $::env(ECO_HOLD_MARGIN)]]
puts "eco: $short endpoints under $::env(ECO_HOLD_MARGIN) ps of hold"

# a layout with no endpoint short of the margin is left exactly as it is
if {$short && [info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
  check_antennas
}
check_port_buffers {clk pclk scan_en test_mode}

# reports
extract_parasitics {*}$extraction
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt

write_db $::env(OUT).odb
