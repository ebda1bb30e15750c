#!/usr/bin/env bash
# Full place and route, one nextpnr per seed
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/synth/davit_top.json}
instances=${INSTANCES:-}
out=${PNR_DIR:-build/pnr}
seeds=${*:-1 2 3 4}

# check the inputs
if [ ! -f "$netlist" ]; then
    echo "pnr: netlist $netlist is missing"
    exit 1
fi
if [ -n "$instances" ] && [ ! -f "$instances" ]; then
    echo "pnr: instance list $instances is missing"
    exit 1
fi

# collect the scripts run before placement (PNR_PRE_PLACE, a list)
pre_place=()
for script in ${PNR_PRE_PLACE:-}; do
    if [ ! -f "$script" ]; then
        echo "pnr: pre-place script $script is missing"
        exit 1
    fi
    pre_place+=(--pre-place "$script")
done

# Run every seed side by side on one thread each. The static placer
# otherwise starts up to eight threads per run.
router=${PNR_ROUTER:-router1}
for seed in $seeds; do
    # clear the last run's outputs, so that a seed that stops reports nothing
    mkdir -p "$out/seed$seed"
    rm -f "$out/seed$seed"/{routed.sdf,routed.json,report.json,davit_top.config,davit_top.bit,hold.json,hold.txt,crossings.txt,placement.png,exit_code}
    echo "pnr: seed $seed started, $router${PNR_PRE_PLACE:+, before placement $PNR_PRE_PLACE}"
    ( start=$SECONDS
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 \
        --json "$netlist" --lpf constraints/davit_top.lpf \
        --placer static --router "$router" --seed "$seed" "${pre_place[@]}" \
        --report "$out/seed$seed/report.json" \
        --write "$out/seed$seed/routed.json" \
        --textcfg "$out/seed$seed/davit_top.config" \
        --sdf "$out/seed$seed/routed.sdf" \
        --log "$out/seed$seed/pnr.log" > "$out/seed$seed/stdout.txt" 2>&1
      echo $? > "$out/seed$seed/exit_code"
      echo "pnr: seed $seed finished with exit code $(cat "$out/seed$seed/exit_code") after $((SECONDS - start)) s" ) &
done
wait

# Check hold from the routed delays, one seed at a time to bound the memory.
# With the instance list, every register input that takes data from another
# clock must lie in a crossing cell, and the crossings must be the clock
# chapter's (review row U14).
crossing_status=0
for seed in $seeds; do
    echo "pnr: hold check of seed $seed"
    rm -f "$out/seed$seed/hold.json"
    python3 flow/hold_check.py "$out/seed$seed/routed.sdf" --inputs \
        --config "$out/seed$seed/davit_top.config" --json "$out/seed$seed/hold.json" \
        ${instances:+--netlist "$out/seed$seed/routed.json" --instances "$instances"} \
        > "$out/seed$seed/hold.txt" 2>&1
    tail -1 "$out/seed$seed/hold.txt"
    if [ -n "$instances" ]; then
        echo "pnr: crossings of seed $seed against the clock chapter"
        python3 tools/crossings.py routed --hold "$out/seed$seed/hold.json" > "$out/seed$seed/crossings.txt" 2>&1 \
            || crossing_status=1
        tail -1 "$out/seed$seed/crossings.txt"
    fi
done

# summarize, list the lane sites, draw the committed seed and pack its bitstream
python3 flow/pnr_summary.py "$out" $seeds
status=$?
[ "$crossing_status" -eq 0 ] || status=1
for seed in $seeds; do
    if [ -f "$out/seed$seed/routed.json" ]; then
        echo "pnr: lane sites of seed $seed"
        python3 flow/lane_sites.py "$out/seed$seed/routed.json" > "$out/seed$seed/lane_sites.md" || status=1
        tail -1 "$out/seed$seed/lane_sites.md"
    fi
done
first=${seeds%% *}
if [ -f "$out/seed$first/routed.json" ]; then
    python3 flow/placement_png.py "$out/seed$first/routed.json" "$out/seed$first/placement.png"
fi
# a release needs the committed seed's bitstream, so a seed without one fails
if [ ! -f "$out/seed$first/davit_top.config" ]; then
    echo "pnr: seed $first wrote no configuration, no bitstream packed"
    status=1
elif ecppack --compress "$out/seed$first/davit_top.config" "$out/seed$first/davit_top.bit"; then
    echo "pnr: bitstream packed for seed $first"
else
    echo "pnr: ecppack failed on the configuration of seed $first, no bitstream packed"
    rm -f "$out/seed$first/davit_top.bit"
    status=1
fi
exit $status
