#!/usr/bin/env bash
# Equivalence of a netlist of the flow with the RTL, by eqcheck.
# Usage: tools/equiv.sh NETLIST SYNTH_STAGES TECH_TCL OUT_DIR
# The scan outputs are taken off both sides and scan_en and scan_mode are held
# at 0, so the functional mode is compared; chains are checked by their own
# shift simulation.
set -euo pipefail

netlist=$1
stages=$2
tech=$3
out=$4

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
# eqcheck refuses paths through a symbolic link, and inputs in its working folder
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

# slow-corner Liberty of the cells, as synthesis read it
libs=$(tclsh <<TCL
source $tech
foreach lib \$slow_libs { puts \$lib }
TCL
)
lib_list=""
lib_args=()
for lib in $libs; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gzip -dc "$lib" > "$work/in/$name"
  else
    cp "$lib" "$work/in/$name"
  fi
  lib_list="$lib_list, 'in/$name'"
  lib_args+=(--lib "$work/in/$name")
done
lib_list=${lib_list#, }

rtl_files=$(ls "$root"/rtl/*.sv)
gatesyn ref --top lz4_append_engine "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" $rtl_files > "$work/ref.log" 2>&1

# the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
rest = re.sub(r'\boutput\s+(\[7:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', rest, count=1)
open(sys.argv[2], 'w').write(head + ';' + rest)
PY

cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lz4_append_engine'
verilog_design2_top: 'lz4_append_engine'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence failed: eqcheck exit $status (0 equivalent, 1 not, 2 no answer), log in $work/run.log"
  exit 1
fi
echo "equivalence passed"
