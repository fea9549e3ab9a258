#!/bin/bash
# The kit's recommended rules on a GDS, with TM2.bR in a copy of the kit's
# deck that this machine's KLayout can run.
#
#   tests/recommended_rules/run.sh GDS TOPCELL OUT_DIR
#
# The kit's main deck holds six recommended rules in four tables: TM2.bR
# (5 um of space beside a TopMetal2 line wider than 5 um, over a parallel run
# of more than 50 um) in topmetal2, Pad.fR in pad, MIM.gR in mim and the three
# npn emitter counts in npnsubstratetie. TM2.bR measures the space from
# TopMetal2 to the part of TopMetal2 wider than 5 um. KLayout 0.30.8 shields
# such a check with the edges that the two layers share, so the kit's deck
# finds nothing between two 16 um lines 4 um apart, and the sign-off command's
# DRC, which runs that deck, reports no TM2.bR on the top. This check runs a
# copy of the kit's deck, outside the repository, whose only change is that
# TM2.bR's check is transparent (no shielding), on those four tables. The top's
# GDS holds the four partitions' layouts.
#
# It prints the markers of each rule and exits 1 on any marker, when a
# recommended rule did not run or the deck did not reach its end, and when the
# deck, the GDS or the report is missing, the copy lacks its change or the run
# fails.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
tables="topmetal2 pad mim npnsubstratetie"
rules="TM2.bR Pad.fR MIM.gR npn13G2.bR npn13G2L.cR npn13G2V.cR"
threads=${RECOMMENDED_THREADS:-4}

[ -f "$gds" ] || { echo "recommended rules: no GDS at $gds" >&2; exit 1; }
[ -f "$deck_dir/ihp-sg13g2.drc" ] || { echo "recommended rules: no kit deck in $deck_dir" >&2; exit 1; }
rm -f "$out/recommended.lyrdb" "$out/recommended_deck.log" "$out/ihp-sg13g2.drc" "$out/5_25_topmetal2.drc"

# The copy: TM2.bR's separation check made transparent, the main deck's
# tables and rule values taken from the kit's folder
sed -e 's/\(tm2_br_l = topmetal2_drw\.sep(.*projection_limits(.*, nil)\))$/\1, transparent)/' \
  "$deck_dir/rule_decks/beol/5_25_topmetal2.drc" > "$out/5_25_topmetal2.drc"
if [ "$(diff "$deck_dir/rule_decks/beol/5_25_topmetal2.drc" "$out/5_25_topmetal2.drc" | grep -c '^>')" != 1 ] \
   || ! grep -q 'tm2_br_l = topmetal2_drw\.sep(.*, transparent)$' "$out/5_25_topmetal2.drc"; then
  echo "recommended rules: TM2.bR's check did not change in the copy as it should" >&2
  exit 1
fi
sed -e "s|^# %include rule_decks/beol/5_25_topmetal2.drc$|# %include $out/5_25_topmetal2.drc|" \
  -e "s|^# %include rule_decks/|# %include $deck_dir/rule_decks/|" \
  -e "s|^\( *\)script_dir = .*|\1script_dir = '$deck_dir'|" "$deck_dir/ihp-sg13g2.drc" > "$out/ihp-sg13g2.drc"
grep -q "^# %include $out/5_25_topmetal2.drc$" "$out/ihp-sg13g2.drc" \
  || { echo "recommended rules: the deck's copy does not include the changed table" >&2; exit 1; }

klayout -b -r "$out/ihp-sg13g2.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/recommended.lyrdb" -rd log="$out/recommended_deck.log" -rd run_mode=deep \
  -rd tables="$tables" -rd threads="$threads" -rd precheck_drc=false -rd no_recommended=false \
  -rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true -rd no_offgrid=true -rd no_angle=true \
  > "$out/recommended.log" 2>&1 || { tail -n 20 "$out/recommended.log"; echo "recommended rules: the deck failed" >&2; exit 1; }

python3 - "$out/recommended.lyrdb" "$out/recommended_deck.log" "$rules" "$tables" <<'PY'
import sys
import xml.etree.ElementTree as tree

report, log, rules, tables = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]
try:
    text = open(log, encoding="utf-8", errors="replace").read()
except OSError as error:
    print(f"recommended rules: cannot read the deck's log: {error}", file=sys.stderr)
    sys.exit(1)
if f"KLayout DRC run for tables '{tables}' completed" not in text:
    print(f"recommended rules: the deck did not reach its end; see {log}", file=sys.stderr)
    sys.exit(1)
unrun = [rule for rule in rules if f"Executing rule {rule}" not in text]
if unrun:
    print(f"recommended rules: the deck did not run {' '.join(unrun)}; see {log}", file=sys.stderr)
    sys.exit(1)
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"recommended rules: cannot read {report}: {error}", file=sys.stderr)
    sys.exit(1)
counts, places = {}, {}
for item in root.iter("item"):
    category = (item.findtext("category") or "?").strip("'")
    counts[category] = counts.get(category, 0) + 1
    if len(places.setdefault(category, [])) < 3:
        places[category].append((item.findtext("values/value") or "").strip())
for category, count in sorted(counts.items()):
    print(f"recommended rules: {category}: {count} markers, the first at {'; '.join(places[category])}")
print(f"recommended rules: {len(rules)} recommended rules run, {sum(counts.values())} markers in {len(counts)} rules")
sys.exit(1 if counts else 0)
PY
