source flow/read_design.tcl
source flow/checks.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
refuse_empty_queries
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline, 4 to 5; the strip moves the north edge down by 5% of the height
set die_width 220.0
set die_height 275.0
set strip_height [expr {0.95 * $die_height}]
if {$::env(VARIANT) eq "strip"} {
  set die_height $strip_height
}
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# keep-out for the monitor in the south-west corner: no cells, no M1 to M4, no pins
set keepout [expr {$die_width / 6.0}]
set keepout_dbu [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

# macros, found by master and unit
proc place_macros {pattern master count places} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "$count instances of $master in $pattern expected, [llength $found] found"
  }
  foreach name $found place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# macro origins sit on the M4 track grid so that their pins are on track
proc on_grid {value} {
  expr {round($value / 0.048) * 0.048}
}

set north [expr {$die_height - 2.0}]
set sram_width 33.25
set sram_height 46.8

# write buffer: 2 x 2 east of the west column, pins facing a 24 um channel, bank rows from the north
set west_column [expr {$die_width / 8.0}]
set wb_channel 24.0
set wb_west $west_column
set wb_east [expr {$wb_west + $sram_width + $wb_channel}]
set wb_top [on_grid [expr {$north - $sram_height}]]
# stacked macros keep a gap, or the pins next to their shared edge can't be reached
set stack_gap 1.0
set wb_bottom [on_grid [expr {$wb_top - $sram_height - $stack_gap}]]
place_macros *write_buffer* fakeram7_64x256 4 [list \
  [list $wb_west $wb_top MY] [list $wb_east $wb_top R0] \
  [list $wb_west $wb_bottom MY] [list $wb_east $wb_bottom R0]]

# error counts, error log and mark table at the north edge, pins facing a 12 um channel
set counts_x [expr {$wb_east + $sram_width + 3.5}]
set tables_x [expr {$counts_x + 16.72 + 12.0}]
set log_y [on_grid [expr {$north - 21.6}]]
set mark_y [on_grid [expr {$log_y - 2.0 - 42.0}]]
place_macros * fakeram_256x128 1 [list [list $counts_x [on_grid [expr {$north - 84.0}]] MY]]
place_macros * fakeram7_128x64 1 [list [list $tables_x $log_y R0]]
place_macros * fakeram7_256x32 1 [list [list $tables_x $mark_y R0]]

# read return column at the south, pins facing a 24 um strip at the east edge
set east_strip 24.0
set rr_x [expr {$die_width - $east_strip - $sram_width}]
set rr_bottom [on_grid 2.0]
set rr_top [on_grid [expr {$rr_bottom + $sram_height + $stack_gap}]]
place_macros *read_return* fakeram7_64x256 2 [list [list $rr_x $rr_bottom MY] [list $rr_x $rr_top MY]]

# rows: cut around macros, then shortened to start east of the keep-out
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr {($keepout_dbu - [$box xMin] + $site_width - 1) / $site_width}]
  set name [$row getName]
  set params [list [$row getOrient] [$row getDirection] [expr {[$row getSiteCount] - $skipped}] [$row getSpacing]]
  set origin [list [expr {[$box xMin] + $skipped * $site_width}] [$box yMin]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin {*}$params
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/pins.tcl
source flow/2.0/pdn.tcl
source flow/2.0/scan_swap.tcl
check_macros
check_supplies

write_db $::env(OUT).odb
write_def $::env(OUT).def
