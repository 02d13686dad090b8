# paths between the top flops and the block, with the block as its timing view or as its routed
# netlist with its own parasitics; the top's wires are the same in both
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
set corner $::env(TOP_CORNER)
set view $::env(TOP_VIEW)
if {$view eq "liberty"} {
  read_lef $::env(BLOCK).lef
  read_liberty $::env(BLOCK)_$corner.lib
  read_db $::env(LAYOUT).odb
} elseif {$view eq "flat"} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(BLOCK).v
  read_verilog $::env(TOP_NETLIST)
  link_design -hier dddc_top
  read_spef -path u_dddc $::env(BLOCK)_$corner.spef
} else {
  error "top: TOP_VIEW is liberty or flat, not $view"
}
read_spef $::env(LAYOUT).spef
read_sdc $::env(TOP_SDC)

# the block's own derate of its srams, which its timing view holds already
if {$view eq "flat"} {
  set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x128 */fakeram7_128x64}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# top flops balanced against the block's registers: their clock arrives at the middle of the clock
# tree delays that the block's timing view gives for zero slew
set source [open $::env(BLOCK)_$corner.lib]
set liberty [read $source]
close $source
foreach clock {clk pclk} {
  set pin [string first "pin(\"$clock\")" $liberty]
  set delays {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $liberty $pin]
    if {$pin < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $liberty -> delay]} {
      error "top: no $side clock tree delay for $clock in $::env(BLOCK)_$corner.lib"
    }
    lappend delays $delay
  }
  set latency [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  set flops {}
  foreach flop_pin [get_pins -of_objects [get_nets $clock]] {
    if {![string match u_dddc/* [get_full_name $flop_pin]]} {
      lappend flops $flop_pin
    }
  }
  set_clock_latency $latency $flops
  puts "top: $clock latency [format %.1f $latency] ps at [llength $flops] top flops"
}

# worst setup and hold path through each block port that a top flop drives or captures
set table [open $::env(OUT).tsv w]
file delete $::env(OUT).rpt
set ports {}
foreach flop_pin [concat [get_pins launch_*/QN] [get_pins capture_*/D]] {
  lappend ports [get_full_name [get_nets -of_objects $flop_pin]]
}
foreach port [lsort $ports] {
  set pin [get_pins u_dddc/$port]
  set direction [get_property $pin direction]
  foreach side {max min} {
    set through [expr {$view eq "liberty" && $direction eq "input" ? "-to" : "-through"}]
    set ends [find_timing_paths $through $pin -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      error "top: no $side path through u_dddc/$port"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $table [join [list $port $direction $side [format %.2f $slack] $from $to] \t]
    report_checks $through $pin -path_delay $side -format full_clock_expanded -digits 1 >> $::env(OUT).rpt
  }
}
close $table
