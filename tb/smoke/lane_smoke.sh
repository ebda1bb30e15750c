#!/usr/bin/env bash
# Lane datapath smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/lane/smoke}
width=${SMOKE_WIDTH:-128}
rtl=${RTL_DIR:-$root/rtl/core}
model_lib=$root/build/model/libdavit_model.a
mkdir -p "$out"

if [ ! -f "$model_lib" ]; then
    echo "lane_smoke: $model_lib is missing (make model-build)"
    echo "0 passed, 1 failed"
    exit 1
fi

case $width in
    128) sizes="-GW=128 -GH=64 -GF=32" ;;
    256) sizes="-GW=256 -GH=128 -GF=64" ;;
    1920) sizes="-GW=1920 -GH=960 -GF=480" ;;
    *) echo "lane_smoke: no sizes for width $width"; echo "0 passed, 1 failed"; exit 1 ;;
esac

echo "lane_smoke: building with Verilator, W=$width, RTL from $rtl"
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module lane_smoke_top $sizes -y "$rtl" \
    -CFLAGS "-std=c++17 -O2 -I$root/model -DSOURCE_WIDTH=$width" -LDFLAGS "$model_lib" \
    -Mdir "$out/obj_$width" "$root/tb/smoke/lane_smoke_top.sv" "$root/tb/smoke/lane_smoke.cpp" > "$out/build_$width.log" 2>&1 || {
    grep -m5 -E '%Error|error:' "$out/build_$width.log"
    echo "0 passed, 1 failed"
    exit 1
}

# CORDIC stage alone over the whole input range of both passes
echo "lane_smoke: building the CORDIC check"
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --top-module cordic_vector \
    -CFLAGS "-std=c++17 -O2 -I$root/model" -LDFLAGS "$model_lib" \
    -Mdir "$out/obj_cordic" "$rtl/cordic_vector.sv" "$root/tb/smoke/lane_cordic.cpp" > "$out/build_cordic.log" 2>&1 || {
    grep -m5 -E '%Error|error:' "$out/build_cordic.log"
    echo "0 passed, 1 failed"
    exit 1
}

echo "lane_smoke: running the CORDIC check"
cordic_status=0
"$out/obj_cordic/Vcordic_vector" | tee "$out/cordic.log" || cordic_status=1

echo "lane_smoke: running four lanes against the model"
lane_status=0
"$out/obj_$width/Vlane_smoke_top" +verilator+seed+7 +verilator+rand+reset+2 "${@:2}" | grep -v '^trace' | tee "$out/lanes.log" || lane_status=1

# total both tallies
passed=$(grep -hE '^[0-9]+ passed, [0-9]+ failed$' "$out/cordic.log" "$out/lanes.log" | awk '{p += $1} END {print p + 0}')
failed=$(grep -hE '^[0-9]+ passed, [0-9]+ failed$' "$out/cordic.log" "$out/lanes.log" | awk '{f += $3} END {print f + 0}')
tallies=$(grep -chE '^[0-9]+ passed, [0-9]+ failed$' "$out/cordic.log" "$out/lanes.log" | awk '{t += $1} END {print t + 0}')
if [ "$tallies" -ne 2 ]; then
    failed=$((failed + 1))
fi
echo "lane_smoke: total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $cordic_status -eq 0 ] && [ $lane_status -eq 0 ]
