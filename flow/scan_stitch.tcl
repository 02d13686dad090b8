# chains by location: the scan flops of clk go in one serpentine order over bands of the die and are cut
# into equal chains, and those of pclk form the last chain of their own.
set chains 32
set max_length 750
set band [expr {10.0 * 1000}]

set block [ord::get_db_block]
set port_net(clk) [[$block findBTerm clk] getNet]
set port_net(pclk) [[$block findBTerm pclk] getNet]

# the port net that clocks a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set upstream NULL
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    if {$upstream eq "NULL"} {
      return $net
    }
    set net $upstream
  }
  return $net
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set domain ""
  foreach clock {clk pclk} {
    if {$source eq $port_net($clock)} {
      set domain $clock
    }
  }
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock from clk or pclk"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops($domain) [list $row $along $inst]
}

proc serpentine {items} {
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $items]] { lindex $item 2 }
}

# no chain may end on the first stage of a synchronizer, whose output would then reach a port
proc fix_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [string match *first_stage* [[lindex $chain $i] getName]]} {incr i -1} {}
  if {$i == $last} {
    return $chain
  }
  set chain [linsert [lreplace $chain $i $i] end [lindex $chain $i]]
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain cannot end away from a synchronizer"
  }
  return $chain
}

set core_flops [serpentine $flops(clk)]
set core_chains [expr {$chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
# longer chains are stitched all the same, and the floorplan check reports them
if {$length > $max_length || [llength $flops(pclk)] > $max_length} {
  puts "scan chains over $max_length flops: $length on clk, [llength $flops(pclk)] on pclk"
}
set order {}
for {set k 0} {$k < $core_chains} {incr k} {
  lappend order [fix_tail [lrange $core_flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]]
}
lappend order [fix_tail [serpentine $flops(pclk)]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set stale {}
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $order $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend stale $old
  }
  $scan_out connect $previous
  puts "scan chain $k: [llength $chain] flops"
}

# the ties that held the scan outputs low now drive nothing
foreach net [lsort -unique $stale] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
