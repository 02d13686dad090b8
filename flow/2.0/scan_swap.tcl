# scan flops: each plain flop becomes SDFHx1 of its own Vt, with its shift enable on scan_en. The inputs
# SI stay open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(S?L)$} $master -> vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# clock gates that synthesis put on register enables have their shift enable tied low; joined to scan_en,
# they open while the chains shift, as the design's own gates do
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set shift [$inst findITerm SE]
  set net [$shift getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan swap: clock gate [$inst getName] has its shift enable on [$net getName], which no tie cell drives"
  }
  $shift disconnect
  $shift connect $scan_enable
  incr joined
}
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr ties
    }
  }
}
puts "scan swap: $joined clock gates on scan_en, $ties tie cells removed"
