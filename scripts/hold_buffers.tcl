# RUN names the stage folder, IN the database judged (RUN/6_final unless given), OUT the listing written
set run $::env(RUN)
set final [expr {[info exists ::env(IN)] ? $::env(IN) : "$run/6_final"}]
set stages {4_cts cts 4_2_scan_hold scan_hold 5_1_grt global_route 5_2_route detail_route 5_3_eco eco 6_final final
  7_1_eco eco_1.1 7_final final_1.1 8_1_edit metal_1.2}
set classes {sram scan port data other}

# the repair names every hold buffer hold<number>
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# first stage that holds each buffer
set inserted {}
foreach {stage label} $stages {
  if {![file exists $run/$stage.odb]} {
    error "missing stage database $run/$stage.odb"
  }
  read_db $run/$stage.odb
  foreach inst [hold_buffers] {
    if {![dict exists $inserted [$inst getName]]} {
      dict set inserted [$inst getName] $label
    }
  }
  ord::clear
  if {$stage eq [file tail $final]} {
    break
  }
}

read_db $final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# endpoints behind a buffer: through further buffers and inverters, and through a few levels of other
# logic where the buffer pads a gate input
proc endpoints {inst} {
  set found {}
  set frontier [list [list [[$inst findITerm Y] getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
        lappend found [list [$load getName] $pin [$master getName] [$master isBlock]]
        continue
      }
      set next $depth
      if {!($pin eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]])} {
        incr next
      }
      if {$next > 4} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $next]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] port 0]
    }
  }
  return $found
}

# whether a buffer's input comes from a data input port, through buffers and at most two levels of other
# logic (the enable mux of a register, say). Clock, reset and test ports do not count.
proc from_port {inst} {
  set frontier [list [list [[$inst findITerm A] getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode)$} [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|ICG|DFF)} [$master getName]]} {
      continue
    }
    set next $depth
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr next
    }
    if {$next > 2} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [list [$input getNet] $next]
      }
    }
  }
  return 0
}

proc endpoint_class {endpoint} {
  lassign $endpoint inst pin master is_block
  if {$is_block} {
    return sram
  }
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return scan
  }
  if {[string match SDFH* $master] && $pin eq "D"} {
    return data
  }
  return other
}

set listing [open $::env(OUT) w]
puts $listing [join {buffer master stage class area endpoints} \t]
set count {}
set area {}
set total 0
set total_area 0.0
set unknown 0
foreach inst [hold_buffers] {
  set name [$inst getName]
  if {![dict exists $inserted $name]} {
    incr unknown
    set stage unknown
  } else {
    set stage [dict get $inserted $name]
  }
  set ends [endpoints $inst]
  # the most demanding endpoint names the class
  set found [lmap endpoint $ends {endpoint_class $endpoint}]
  set class other
  foreach candidate {sram scan data} {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {$class eq "data" && [from_port $inst]} {
    set class port
  }
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count "$class,$stage"
  dict incr count "$class,all"
  dict set area $class [expr {[lookup $area $class 0.0] + $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
  set pins [lmap endpoint $ends {format %s/%s [lindex $endpoint 0] [lindex $endpoint 1]}]
  puts $listing [join [list $name [$master getName] $stage $class [format %.4f $cell_area] [join $pins " "]] \t]
}
close $listing
if {$unknown} {
  error "$unknown hold buffers are in none of the stage databases"
}

# table
set labels [dict values $stages]
puts [format "%-8s %s %8s %10s" class [join [lmap label $labels {format %14s $label}] ""] total "area um2"]
foreach class $classes {
  set row [lmap label $labels {format %14d [lookup $count "$class,$label" 0]}]
  puts [format "%-8s %s %8d %10.2f" $class [join $row ""] [lookup $count "$class,all" 0] [lookup $area $class 0.0]]
}
set row [lmap label $labels {
  set sum 0
  foreach class $classes {
    incr sum [lookup $count "$class,$label" 0]
  }
  format %14d $sum
}]
puts [format "%-8s %s %8d %10.2f" all [join $row ""] $total $total_area]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "hold buffers: $total of $cells cells without fill and taps"
