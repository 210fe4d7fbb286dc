#!/bin/bash
# antenna check of a whole GDS with the kit's deck made strict about diodes
# usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR
set -euo pipefail

topcell=$2
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# the kit's deck takes a net as protected when any diode joins it, even one that only a higher metal reaches,
# so the abstract's missing antenna values go unseen at a partition's edge; here a diode counts only if it
# protects the gate's net on every layer, and the Ant.e relief for diodes is off
# klayout takes a relative report path from the input's folder, so both paths are made absolute
gds=$(realpath -e "$1")
rm -rf "$3"
mkdir -p "$3"
out=$(realpath -e "$3")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"

# every edit must have matched, or the deck is the kit's own
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA FAIL: deck edit not applied: $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1

python3 - "$out/antenna.lyrdb" "$gds" <<'PY'
import collections
import sys
import xml.etree.ElementTree as tree

report, gds = sys.argv[1:]
root = tree.parse(report).getroot()
rules = [c.findtext("name") for c in root.find("categories")]
if not any(r.startswith("Ant.b_") for r in rules):
    sys.exit(f"ANTENNA FAIL {gds}: no Ant.b rule in the report")
markers = collections.Counter(i.findtext("category").strip("'") for i in root.find("items"))
for rule, count in sorted(markers.items()):
    print(f"{rule} {count}")
if markers:
    sys.exit(f"ANTENNA FAIL {gds}: {sum(markers.values())} markers")
print(f"ANTENNA PASS {gds}: {len(rules)} rules, no marker")
PY
