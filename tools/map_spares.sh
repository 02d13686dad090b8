#!/bin/sh
# usage: tools/map_spares.sh FUNCTION.v LIBERTY OUT.v
# one small function mapped onto the cells of a Liberty file, for the spare patch of release 1.2
set -eu
gatesyn --top f --lib "$2" --threads 1 -o "$3" "$1" > "$3.log" 2>&1
