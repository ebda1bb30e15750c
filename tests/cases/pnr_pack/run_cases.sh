#!/usr/bin/env bash
# Bitstream pack of make pnr
set -uo pipefail
cd "$(dirname "$0")/../../.."

stubs=$PWD/tests/cases/pnr_pack/stubs
out=${PNR_PACK_DIR:-build/pnr_pack}
seeds="1 2"
first=${seeds%% *}
mkdir -p "$out"
passed=0
failed=0

# The device line alone is the smallest configuration ecppack takes for the
# LFE5U-85F, an empty configuration.
empty_config=".device LFE5U-85F"
rejected_config=$'.device LFE5U-85F\n.unknown_entry'

# check the tools
tools_found=yes
for tool in ecppack ecpunpack; do
    found=$(PATH="$stubs:$PATH" command -v $tool)
    if [ -z "$found" ] || [ "$(dirname "$found")" = "$stubs" ]; then
        echo "pnr pack: FAILED, $tool is not installed"
        tools_found=no
    else
        echo "pnr pack: $tool is $found"
    fi
done
for tool in nextpnr-ecp5 python3; do
    found=$(PATH="$stubs:$PATH" command -v $tool)
    if [ "$found" != "$stubs/$tool" ]; then
        echo "pnr pack: FAILED, $tool resolves to ${found:-nothing}, not the stand-in"
        tools_found=no
    fi
done
if [ "$tools_found" = no ]; then
    echo "0 passed, 1 failed"
    exit 1
fi

# stand-in inputs of pnr.sh
echo '{}' > "$out/netlist.json"
echo 'davit_top' > "$out/instances.txt"

# run: case name, configuration text, seed that writes none, whether an
# earlier bitstream is planted in the committed seed's folder
run() {
    local name=$1 config=$2 silent=$3 plant=$4
    local folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder/seed$first"
    if [ "$plant" = yes ]; then
        echo "bitstream of an earlier run" > "$folder/seed$first/davit_top.bit"
    fi
    : > "$folder/stubs.log"
    echo "pnr pack: $name: flow/pnr.sh $seeds"
    PATH="$stubs:$PATH" PNR_STUB_LOG="$folder/stubs.log" PNR_STUB_CONFIG="$config" PNR_STUB_SILENT_SEED="$silent" \
        NETLIST="$out/netlist.json" INSTANCES="$out/instances.txt" PNR_DIR="$folder" PNR_PRE_PLACE= \
        flow/pnr.sh $seeds > "$folder/pnr.txt" 2>&1
    echo $? > "$folder/exit_code"
    sed "s/^/pnr pack: $name: /" "$folder/pnr.txt"
}

# expect: case name, exit (zero or nonzero), whether davit_top.bit is left,
# then lines that must appear, or must not when they begin with !
expect() {
    local name=$1 want_exit=$2 want_bit=$3
    shift 3
    local folder=$out/$name
    local bit=$folder/seed$first/davit_top.bit
    local code problems=()
    code=$(cat "$folder/exit_code")

    # check the exit code and the bitstream
    if [ "$want_exit" = zero ] && [ "$code" -ne 0 ]; then
        problems+=("exit code $code, expected 0")
    elif [ "$want_exit" = nonzero ] && [ "$code" -eq 0 ]; then
        problems+=("exit code 0, expected non-zero")
    fi
    if [ "$want_bit" = no ] && [ -e "$bit" ]; then
        problems+=("davit_top.bit left in seed$first")
    elif [ "$want_bit" = yes ]; then
        if ! ecpunpack "$bit" "$folder/unpacked.config" > "$folder/unpack.txt" 2>&1; then
            problems+=("davit_top.bit does not unpack ($(tail -1 "$folder/unpack.txt"))")
        elif [ "$(head -1 "$folder/unpacked.config")" != ".device LFE5U-85F" ]; then
            problems+=("davit_top.bit is not for the LFE5U-85F")
        fi
    fi

    # check the output lines
    for line in "$@"; do
        if [ "${line:0:1}" = "!" ]; then
            grep -qF -- "${line:1}" "$folder/pnr.txt" && problems+=("printed '${line:1}'")
        else
            grep -qF -- "$line" "$folder/pnr.txt" || problems+=("no line '$line'")
        fi
    done

    # check that the stand-ins ran in place of the tools
    for seed in $seeds; do
        grep -qx "nextpnr-ecp5 seed $seed" "$folder/stubs.log" || problems+=("no stand-in nextpnr-ecp5 for seed $seed")
    done
    for script in flow/hold_check.py tools/crossings.py flow/pnr_summary.py flow/lane_sites.py flow/placement_png.py; do
        grep -qx "python3 $script" "$folder/stubs.log" || problems+=("no stand-in run of $script")
    done
    if grep -q "^python3 unknown" "$folder/stubs.log"; then
        problems+=("python3 called with $(grep "^python3 unknown" "$folder/stubs.log" | head -1 | cut -d' ' -f3)")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        echo "pnr pack: $name: exit code $code, davit_top.bit $([ -e "$bit" ] && echo packed || echo absent), as expected"
        passed=$((passed + 1))
    else
        local problem
        for problem in "${problems[@]}"; do
            echo "pnr pack: $name: FAILED, $problem"
        done
        failed=$((failed + 1))
    fi
}

# configuration that ecppack rejects, over an earlier bitstream
run rejected "$rejected_config" "" yes
expect rejected nonzero no "Failed to process input config: unrecognised config entry" \
    "pnr: ecppack failed on the configuration of seed $first, no bitstream packed" "!pnr: bitstream packed"

# Give the committed seed no configuration. The other seed's configuration
# would pack, but the release needs the committed one.
run no_config "$empty_config" "$first" no
expect no_config nonzero no "pnr: seed $first wrote no configuration, no bitstream packed" "!pnr: bitstream packed"

# empty configuration, over an earlier bitstream
run packed "$empty_config" "" yes
expect packed zero yes "pnr: bitstream packed for seed $first"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
