#!/usr/bin/env bash
# Equivalence of the placed lane with its RTL: tools/eqcheck_lane.sh LANE_DIR
# LANE_DIR must be a real path: eqcheck refuses paths through links.
set -euo pipefail

lane_dir=$1
work=$lane_dir/eqcheck
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# Libraries at SS, memory last, as in synthesis
libs=()
for vt in $SYNTH_VT; do
  for family in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$family")
  done
done
libs+=("$MEMORY_LIB")

# Reference without the scan outputs, which the RTL ties low
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
sources=()
for file in $LANE_RTL; do
  sources+=("$root/$file")
done
gatesyn ref --top xtc_lane "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# The placed netlist with scan_out turned into an inner wire
python3 - "$lane_dir/placed.v" "$work/in/placed.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\s*\)", ")", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
cp -r "$lane_dir/stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/placed.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'xtc_lane'"
  echo "verilog_design2_top: 'xtc_lane'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 8"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence check of the placed lane: exit $status, no proof"
  exit 1
fi
echo "equivalence check of the placed lane: pass"
