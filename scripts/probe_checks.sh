#!/usr/bin/env bash
# Each of the project's own checks run on a bad copy of a routed build, expected to fail with its own message
set -uo pipefail
cd "$(dirname "$0")/.."

cluster=${PROBE_CLUSTER:-build/xtc_cluster}
lane=${PROBE_LANE:-build/xtc_lane}
# Placements for the floorplan probes
lane_placed=${PROBE_LANE_PLACED:-$lane}
cluster_placed=${PROBE_CLUSTER_PLACED:-$cluster}
# The synthesis that the cell breakdown's stage dumps come from
lane_synth=${PROBE_LANE_SYNTH:-$lane/synth.v}
cells=${PROBE_CELLS:-build/cells}
work=${PROBE_DIR:-build/probes}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
memory_lib=${MEMORY_LIB:-$platform/lib/NLDM/fakeregfile_64x64.lib}
selected=${PROBES:-all}
: "${LAYOUT:?the router's command, as the Makefile sets it}"
: "${SIMULATE:?the simulator command, as tools/checks.mk sets it}"
: "${EQUIV_COMMAND:?the routed-netlist equivalence command, as tools/equiv.mk sets it}"
: "${EQUIV_DIFFERS:?the equivalence check's answer for a netlist that differs}"

mkdir -p "$work"
passed=0
failed=()

# Run a check on a bad input: probe NAME LOG PATTERN... -- COMMAND...
# The check must exit non-zero and its log must hold every pattern.
probe() {
  local name=$1 log=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local missing=() found=()
  for pattern in "${patterns[@]}"; do
    local line
    line=$(grep -E -m1 -- "$pattern" "$log")
    if [ -n "$line" ]; then
      found+=("$line")
    else
      missing+=("$pattern")
    fi
  done
  if [ "$status" -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
    passed=$((passed + 1))
    local joined
    joined=$(printf '%s | ' "${found[@]}")
    echo "PROBE OK $name: ${joined% | } ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "PROBE FAILED $name: exit $status, missing: ${missing[*]:-none} (log $log)"
    tail -5 "$log"
  fi
}

wanted() {
  [ "$selected" = all ] || [[ " $selected " == *" $1 "* ]]
}

# A bad input that comes out the same as its source stops the driver.
changed() {
  if cmp -s "$1" "$2"; then
    echo "probe input $2 is the same as $1"
    exit 1
  fi
}

# Copy of the top's netlist with delay cells between the clock net and one register's clock pin
delay_clock_pin() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, instance, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
match = re.search(rf"^\s*\w+ {re.escape(instance)}\s+\(.*?\);", text, re.M | re.S)
if not match:
    sys.exit(f"no instance {instance} in {source}")
clock = re.search(r"\.CLK\(([^()]+?)\s*\)", match.group(0))
if not clock:
    sys.exit(f"{instance} has no CLK pin")
nets = [clock.group(1).strip()] + [f"probe_delay_{index}" for index in range(count)]
cells = "".join(f" HB4xp67_ASAP7_75t_R probe_delay_cell_{index} (.A({nets[index]}),\n    .Y({nets[index + 1]}));\n"
                for index in range(count))
instance_text = match.group(0).replace(clock.group(0), f".CLK({nets[-1]})")
text = text[:match.start()] + cells + instance_text + text[match.end():]
first_wire = text.index("\n wire ")
wires = "".join(f"\n wire {net};" for net in nets[1:])
open(target, "w").write(text[:first_wire] + wires + text[first_wire:])
EOF
}

# Folder that the flat scripts read as a cluster build: the bad netlist and the routed parasitics
flat_folder() {
  local folder=$1
  mkdir -p "$folder/reports"
  ln -sf "$(realpath "$cluster/final.spef")" "$folder/final.spef"
}

# Clock insertion
# The first falling-edge sample register on the clk tree two hold buffers late, then a rising-edge
# register of that tree four late: insertion_probe NAME COUNT QUERY... -- PATTERN...
insertion_probe() {
  local name=$1 count=$2
  shift 2
  local query=()
  while [ "$1" != "--" ]; do
    query+=("$1")
    shift
  done
  shift
  local folder=$work/$name instance
  instance=$(python3 scripts/probe_query.py clock-register --netlist "$cluster/final.v" --root u_rx/clk_out "${query[@]}") \
    || exit 1
  echo "probe $name: $count delay cells before $instance/CLK"
  flat_folder "$folder"
  delay_clock_pin "$cluster/final.v" "$folder/final.v" "$instance" "$count" || exit 1
  changed "$cluster/final.v" "$folder/final.v"
  probe "$name" "$folder/check.log" "$@" -- \
    env FLAT_MODE=func FLAT_CLUSTER="$folder" FLAT_LANE="$lane" INSERTION_REPORT="$folder/clock_insertion_func.txt" \
    sta -no_init -exit scripts/clock_insertion.tcl
}

