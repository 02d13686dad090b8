#!/bin/sh
# writes the header, die area and pins of the second outline's floorplan DEF to stdout, with one west pin
# moved 0.5 um north: tests/cases/pins_strip_moved.sh build/flow/strip/2_floorplan.def > tests/cases/pins_strip_moved.def
set -e
awk -v pin='dfi_rddata[100]' -v step=500 '
BEGIN {
  header = 1
  print "# header, die area and pins of the second outline, with " pin " moved " step " database units north,"
  print "# written by tests/cases/pins_strip_moved.sh from the floorplan DEF"
}
header {
  print
  if ($1 == "DIEAREA") header = 0
  next
}
$1 == "PINS" { pins = 1 }
pins && $1 == "-" { target = ($2 == pin) }
pins && target && ($2 == "PLACED" || $2 == "FIXED") {
  $0 = "        + " $2 " ( " $4 " " ($5 + step) " ) " $7 " ;"
  moved++
}
pins { print }
pins && $1 == "END" && $2 == "PINS" {
  print "END DESIGN"
  exit
}
END {
  if (moved != 1) exit 1
}
' "$1"
