#!/usr/bin/env bash
# SDRAM timing at the edges of the forwarded-clock phase window
set -u

build=${BUILD:-build}/tb/phase_window
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"
sources="tb/sdram_model_pkg.sv tb/sdram_model.sv tb/mem_client.sv $(ls rtl/cells/*.sv rtl/cdc/*.sv rtl/mem/*.sv)
  tests/unit/mem/sdram_subsystem_test.sv"
passed=0
failed=0

# The simulated phase stays at the PLL's 3.75 ns. Each corner moves the clock
# delay by its own phase offset and takes the delays that bind at that edge.
# name, phase, expected result, then the clock, input and read return delays
corners=(
  "lower 3.00 pass 1.808 3.911 3.179"
  "upper 4.50 pass 4.886 3.337 6.506"
  "below 2.75 fail 1.558 3.911 2.929"
  "above 4.75 fail 5.136 3.337 6.756"
)

# what a run that should fail must show
declare -A cause=(
  [below]="ERROR input setup"
  [above]="FAIL every read beat is captured inside its window"
  [latency]="FAIL every read beat is captured inside its window"
  [top]="FAIL faces match the model"
)

# Compare a log's result line with the expected outcome. A run that should
# fail must also show its cause.
judge() {
  local name=$1 expected=$2 log=$3 pattern=$4
  local result ok=0
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  if [[ $expected == pass && $result == *" 0 failed" ]]; then
    ok=1
  elif [[ $expected == fail && -n $result && $result != *" 0 failed" ]] && grep -q "$pattern" "$log"; then
    ok=1
  fi
  if ((ok)); then
    echo "  $name: ${result}, as expected"
    [[ $expected == fail ]] && grep -m 1 "$pattern" "$log" | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "  $name: ${result:-no result}, expected to $expected (see $log)"
    grep -m 3 -E '^FAIL|ERROR' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# build the subsystem test with a given read latency, or the design's own
build_test() {
  local name=$1 defines=$2
  mkdir -p "$build/$name"
  echo "sdram_phase_window: build $name"
  $verilate $defines --top-module sdram_subsystem_test -Mdir "$build/$name/obj" -o sim $sources \
    > "$build/$name/build.log" 2>&1
}

build_test design ""
for corner in "${corners[@]}"; do
  read -r name phase expected clock inputs read_return <<< "$corner"
  echo "sdram_phase_window: subsystem at $phase ns ($name)"
  "$build/design/obj/sim" +sdram_clock_delay="$clock" +sdram_input_delay="$inputs" \
    +sdram_read_return_delay="$read_return" > "$build/subsystem_$name.log" 2>&1
  judge "subsystem $name" "$expected" "$build/subsystem_$name.log" "${cause[$name]:-}"
done

for latency in 4 6; do
  build_test "latency_$latency" "-DSDRAM_READ_LATENCY=$latency"
  echo "sdram_phase_window: subsystem with read latency $latency"
  "$build/latency_$latency/obj/sim" > "$build/subsystem_latency_$latency.log" 2>&1
  judge "subsystem latency $latency" fail "$build/subsystem_latency_$latency.log" "${cause[latency]}"
done

# With --top, run the short-frame testbench that make test-top built at the
# two edges and just above the window.
if [[ ${1:-} == --top ]]; then
  top=${BUILD:-build}/tb/top/sim
  job=${BUILD:-build}/tb/short_job
  source=${BUILD:-build}/model/sources/short_grid.hex
  for corner in "${corners[0]}" "${corners[1]}" "${corners[3]}"; do
    read -r name phase expected clock inputs read_return <<< "$corner"
    echo "sdram_phase_window: tb_top at $phase ns ($name)"
    if [[ -x $top ]]; then
      "$top" +source="$source" +faces="$job/faces.hex" +summary="$job/summary.txt" \
        +sdram_clock_delay="$clock" +sdram_input_delay="$inputs" \
        +sdram_read_return_delay="$read_return" > "$build/top_$name.log" 2>&1
    else
      echo "$top is missing, run make test-top first" > "$build/top_$name.log"
    fi
    judge "tb_top $name" "$expected" "$build/top_$name.log" "${cause[top]}"
  done
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