if wanted clock-insertion-sample; then
  insertion_probe clock-insertion-sample 2 --edge falling -- \
    '^clk insertion [0-9.]+ ps at the sample capture register .* over the 452 ps'
fi

if wanted clock-insertion-limit; then
  insertion_probe clock-insertion-limit 4 --edge rising --name 'u_xsearch.aggressor[0]' -- \
    '^clk insertion [0-9.]+ ps at .* over 595 ps' '^clk skew [0-9.]+ ps across the levels, over 100 ps'
fi

# Flat timing: lane 3's rx_valid tied low in the top, so no sample valid reaches its capture registers
if wanted flat-timing-capture; then
  folder=$work/flat-timing-capture
  flat_folder "$folder"
  python3 - "$cluster/final.v" "$folder/final.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
lane = re.search(r"^\s*xtc_lane\s+u_lane3\s*\(", text, re.M)
if not lane:
    sys.exit("no instance u_lane3 of xtc_lane in " + sys.argv[1])
start = lane.start()
end = text.index(");", start)
lane, count = re.subn(r"\.rx_valid\([^()]*\)", ".rx_valid(1'b0)", text[start:end])
if count != 1:
    sys.exit("u_lane3 has no rx_valid connection")
open(sys.argv[2], "w").write(text[:start] + lane + text[end:])
EOF
  changed "$cluster/final.v" "$folder/final.v"
  probe flat-timing-capture "$folder/check.log" '^FLAT FAIL: .*no smp_valid capture in u_lane3 in func_ss' -- \
    env FLAT_MODE=func FLAT_CLUSTER="$folder" FLAT_LANE="$lane" FLAT_REPORT="$folder/flat_timing_func.txt" \
    FLAT_TABLES="$folder" FLAT_THREADS="${FLAT_THREADS:-3}" $LAYOUT -no_init scripts/flat_timing.tcl
fi

# Flat timing tables, on copies of the dumps that the flat sessions left in the cluster's reports
tables_copy() {
  local folder=$1
  mkdir -p "$folder"
  for mode in func shift; do
    for dump in macro ports clocks; do
      cp "$cluster/reports/${dump}_$mode.tsv" "$folder/" || exit 1
    done
  done
}

if wanted flat-tables-capture; then
  folder=$work/flat-tables-capture
  tables_copy "$folder"
  awk -F'\t' '!($1 == "func_tt" && $2 == "smp_valid" && $3 == "u_lane2")' "$cluster/reports/macro_func.tsv" \
    > "$folder/macro_func.tsv"
  changed "$cluster/reports/macro_func.tsv" "$folder/macro_func.tsv"
  probe flat-tables-capture "$folder/check.log" "^FLAT TABLES FAIL: no capture in \[\('func_tt', 'u_lane2', 'smp_valid'\)\]" -- \
    python3 scripts/flat_tables.py --tables "$folder" --out "$folder/tables" --run probe --modes func shift
fi

if wanted flat-tables-budget; then
  folder=$work/flat-tables-budget
  tables_copy "$folder"
  sed 's/^set_input_delay -max 10 /set_input_delay -max [expr {5 + 5}] /' constraints/xtc_lane.func.sdc \
    > "$folder/xtc_lane.func.sdc"
  changed constraints/xtc_lane.func.sdc "$folder/xtc_lane.func.sdc"
  probe flat-tables-budget "$folder/check.log" '^FLAT TABLES FAIL: .*unparsed budget' -- \
    python3 scripts/flat_tables.py --tables "$folder" --out "$folder/tables" --run probe --modes func shift \
    --lane-sdc func="$folder/xtc_lane.func.sdc"
fi

# SLVT share: every other RVT cell of the lane renamed to its SLVT twin
if wanted slvt-share-final; then
  folder=$work/slvt-share-final
  mkdir -p "$folder"
  python3 - "$lane/final.def" "$folder/xtc_lane.def" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
count = 0

def rename(match):
    global count
    count += 1
    return match.group(1) + ("_ASAP7_75t_SL " if count % 2 else "_ASAP7_75t_R ")

section = re.sub(r"^(\s+- \S+ \w+)_ASAP7_75t_R ", rename, text[start:end], flags=re.M)
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
EOF
  changed "$lane/final.def" "$folder/xtc_lane.def"
  probe slvt-share-final "$folder/check.log" '^FAIL  xtc_lane: SLVT' '^FAIL  cluster: SLVT' -- \
    python3 scripts/slvt_share.py --level xtc_lane="$folder/xtc_lane.def" --level xtc_cluster="$cluster/final.def"
fi

# Lane floorplan: ring_clk moved from the west edge to the east edge
if wanted check-floorplan; then
  folder=$work/check-floorplan
  mkdir -p "$folder"
  python3 - "$lane_placed/placed.def" "$folder/placed.def" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
