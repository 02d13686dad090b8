source flow/read_corners.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco12_* $name]} {
      error "metal eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# every pin that moves is written down with the nets it leaves and joins
set left [dict create]
set joined [dict create]

proc move_pin {inst pin name} {
  global left joined
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set net [patch_net $name]
  if {$old eq $net} {
    return
  }
  # a spare is dont_touch until the patch uses it, and so is its tie net
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict lappend left [$old getName] "[$inst getName]/$pin"
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend joined $name "[$inst getName]/$pin"
}

proc spare_master {inst kind} {
  set master [[$inst getMaster] getName]
  if {![string match ${kind}_* $master]} {
    error "metal eco: [$inst getName] is $master, not a spare $kind"
  }
}

source $::env(SPARE_PATCH)

# spare gates of the patch, inputs first, then the output
foreach entry $spare_gates {
  lassign $entry name pins
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "metal eco: $name is not a spare cell"
  }
  foreach {pin net} $pins {
    if {$pin ne "Y"} {
      move_pin $inst $pin $net
    }
  }
  move_pin $inst Y [dict get $pins Y]
}

# The new register is a spare flop on the clock leaf of its sibling. It goes into its chain between the
# two flops of the chosen link, so the next flop's shift input moves to its output.
set chain_records {}
foreach entry $spare_registers {
  lassign $entry name register pins after chain link
  set inst [find_inst $name]
  spare_master $inst SDFHx1
  foreach pin {D CLK SE SI QN} {
    move_pin $inst $pin [dict get $pins $pin]
  }
  move_pin [find_inst $after] SI [dict get $pins QN]
  lappend chain_records [list $chain $link $name $register]
  puts "metal eco: $register is $name, in chain $chain after link $link"
}

# changed register inputs take the patch's outputs
foreach entry $spare_sinks {
  lassign $entry name pin net
  move_pin [find_inst $name] $pin $net
}

if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the cell count changed"
}

# Nets that lose a pin, and new nets, are routed again whole. A net that only gains pins keeps its wires
# and gets a stub to each new pin.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routes [open $::env(OUT).nets w]
set whole 0
set stubs 0
foreach name [lsort -unique [concat [dict keys $left] [dict keys $joined]]] {
  set net [$block findNet $name]
  if {[dict exists $left $name] || [string match eco12_* $name]} {
    set wire [$net getWire]
    set layers {}
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          lappend layers [[$shape getTechVia] getName]
        } else {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      odb::dbWire_destroy $wire
    }
    puts $routes "whole $name [lsort -unique $layers]"
    incr whole
  } else {
    puts $routes "stub $name [dict get $joined $name]"
    incr stubs
  }
}
close $routes
puts "metal eco: $whole nets routed again whole, $stubs nets with stubs to new pins"

# the chains with the new flop, in the flow's format, for the scan checks
set chains {}
set chain_file [open $::env(CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+): (.*)$} $line -> chain flops]} {
    dict set chains $chain $flops
  }
}
close $chain_file
foreach record $chain_records {
  lassign $record chain link name register
  set flops [dict get $chains $chain]
  dict set chains $chain [linsert $flops [expr {$link + 1}] [odb_name $name]]
}
set chain_file [open $::env(OUT).chains w]
dict for {chain flops} $chains {
  puts $chain_file "chain $chain: $flops"
  puts "scan chain $chain: [llength $flops] flops"
}
close $chain_file

# the same chains with each used spare flop under its register's name, which both outlines share
set logical [open $::env(OUT).chains.logical w]
dict for {chain flops} $chains {
  foreach record $chain_records {
    lassign $record record_chain link name register
    set index [lsearch -exact $flops $name]
    if {$index >= 0} {
      set flops [lreplace $flops $index $index [odb_name $register]]
    }
  }
  puts $logical "chain $chain: $flops"
}
close $logical

check_placement -verbose
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
