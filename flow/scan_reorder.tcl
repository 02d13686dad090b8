# chains follow the clock tree. Within each chain the flops of one leaf net are stitched one after another,
# so that a shift between them has no skew to pad for hold, and the leaves keep the order in which the chain
# first met them. The chains keep their flops, heads and tails.
set block [ord::get_db_block]

# the scan input or the scan output port that a net reaches, through buffers and inverter pairs
proc scan_load {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst $iterm]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $net]
      }
    }
  }
  return {}
}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set keep_order [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""}]
set chain_names {}
set reordered 0
for {set k 0} {$k < 32} {incr k} {
  set head [[$block findBTerm "scan_in\[$k\]"] getNet]
  set found [scan_load $head]
  set head_net [[lindex $found 2] getNet]
  set chain {}
  while {[lindex $found 0] eq "flop"} {
    lappend chain [lindex $found 1]
    set found [scan_load [scan_output [lindex $found 1]]]
  }
  if {[lindex $found 0] ne "port" || [[lindex $found 1] getName] ne "scan_out\[$k\]"} {
    error "scan chain $k does not end at scan_out\[$k\]"
  }

  # the port end: the output buffer's input, or the port itself
  set tail_buffer ""
  set port_net [[lindex $found 1] getNet]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver ne "NULL" && [string match output* [[$port_driver getInst] getName]]} {
    set tail_buffer [[$port_driver getInst] findITerm A]
  }

  # the second outline keeps the order that it was given
  if {$keep_order} {
    lappend chain_names [lmap inst $chain {$inst getName}]
    puts "scan chain $k: [llength $chain] flops, order kept"
    continue
  }

  # leaves in the order of first use
  set order {}
  foreach inst $chain {
    dict lappend order [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set chain [concat {*}[dict values $order]]
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [string match *first_stage* [[lindex $chain $i] getName]]} {incr i -1} {}
  if {$i != $last} {
    set chain [linsert [lreplace $chain $i $i] end [lindex $chain $i]]
  }

  set previous $head_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output $inst]
  }
  if {$tail_buffer ne ""} {
    $tail_buffer disconnect
    $tail_buffer connect $previous
  } else {
    set port [$block findBTerm "scan_out\[$k\]"]
    $port disconnect
    $port connect $previous
  }
  incr reordered [llength $chain]
  lappend chain_names [lmap inst $chain {$inst getName}]
  puts "scan chain $k: [llength $chain] flops on [dict size $order] leaves"
}

# the chains as stitched, for the scan checks and for the second outline
set file [open $::env(OUT).chains w]
set k 0
foreach names $chain_names {
  puts $file "chain $k: $names"
  incr k
}
close $file

# buffers and nets that only served the old order
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]] && [$out getSigType] ne "CLOCK"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "scan reorder: $reordered flops"
