# SIGNOFF_OUT names a sign-off output folder, OUT the report written, SIGNOFF_CORNER SS or FF,
# SIGNOFF_MODE the constraints' mode (func unless given), ROOT the checkout (the working folder unless given)
foreach name {SIGNOFF_OUT OUT SIGNOFF_CORNER} {
  if {![info exists ::env($name)]} { error "clock_tree: $name is not set" }
}
set out $::env(SIGNOFF_OUT)
set corner $::env(SIGNOFF_CORNER)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file {layout/final.odb activity/activity.tcl} {
  if {![file exists $out/$file]} { error "clock_tree: missing $out/$file" }
}

# Liberty of the corner: the sign-off's timing list where the folder holds one, else the platform's
# cells in the versions that the power run read, at this corner, with the macros
set timing $out/timing/$mode/$corner/sta.tcl
set libs {}
if {[file exists $timing]} {
  set setup [open $timing]
  set text [read $setup]
  close $setup
  if {![regexp {set ::so::libs (\[list [^\n]*\])\n} $text -> list]} { error "clock_tree: no Liberty list in $timing" }
  set libs [subst $list]
} else {
  set setup [open $out/power/power.tcl]
  set text [read $setup]
  close $setup
  if {![regexp {set ::so::libs (\[list [^\n]*\])\n} $text -> list]} { error "clock_tree: no Liberty list in $out/power/power.tcl" }
  foreach lib [subst $list] {
    if {![regexp {/(asap7sc7p5t_\w+)_TT_(nldm_[0-9]+\.lib(\.gz)?)$} $lib -> cells tail]} { continue }
    lappend libs $platform/lib/NLDM/${cells}_${corner}_$tail
  }
  if {[llength $libs] != 15} { error "clock_tree: [llength $libs] cell libraries for $corner, expected 15" }
  lappend libs {*}[glob $platform/lib/NLDM/fakeram*.lib]
}
suppress_message STA 1212
foreach lib $libs {
  if {![file exists $lib]} { error "clock_tree: missing Liberty $lib" }
  read_liberty $lib
}
read_db $out/layout/final.odb
set block [ord::get_db_block]

# parasitics from the routed wires, with the platform's via resistances (kOhm there, Ohm here)
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms * 1000}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUT)]_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc constraints/dddc_$mode.sdc
cd $here
set_propagated_clock [all_clocks]

proc is_register {master} { regexp {^(DFF|SDF|DHL|DLL)} $master }
proc is_buffer {master} { regexp {^(BUF|INV|CKINV|HB)} $master }

# insertion delay, midway between early and late, at the register clock pins
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { error "clock_tree: clk reaches no register" }
set latencies [lmap {pin corners} $pins { expr {[lindex $corners 1] * 1e12} }]
set latencies [lsort -real $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# tree from the clk port: cells on the way to each sink, buffers by master, gates and their sinks
set sinks {}
set sram_sinks {}
set buffers {}
set gates {}
set nets {}
set stops {}
set frontier [list [list [[$block findBTerm clk] getNet] 0 0 ""]]
while {[llength $frontier]} {
  lassign [lindex $frontier end] net level gated gate
  set frontier [lreplace $frontier end end]
  if {$net eq "NULL" || [dict exists $nets [$net getName]]} { continue }
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_sinks [list [$inst getName] $level $gate]
    } elseif {[is_register $master] && $pin eq "CLK"} {
      lappend sinks [list [$inst getName] $level $gated $gate]
      if {$gate ne ""} { dict set gates $gate registers [expr {[dict get $gates $gate registers] + 1}] }
      if {$gate ne "" && $level == [dict get $gates $gate level] + 1} {
        dict set gates $gate direct [expr {[dict get $gates $gate direct] + 1}]
      }
    } elseif {[is_buffer $master]} {
      dict incr buffers $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [list [$output getNet] [expr {$level + 1}] $gated $gate] }
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set name [$inst getName]
      dict set gates $name [dict create master $master level $level registers 0 direct 0 parent $gate]
      if {$gate ne ""} { dict set gates $gate nested 1 }
      lappend frontier [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [expr {$gated + 1}] $name]
    } else {
      dict incr stops "$master/$pin"
    }
  }
}

