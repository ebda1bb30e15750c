#!/usr/bin/env bash
# Mapping lane cost
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: flow/lane_cost.sh SOURCE_TREE OUT_DIR" >&2
    exit 2
fi
tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
cd "$(dirname "$0")/.."
repo=$(pwd)

# list the sources the way mk/rtl.mk does
pkgs=$(ls "$tree"/rtl/*/*_pkg.sv)
rtl=$(ls "$tree"/rtl/*/*.sv | grep -v -e '_pkg\.sv$' -e '_sim\.sv$')
lane=$(ls "$tree"/rtl/core/map_lane.sv "$tree"/rtl/core/lane_*.sv "$tree"/rtl/core/cordic_*.sv "$tree"/rtl/cells/cell_sram_1r1w.sv)

# synthesize one lane alone, as flow/ooc.sh does
echo "lane_cost: map_lane out of context from $tree"
TMPDIR=/tmp yosys -q -l "$out/ooc_synth.log" -p "read_slang -D SYNTHESIS --top map_lane $(echo $pkgs $lane); \
    synth_ecp5 -nowidelut -top map_lane -json $out/map_lane.json; tee -q -o $out/ooc_stat.txt stat"

# let the packer count the LUTs, distributed RAM included
echo "lane_cost: nextpnr-ecp5 --pack-only out of context"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only \
    --json "$out/map_lane.json" --log "$out/ooc_pack.log" > /dev/null 2>&1

# synthesize the whole design with its hierarchy kept
echo "lane_cost: whole design with flow/synth.tcl and HIER=1"
HIER=1 RTL_SRCS="$(echo $pkgs $rtl)" OUT="$out/davit_top_hier.json" STAT="$out/hier_stat.txt" TMPDIR=/tmp \
    yosys -q -l "$out/hier_synth.log" -c flow/synth.tcl
if grep -E "return code [1-9]|Assertion .* failed" "$out/hier_synth.log"; then
    echo "lane_cost: ABC failed inside yosys, see $out/hier_synth.log" >&2
    exit 1
fi
python3 flow/hier_stat.py "$out/davit_top_hier.json" --top davit_top --depth 6 > "$out/hier_units.txt"

# sum the figures
python3 - "$out" <<'PY'
import re, sys
out = sys.argv[1]

def pick(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"lane_cost: no {name} in the report")
    return int(match.group(1))

pack = open(f"{out}/ooc_pack.log").read()
stat = open(f"{out}/ooc_stat.txt").read()
ooc = {
    "LUTs": pick(r"Total LUT4s:\s+(\d+)/", pack, "Total LUT4s"),
    "logic": pick(r"logic LUTs:\s+(\d+)/", pack, "logic LUTs"),
    "carry": pick(r"carry LUTs:\s+(\d+)/", pack, "carry LUTs"),
    "RAM": pick(r"RAM LUTs:\s+(\d+)/", pack, "RAM LUTs") + pick(r"RAMW LUTs:\s+(\d+)/", pack, "RAMW LUTs"),
    "FF": pick(r"Total DFFs:\s+(\d+)/", pack, "Total DFFs"),
    "MULT": pick(r"^\s+(\d+)\s+MULT18X18D", stat, "MULT18X18D") if "MULT18X18D" in stat else 0,
    "EBR": pick(r"^\s+(\d+)\s+DP16KD", stat, "DP16KD") if "DP16KD" in stat else 0,
}

rows = []
for line in open(f"{out}/hier_units.txt"):
    fields = line.split()
    if len(fields) == 10 and fields[1] == "map_lane":
        rows.append(fields)
if len(rows) != 4:
    sys.exit(f"lane_cost: {len(rows)} map_lane instances in the hierarchy, not 4")
hier = {key: sum(int(r[index]) for r in rows) for key, index in
        (("LUT4", 3), ("CCU2C", 4), ("DPR", 5), ("RAM", 6), ("FF", 7), ("EBR", 8), ("MULT", 9))}
hier["LUTs"] = hier["LUT4"] + 2 * hier["CCU2C"] + hier["RAM"]

with open(f"{out}/summary.txt", "w") as summary:
    print("one lane out of context: " + ", ".join(f"{k} {v}" for k, v in ooc.items()), file=summary)
    for r in rows:
        print(f"  {r[0]}: LUT4 {r[3]} CCU2C {r[4]} DPR {r[5]} FF {r[7]} EBR {r[8]} MULT {r[9]}", file=summary)
    print("four lanes in the whole design: " + ", ".join(f"{k} {v}" for k, v in hier.items()), file=summary)
print(open(f"{out}/summary.txt").read(), end="")
PY