pin = re.search(r"^\s*- ring_clk \+ NET ring_clk\b", text, re.M)
if not pin:
    sys.exit("no pin ring_clk in " + sys.argv[1])
start = pin.start()
end = text.index(";", start)
west = re.search(r"(?:PLACED|FIXED) \( (\d+) ", text[start:end])
if not west or int(west.group(1)) > width // 4:
    sys.exit("ring_clk is not on the west edge, so moving it east shows nothing")
pin, count = re.subn(r"(PLACED|FIXED) \( (\d+) (\d+) \)",
                     lambda match: f"{match.group(1)} ( {width - int(match.group(2))} {match.group(3)} )",
                     text[start:end])
if count != 1:
    sys.exit("ring_clk has no placed shape")
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
EOF
  changed "$lane_placed/placed.def" "$folder/placed.def"
  probe check-floorplan "$folder/check.log" '^FAIL  pin sides: .*ring_clk on east' '^FLOORPLAN FAIL' -- \
    python3 scripts/check_floorplan.py --def "$folder/placed.def" --settings flow/xtc_lane.settings.tcl \
    --floorplan-def "$lane_placed/floorplan.def"
fi

# Cluster floorplan: the receive macro flipped north to south
if wanted check-cluster-floorplan; then
  folder=$work/check-cluster-floorplan
  mkdir -p "$folder"
  python3 - "$cluster_placed/placed.def" "$folder/placed.def" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
mirrored = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
text, count = re.subn(r"^(\s*- u_rx rx_macro \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FS|S|FN)\b",
                      lambda match: match.group(1) + mirrored[match.group(2)], text, flags=re.M)
if count != 1:
    sys.exit("no placed receive macro u_rx in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
  changed "$cluster_placed/placed.def" "$folder/placed.def"
  probe check-cluster-floorplan "$folder/check.log" '^FAIL  receive macro' '^floorplan check failed' -- \
    python3 scripts/check_cluster_floorplan.py --def "$folder/placed.def" \
    --lef views/rx_macro.lef "$lane/views/xtc_lane.lef" "$platform/lef/fakeregfile_64x64.lef" \
    "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    --settings flow/xtc_cluster.settings.tcl --chains "$cluster_placed/reports/scan_chains.txt"
fi

# Spare cells: the lane's northmost groups removed from the final layout and from its list
if wanted check-spares; then
  folder=$work/check-spares
  mkdir -p "$folder"
  python3 - "$lane/final.def" "$lane/reports/spares.txt" "$folder/final.def" "$folder/spares.txt" <<'EOF' || exit 1
import re
import sys

rows = [line.split() for line in open(sys.argv[2]).read().splitlines()[1:]]
heights = {}
for name, master, x, y, group, change in rows:
    heights.setdefault(group, []).append(float(y))
centres = {group: sum(ys) / len(ys) for group, ys in heights.items()}
removed = {group for group, y in centres.items() if y > max(centres.values()) - 10.0}
names = {name for name, master, x, y, group, change in rows if group in removed}
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*- (\S+) \S+ [^;]*;\n", lambda match: "" if match.group(1) in names else match.group(0),
              text, flags=re.M)
open(sys.argv[3], "w").write(text)
with open(sys.argv[4], "w") as handle:
    handle.write("name master x y group change\n")
    handle.writelines(" ".join(row) + "\n" for row in rows if row[4] not in removed)
print(f"removed {len(removed)} groups, {len(names)} cells")
EOF
  changed "$lane/final.def" "$folder/final.def"
  probe check-spares "$folder/check.log" '^FAIL  xtc_lane: reach' '^SPARES FAIL' -- \
    python3 scripts/check_spares.py --level xtc_lane --def "$folder/final.def" --spares "$folder/spares.txt" \
    --settings flow/xtc_lane.settings.tcl \
    --lef "$platform"/lef/asap7_tech_1x_201209.lef "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    "$platform/lef/fakeregfile_64x64.lef"
fi

# Lane abstract: the first shape of its VDD pin 1 nm shorter
if wanted check-abstract; then
  folder=$work/check-abstract
  mkdir -p "$folder"
  python3 - "$lane/views/xtc_lane.lef" "$folder/xtc_lane.lef" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("  PIN VDD")
shape = re.compile(r"RECT\s+(-?[\d.]+)").search(text, start)
moved = f"{float(shape.group(1)) - 0.001:.3f}"
open(sys.argv[2], "w").write(text[:shape.start(1)] + moved + text[shape.end(1):])
EOF
  changed "$lane/views/xtc_lane.lef" "$folder/xtc_lane.lef"
  probe check-abstract "$folder/check.log" '^FAIL  PIN VDD differs' '^ABSTRACT FAIL' -- \
    python3 scripts/compare_abstract.py --old views/release-1.1/xtc_lane.lef --new "$folder/xtc_lane.lef"
