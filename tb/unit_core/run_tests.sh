#!/usr/bin/env bash
# Core unit tests
set -u

usage="usage: run_tests.sh OUTPUT_DIR [--rtl DIR] [--model-lib LIB] [TEST ...]"
out=${1:?$usage}
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
model_lib=$root/build/model/libdavit_model.a
jobs=${UNIT_CORE_JOBS:-3}
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --model-lib) model_lib=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

# test name, unit under test, harness top, testbench, Verilator parameters
tests=(
  "map_lane        map_lane     map_lane_harness     tb_map_lane.cpp     -"
  "map_lane_256    map_lane     map_lane_harness     tb_map_lane.cpp     W=256,H=128,F=64"
  "lane_direction  lane_direction lane_direction_harness tb_lane_direction.cpp -"
  "lane_direction_64 lane_direction lane_direction_harness tb_lane_direction.cpp F=64"
  "aniso_filter    aniso_filter aniso_filter_harness tb_aniso_filter.cpp -"
  "texel_cache     texel_cache  texel_cache_harness  tb_texel_cache.cpp  -"
  "texel_cache_256 texel_cache  texel_cache_harness  tb_texel_cache.cpp  W=256,H=128"
  "tile_fetch      tile_fetch   tile_fetch_harness   tb_tile_fetch.cpp   -"
  "tile_fetch_256  tile_fetch   tile_fetch_harness   tb_tile_fetch.cpp   W=256,H=128"
  "face_packer     face_packer  face_packer_harness  tb_face_packer.cpp  -"
  "job_control     job_control  job_control_harness  tb_job_control.cpp  -"
  "job_readout     job_control  job_readout_harness  tb_job_readout.cpp  -"
  "regfile         regfile      regfile_harness      tb_regfile.cpp      -"
  "trace_capture   trace_capture trace_capture_harness tb_trace_capture.cpp -"
)

mkdir -p "$out"
if [ ! -f "$model_lib" ]; then
  echo "unit_core: model library $model_lib is missing (make model-build)"
  echo "0 passed, 1 failed"
  exit 1
fi

# build and run one test
run_one() {
  local name=$1 unit=$2 harness=$3 bench=$4 parameters=$5
  local dir=$out/$name
  local log=$dir/run.log
  rm -rf "$dir"
  mkdir -p "$dir"

  if [ ! -f "$rtl/core/$unit.sv" ]; then
    echo "FAIL not built: $rtl/core/$unit.sv does not exist" > "$dir/result"
    return
  fi

  # pass sizes to both sides
  local gflags=() cflags="-std=c++17 -O1 -I$root/model -I$here"
  if [ "$parameters" != - ]; then
    IFS=, read -ra pairs <<< "$parameters"
    for pair in "${pairs[@]}"; do
      gflags+=("-G$pair")
      [[ $pair == W=* ]] && cflags+=" -DSOURCE_WIDTH=${pair#W=}"
    done
  fi

  if ! verilator --cc --exe --build -j 1 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --top-module "$harness" -y "$rtl/core" -y "$rtl/cells" -y "$here" "${gflags[@]}" \
        -CFLAGS "$cflags" -LDFLAGS "$model_lib" -Mdir "$dir/obj" \
        "$here/$harness.sv" "$here/$bench" > "$dir/build.log" 2>&1; then
    echo "FAIL not built: $(grep -m1 -E '%Error|error:' "$dir/build.log" | cut -c1-160)" > "$dir/result"
    return
  fi

  if ! (cd "$dir" && timeout 600 "./obj/V$harness" +verilator+seed+7 +verilator+rand+reset+2 \
          --source "$root/tests/cases/short_grid.hex") > "$log" 2>&1; then
    local status=$?
    local tally
    tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -n "$tally" ]; then
      echo "FAIL $tally" > "$dir/result"
    else
      echo "FAIL did not finish (exit status $status, see $log)" > "$dir/result"
    fi
    return
  fi

  local tally
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ $tally =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    echo "PASS $tally" > "$dir/result"
  else
    echo "FAIL no tally line (see $log)" > "$dir/result"
  fi
}

# start the tests
names=()
for entry in "${tests[@]}"; do
  read -r name unit harness bench parameters <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  echo "unit_core: $name: building and running"
  run_one "$name" "$unit" "$harness" "$bench" "$parameters" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# print logs and summary
passed=0
failed=0
summary=$out/summary.txt
: > "$summary"
for name in "${names[@]}"; do
  log=$out/$name/run.log
  if [ -f "$log" ]; then
    sed "s/^/  $name | /" "$log"
  fi
  verdict=$(cat "$out/$name/result" 2> /dev/null || echo "FAIL no result")

  # accept a finished test whose every failure is a listed miss
  if [[ $verdict == FAIL\ [0-9]* ]] && python3 "$root/tools/check_log.py" --log "$log" \
       --test "test-core-units/$name" --misses "$root/tests/known_misses.txt" > "$out/$name/misses.txt"; then
    verdict="PASS ${verdict#FAIL }, listed misses only"
  fi
  if [ -s "$out/$name/misses.txt" ]; then
    sed "s/^/  $name | /" "$out/$name/misses.txt"
  fi
  printf '%-14s %s\n' "$name" "$verdict" >> "$summary"
  if [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "unit_core: summary"
cat "$summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
