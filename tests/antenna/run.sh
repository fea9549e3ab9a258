#!/bin/bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck.
#
#   tests/antenna/run.sh GDS TOPCELL OUT_DIR
#
# The kit's deck counts a gate as protected when any diode joins its net, also
# one that only a higher metal joins, so it passes gates whose lower metal
# already breaks the ratio while the chip is made. Sign-off's own antenna check
# reads the hardened partitions only through their abstracts, which carry no
# antenna values. This copy, made as the sign-off command's notes on closing
# describe for this kit, counts a diode at a layer only where the metal up to
# that layer already joins it to the gate, and judges every ratio against the
# limit for an unprotected gate. It prints the markers of
# each rule and exits 1 on any marker, and when the deck, the GDS or the report
# is missing or the run fails.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
# The deck takes a relative report path from the GDS's folder
out=$(mkdir -p "$3" && cd "$3" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}

[ -f "$gds" ] || { echo "antenna: no GDS at $gds" >&2; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna: no kit deck in $deck_dir" >&2; exit 1; }
rm -f "$out/antenna.lyrdb"

# The stricter copy: a diode counts only where the lower metal joins it, and
# the kit's folder for its rule values
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$deck_dir/antenna.drc" "$out/strict_antenna.drc"; then
  echo "antenna: the kit's deck did not change under the edits, so the copy is not stricter" >&2
  exit 1
fi

klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd log="$out/antenna_deck.log" -rd threads="$threads" \
  > "$out/antenna.log" 2>&1 || { tail -n 20 "$out/antenna.log"; echo "antenna: the deck failed" >&2; exit 1; }

python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
path = sys.argv[1]
try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    print(f"antenna: cannot read {path}: {error}", file=sys.stderr)
    sys.exit(1)
counts = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "?").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"antenna: {category}: {count} markers")
print(f"antenna: {sum(counts.values())} markers in {len(counts)} rules")
sys.exit(1 if counts else 0)
PY
