set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, standard cells before the macros, whose time unit differs
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart in the reports only
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN) {*}$sources
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# enables of register banks become clock gates, with their shift enable joined to scan_en in the floorplan
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS) -except $::env(CLOCK_GATE_EXCEPT)

synthesize -effort medium -provable -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN).v
