source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# the tree runs on M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# Every clock gate, the design's own and those of synthesis, takes the tree's gate cell before the
# tree is built: a strong SLVT gate drives its branch with fewer buffers below it, and the tree behind
# the gates, which holds most registers, gets shorter (runs/v2-02-clock-gates.rst).
set resized 0
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE)]
if {$gate_master eq "NULL"} {
  error "cts: no cell $::env(CLOCK_GATE_TREE)"
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || $master eq $gate_master} continue
  $inst swapMaster $gate_master
  incr resized
}
if {!$resized} {
  error "cts: no clock gate to resize"
}
puts "cts: $resized clock gates resized to $::env(CLOCK_GATE_TREE)"
detailed_placement

# the srams stay on the tree, whose builder hangs them on leaf nets among the registers
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
} else {
  clock_tree_synthesis -root_buf $::env(CLOCK_TREE_BUFFER) -buf_list $::env(CLOCK_TREE_BUFFER)
}
source flow/scan_reorder.tcl

# the spare flops join no tree, and are held from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_SDFH* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
# delay cells pad hold, one for three or four buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_endpoints

# reports
estimate_parasitics -placement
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
write_def $::env(OUT).def
