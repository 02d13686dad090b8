# A scratch design in which every wire of the patched layout is held as a special wire, so that the
# router can route only the nets that the patch changes and moves no other wire. The routes are then
# spliced into the patched layout, and the splice refuses a net with stubs whose old wires moved.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN).def
set block [ord::get_db_block]

set whole {}
set stubs [dict create]
set nets_file [open $::env(IN).nets]
foreach line [split [read $nets_file] \n] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    whole {lappend whole [lindex $words 1]}
    stub {dict set stubs [lindex $words 1] [lrange $words 2 end]}
  }
}
close $nets_file

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wires {net} {
  global itr shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal eco route: [$net getName] has a via that is not the technology's"
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return 1
}

proc dump_wires {nets path} {
  global itr shape
  set block [ord::get_db_block]
  set out [open $path w]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      puts $out "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  close $out
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$name in $whole} {
    if {[$net getWire] ne "NULL"} {
      error "metal eco route: $name still has wires"
    }
    continue
  }
  # a net that only gains pins keeps its wires as they are, which the router loads and completes
  if {[dict exists $stubs $name]} {
    continue
  }
  incr held [hold_wires $net]
  $net setSpecial
}
puts "metal eco route: $held nets held, [llength $whole] routed whole, [dict size $stubs] with stubs"

# The detailed router routes anew a net that has wire above its top layer. So the changed nets are first
# routed with the patch's top layer, while the nets with stubs that have wire above it wait as special
# nets, and those stubs are then routed with the flow's top layer.
proc top_level {net} {
  global itr shape
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    regexp {M(\d+)} $layer -> layer_level
    set level [expr {max($level, $layer_level)}]
  }
  return $level
}
regexp {M(\d+)} $::env(ECO_TOP_LAYER) -> eco_top
set high {}
foreach name [dict keys $stubs] {
  set net [$block findNet $name]
  if {[top_level $net] > $eco_top} {
    lappend high $name
    $net setSpecial
  }
}
puts "metal eco route: [llength $high] nets with stubs have wire above $::env(ECO_TOP_LAYER): $high"
set high_file [open $::env(OUT).high w]
puts $high_file [join $high \n]
close $high_file

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set routed_nets [concat $whole [lmap name [dict keys $stubs] {expr {$name in $high ? [continue] : $name}}]]
set_net_routing -layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $routed_nets]
dump_wires [dict keys $stubs] $::env(OUT).before
global_route -verbose
detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1

if {[llength $high]} {
  foreach name $high {
    [$block findNet $name] clearSpecial
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_net_routing -layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $high]
  global_route -verbose
  detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer M7 \
    -verbose 1 -first_nets $high
}
dump_wires [dict keys $stubs] $::env(OUT).after
write_def $::env(OUT).def
