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

  # keep-out, the placement blockage at the die's south-west corner
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      set keepout [list [$box xMax] [$box yMax]]
    }
  }
  if {![llength $keepout]} {
    error "views: no placement blockage at the south-west corner of the die"
  }
  lassign $keepout keepout_x keepout_y

  # supply pins over each M8 and M9 strap, so that the top can join the block anywhere along them, but
  # outside the keep-out: a strap that crosses it keeps its pin only on the parts north and east of it.
  # The grid's own pin shapes on the straps are cut the same way.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M8 M9}} continue
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr straps
      }
    }
    if {!$straps} {
      error "views: $name has no straps on M8 or M9"
    }
    set pins 0
    set cut 0
    # a shape that crosses the keep-out is split along its length, so that the long part keeps the strap's
    # full width and no sliver is left
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 >= $keepout_x || $y0 >= $keepout_y} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
      } elseif {$x1 - $x0 > $y1 - $y0} {
        set pieces {}
        if {$x1 > $keepout_x} {
          lappend pieces [list $keepout_x $y0 $x1 $y1]
        }
        if {$y1 > $keepout_y} {
          lappend pieces [list $x0 $keepout_y [expr {min($x1, $keepout_x)}] $y1]
        }
        incr cut
      } else {
        set pieces {}
        if {$y1 > $keepout_y} {
          lappend pieces [list $x0 $keepout_y $x1 $y1]
        }
        if {$x1 > $keepout_x} {
          lappend pieces [list $keepout_x $y0 $x1 [expr {min($y1, $keepout_y)}]]
        }
        incr cut
      }
      foreach piece $pieces {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$piece
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
    puts "views: $name pins on $straps straps in $pins shapes, $cut shapes cut at the keep-out"
  }
  write_abstract_lef $::env(OUT).abstract.lef

  # shift constraints; a new mode replaces the functional one with its constraints
  set_mode shift
  read_sdc $::env(SHIFT_SDC)
  write_sdc $::env(OUT)_shift.sdc
}
