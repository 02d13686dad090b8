read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# gcell capacity and usage from the global route, back into the grid that the DEF made
set grid [$block getGCellGrid]
set file [open $::env(GCELLS)]
set loaded 0
while {[gets $file line] >= 0} {
  lassign $line name x y capacity usage
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
  }
  $grid setCapacity $layers($name) $x $y $capacity
  $grid setUsage $layers($name) $x $y $usage
  incr loaded
}
close $file
if {$loaded == 0} {
  error "no gcell usage in $::env(GCELLS)"
}
puts "gcell entries: $loaded"

# The router counts tracks under obstructions and supply straps as used, so the macros and the
# keep-out read as nearly full. Their outlines are drawn over the map.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    gui::selection_add_inst [$inst getName]
  }
}
select -type Blockage
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -color white keep-out
}

# whole die, 800 pixels on the long side
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set resolution [expr {max($width, $height) / 800.0}]
save_image -area [list 0 0 $width $height] -resolution $resolution [file normalize $::env(IMAGE)]
