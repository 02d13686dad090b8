# the block as the top reads it: its abstract in a larger die, with flops of the top beside its pins
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK).lef
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK)_SS.lib
read_verilog $::env(TOP_NETLIST)
link_design dddc_top

# die with a 40 um ring around the block
set block [ord::get_db_block]
set master [[$block findInst u_dddc] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 40
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 2 2 [expr {$width + 2 * $margin - 2}] [expr {$height + 2 * $margin - 2}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place_macro moves the block onto the top's tracks; placed exactly at 40 um, 19 of its pins had no
# access point
place_macro -macro_name u_dddc -location [list $margin $margin] -orientation R0
set inst [$block findInst u_dddc]
$inst setPlacementStatus FIRM

# top flops 5 um outside the pin that they drive or capture
set outline [$inst getBBox]
set west [ord::dbu_to_microns [$outline xMin]]
set south [ord::dbu_to_microns [$outline yMin]]
set east [ord::dbu_to_microns [$outline xMax]]
set north [ord::dbu_to_microns [$outline yMax]]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  foreach other [$net getITerms] {
    set flop [$other getInst]
    if {$flop eq $inst} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $west + 0.5} {
      set x [expr {$west - 7}]
    } elseif {$x > $east - 0.5} {
      set x [expr {$east + 5}]
    } elseif {$y < $south + 0.5} {
      set y [expr {$south - 6}]
    } else {
      set y [expr {$north + 5}]
    }
    place_inst -name [$flop getName] -location [list $x $y]
  }
}
detailed_placement
check_placement -verbose
place_pins -hor_layers M4 -ver_layers M5

# routes of the top's signals on M2 to M7, as the block's abstract allows
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(OUT).drc.rpt
write_db $::env(OUT).odb
write_def $::env(OUT).def

# the wires between the top flops and the block; the clock nets stay ideal up to the block and the
# flops, so that the flat timing sees the same clocks
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set data_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk pclk}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend data_nets [get_nets [$net getName]]
}
write_spef -nets $data_nets $::env(OUT).spef
