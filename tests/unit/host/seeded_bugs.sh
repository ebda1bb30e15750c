#!/usr/bin/env bash
# Seeded bugs for the host-port unit tests
set -u

build=${BUILD:-build}/host/seeded
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --output-split-cfuncs 0"
rtl="$(ls rtl/*/*_pkg.sv | sort) $(ls rtl/cells/*.sv rtl/cdc/*.sv rtl/top/io_*.sv rtl/host/*.sv | grep -v -e '_pkg.sv$' -e '_sim.sv$' | sort)"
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

port="tb/rgmii_host_model.sv $rtl tests/unit/host/host_port_test.sv"

# an MDIO command while the master is busy is reported as executed
seed mdio_refused rtl/host/host_registers.sv 's/assign reg_refused = mdio_start \&\& !mdio_ready;/assign reg_refused = 1'"'"'b0;/' \
  'FAIL C31: an MDIO_COMMAND write from another client' host_port_test $port

# a read that nothing answered keeps the last read data
seed mdio_idle rtl/host/mdio_master.sv "s/if (reading) read_data <= frame\[15:0\];/if (reading \&\& frame[15:0] != 16'hFFFF) read_data <= frame[15:0];/" \
  'FAIL C32: a read cut by PHY_CONTROL bit 0' host_port_test $port

# the last MDC pulse of a frame is lowered a cycle early
seed mdc_short rtl/host/mdio_master.sv "s/^          busy    <= 1'b0;/&\n          mdc     <= 1'b0;/" \
  'FAIL every MDC pulse is 320 ns high' host_port_test $port

# the response leaves ahead of a waiting ARP reply
seed tx_order rtl/host/net_tx.sv 's/^            if (arp_valid) begin/            if (arp_valid \&\& !resp_valid) begin/' \
  'FAIL C36: the ARP reply leaves first' host_port_test $port

# a NET_IP write never takes effect
seed ip_never rtl/host/host_registers.sv 's/if (ip_apply) net_ip <= ip_value;/if (1'"'"'b0) net_ip <= ip_value;/' \
  'FAIL C37: a frame to the old address after the response' host_port_test $port

verdicts="$rtl tests/unit/host/rx_verdicts_test.sv"

# a write of RX_DELAY while the delay line moves is dropped
seed delay_write_moving rtl/host/rx_delay_control.sv 's/    end else if (write) begin/    end else if (write \&\& !moving) begin/' \
  'FAIL C35: a write during a move' rx_verdicts_test $verdicts

# a hunt step in the cycle of a write adds to the written tap
seed delay_step_write rtl/host/rx_delay_control.sv "s/      tap_set      <= write_data\[6:0\];/      tap_set      <= hunt_step ? write_data[6:0] + 7'd4 : write_data[6:0];/" \
  'FAIL C35: a write of the tap at any cycle around a hunt step' rx_verdicts_test $verdicts

delay="tb/rgmii_host_model.sv $rtl tests/unit/host/rx_delay_test.sv"

# bad verdicts reach their crossing 64 receive cycles (0.5 us) after RX_DV falls
seed verdict_late rtl/host/rx_delay_control.sv 's/    .src_pulse   (frame_bad),/    .src_pulse   (bad_late[63]),/; s/^  cdc_count #(.WIDTH(4), .SETTLE_CYCLES(24), .DRAIN_CYCLES(32)) bad_crossing (/  logic [63:0] bad_late;\n  always_ff @(posedge clk_rx) bad_late <= {bad_late[62:0], frame_bad};\n\n&/' \
  'FAIL U15: three bad frames' rx_delay_test $delay

echo "$caught passed, $missed failed"
test "$missed" -eq 0
