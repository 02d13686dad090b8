source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# nets of the patch: existing ones by name, new ones made on first use
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# fillers come back in the final stage; every cell of the released layout is locked
remove_fillers
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr released
  }
}
puts "eco: $released released cells locked"

# global routes of the released layout, so that only the patch's nets are routed again
global_route -start_incremental

source $::env(ECO_PATCH)
set added {}
set touched {}

# new registers: scan flops on the clock and shift enable of a register beside them
foreach entry $eco_registers {
  lassign $entry name master pins neighbour
  set reference [find_inst $neighbour]
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  foreach {pin net} $pins {
    connect_pin $inst $pin [patch_net $net]
  }
  foreach pin {CLK SE} {
    connect_pin $inst $pin [[$reference findITerm $pin] getNet]
  }
  lassign [inst_center $reference] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# gates of the new cones, in the order of the patch, each from its drivers' places
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin [patch_net $net]
  }
  lappend added $inst
}

proc place_at_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [inst_center $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

foreach round {1 2} {
  foreach inst $added {
    if {[string match eco_* [$inst getName]]} {
      place_at_neighbours $inst
    }
  }
}

# the changed register and gate inputs move to the new cones
foreach entry $eco_connections {
  lassign $entry name pin net
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  connect_pin $inst $pin [patch_net $net]
  lappend touched [$old getName]
}

# gates that drive nothing any more are swept, back to the registers and ports
set removed {}
proc sweep_net {name} {
  upvar removed removed
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master] || [$driver isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_net $input
  }
}
foreach name $eco_sweep {
  sweep_net $name
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# The new flops are clk flops, so they join the clk chains, one at the end of each of the shortest, ahead
# of its scan_out buffer. The last chain holds the pclk flops and takes none, so no chain crosses between
# the clocks, and the clk chains stay balanced within one flop.
set chains {}
set chain_file [open $::env(CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+): (.*)$} $line -> chain flops]} {
    dict set chains $chain $flops
  }
}
close $chain_file
set pclk_chain [tcl::mathfunc::max {*}[dict keys $chains]]
set order {}
dict for {chain flops} $chains {
  if {$chain != $pclk_chain} {
    lappend order [list $chain [llength $flops]]
  }
}
set order [lsort -integer -index 0 $order]
set order [lsort -integer -index 1 $order]
set scan_flops {}
foreach entry $eco_registers {
  lappend scan_flops [odb_name [lindex $entry 0]]
}
set scan_flops [lsort $scan_flops]
set chain_nets {}
foreach name $scan_flops entry [lrange $order 0 [expr {[llength $scan_flops] - 1}]] {
  set chain [lindex $entry 0]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set buffer_input [$out_buffer findITerm A]
  set tail [$buffer_input getNet]
  set inst [$block findInst $name]
  connect_pin $inst SI $tail
  connect_pin $out_buffer A [[$inst findITerm QN] getNet]
  lappend chain_nets [$tail getName]
  dict lappend chains $chain $name
  puts "eco: $name joins the end of chain $chain"
}
set chain_file [open $::env(OUT).chains w]
dict for {chain flops} $chains {
  puts $chain_file "chain $chain: $flops"
  puts "scan chain $chain: [llength $flops] flops"
}
close $chain_file

# place the patch in free sites next to its logic
detailed_placement
check_placement -verbose
write_db $::env(OUT).placed.odb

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
  connect_pin $tie L $low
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
    error "eco: no free place for a spare cluster within reach of ($x, $y)"
  }
  add_cluster {*}$place
  lassign $place sx sy
  set distances [lmap {x y} $logic distance $distances {expr {min($distance, hypot($x - $sx, $y - $sy))}}]
}
detailed_placement
check_placement -verbose
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "eco: $clusters spare clusters, [llength $spares] spare cells"

# the reach once the clusters are legal
set distances [nearest_cluster $logic $spares]
set farthest [tcl::mathfunc::max {*}$distances]
puts [format "eco: farthest placed cell from a spare cluster %.1f um" [expr {$farthest / $dbu}]]
if {$farthest > $reach + 2 * $dbu} {
  error "eco: a cell lies [expr {$farthest / $dbu}] um from the nearest spare cluster"
}

# wires of the nets whose pins changed are routed again
set reroute {}
foreach inst [concat $added $spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend reroute [$net getName]
    }
  }
}
foreach net $touched {
  lappend reroute $net
}
lappend reroute {*}$chain_nets
set rerouted 0
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

# setup and hold of the patch, repaired with every other cell and net left as it is
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extraction
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
set patch_cells [lmap inst $added {$inst getName}]
set patch_pins {}
foreach entry $eco_connections {
  lappend patch_pins [odb_name [lindex $entry 0]]/[lindex $entry 1]
}
proc patch_slack {kind cells pins} {
  set worst 1e9
  foreach path [concat [sta::find_timing_paths -path_delay $kind -through [get_pins $pins] -group_path_count 1] \
                  [sta::find_timing_paths -path_delay $kind -through [get_cells $cells] -group_path_count 1]] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
set setup [patch_slack max $patch_cells $patch_pins]
set hold [patch_slack min $patch_cells $patch_pins]
puts [format "eco: patch slack, setup %.1f ps, hold %.1f ps" $setup $hold]
# The patch's repair runs in any case, because the patch also loads nets of the released layout, whose
# slew only the repair's design pass mends. Cells outside the patch are held, and the patch's nets,
# those it taps among them, are free, so that only buffers on them and the patch's own cells change.
set patch_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set patch_cells {}
foreach inst $added {
  dict set patch_cells [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
source $::env(FUNCTIONAL_ECO_REPAIR_HOOK)
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst $spares {
  $inst setDoNotTouch 1
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# the patch's record
set record [open $::env(OUT).patch.txt w]
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $spares {
  lassign [inst_center $inst] x y
  puts $record [format "spare %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]]
}
puts $record "rerouted $rerouted"
close $record

extract_parasitics {*}$extraction
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(OUT).paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt
write_db $::env(OUT).odb
