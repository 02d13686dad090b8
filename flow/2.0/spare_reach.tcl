# the reach of the spare clusters from every other cell, once all are legal
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set places {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lappend places {*}[$inst getLocation]
  }
}
if {![llength $places]} {
  error "spares: no spare cluster"
}
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach {sx sy} $places {
    set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d clusters, farthest cell from a cluster %.1f um" [expr {[llength $places] / 2}] [expr {$farthest / $dbu}]]
if {$farthest > ($::env(SPARE_REACH_UM) + 2) * $dbu} {
  error "spares: a cell lies [expr {$farthest / $dbu}] um from the nearest spare cluster"
}
