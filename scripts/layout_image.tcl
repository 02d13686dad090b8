read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the supply mesh is left out of the picture, where it would cover the cells and signal wires
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -width 480 -display_option {Misc/Instances/names false} $::env(IMAGE)
