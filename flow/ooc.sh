#!/usr/bin/env bash
# Out-of-context timing run
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: flow/ooc.sh UNIT [extra sv files...]" >&2
    exit 2
fi
unit=$1
shift

cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/ooc/$unit
mkdir -p "$out"

# find the unit, or a wrapper of that name in flow/ooc, and the packages
unit_file=$(ls rtl/*/"$unit".sv flow/ooc/"$unit".sv 2>/dev/null | head -1 || true)
if [ -z "$unit_file" ]; then
    echo "ooc: no rtl/*/$unit.sv or flow/ooc/$unit.sv" >&2
    exit 1
fi
sources="$(ls rtl/*/*_pkg.sv 2>/dev/null || true) $unit_file $*"
echo "ooc: $unit from $(echo $sources | wc -w) files into $out"

# synthesize
echo "ooc: yosys synth_ecp5"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS --top $unit $sources; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/stat.txt stat"

# place and route with the unit's ports left unplaced
freq=${FREQ:-50}
seed=${SEED:-1}
echo "ooc: nextpnr-ecp5 place and route at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq "$freq" --seed "$seed" \
    --json "$out/$unit.json" --log "$out/pnr.log" --report "$out/report.json" > /dev/null 2>&1 || {
    echo "ooc: nextpnr failed, see $out/pnr.log" >&2
    grep -E "Max frequency|^ERROR" "$out/pnr.log" | tail -3 >&2
    exit 1
}

# summarize
python3 - "$out" "$unit" <<'PY'
import json, re, sys
out, unit = sys.argv[1], sys.argv[2]
report = json.load(open(f"{out}/report.json"))
fmax = report.get("fmax", {})
if not fmax:
    sys.exit("ooc: no clock in the nextpnr report")
util = report["utilization"]
stat = open(f"{out}/stat.txt").read()
def cells(name, required=False):
    found = re.findall(rf"^\s+(\d+)\s+\S*\s*{name}\s*$", stat, re.M)
    if not found and required:
        sys.exit(f"ooc: no {name} count in {out}/stat.txt")
    return int(found[-1]) if found else 0
cells("LUT4", required=True)
luts = cells("LUT4") + 2 * cells("CCU2C")
for clock, figures in fmax.items():
    print(f"ooc: {unit} clock {clock} fmax {figures['achieved']:.1f} MHz (target {figures['constraint']:.1f} MHz)")
print(f"ooc: {unit} LUT {luts} (LUT4 {cells('LUT4')}, CCU2C {cells('CCU2C')}), "
      f"FF {util['TRELLIS_FF']['used']}, COMB {util['TRELLIS_COMB']['used']}, "
      f"DSP {util['MULT18X18D']['used']}, EBR {util['DP16KD']['used']}")
PY
