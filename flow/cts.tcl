source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# the tree runs on M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# sram clock pins leave their nets during the build. Left on, the tree builder gives the macros a tree of
# their own, clocked well ahead of the registers, and hold repair then pads every sram input.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 30
source flow/scan_reorder.tcl

# sram clock pins hang on the register tree. Each gets a buffer of its own beside its pin, fed from the net
# that feeds the nearest leaf buffer of its clock, so that it is clocked with the registers around it.
proc tree_root {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set roots {}
foreach pair $sram_clocks {
  dict set roots [[lindex $pair 1] getName] 1
}
set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set root [tree_root $net $roots]
  set driver [$net getFirstOutput]
  if {$root ne "" && $driver ne "NULL"} {
    dict lappend leaf_buffers $root [$driver getInst]
  }
}

set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach pair $sram_clocks {
  lassign $pair inst net
  set pin [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaf_buffers [$net getName]] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  [$inst findITerm clk] connect $leaf_net
  set macro [$inst getBBox]
  if {[$pin xCenter] < [$macro xCenter]} {
    set x [expr {[$macro xMin] - 4000}]
  } else {
    set x [expr {[$macro xMax] + 2000}]
  }
  $buffer setLocation $x [$pin yCenter]
  $buffer setPlacementStatus PLACED
  puts "sram clock: [$inst getName] from [$feed getName], beside [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_endpoints

# reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).drv.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
