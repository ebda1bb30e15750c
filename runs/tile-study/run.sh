#!/usr/bin/env bash
# Tile study
set -euo pipefail

MODEL_BIN=${MODEL_BIN:-build/model/davit_model}
SOURCE=${SOURCE:-build/model/sources/full_grid.hex}
OUT=${OUT:-build/model/study}
mkdir -p "$OUT"

# run every candidate at full size
for tile in 16x16 32x8 16x8 32x16; do
    for order in raster serpentine; do
        echo "tile-study: $tile $order"
        "$MODEL_BIN" --size full --tile "$tile" --order "$order" --source "$SOURCE" --no-reference \
            > "$OUT/${tile}_${order}.txt"
    done
done

# tabulate the summaries
value() { sed -n "s/^$2=//p" "$1"; }
printf '| Tile | Order | L1 lines | L2 tiles | L1 misses per lane (0/1/2/3) | Tile reads | Source reads | Tile read cycles | Tile share | Video-in cmds/line | Video-in share | Total share |\n'
printf '|---|---|---|---|---|---|---|---|---|---|---|---|\n'
for tile in 16x16 32x8 16x8 32x16; do
    for order in raster serpentine; do
        file="$OUT/${tile}_${order}.txt"
        misses="$(value "$file" lane_misses0)/$(value "$file" lane_misses1)/$(value "$file" lane_misses2)/$(value "$file" lane_misses3)"
        printf '| %s | %s | %s | %s | %s | %s | %s | %s | %s | %s x %s bursts | %s | %s |\n' "$tile" "$order" \
            "$(value "$file" l1_lines)" "$(value "$file" l2_tiles)" "$misses" \
            "$(value "$file" tile_reads)" "$(value "$file" source_reads)" \
            "$(value "$file" sdram_tile_read_cycles)" "$(value "$file" sdram_tile_share)" \
            "$(value "$file" sdram_vin_commands_per_line)" "$(value "$file" sdram_vin_bursts_per_command)" \
            "$(value "$file" sdram_vin_share)" "$(value "$file" sdram_total_share)"
    done
done

# sweep the lane skew on the way to the L2
printf '\n| Tile | Order | Skew per lane (lookups) | Tile reads | Source reads |\n|---|---|---|---|---|\n'
for tile in 16x16 32x8 16x8; do
    for order in raster serpentine; do
        for skew in 0 250 500 1000 2000 4000; do
            file="$OUT/skew_${tile}_${order}_${skew}.txt"
            "$MODEL_BIN" --size full --tile "$tile" --order "$order" --source "$SOURCE" --no-reference \
                --l2-skew "$skew" > "$file" 2>/dev/null
            printf '| %s | %s | %s | %s | %s |\n' "$tile" "$order" "$skew" "$(value "$file" tile_reads)" \
                "$(value "$file" source_reads)"
        done
    done
done
echo "tile-study: done"
