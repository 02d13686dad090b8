# spare cells in clusters over the rows, inputs tied low, outputs open, as in release 1.1: a grid of
# clusters, then one more wherever a cell lies farther than the reach from every cluster
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a cluster's place lies in a row, clear of the macros by the spare pitch's tenth
proc site_is_free {x y} {
  set block [ord::get_db_block]
  set margin [expr {int($::env(SPARE_PITCH_UM) * [$block getDefUnits] / 10)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc free_place_near {x y reach} {
  set step [expr {2 * [[ord::get_db_block] getDefUnits]}]
  for {set ring 0} {$ring <= $reach} {incr ring $step} {
    foreach {dx dy} [list 0 0 $ring 0 -$ring 0 0 $ring 0 -$ring $ring $ring -$ring -$ring $ring -$ring -$ring $ring] {
      if {[site_is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# spare cells in clusters over the rows, inputs tied low, outputs open
set spare_masters {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 AOI21x1 OAI21x1 AO22x1 SDFHx1}
set spares {}
set clusters 0
proc add_cluster {x y} {
  global spare_masters spares clusters
  set block [ord::get_db_block]
  set db [ord::get_db]
  incr clusters
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${clusters}_tie]
  set low [odb::dbNet_create $block spare_${clusters}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach cell $spare_masters {
    incr index
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${clusters}_${index}_$cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}

# a grid of clusters; a place over a macro or the keep-out moves to the nearest free row within half a pitch
set pitch [expr {int($::env(SPARE_PITCH_UM) * $dbu)}]
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [free_place_near $x $y [expr {$pitch / 2}]]
    if {$place ne {}} {
      add_cluster {*}$place
    }
  }
}

# cells that the grid leaves farther than the reach, beside macros and at the edges, get clusters of their own
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    lappend logic {*}[inst_center $inst]
  }
}
proc nearest_cluster {logic spares} {
  set places {}
  foreach inst $spares {
    if {[string match *_tie [$inst getName]]} {
      lappend places {*}[$inst getLocation]
    }
  }
  set distances {}
  foreach {x y} $logic {
    set nearest 1e12
    foreach {sx sy} $places {
      set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    lappend distances $nearest
  }
  return $distances
}
set distances [nearest_cluster $logic $spares]
while 1 {
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $reach} {
    break
  }
  set index [lsearch -exact $distances $farthest]
  lassign [lrange $logic [expr {2 * $index}] [expr {2 * $index + 1}]] x y
  set place [free_place_near $x $y $reach]
  if {$place eq {}} {
    error "spares: no free place for a spare cluster within reach of ($x, $y)"
  }
  add_cluster {*}$place
  lassign $place sx sy
  set distances [lmap {x y} $logic distance $distances {expr {min($distance, hypot($x - $sx, $y - $sy))}}]
}
# the spare flops stay free of dont_touch, which would stop the tree builder
foreach inst $spares {
  if {![string match *SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $clusters spare clusters, [llength $spares] spare cells"
