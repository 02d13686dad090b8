# hand-off views of the routed block, one corner a session so that each timing view carries only
# its own corner's delays
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)_$::env(VIEW_CORNER).spef
write_timing_model -library_name dddc_$::env(VIEW_CORNER) $::env(OUT)_$::env(VIEW_CORNER).lib

# the corner-free views once, from the slow session
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef $::env(OUT).lef
  write_verilog $::env(OUT).v
  write_sdc $::env(OUT).sdc
}
