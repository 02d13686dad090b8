read_db $::env(IN).odb
write_def $::env(OUT).def

# capacity and usage of every gcell on every routing layer, as the global route left them
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "$::env(IN).odb has no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set out [open $::env(OUT).gcells.tsv w]
set used 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set name [$layer getName]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 || $usage > 0} {
        puts $out "$name $x $y $capacity $usage"
      }
      if {$usage > 0} {
        incr used
      }
    }
  }
}
close $out
if {$used == 0} {
  error "$::env(IN).odb holds no gcell usage"
}
puts "gcells with usage, over all layers: $used"
