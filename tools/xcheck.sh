#!/usr/bin/env bash
# Four-state reset check of the top level in poppy.
# RTL_DIR points it at another copy of the RTL (default rtl/).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/xcheck
mkdir -p "$build"

ls "$rtl"/*.sv "$root"/tb/models/*.sv "$root"/tb/reset_xcheck_tb.sv > "$build/files.f"
poppy sim -f "$build/files.f" --top reset_xcheck_tb --seed 1 > "$build/xcheck.log" 2>&1
status=$?

grep -E 'unknown|XCHECK|rror' "$build/xcheck.log" | head -20
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$build/xcheck.log"; then
  echo "reset check passed"
  exit 0
fi
echo "reset check failed (poppy exit $status, log in $build/xcheck.log)"
exit 1
