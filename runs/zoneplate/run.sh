#!/usr/bin/env bash
# Zone plate precision study
set -euo pipefail

STUDY_BIN=${STUDY_BIN:-build/model/davit_study}
SOURCES=${SOURCES:-build/model/sources}
OUT=${OUT:-build/model/zoneplate}
mkdir -p "$OUT"

# the candidate change and the switches that undo one part of it
CANDIDATE="coord=18,rotate=18,cordic=20,iterations=20,turn=20,position=9,weight=9,recip=8"
ROUNDING="--round turn,position"
WIDER="cordic=22,iterations=22,angle=28,turn=22,position=12,weight=12,recip=10"
rows=(
    "datapath|As the datapath|"
    "exact|Every step in double|--exact all"
    "own-coord|Only s, t in Q1.16 (table in equi-angular)|--exact all --fixed coord"
    "own-cordic|Only the CORDIC|--exact all --fixed cordic"
    "own-turn|Only lon18, lat18|--exact all --fixed turn"
    "own-position|Only u, v in Q.8 and 8-bit weights|--exact all --fixed position,weight"
    "own-footprint|Only the footprint step|--exact all --fixed footprint"
    "gain-coord|Exact s, t|--exact coord"
    "gain-rotate|Exact X, Y, Z|--exact rotate"
    "gain-cordic|Exact angles|--exact cordic"
    "gain-turn|Exact lon, lat after the CORDIC|--exact turn"
    "gain-position|Exact u, v and tap positions|--exact position"
    "gain-weight|Exact weights|--exact weight"
    "gain-footprint|Exact footprint step|--exact footprint"
    "round|Rounding in place of floors|$ROUNDING"
    "wide-q116|Candidate with s, t, X, Y, Z at 16 bits|--bits ${CANDIDATE/coord=18,rotate=18/coord=16,rotate=16} $ROUNDING"
    "wider-q116|Four more bits except s, t, X, Y, Z|--bits $WIDER $ROUNDING"
    "wider-q116-tangent|The same with the exact tangent in Q1.16|--bits $WIDER --exact tangent $ROUNDING"
    "candidate|Candidate|--bits $CANDIDATE $ROUNDING"
    "no-rounding|Candidate with floors|--bits $CANDIDATE"
    "less-coord|Candidate with s, t, X, Y, Z at 17 bits|--bits ${CANDIDATE/coord=18,rotate=18/coord=17,rotate=17} $ROUNDING"
    "less-cordic|Candidate with CORDIC x, y in Q5.18|--bits ${CANDIDATE/cordic=20/cordic=18} $ROUNDING"
    "less-iterations|Candidate with 18 iterations|--bits ${CANDIDATE/iterations=20/iterations=18} $ROUNDING"
    "less-turn|Candidate with 18 bits per turn|--bits ${CANDIDATE/turn=20/turn=18} $ROUNDING"
    "less-position|Candidate with Q.8 and 8-bit weights|--bits ${CANDIDATE/position=9,weight=9/position=8,weight=8} $ROUNDING"
    "less-recip|Candidate with a 64-entry T|--bits ${CANDIDATE/recip=8/recip=6} $ROUNDING"
)
sources=(zoneplate grid)
spacings=(cube equiangular)

# run one row on one source in one spacing
run() {
    local name=$1 source=$2 spacing=$3 args=$4 extra=$5
    local file="$OUT/${name}_${source}_${spacing}.txt"
    # shellcheck disable=SC2086
    if ! "$STUDY_BIN" --source "$SOURCES/full_$source.hex" --spacing "$spacing" $args $extra > "$file" 2> "$file.err"; then
        echo "zoneplate-study: FAIL $name $source $spacing" >&2
        cat "$file.err" >&2
        return 1
    fi
}

# read one figure into $value, and stop unless it is a number
figure() {
    value=$(sed -n "s/^$2=//p" "$1" 2> /dev/null || true)
    if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "zoneplate-study: FAIL no figure $2 in $1" >&2
        exit 1
    fi
}

# run every row, two jobs at a time
for row in "${rows[@]}"; do
    IFS='|' read -r name title args <<< "$row"
    extra=""
    [ "$name" = datapath ] && extra="--detail"
    echo "zoneplate-study: $name ($title)"
    for source in "${sources[@]}"; do
        pids=()
        for spacing in "${spacings[@]}"; do
            run "$name" "$source" "$spacing" "$args" "$extra" &
            pids+=($!)
        done
        status=0
        for pid in "${pids[@]}"; do
            wait "$pid" || status=1
        done
        [ "$status" = 0 ] || exit 1
    done
done

# check the study against the model and the reference
for source in "${sources[@]}"; do
    for spacing in "${spacings[@]}"; do
        file="$OUT/datapath_${source}_${spacing}.txt"
        figure "$file" changed_pixels
        changed=$value
        figure "$file" psnr_y
        study=$value
        figure "$file" model_psnr_y
        if [ "$changed" != 0 ] || [ "$study" != "$value" ]; then
            echo "zoneplate-study: FAIL the study differs from the model in $file ($changed pixels)" >&2
            exit 1
        fi
        figure "$OUT/exact_${source}_${spacing}.txt" psnr_y
        if awk -v value="$value" 'BEGIN { exit !(value < 90) }'; then
            echo "zoneplate-study: FAIL every step in double gives only $value dB on $source $spacing" >&2
            exit 1
        fi
    done
done
echo "zoneplate-study: the datapath row equals the model sample for sample, and exact steps reach the reference"

# tabulate
printf '\n| Row | Change | Zone plate cube: PSNR Y, worst, wrong | Zone plate equi-angular: PSNR Y, worst, wrong | Grid cube, equi-angular: PSNR Y |\n'
printf '|---|---|---|---|---|\n'
for row in "${rows[@]}"; do
    IFS='|' read -r name title args <<< "$row"
    cells=()
    for spacing in "${spacings[@]}"; do
        file="$OUT/${name}_zoneplate_${spacing}.txt"
        figure "$file" psnr_y
        cell="$value dB"
        figure "$file" worst_y
        cell+=", $value"
        figure "$file" wrong_y
        cells+=("$cell, $value")
    done
    figure "$OUT/${name}_grid_cube.txt" psnr_y
    grid=$value
    figure "$OUT/${name}_grid_equiangular.txt" psnr_y
    grid+=", $value dB"
    printf '| %s | %s | %s | %s | %s |\n' "$name" "$title" "${cells[0]}" "${cells[1]}" "$grid"
done

# error of the datapath by class
for spacing in "${spacings[@]}"; do
    file="$OUT/datapath_zoneplate_${spacing}.txt"
    printf '\nZone plate, %s, datapath:\n' "$spacing"
    grep -E '^(class|histogram_y|position_)' "$file" || { echo "zoneplate-study: FAIL no classes in $file" >&2; exit 1; }
done
echo "zoneplate-study: done"
