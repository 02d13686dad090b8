# chains by location: the scan flops of clk go in one serpentine order over bands of the die and are cut
# into 31 chains of equal length, and those of pclk form the last chain of their own.
set chains 32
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

# the clk flops share chains 0 to 30, whose lengths differ by one flop at most
set core_flops [serpentine $flops(clk)]
set core_chains [expr {$chains - 1}]
set short [expr {[llength $core_flops] / $core_chains}]
set longer [expr {[llength $core_flops] % $core_chains}]
set order {}
set first 0
for {set k 0} {$k < $core_chains} {incr k} {
  set length [expr {$short + ($k < $longer)}]
  lappend order [fix_tail [lrange $core_flops $first [expr {$first + $length - 1}]]]
  incr first $length
}
lappend order [fix_tail [serpentine $flops(pclk)]]

# the second outline keeps the base's chains, flop for flop
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set all [expr {[llength $flops(clk)] + [llength $flops(pclk)]}]
  set order {}
  set listed {}
  set file [open $::env(SCAN_ORDER)]
  while {[gets $file line] >= 0} {
    if {![regexp {^chain (\d+):(.*)$} $line -> k names]} {
      error "unreadable line in $::env(SCAN_ORDER): $line"
    }
    if {$k != [llength $order]} {
      error "chain $k out of order in $::env(SCAN_ORDER)"
    }
    set chain {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDFHx1_* [[$inst getMaster] getName]]} {
        error "$name in $::env(SCAN_ORDER) is not a scan flop of this netlist"
      }
      if {[dict exists $listed $name]} {
        error "$name is listed twice in $::env(SCAN_ORDER)"
      }
      dict set listed $name 1
      lappend chain $inst
    }
    lappend order $chain
  }
  close $file
  if {[llength $order] != $chains || [dict size $listed] != $all} {
    error "$::env(SCAN_ORDER) holds [dict size $listed] flops in [llength $order] chains, the netlist $all flops"
  }
}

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
