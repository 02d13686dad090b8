# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps, and a mesh on M7, M8 and M9. The M8 straps stop at the core, so that no
# supply pin lies on the west or east edge, whose pins both outlines share.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0

# M9 under the bump columns
# The bumps stand in columns 50 um apart, centred on the die. Each rail has an M9 strap every 10 um, the
# other rail's midway, so that every 16 um pad covers two straps of its own rail, 2.5 and 7.5 um from its
# centre. M8 and M9 stay at 2 um, the widest that the kit's rules allow.
set die_area [[ord::get_db_block] getDieArea]
set core_area [[ord::get_db_block] getCoreArea]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die_width [expr {[$die_area dx] / $micron}]
set core_west [expr {[$core_area xMin] / $micron}]
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch + 1e-9)) + 1}]
set first_column [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set strap_pitch [expr {$bump_pitch / 5.0}]
set strap_width 2.0
set first_strap [expr {$first_column - 7.5}]
while {$first_strap - $strap_width / 2.0 < $core_west} {
  set first_strap [expr {$first_strap + $strap_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$first_strap - $core_west}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break V6 and M8 to M9 spacing in the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grids: M5 straps over each macro join its M4 supply pins to the core straps. The halo stays
# inside the rows' cut of 2 um, or the rails next to a macro lose their straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply pins stop at the keep-out
# The grid writes a pin over the whole of each M9 strap. Every pin shape is cut back to the part
# outside the keep-out square, split lengthwise so that no sliver is left; the straps still cross it.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set pieces {}
      if {$x0 >= $keepout_dbu || $y0 >= $keepout_dbu} {
        lappend pieces [list $x0 $y0 $x1 $y1]
      } elseif {$x1 - $x0 > $y1 - $y0} {
        if {$x1 > $keepout_dbu} {
          lappend pieces [list $keepout_dbu $y0 $x1 $y1]
        }
        if {$y1 > $keepout_dbu} {
          lappend pieces [list $x0 $keepout_dbu [expr {min($x1, $keepout_dbu)}] $y1]
        }
      } else {
        if {$y1 > $keepout_dbu} {
          lappend pieces [list $x0 $keepout_dbu $x1 $y1]
        }
        if {$x1 > $keepout_dbu} {
          lappend pieces [list $keepout_dbu $y0 $x1 [expr {min($y1, $keepout_dbu)}]]
        }
      }
      foreach piece $pieces {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$piece
        $pin setPlacementStatus FIRM
      }
    }
  }
}
