proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# spreads ports evenly from first to last along one edge, alternating two layers
proc place_row {ports edge first last layers} {
  set count [llength $ports]
  set step [expr {($last - $first) / double($count - 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# west: dfi in byte-lane order, device 0 at the south, read and write bits of a device side by side
set dfi {}
for {set device 0} {$device < 36} {incr device} {
  for {set beat 0} {$beat < 4} {incr beat} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set index [expr {144 * $beat + 4 * $device + $bit}]
      lappend dfi "dfi_rddata\[$index\]" "dfi_wrdata\[$index\]"
    }
  }
  if {$device == 17} {
    lappend dfi dfi_rddata_valid dfi_wrdata_en
  }
}
# west and east pins stop below the strip's north edge, so that both outlines share them
set edge_first [expr {$::keepout + 2.33}]
set edge_last [expr {$::strip_height - 2.25}]
place_row $dfi west $edge_first $edge_last {M4 M6}

# east: read return in the south half, write data in the north half
set read_return [concat [bus fab_rd_data 512] [bus fab_rd_status 2] [bus fab_rd_tag 8] [bus fab_rd_addr 34] \
  fab_rd_valid fab_rd_ready]
set write_data [concat [bus fab_wr_data 512] [bus fab_wr_tag 8] [bus fab_wr_addr 34] fab_wr_valid fab_wr_ready]
set east_middle [expr {(2.0 + $edge_last) / 2.0}]
place_row $read_return east 2.0 [expr {$east_middle - 0.5}] {M4 M6}
place_row $write_data east [expr {$east_middle + 0.5}] $edge_last {M4 M6}

# south: apb, interrupts, clocks, resets and test
set south [concat [bus scan_in 32] apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr irq_ce irq_ue pclk presetn clk rst_n scan_en test_mode [bus scan_out 32]]
place_row $south south $edge_first [expr {$::rr_x - 2.75}] {M5 M7}

# north: command side, placed from the north edge in both outlines
set north [concat cmd_rd_valid [bus cmd_rd_addr 34] [bus cmd_rd_rank_bank 8] [bus cmd_rd_tag 8] cmd_rd_scrub \
  cmd_rd_credit cmd_wr_valid [bus cmd_wr_slot 7] cmd_wq_valid cmd_wq_ready [bus cmd_wq_slot 7] \
  [bus cmd_wq_addr 34] [bus cmd_wq_tag 8] cmd_wq_corrected cmd_scrub_valid cmd_scrub_ready [bus cmd_scrub_addr 34]]
place_row $north north [expr {$::tables_x + 20.0}] [expr {$::die_width - 2.0}] {M5 M7}

# every port has its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