fi

# Receive macro views: smp_data[5] moved 10 nm east, off its M5 track
if wanted check-views; then
  folder=$work/check-views
  mkdir -p "$folder"
  python3 - views/rx_macro.lef "$folder/rx_macro.lef" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("  PIN smp_data[5]\n")
end = text.index("  END smp_data[5]", start)
pin, count = re.subn(r"RECT (\S+) (\S+) (\S+) (\S+) ;",
                     lambda match: f"RECT {float(match.group(1)) + 0.01:.3f} {match.group(2)} "
                                   f"{float(match.group(3)) + 0.01:.3f} {match.group(4)} ;", text[start:end])
if count != 1:
    sys.exit("smp_data[5] has no single shape")
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
EOF
  changed views/rx_macro.lef "$folder/rx_macro.lef"
  probe check-views "$folder/check.log" '^FAIL: LEF pin smp_data\[5\] is off the M5 tracks' -- \
    python3 scripts/check_views.py --lef "$folder/rx_macro.lef"
fi

# Cell breakdown: a hold buffer of the final lane under a name that no layout step gives
if wanted cell-breakdown; then
  folder=$work/cell-breakdown
  mkdir -p "$folder"
  if ! grep -q '^inst hold[0-9]* ' "$cells/xtc_lane/final.txt"; then
    echo "no hold buffer in $cells/xtc_lane/final.txt"
    exit 1
  fi
  sed '0,/^inst hold[0-9]* /s//inst eco_patch_1 /' "$cells/xtc_lane/final.txt" > "$folder/final.txt"
  changed "$cells/xtc_lane/final.txt" "$folder/final.txt"
  stages=()
  for stage in floorplan placed cts routed; do
    stages+=(--stage "$stage=$cells/xtc_lane/$stage.txt")
  done
  probe cell-breakdown "$folder/check.log" '^cell breakdown: final: 1 instances match no rule' -- \
    python3 scripts/cell_breakdown.py --level xtc_lane --synth "$lane_synth" "${stages[@]}" \
    --stage final="$folder/final.txt" --out "$folder/xtc_lane.txt"
fi

# Scan capture of the routed lane by release 1.1's test program, whose capture pulse is a falling
# edge then a rising edge, so the last falling-edge flop of each chain shares its bit with the next
if wanted scan-capture-lane-final; then
  folder=$work/scan-capture-lane-final
  mkdir -p "$folder"
  probe scan-capture-lane-final "$folder/check.log" '^FAIL  chain [0-9]+ .*: not controllable, loads the same bit as' \
    '^FAIL  chain [0-9]+ .*: not observable, its captured bit is overwritten' -- \
    python3 scripts/scan_shift.py --spares spare_ --netlist "$lane/final.v" --chains "$lane/reports/scan_chains_ordered.txt" \
    --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 --capture fall-rise \
    --macro-liberty "$memory_lib" --simulate "$SIMULATE" --work "$folder"
fi

# Scan capture of the routed cluster with the scan enable changed at the start of each cycle, as for a
# design without the register, so the register passes each change one cycle late
if wanted scan-capture-cluster-final; then
  folder=$work/scan-capture-cluster-final
  mkdir -p "$folder"
  probe scan-capture-cluster-final "$folder/check.log" '^FAIL  chain [0-9]+: ' -- \
    python3 scripts/scan_shift.py --spares spare_ --netlist "$cluster/final.v" --block "$lane/final.v" \
    --chains "$cluster/reports/scan_chains_ordered.txt" --block-chains xtc_lane="$lane/reports/scan_chains_ordered.txt" \
    --clock scan_clk --hold rst_n=1 --hold ring_rst_n=1 --hold rx_refclk=0 --hold ring_clk=0 --capture rise-fall \
    --macro-liberty "$memory_lib" --macro-liberty views/rx_macro_ss.lib --simulate "$SIMULATE" --work "$folder"
fi

# Equivalence of the routed lane: the AND2 before the lowest LMS coefficient bit that has one made an OR2
# The check writes its work beside the netlist and refuses paths through links, so the folder is resolved.
if wanted equiv-lane-final; then
  folder=$work/equiv-lane-final
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 scripts/probe_query.py swap-register-gate --netlist "$lane/final.v" --register u_lms.coefficient \
    --cell AND2 --to OR2 --out "$folder/final.v" || exit 1
  changed "$lane/final.v" "$folder/final.v"
  cp -r "$lane/stages" "$folder/stages"
  probe equiv-lane-final "$folder/check.log" "$EQUIV_DIFFERS" -- \
    $EQUIV_COMMAND xtc_lane "$(realpath "$folder")"
fi

echo "probes: $passed failed as expected, ${#failed[@]} did not${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
