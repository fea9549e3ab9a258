#!/bin/bash
# Probe of the kit's deck as this machine's KLayout runs it: the wide-line
# space rules TM2.bR and M2.e on two small GDS files that break them, through
# the kit's run_drc.py, unchanged. It prints each rule's marker count, and
# exits 1 when a run fails or a report or rule is missing. It is not a check
# of the layout, and CI does not run it.
#
#   tests/recommended_rules/shielding.sh OUT_DIR
#
# bad_straps.gds: two TopMetal2 lines 16 um wide, 4 um apart over 200 um
# (TM2.bR asks 5 um). bad_metal2.gds: two Metal2 lines 0.5 um wide, 0.22 um
# apart over 5 um (M2.e asks 0.24 um beside a line wider than 0.39 um; M2.b's
# 0.21 um is met).
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
python=${PYTHON_EXE:-python3}

"$python" "$here/bad_straps.py" "$out/bad_straps.gds"
"$python" - "$out/bad_metal2.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_metal2")
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(0.0, 0.0, 5.0, 0.5))
top.shapes(metal2).insert(db.DBox(0.0, 0.72, 5.0, 1.22))
layout.write(sys.argv[1])
PY

probe() {
  local name=$1 table=$2 rule=$3
  rm -rf "$out/$name"
  python3 "$deck_dir/run_drc.py" --path="$out/$name.gds" --topcell="$name" --run_dir="$out/$name" \
    --table="$table" --run_mode=deep > "$out/$name.log" 2>&1 || true
  python3 - "$out/$name" "$name" "$table" "$rule" <<'PY'
import glob
import os
import sys
import xml.etree.ElementTree as tree
folder, name, table, rule = sys.argv[1:]
report = os.path.join(folder, f"{name}_{name}_{table}.lyrdb")
log = report[:-len(".lyrdb")] + ".log"
if not os.path.exists(report) or not os.path.exists(log):
    sys.exit(f"shielding: no report or log of the {table} table on {name}")
if f"Executing rule {rule}" not in open(log, encoding="utf-8", errors="replace").read():
    sys.exit(f"shielding: the {table} table did not run {rule} on {name}")
count = sum(1 for item in tree.parse(report).getroot().iter("item")
            if (item.findtext("category") or "").strip("'") == rule)
print(f"shielding: the kit's {table} table on {name}: {rule} ran, {count} markers")
PY
}
probe bad_straps topmetal2 TM2.bR
probe bad_metal2 metaln M2.e
