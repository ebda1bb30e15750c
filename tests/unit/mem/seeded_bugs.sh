#!/usr/bin/env bash
# Seeded bugs for the memory-side unit tests
set -u

build=${BUILD:-build}/tb/seeded
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style"
model="tb/sdram_model_pkg.sv tb/sdram_model.sv"
cells="$(ls rtl/cells/*.sv)"
cdc="$(ls rtl/cdc/*.sv)"
mem="$(ls rtl/mem/*.sv)"
caught=0
missed=0

# build a test with one file replaced by a mutated copy, expect its message
seed() {
  local name=$1 file=$2 expression=$3 expected=$4 top=$5
  shift 5
  local sources="$*"
  local dir=$build/$name
  mkdir -p "$dir"
  cp "$file" "$dir/$(basename "$file")"
  sed -i "$expression" "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "seeded $name: the edit did not apply"
    missed=$((missed + 1))
    return
  fi
  sources=${sources//$file/$dir/$(basename "$file")}
  echo "seeded $name: $expression in $(basename "$file")"
  if $verilate --top-module "$top" -Mdir "$dir/obj" -o sim $sources > "$dir/build.log" 2>&1; then
    "$dir/obj/sim" > "$dir/run.log" 2>&1
  fi
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" 2>/dev/null | tail -1)
  if [[ -n $result ]] && grep -q "$expected" "$dir/run.log"; then
    echo "  caught: $result"
    grep -m 1 "$expected" "$dir/run.log" | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "  NOT caught: ${result:-no result}"
    missed=$((missed + 1))
  fi
}

# the model no longer checks tRCD
seed model_trcd tb/sdram_model.sv 's/need(R_TRCD, bank_activated\[bank\], T_RCD,/need(R_TRCD, bank_activated[bank], 0.0,/' \
  'FAIL read one cycle after activate breaks tRCD' sdram_model_test $model tests/unit/mem/sdram_model_test.sv

# the model no longer checks input setup at the part
seed model_setup tb/sdram_model.sv 's/changed < T_IS - 0.001/changed < 0.0/' \
  'FAIL inputs 1.2 ns before the clock break tIS' sdram_model_test $model tests/unit/mem/sdram_model_test.sv

# the subsystem captures read data one cycle late
seed read_latency rtl/mem/sdram_subsystem.sv 's/parameter int READ_LATENCY = 5/parameter int READ_LATENCY = 6/' \
  'FAIL every read beat is captured inside its window' sdram_subsystem_test $model tb/mem_client.sv $cells $cdc $mem tests/unit/mem/sdram_subsystem_test.sv

# the controller issues reads and writes one cycle early
seed ctrl_trcd rtl/mem/sdram_ctrl.sv 's/parameter int T_RCD = 3,/parameter int T_RCD = 2,/' \
  'ERROR tRCD' sdram_subsystem_test $model tb/mem_client.sv $cells $cdc $mem tests/unit/mem/sdram_subsystem_test.sv

# the controller issues the command after a refresh one cycle early
seed ctrl_trfc rtl/mem/sdram_ctrl.sv 's/parameter int T_RFC = 8,/parameter int T_RFC = 7,/' \
  'ERROR tRFC' sdram_subsystem_test $model tb/mem_client.sv $cells $cdc $mem tests/unit/mem/sdram_subsystem_test.sv

# the controller restarts the refresh interval at each refresh
seed ctrl_refresh_restart rtl/mem/sdram_ctrl.sv "s/if (refresh_count == 10'(REFRESH_INTERVAL - 1)) refresh_count <= '0;/if (refresh_count == 10'(REFRESH_INTERVAL - 1) || state == IDLE \&\& timer == 0 \&\& rc_timer == 0 \&\& refresh_pending != 0) refresh_count <= '0;/" \
  'FAIL no SDRAM timing violation under load, refresh included' sdram_subsystem_test $model tb/mem_client.sv $cells $cdc $mem tests/unit/mem/sdram_subsystem_test.sv

# the arbiter ignores the host token bucket
seed arbiter_bucket rtl/mem/sdram_arbiter.sv 's/assign host_allowed = req_valid\[4\] && host_ready;/assign host_allowed = req_valid[4];/' \
  'FAIL host alone is held to 45 MB/s' sdram_arbiter_test rtl/mem/sdram_arbiter.sv tests/unit/mem/sdram_arbiter_test.sv

# the FIFO full flag compares one pointer bit too few
seed fifo_full rtl/cdc/async_fifo.sv 's/{~rd_gray_seen\[P-1:P-2\], rd_gray_seen\[P-3:0\]}/{~rd_gray_seen[P-1], rd_gray_seen[P-2:0]}/' \
  'FAIL every word arrives once and in order' async_fifo_test $cells $cdc tests/unit/mem/async_fifo_test.sv

# port B writes on a read and not on a write
seed sram_2rw_b_write rtl/cells/cell_sram_2rw.sv 's/if (b_write_enable) memory\[b_address\] <= b_write_data;/if (!(b_write_enable)) memory[b_address] <= b_write_data;/' \
  'FAIL 1024x18 write on B is read on A' cell_sram_2rw_test rtl/cells/cell_sram_2rw.sv tests/unit/mem/cell_sram_2rw_test.sv

# port A writes on a read and not on a write
seed sram_2rw_a_write rtl/cells/cell_sram_2rw.sv 's/if (a_write_enable) memory\[a_address\] <= a_write_data;/if (!(a_write_enable)) memory[a_address] <= a_write_data;/' \
  'FAIL 1024x18 write on A is read on B' cell_sram_2rw_test rtl/cells/cell_sram_2rw.sv tests/unit/mem/cell_sram_2rw_test.sv

# port A returns the new word on a write
seed sram_2rw_write_first rtl/cells/cell_sram_2rw.sv 's/a_read_data <= memory\[a_address\];/a_read_data <= a_write_enable ? a_write_data : memory[a_address];/' \
  'FAIL 1024x18 write access returns the old word' cell_sram_2rw_test rtl/cells/cell_sram_2rw.sv tests/unit/mem/cell_sram_2rw_test.sv

# port B loads read data while disabled with write enable low
seed sram_2rw_b_hold rtl/cells/cell_sram_2rw.sv 's/if (b_enable) begin/if (b_enable || !b_write_enable) begin/' \
  'FAIL 1024x18 disabled port B holds its read data' cell_sram_2rw_test rtl/cells/cell_sram_2rw.sv tests/unit/mem/cell_sram_2rw_test.sv

echo "$caught passed, $missed failed"
test "$missed" -eq 0
