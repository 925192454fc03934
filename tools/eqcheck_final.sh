#!/usr/bin/env bash
# Equivalence of a level's routed netlist with its RTL: tools/eqcheck_final.sh LEVEL LEVEL_DIR
# LEVEL_DIR must be a real path (eqcheck refuses paths through links) and hold final.v and stages/.
set -euo pipefail

level=$1
level_dir=$2
work=$level_dir/eqcheck_final
root=$(pwd)
threads=${EQUIV_THREADS:-3}

# Level settings
case $level in
  xtc_lane)
    blackboxes=()
    clocks="['clk', 'ring_clk']"
    constants="{scan_en: 0}"
    ;;
  xtc_cluster)
    blackboxes=(xtc_lane)
    clocks="['rx_refclk', 'ring_clk', 'scan_clk']"
    # The scan enables come from a register behind scan_en, which may power up set, so the scan
    # muxes are compared in functional operation, with test_mode low as well.
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  *)
    echo "unknown level $level" >&2
    exit 1
    ;;
esac

for input in "$level_dir/final.v" "$level_dir/stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "missing $input" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/in"

# Libraries at SS, macros last, as in synthesis
libs=()
for vt in $SYNTH_VT; do
  for family in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$family")
  done
done
for lib in $MACRO_LIBS; do
  libs+=("$(realpath "$lib")")
done

# Reference without the scan outputs
# The RTL ties the layout's own chain outputs low, because the chains are stitched after placement.
ref_words=()
for lib in "${libs[@]}"; do
  ref_words+=(--lib "$lib")
done
for module in "${blackboxes[@]}"; do
  ref_words+=(--blackbox "$module")
done
sources=()
for file in $RTL_FILES; do
  sources+=("$root/$file")
done
gatesyn ref --top "$level" "${ref_words[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Routed netlist with scan_out turned into an inner wire and the clock gate copies folded
# The clock tree builder splits a gate's load over copies of it (u_icg_copy1 and on), which
# eqcheck does not pair with the RTL's single gate, so the proof ends without an answer. A copy
# whose CLK, ENA and SE reach its original's nets through buffers and inverters, with the same
# parity, is replaced by a buffer from the original's output. Any other copy stops the check.
python3 - "$level_dir/final.v" "$work/in/final.v" > "$work/fold.log" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head, ports = re.subn(r",\s*scan_out\s*\)", ")", head)
if not ports:
    head, ports = re.subn(r"\bscan_out\s*,", "", head)
body, declarations = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                             body, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit("scan_out not found in the port list and declarations")

# Buffers, inverters and clock gates
statement = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
buffer_cell = re.compile(r"(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+")
inverter_cell = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+")
driver = {}
gates = {}
for match in statement.finditer(body):
    cell, name, connections = match.groups()
    pins = {key: net.strip() for key, net in pin.findall(connections)}
    # Spare buffers and inverters leave Y open
    if "Y" not in pins and (buffer_cell.fullmatch(cell) or inverter_cell.fullmatch(cell)):
        continue
    if buffer_cell.fullmatch(cell):
        driver[pins["Y"]] = (pins["A"], False)
    elif inverter_cell.fullmatch(cell):
        driver[pins["Y"]] = (pins["A"], True)
    elif cell.startswith("ICGx"):
        gates[name.strip()] = (cell, pins, match.span())

def source(net):
    inverted = False
    for _ in range(10000):
        if net not in driver:
            return f"{'~' if inverted else ''}{net}"
        net, inversion = driver[net]
        inverted ^= inversion
    sys.exit(f"loop of buffers at {net}")

# Fold
folds = []
for name, (cell, pins, span) in gates.items():
    copy = re.fullmatch(r"(.*)_copy\d+", name)
    if not copy:
        continue
    if copy.group(1) not in gates:
        sys.exit(f"clock gate copy {name} has no original")
    original = gates[copy.group(1)][1]
    for pin_name in ("CLK", "ENA", "SE"):
        if source(pins[pin_name]) != source(original[pin_name]):
            sys.exit(f"clock gate copy {name}: {pin_name} reaches {source(pins[pin_name])}, "
                     f"the original's {source(original[pin_name])}")
    flavour = re.search(r"_ASAP7_75t_\w+$", cell).group(0)
    folds.append((span, f"BUFx2{flavour} {name} (.A({original['GCLK']} ), .Y({pins['GCLK']} ));"))
    print(f"folded {name} into {copy.group(1)}")
for (start, end), fold in sorted(folds, reverse=True):
    body = body[:start] + " " + fold + body[end:]
print(f"clock gate copies folded: {len(folds)}")

open(sys.argv[2], "w").write(head + ";" + body)
EOF
tail -1 "$work/fold.log"
cp -r "$level_dir/stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/final.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "control_rule: off"
  echo "constants: $constants"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence check of the routed $level: exit $status, no proof"
  exit 1
fi
echo "equivalence check of the routed $level: pass"
