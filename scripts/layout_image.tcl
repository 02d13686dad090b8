read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply mesh on M8 and M9, half transparent, and no signal wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M8" color "#e08a2c80"
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M9" color "#4aa8ff80"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Blockages/*" visible false

# A standard cell is smaller than a pixel at this scale and the viewer skips it, so every
# cell is drawn as a highlight instead. Macros get a highlight of their own and an outline.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE {
      gui::highlight_inst [$inst getName] 5
    }
    BLOCK {
      gui::highlight_inst [$inst getName] 1
      gui::selection_add_inst [$inst getName]
    }
  }
}

# keep-out outline
select -type Blockage
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -color yellow keep-out
}

# whole die, 800 pixels on the long side
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set resolution [expr {max($width, $height) / 800.0}]
save_image -area [list 0 0 $width $height] -resolution $resolution [file normalize $::env(IMAGE)]
