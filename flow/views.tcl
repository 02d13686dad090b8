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
set corner $::env(VIEW_CORNER)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)_$corner.spef
read_spef $::env(OUT)_$corner.spef

# timing model
# the model is written before the drivers of the inputs are set, because the writer counts the clock
# port's driver into every arc and so hides hold at the top. They are set again for the written sdc.
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
if {![llength $drivers]} {
  error "views: the functional constraints set no input drivers"
}
write_timing_model -library_name dddc_$corner $::env(OUT)_$corner.lib
foreach driver $drivers {
  set_driving_cell {*}$driver
}

# the corner-free views once, from the slow session
if {$corner eq "SS"} {
  write_verilog $::env(OUT).v
  write_sdc $::env(OUT)_func.sdc

  # supply pins over the whole of each M8 and M9 strap, so that the top can join the block anywhere
  # along them; the grid writes only their ends at the die edge
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M8 M9}} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr straps
      }
    }
    if {!$straps} {
      error "views: $name has no straps on M8 or M9"
    }
    puts "views: $name pins on $straps straps"
  }
  write_abstract_lef $::env(OUT).abstract.lef

  # shift constraints; a new mode replaces the functional one with its constraints
  set_mode shift
  read_sdc $::env(SHIFT_SDC)
  write_sdc $::env(OUT)_shift.sdc
}
