#!/bin/bash
# The recommended-rules check on a GDS that breaks TM2.bR must fail with that
# rule's markers: two TopMetal2 lines 16 um wide and 4 um apart give two edge
# pairs, one from each side. Passes only when the check exits 1 with them.
#
#   tests/recommended_rules/fault.sh OUT_DIR
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
"${PYTHON_EXE:-python3}" "$here/bad_straps.py" "$out/bad_straps.gds" || { echo "recommended rules fault: cannot write the GDS" >&2; exit 1; }
"$here/run.sh" "$out/bad_straps.gds" bad_straps "$out/check" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -ne 1 ] || ! grep -q '^recommended rules: TM2.bR: 2 markers' "$out/check.log"; then
  echo "recommended rules fault: the check gave exit $status without TM2.bR's two markers on the bad straps"
  exit 1
fi
echo "recommended rules fault: the check fails on the bad straps with TM2.bR's two markers, as it should"
