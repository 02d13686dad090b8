source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SLVT cells go back to LVT where the routed wires leave setup slack above VT_RECOVERY_KEEP ps
# (runs/v2-02-clock-gates.rst); the wires stay as routed
source flow/2.0/vt_recover.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).vt.spef
read_spef $::env(OUT).vt.spef
report_worst_slack -max -digits 1
vt_recover $::env(VT_RECOVERY_KEEP)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fill every row; the taps stay
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros

# the router's check of the finished wires
detailed_route -check_only -output_drc $::env(OUT).drc.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# reports on extracted wires, which timing sees only once they are read back
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
report_clock_skew -digits 1
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).drv.rpt
