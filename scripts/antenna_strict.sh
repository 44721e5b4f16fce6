#!/bin/bash
# ============================================================================
# antenna_strict.sh : the kit's antenna deck, with a diode counted only where
# it joins the net on the layer being judged or below
# ============================================================================
# Usage: scripts/antenna_strict.sh GDS TOPCELL FOLDER
#
# The kit's antenna deck takes a net as protected when a diode joins it on
# any layer, so a gate whose wire reaches its diode only through a higher
# metal passes there. A run-time copy of the deck, written into FOLDER, sets
# each layer's ratio to 0 only where a diode of over 0.16 um2 joins the net
# up to that layer, and counts no diode afterwards. Any marker fails, as does
# a copy that did not take all three changes, a deck that did not reach its
# last rule, or a missing report.
set -u
gds=$1
top=$2
folder=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "FAIL antenna-strict: no layout $gds"; exit 1; }
rm -rf "$folder" && mkdir -p "$folder"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$folder/strict.drc"
for changed in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$changed" "$folder/strict.drc" || { echo "FAIL antenna-strict: the deck copy lacks: $changed"; exit 1; }
done

klayout -b -r "$folder/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$folder/antenna.lyrdb" > "$folder/antenna.log" 2>&1
status=$?
test $status -eq 0 || { tail -5 "$folder/antenna.log"; echo "FAIL antenna-strict: the deck ended with $status"; exit 1; }
grep -q "Executing rule Ant.i" "$folder/antenna.log" || { echo "FAIL antenna-strict: the deck did not reach its last rule"; exit 1; }
test -s "$folder/antenna.lyrdb" || { echo "FAIL antenna-strict: no report"; exit 1; }

markers=$(grep -c "<item>" "$folder/antenna.lyrdb")
rules=$(python3 -c '
import sys, xml.etree.ElementTree as et
root = et.parse(sys.argv[1]).getroot()
print(" ".join(sorted({i.findtext("category").strip("\x27") for i in root.iter("item")})))' "$folder/antenna.lyrdb")
if [ "$markers" -ne 0 ]; then
  echo "FAIL antenna-strict: $markers markers in $top ($rules)"
  exit 1
fi
echo "PASS antenna-strict: 0 markers in $top"
