#!/bin/bash
# ============================================================
# check_antenna_strict.sh
# Antenna rules with diodes counted only by their own area
# ============================================================

set -u

# The kit's antenna deck counts a driver that only a higher metal joins as
# a diode, so a net across a partition's edge passes it while its gates
# see the whole antenna. This run makes a copy of the deck in the build
# folder in which only a real diode (area above 0.16 um2) protects a gate.

gds=${1:-}
top=${2:-}
if [ -z "$gds" ] || [ -z "$top" ] || [ ! -s "$gds" ]; then
  echo "usage: $0 GDS TOPCELL"
  echo "check_antenna_strict: FAIL (no layout)"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/antenna_strict/$top
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$decks/antenna.drc" "$out/strict.drc"; then
  echo "check_antenna_strict: FAIL (the deck was not changed: its text differs from the one this script edits)"
  exit 2
fi

timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
  echo "check_antenna_strict: FAIL (klayout status $status, log $out/run.log)"
  exit 1
fi

count=$(grep -c "<item>" "$out/antenna.lyrdb")
echo "antenna markers: $count (report $out/antenna.lyrdb)"
if [ "$count" -ne 0 ]; then
  echo "check_antenna_strict: FAIL $top"
  exit 1
fi
echo "check_antenna_strict: PASS $top"
