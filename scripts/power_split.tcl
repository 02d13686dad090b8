# SIGNOFF_OUT names a sign-off output folder of the power group, OUT the table written, LIMITS the limits
# file with the stated macro power (signoff/dddc.limits.toml, or that of the strip for a strip run)
foreach name {SIGNOFF_OUT OUT} {
  if {![info exists ::env($name)]} { error "power_split: $name is not set" }
}
set out $::env(SIGNOFF_OUT)
foreach file {power/power.tcl power/ports.sdc activity/activity.tcl parasitics/TT.spef layout/final.odb report.json} {
  if {![file exists $out/$file]} { error "power_split: missing $out/$file" }
}

# sign-off figures
set report [open $out/report.json]
set text [read $report]
close $report
if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> signoff_mw]} { error "power_split: no power_mw in $out/report.json" }
if {![regexp {"name": "[^"]*-(base|strip)"} $text -> variant]} { error "power_split: no outline in $out/report.json" }
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : \
  ($variant eq "strip" ? "signoff/dddc_strip.limits.toml" : "signoff/dddc.limits.toml")}]
set file [open $limits]
set text [read $file]
close $file
if {![regexp {\nmacro_mw = \{([^\}]*)\}} $text -> pairs]} { error "power_split: no macro_mw in $limits" }
set stated {}
foreach pair [split $pairs ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $pair -> master value]} { error "power_split: unparsed macro_mw entry '$pair' in $limits" }
  dict set stated $master $value
}

# the sign-off's libraries, database, parasitics, port loads and activity
set setup [open $out/power/power.tcl]
set text [read $setup]
close $setup
if {![regexp {set ::so::libs (\[list [^\n]*\])\n} $text -> libs]} { error "power_split: no Liberty list in $out/power/power.tcl" }
suppress_message STA 1212
foreach lib [subst $libs] { read_liberty $lib }
read_db $out/layout/final.odb
set spef $out/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $out/power/ports.sdc
namespace eval ::so {}
source $out/activity/activity.tcl

set block [ord::get_db_block]
proc is_register {master} { regexp {^(DFF|SDF|DHL|DLL)} $master }
proc is_buffer {master} { regexp {^(BUF|INV|CKINV|HB)} $master }

# clock network: from the clock ports through buffers, inverters and clock gates
set clock_cells {}
set clock_pins 0
set stops {}
set seen {}
set frontier {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "power_split: no port $port" }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lreplace $frontier end end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master] || [string match ICG* $master]} {
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
      }
    } elseif {[is_register $master] && $pin eq "CLK"} {
      incr clock_pins
    } else {
      dict incr stops "$master/$pin"
    }
  }
}

# classes by instance name
set class_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $stated $master]} { error "power_split: no stated power for macro $master in $limits" }
    set class sram
  } elseif {[string match ICG* $master]} {
    set class clock_gates
  } elseif {[is_register $master]} {
    set class registers
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold_buffers
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set class fill
  } else {
    set class combinational
  }
  dict set class_of $name [list $class $master]
}

# power of every leaf instance as the sign-off computes it
set classes {clock_tree clock_gates register_clock registers combinational hold_buffers leakage sram_liberty sram_stated}
foreach class [concat $classes fill] {
  set power($class) 0.0
  set count($class) 0
}
set registers {}
set checked 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $class_of $name]} { error "power_split: instance $name is not in the database" }
  lassign [dict get $class_of $name] class master
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set checked [expr {$checked + $total}]
  incr count($class)
  if {$class eq "sram"} {
    set power(sram_liberty) [expr {$power(sram_liberty) + $total}]
    set power(sram_stated) [expr {$power(sram_stated) + [dict get $stated $master] * 1e-3}]
    incr count(sram_liberty)
    incr count(sram_stated)
    continue
  }
  set power($class) [expr {$power($class) + $internal + $switching}]
  set power(leakage) [expr {$power(leakage) + $leakage}]
  if {$class ne "fill"} { incr count(leakage) }
  if {$class eq "registers"} { lappend registers $inst }
}

# A register's clock-pin part is its power again with every pin but CLK at zero activity (D, SI, SE,
# SETN, RESETN, QN and so the nets that QN drives), the clock pin keeping the workload's activity.
foreach inst $registers {
  set has_clock 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} { continue }
    if {[string match */CLK [get_full_name $pin]]} {
      set has_clock 1
      continue
    }
    sta::set_power_pin_activity $pin 0 0
  }
  if {!$has_clock} { error "power_split: register [get_full_name $inst] has no CLK pin" }
}
foreach inst $registers {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching
  set power(register_clock) [expr {$power(register_clock) + $internal + $switching}]
}
set power(registers) [expr {$power(registers) - $power(register_clock)}]
set count(register_clock) [llength $registers]

# table
foreach class [concat $classes fill] { set power($class) [expr {$power($class) * 1e3}] }
set clock_network [expr {$power(clock_tree) + $power(clock_gates) + $power(register_clock)}]
set non_sram [expr {$clock_network + $power(registers) + $power(combinational) + $power(hold_buffers) + $power(leakage)}]
set sram [expr {$power(sram_liberty) + $power(sram_stated)}]
set total [expr {$non_sram + $sram}]
set table [open $::env(OUT) w]
puts $table [join {class instances power_mw share} \t]
puts [format "%-16s %9s %10s %7s" class instances mW share]
foreach class $classes {
  puts $table [join [list $class $count($class) [format %.4f $power($class)] [format %.4f [expr {$power($class) / $total}]]] \t]
  puts [format "%-16s %9d %10.3f %6.1f%%" $class $count($class) $power($class) [expr {100 * $power($class) / $total}]]
}
foreach {label value number} [list clock_network $clock_network [expr {$count(clock_tree) + $count(clock_gates)}] \
    non_sram $non_sram $count(leakage) sram $sram $count(sram_liberty) total $total [expr {$count(leakage) + $count(sram_liberty)}]] {
  puts $table [join [list $label $number [format %.4f $value] [format %.4f [expr {$value / $total}]]] \t]
  puts [format "%-16s %9d %10.3f %6.1f%%" $label $number $value [expr {100 * $value / $total}]]
}
puts $table [join [list signoff_power_mw - [format %.4f $signoff_mw] -] \t]
close $table
puts [format "fill and taps %d instances, %.3f mW" $count(fill) $power(fill)]
puts [format "register clock pins reached from clk and pclk %d of %d registers" $clock_pins $count(registers)]
dict for {stop number} $stops { puts "clock net load outside the classes: $stop $number" }
puts [format "sign-off power %.3f mW, split total %.3f mW, Liberty sum %.3f mW" $signoff_mw $total [expr {$checked * 1e3}]]

set difference [expr {abs($total - $signoff_mw) / $signoff_mw}]
if {$difference > 0.005} {
  error [format "power_split: total %.3f mW differs from the sign-off's %.3f mW by %.2f%%" $total $signoff_mw [expr {100 * $difference}]]
}
