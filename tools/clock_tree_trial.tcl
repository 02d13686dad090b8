# One trial of the layout tool's tree builder on a placed database (IN), for comparing trees before any
# route: every clock gate optionally resized (TRIAL_GATE, as VT or VT:SIZE, such as SL or SL:x5; empty
# keeps them), the buffers the tree may use (TRIAL_BUFFERS), the skew limit (TRIAL_MAX_SKEW) and other
# options of the builder (TRIAL_OPTIONS). It prints the builder's latency line and the mean clk arrival
# at the slow and the fast corner on placement estimates (RESULT lines), and writes nothing else.
source flow/read_corners.tcl
read_db $::env(IN).odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

if {$::env(TRIAL_GATE) ne ""} {
  lassign [split $::env(TRIAL_GATE) :] vt size
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICG(x[0-9]+)_ASAP7_75t_[A-Z]+$} $name -> own]} continue
    set cell ICG[expr {$size eq "" ? $own : $size}]_ASAP7_75t_$vt
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "trial: no cell $cell" }
    $inst swapMaster $master
    incr resized
  }
  if {!$resized} { error "trial: no clock gate to resize" }
  puts "RESULT gates resized $resized"
  detailed_placement
}

clock_tree_synthesis -root_buf [lindex $::env(TRIAL_BUFFERS) 0] -buf_list $::env(TRIAL_BUFFERS) \
  -max_skew $::env(TRIAL_MAX_SKEW) {*}$::env(TRIAL_OPTIONS)
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr buffers }
}
puts [format "RESULT clock buffers %d mean clk arrival slow %.1f fast %.1f ps" $buffers \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