# routed length of the clock nets
set lengths [file rootname $::env(OUT)]_$corner.length.csv
report_wire_length -net [dict keys $nets] -detailed_route -file $lengths
set file [open $lengths]
set length 0.0
set measured 0
foreach line [split [read $file] \n] {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> net microns]} {
    set length [expr {$length + $microns}]
    incr measured
  }
}
close $file
file delete $lengths
if {$measured != [dict size $nets]} { error "clock_tree: routed length of $measured of [dict size $nets] clock nets" }

# gate activity from the workload: the lines that set it, without the loop that applies them
set file [open $out/activity/activity.tcl]
set text [read $file]
close $file
set end [string first "\nforeach " $text]
if {$end < 0} { error "clock_tree: no activity loop in $out/activity/activity.tcl" }
namespace eval ::so {}
eval [string range $text 0 $end]
unset text
if {![info exists ::so::activity(clk)]} { error "clock_tree: no activity for clk" }
set clock_density [lindex $::so::activity(clk) 0]

set report [open $::env(OUT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "clock tree of clk, $out, corner $corner, mode $mode"
say [format "registers %d, sram clock pins %d, clock gates %d, clock nets %d" \
  [llength $sinks] [llength $sram_sinks] [dict size $gates] [dict size $nets]]
say [format "insertion delay min %.1f mean %.1f max %.1f ps, skew (max less min) %.1f ps" $earliest $mean $latest [expr {$latest - $earliest}]]
say [format "routed length of the clock nets %.1f um" $length]

say "cells from the root to each register"
set histogram {}
foreach sink $sinks { dict incr histogram [lindex $sink 1] }
foreach level [lsort -integer [dict keys $histogram]] { say [format "  %2d %6d" $level [dict get $histogram $level]] }
say "clock gates on the way to each register"
set histogram {}
foreach sink $sinks { dict incr histogram [lindex $sink 2] }
foreach level [lsort -integer [dict keys $histogram]] { say [format "  %2d %6d" $level [dict get $histogram $level]] }

say "clock buffers and inverters by master"
set total 0
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $buffers] {
  say [format "  %-24s %5d" $master $number]
  incr total $number
}
say [format "  %-24s %5d" all $total]
dict for {stop number} $stops { say "load outside the tree's classes: $stop $number" }

# registers behind each gate count for the nearest gate only
set closed_some 0
set closed_half 0
set gates_some 0
set gates_half 0
set fanout {}
set lines {}
dict for {gate data} $gates {
  set pin [string map {\\ {}} $gate].GCLK
  if {![info exists ::so::activity($pin)]} { error "clock_tree: no activity for $pin" }
  lassign $::so::activity($pin) density duty
  set ratio [expr {$density / $clock_density}]
  set registers [dict get $data registers]
  dict incr fanout [expr {$registers <= 8 ? "1-8" : ($registers <= 32 ? "9-32" : ($registers <= 128 ? "33-128" : ">128"))}]
  if {$ratio < 0.999} {
    incr closed_some $registers
    incr gates_some
  }
  if {$ratio < 0.5} {
    incr closed_half $registers
    incr gates_half
  }
  lappend lines [format "  %-64s %5d %5d %6.3f" [string map {\\ {}} $gate] [dict get $data direct] $registers $ratio]
}
say "clock gates by registers behind them"
foreach bucket {1-8 9-32 33-128 >128} {
  if {[dict exists $fanout $bucket]} { say [format "  %-7s %4d" $bucket [dict get $fanout $bucket]] }
}
set ungated [llength [lsearch -all -index 2 $sinks 0]]
say [format "registers on the ungated tree %d" $ungated]
say [format "registers behind a gate that the workload closes some of the time %d (%d gates)" $closed_some $gates_some]
say [format "registers behind a gate closed more than half the time %d (%d gates)" $closed_half $gates_half]
puts $report "clock gates: name, registers direct, registers behind, GCLK toggle density over clk"
foreach line [lsort $lines] { puts $report $line }
close $report
