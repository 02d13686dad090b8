source flow/read_corners.tcl
read_db $::env(IN).odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(IN).spef

# setup slack at the slow corner of every signal pin of the cells that the patterns name
set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set wanted 0
  foreach pattern $::env(SLACK_CELLS) {
    if {[string match $pattern $name]} {
      set wanted 1
      break
    }
  }
  if {!$wanted} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]"]
    puts $out "$name [[$iterm getMTerm] getName] [get_property $pin slack_max]"
    incr count
  }
}
close $out
puts "pin slack: $count pins"
