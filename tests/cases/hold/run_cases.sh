#!/usr/bin/env bash
# Planted hold cases through nextpnr and the hold check
set -uo pipefail
cd "$(dirname "$0")/../../.."

here=tests/cases/hold
out=${HOLD_CASES_DIR:-build/hold_cases}
device="--85k --package CABGA554 --speed 8"
mkdir -p "$out"
passed=0
failed=0

# expect: name, whether nextpnr prints a hold violation, whether the hold check
# passes, and for a failure the line that must give its reason
expect() {
    local name=$1 want_line=$2 want_check=$3 reason=${4:-}
    local line=no check=fail
    grep -q "Hold/min time violation" "$out/$name.log" && line=yes
    tail -1 "$out/$name.check.txt" | grep -qE "^[0-9]+ passed, 0 failed$" && check=pass
    if [ -n "$reason" ] && ! grep -qE "$reason" "$out/$name.check.txt"; then
        check="fail without the line '$reason'"
    fi
    if [ "$line" = "$want_line" ] && [ "$check" = "$want_check" ]; then
        echo "hold cases: $name: nextpnr hold line $line, hold check $check, as expected"
        passed=$((passed + 1))
    else
        echo "hold cases: $name: FAILED, nextpnr hold line $line (expected $want_line), hold check $check (expected $want_check)"
        failed=$((failed + 1))
    fi
}

# route: name, netlist, extra nextpnr options
route() {
    local name=$1 netlist=$2
    shift 2
    echo "hold cases: $name: place and route"
    nextpnr-ecp5 $device --json "$netlist" --sdf "$out/$name.sdf" --textcfg "$out/$name.config" \
        --log "$out/$name.log" "$@" > "$out/$name.stdout.txt" 2>&1
    echo "hold cases: $name: nextpnr exit code $?"
}

# check: name, extra hold check options
check() {
    local name=$1
    shift
    python3 flow/hold_check.py "$out/$name.sdf" "$@" > "$out/$name.check.txt" 2>&1
    grep -E "worst hold slack|margin|longest path|ERROR" "$out/$name.check.txt" | sed "s/^/hold cases: $name: /"
}

# shift register on a global clock
yosys -q -p "synth_ecp5 -top clean -json $out/clean.json" $here/clean.v
route clean "$out/clean.json" --lpf-allow-unconstrained
check clean
expect clean no pass

# one fabric clock net, capture arc routed through a detour
yosys -q -p "synth_ecp5 -top one_net_skew; \
    setattr -set BEL \"X86/Y20/SLICEA.FF0\" c:launch_TRELLIS_FF_Q; \
    setattr -set BEL \"X86/Y20/SLICEC.FF0\" c:capture_TRELLIS_FF_Q; \
    write_json $out/one_net_skew.json" $here/one_net_skew.v
route one_net_skew "$out/one_net_skew.json" --lpf-allow-unconstrained --no-promote-globals \
    --pre-route $here/one_net_skew.py
check one_net_skew
expect one_net_skew yes fail "worst hold slack -[0-9.]+ ns .* VIOLATED"

# capture clock behind a LUT chain
yosys -q -p "synth_ecp5 -top derived_clock -json $out/derived_clock.json" $here/derived_clock.v
route derived_clock "$out/derived_clock.json" --lpf-allow-unconstrained
check derived_clock
expect derived_clock no fail "worst hold slack -[0-9.]+ ns .* VIOLATED"

# data between two clocks through a LUT chain
yosys -q -p "synth_ecp5 -top long_crossing -json $out/long_crossing.json" $here/long_crossing.v
route long_crossing "$out/long_crossing.json" --lpf-allow-unconstrained --write "$out/long_crossing.routed.json"
check long_crossing
expect long_crossing no fail "longest path .* VIOLATED"

# The crossing inventory: the LUT chain reaches a register outside every
# crossing cell, and a bit through the design's cdc_sync passes.
yosys -q -p "read_verilog $here/long_crossing.v; hierarchy -top long_crossing; tee -q -o $out/long_crossing.instances ls"
cp "$out/long_crossing.log" "$out/unsynchronized.log"
python3 flow/hold_check.py "$out/long_crossing.sdf" --netlist "$out/long_crossing.routed.json" \
    --instances "$out/long_crossing.instances" > "$out/unsynchronized.check.txt" 2>&1
grep -E "UNSYNCHRONIZED|outside a crossing" "$out/unsynchronized.check.txt" | sed "s/^/hold cases: unsynchronized: /"
expect unsynchronized no fail "UNSYNCHRONIZED: capture_TRELLIS_FF_Q/DI .* takes data from clk_a"
yosys -q -p "read_slang --top synced_crossing rtl/cdc/cdc_sync.sv $here/synced_crossing.sv; \
    synth_ecp5 -top synced_crossing -json $out/synced_crossing.json"
yosys -q -p "read_slang --keep-hierarchy --top synced_crossing rtl/cdc/cdc_sync.sv $here/synced_crossing.sv; \
    tee -q -o $out/synced_crossing.instances ls"
route synced_crossing "$out/synced_crossing.json" --lpf-allow-unconstrained --write "$out/synced_crossing.routed.json"
check synced_crossing --netlist "$out/synced_crossing.routed.json" --instances "$out/synced_crossing.instances"
expect synced_crossing no pass
grep -qF "crossing cdc_sync, clk_a (fabric) to clk_b (fabric): 1 register inputs" "$out/synced_crossing.check.txt" || {
    echo "hold cases: synced_crossing: FAILED, the crossing is not listed under cdc_sync"; failed=$((failed + 1)); }

