# Recovery of Vt on the routed layout. Every SLVT cell of the data paths whose worst setup slack at the
# slow corner lies above the kept slack goes to its LVT twin, whose layout is the same, so that no wire
# changes. Cells are taken from the largest slack down; a cell whose own worst slack falls under the kept
# slack after its swap goes back, so every path through a swapped cell keeps that slack. Clock cells,
# registers, held cells (port buffers, spares) and fill stay as they are.
proc vt_worst_slack {inst} {
  set worst INF
  foreach pin [get_pins -of [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc vt_recover {keep} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} continue
    if {[$inst isDoNotTouch] || [$master isSequential] || [regexp {^(ICG|DECAP|FILLER|TAP)} $name]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    set slack [vt_worst_slack $inst]
    if {$slack eq "INF" || $slack <= $keep} continue
    lappend candidates [list $slack $inst $master $twin]
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst slvt lvt
    $inst swapMaster $lvt
    set after [vt_worst_slack $inst]
    if {$after ne "INF" && $after < $keep} {
      $inst swapMaster $slvt
      incr kept
    } else {
      incr swapped
    }
  }
  puts "vt recovery: [llength $candidates] SLVT cells above $keep ps of setup slack, $swapped to LVT, $kept kept SLVT"
  if {[llength $candidates] && !$swapped} {
    error "vt recovery: no cell could go to LVT"
  }
}
