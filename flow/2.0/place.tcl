source flow/read_design.tcl
source flow/checks.tcl
read_db $::env(IN).odb
refuse_empty_queries
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, which gives the chain order
set density 0.62
global_placement -density $density
source flow/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -routability_driven -density $density
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Setup repair can take a port's buffer out, and took the same one out again after the clock tree.
# A port that meets logic directly gets a buffer again, which later repairs must leave in place.
foreach net [bare_port_nets {clk pclk scan_en test_mode}] {
  set buffer [insert_buffer -net $net -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer]
  if {![catch {$buffer getName} name]} {
    set buffer $name
  }
  set_dont_touch [get_cells $buffer]
}

# Setup repair after the tree turned the buffer of scan_in[29] into an inverter. Every buffer at an
# input is held from here on, so that each input keeps one.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# spares go beside the legal cells, and are legalized with them
detailed_placement
source flow/2.0/spares.tcl
detailed_placement
check_placement -verbose
global_connect
source flow/2.0/spare_reach.tcl

check_macros
check_supplies
check_endpoints
check_port_buffers {clk pclk scan_en test_mode}

# reports
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(OUT).paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).drv.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