# RGMII receive pins on their balls, taps as committed and at tap 0, with the
# clock route of the flow
grep -E '"rgmii_rx|"rgmii_tx_ctl"' constraints/davit_top.lpf > "$out/rgmii.lpf"
yosys -q -p "read_slang -D SYNTHESIS --top rgmii_rx_pins flow/ecp5_cells.sv rtl/host/rgmii_rx_io.sv \
    $here/rgmii_rx_pins.sv; synth_ecp5 -top rgmii_rx_pins -json $out/rgmii.json"
yosys -q -p "read_json $out/rgmii.json; setparam -set DEL_MODE \"SCLK_CENTERED\" -set DEL_VALUE 0 t:DELAYF; \
    write_json $out/rgmii_tap0.json"
for name in rgmii rgmii_tap0; do
    route $name "$out/$name.json" --lpf "$out/rgmii.lpf" --pre-place flow/clock_sites.py
    check $name --inputs --budget "RGMII receive" --config "$out/$name.config" --lpf "$out/rgmii.lpf"
done
expect rgmii no pass
expect rgmii_tap0 no fail "reset tap 0 margin -[0-9.]+ ns"

# Every pin of the top level on its ball, with the committed SDRAM phase and
# with the forwarded clock at 4.75 ns (CLKOS_CPHASE 5, CLKOS_FPHASE 3),
# beyond the window's upper edge of 4.53 ns.
yosys -q -p "read_slang -D SYNTHESIS --top pin_ring flow/ecp5_cells.sv rtl/top/clock_gen.sv rtl/top/io_*.sv \
    rtl/mem/sdram_phy_ecp5.sv rtl/host/rgmii_rx_io.sv rtl/host/rgmii_tx_io.sv $here/pin_ring.sv; \
    synth_ecp5 -top pin_ring -json $out/pins.json"
yosys -q -p "read_json $out/pins.json; setparam -set CLKOS_CPHASE 5 -set CLKOS_FPHASE 3 c:*main_pll; \
    write_json $out/pins_phase.json"

# The phase counts from CLKOP's own setting, so CLKOP_CPHASE 4 with the
# committed CLKOS settings puts the forwarded clock at 1.75 ns, below the
# window, where the enable of the first write word is the latest pin.
yosys -q -p "read_json $out/pins.json; setparam -set CLKOP_CPHASE 4 c:*main_pll; \
    write_json $out/pins_clkop.json"
for name in pins pins_phase pins_clkop; do
    route $name "$out/$name.json" --lpf constraints/davit_top.lpf --pre-place flow/clock_sites.py
    check $name --inputs --config "$out/$name.config"
done
expect pins no pass
expect pins_phase no fail "SDRAM: read setup margin -[0-9.]+ ns"
expect pins_clkop no fail "SDRAM: worst margin -[0-9.]+ ns \(setup of the first write word, enable on"

# Edit the UR PLL of the committed configuration: the forwarded clock at
# 7.0 ns (CLKOS_CPHASE 6, CLKOS_FPHASE 4), where the enable leaves the last
# write word too early, and two settings that break the phase rule.
edit_pll() {
    local name=$1
    shift
    sed "/PLL0_UR MIB/,/^\$/ { $* }" "$out/pins.config" > "$out/$name.config"
    cp "$out/pins.log" "$out/$name.log"
    python3 flow/hold_check.py "$out/pins.sdf" --inputs --budget SDRAM --config "$out/$name.config" \
        > "$out/$name.check.txt" 2>&1
    grep -E "forwarded clock|ERROR" "$out/$name.check.txt" | sed "s/^/hold cases: $name: /"
}
edit_pll pll_late "s/CLKOS_CPHASE 0000100/CLKOS_CPHASE 0000110/; s/CLKOS_FPHASE 111/CLKOS_FPHASE 100/"
edit_pll pll_trim "s/CLKOS_TRIM_DELAY 0/CLKOS_TRIM_DELAY 2/"
edit_pll pll_divider "s/CLKOS_DIV 0000011/CLKOS_DIV 0000100/"
expect pll_late no fail "hold of the last write word, enable off margin -[0-9.]+ ns"
expect pll_trim no fail "CLKOS_TRIM_DELAY 2, the phase rule needs 0"
expect pll_divider no fail "divides CLKOS by 5 and CLKOP by 4"

# a missing database, or one without an entry the budgets need, must fail
cp "$out/pins.log" "$out/no_database.log"
cp "$out/pins.log" "$out/no_entry.log"
python3 - "$out/no_entry.json" <<'END'
import json, sys
cells = json.load(open("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"))
del cells["PIO:IOTYPE=LVCMOS25"]
json.dump(cells, open(sys.argv[1], "w"))
END
python3 flow/hold_check.py "$out/pins.sdf" --inputs --config "$out/pins.config" \
    --database "$out/missing_cells.json" > "$out/no_database.check.txt" 2>&1
python3 flow/hold_check.py "$out/pins.sdf" --inputs --config "$out/pins.config" \
    --database "$out/no_entry.json" > "$out/no_entry.check.txt" 2>&1
expect no_database no fail "cell timing database .*No such file"
expect no_entry no fail "no entry PIO:IOTYPE=LVCMOS25"

# a check that cannot read its input must fail
for name in missing unparsed; do
    cp "$out/clean.log" "$out/$name.log"
done
python3 flow/hold_check.py "$out/missing.sdf" > "$out/missing.check.txt" 2>&1
sed 's/(INTERCONNECT/(INTERCONECT/' "$out/clean.sdf" > "$out/unparsed.sdf"
python3 flow/hold_check.py "$out/unparsed.sdf" > "$out/unparsed.check.txt" 2>&1
expect missing no fail "No such file"
expect unparsed no fail "unparsed line"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
