# every query of the constraints must find something, so that a renamed port or register stops the flow
# instead of leaving its paths untimed.
proc refuse_empty_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::checked_$query] ne ""} {
      continue
    }
    rename ::$query ::checked_$query
    proc ::$query {args} [format {
      set found [::checked_%1$s {*}$args]
      if {![llength $found]} {
        error "constraint matches nothing: %1$s $args"
      }
      return $found
    } $query]
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend macros $name $box
  }
  puts "check: [expr {[llength $macros] / 2}] macros fixed, inside the die, apart"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: every supply pin connected"
}

proc check_endpoints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  if {[string trim $report] ne ""} {
    puts $report
    error "unconstrained endpoints"
  }
  puts "check: every endpoint constrained"
}

# signal ports whose net reaches logic other than buffers and registers; clocks and test controls are left out
proc bare_port_nets {skip} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skip || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|SDF|DFF)} [$master getName]]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc check_port_buffers {skip} {
  set bare [bare_port_nets $skip]
  if {[llength $bare]} {
    error "ports meet logic without a buffer: $bare"
  }
  puts "check: every port meets a buffer or a register"
}
