#!/usr/bin/env bash
# Seeded bugs for the video unit tests
set -u

build=${BUILD:-build}/tbvideo/seeded
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"
rtl="$(ls rtl/cells/*.sv rtl/cdc/*.sv rtl/video/*.sv) rtl/top/io_input_reg.sv rtl/top/io_output_reg.sv rtl/top/io_clock_out.sv"
caught=0
missed=0

# build a test against a mutated copy of one file and look for its failure
seed() {
  local name=$1 file=$2 expression=$3 expected=$4 top=$5
  shift 5
  local dir=$build/$name
  local copy=$dir/$(basename "$file")
  mkdir -p "$dir"
  cp "$file" "$copy"
  sed -i "$expression" "$copy"
  if cmp -s "$file" "$copy"; then
    echo "seeded $name: the edit did not apply"
    missed=$((missed + 1))
    return
  fi
  local sources=${*//$file/$copy}
  echo "seeded $name: $expression in $(basename "$file")"
  rm -f "$dir/run.log"
  if $verilate --top-module "$top" -Mdir "$dir/obj" -o sim $sources > "$dir/build.log" 2>&1; then
    "$dir/obj/sim" > "$dir/run.log" 2>&1
  fi
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" 2>/dev/null | tail -1)
  if [[ -n $result ]] && grep -q "^FAIL $expected" "$dir/run.log"; then
    echo "  caught: $result"
    grep -m 1 "^FAIL $expected" "$dir/run.log" | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "  NOT caught: ${result:-no result}"
    missed=$((missed + 1))
  fi
}

vin="vin_capture_test tb/video_source.sv $rtl tests/unit/video/vin_capture_test.sv"
vout="vout_raster_test $rtl tests/unit/video/vout_raster_test.sv"

# capture reports a frame complete before its last write is confirmed
seed vin_done rtl/video/vin_capture.sv "s/ && outstanding == '0\$//" \
  'write beats match their commands and frames complete after wr_done' $vin

# the raster reads a face line as one command across a page boundary
seed vout_page rtl/video/vout_raster.sv 's/assign chunk     = (seg_left < page_left) ? seg_left : page_left;/assign chunk     = seg_left;/' \
  'face lines split only at page boundaries' $vout

# the raster reads the buffer taken for the next frame instead of the one shown
seed vout_switch rtl/video/vout_raster.sv "s/(shown ? 24'h400000/(taken ? 24'h400000/g" \
  'F1 is shown from the next VSYNC on' $vout

# the snapshot carries the line being fetched instead of the line shown
seed vout_snapshot rtl/video/vout_raster.sv 's/snapshot_data  <= {frame, v, /snapshot_data  <= {frame, target, /' \
  'snapshot display line and frame count follow the scan' $vout

# VSYNC rises a line late, with the HSYNC that begins the second sync line
seed vout_vsync rtl/video/vout_raster.sv 's/VS_LINE    = V_ACTIVE + V_FRONT - 1;/VS_LINE    = V_ACTIVE + V_FRONT;/' \
  'VSYNC leads the first DE by' $vout

echo "$caught passed, $missed failed"
test "$missed" -eq 0
