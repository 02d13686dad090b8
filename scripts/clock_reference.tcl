# Where the port budgets' reference register sits: the mean clock arrival at the clk registers, the
# register that the constraints' at_mean_arrival picks, and the early and late arrival of the
# registers named in PINS, in one session at one corner.
# Reads a sign-off output folder: SIGNOFF_OUT/layout/final.odb, SIGNOFF_OUT/parasitics/CORNER.spef,
# and the slow corner's Liberty list from SIGNOFF_OUT/timing/MODE/CORNER/sta.tcl.
# usage: SIGNOFF_OUT=... ROOT=... CORNER=SS MODE=func PINS="a/CLK b/CLK" openroad -exit scripts/clock_reference.tcl
foreach name {SIGNOFF_OUT ROOT CORNER MODE PINS} {
  if {![info exists ::env($name)]} { error "clock_reference: $name is not set" }
}
set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set setup [open $out/timing/$::env(MODE)/$corner/sta.tcl]
set text [read $setup]
close $setup
if {![regexp {set ::so::libs (\[list [^\n]*\])\n} $text -> libs]} {
  error "clock_reference: no Liberty list in $out/timing/$::env(MODE)/$corner/sta.tcl"
}
foreach lib [subst $libs] { read_liberty $lib }
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
cd $::env(ROOT)
read_sdc constraints/dddc_$::env(MODE).sdc
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} { error "clock_reference: clk reaches no register" }
puts [format "registers %d" [dict size $pins]]
puts [format "mean mid arrival %.3f ps" [mean_clock_arrival clk]]
set pick [lindex [at_mean_arrival clk] 3]
puts "reference [get_full_name $pick]"
foreach pin [concat [list [get_full_name $pick]] $::env(PINS)] {
  with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock_reference: no rising clk arrival at $pin"
  }
  puts [format "%s early %.3f late %.3f mid %.3f ps" $pin $early $late [expr {($early + $late) / 2}]]
}
