#!/usr/bin/env bash
# Release runs from a clean checkout
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/release_runs.sh COMMIT FOLDER [REPOSITORY]"
    exit 1
fi
commit=$1
folder=$2
repository=${3:-$(cd "$(dirname "$0")/.." && pwd)}
targets="pnr fullrate r1-vsync r4-full fullsim model coverage netlist-smoke netlist-smoke-equi fourstate sdram-phase-window"
equiangular_targets="fullsim r4-full fullrate"

# install the model checker that make model uses
if ! command -v rumur > /dev/null; then
    echo "release: installing rumur"
    apt-get update -qq && apt-get install -y -qq rumur > /dev/null || { echo "release: cannot install rumur"; exit 1; }
fi

# check out the commit three times, for CI, the release targets and the equi-angular runs
if [ -e "$folder" ]; then
    echo "release: $folder exists, choose a new folder"
    exit 1
fi
mkdir -p "$folder"
for checkout in ci release equiangular; do
    git clone -q "$repository" "$folder/$checkout" && git -C "$folder/$checkout" checkout -q "$commit" || {
        echo "release: cannot check out $commit"
        exit 1
    }
done
echo "release: commit $(git -C "$folder/release" rev-parse --short HEAD) in $folder"

# run CI with an empty home, beside the release targets
mkdir -p "$folder/ci-home"
( start=$(date +%s)
  env -i PATH="$PATH" HOME="$folder/ci-home" bash -c "cd '$folder/ci' && .ci/run" > "$folder/ci.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$folder/ci.status"
  echo "release: .ci/run finished, status and seconds $(cat "$folder/ci.status")" ) &

# Run the release targets in one make, so that their shared inputs are built once. The
# longest targets come first, and -k lets every other target finish after a failure.
( cd "$folder/release" || exit 1
  start=$(date +%s)
  make -k -j12 --output-sync=target $targets > "$folder/release.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$folder/release.status"
  echo "release: release targets finished, status and seconds $(cat "$folder/release.status")" ) &

# The full-size runs in equi-angular spacing build the same simulators, so
# they run in a checkout of their own.
( cd "$folder/equiangular" || exit 1
  start=$(date +%s)
  make -k -j6 --output-sync=target SPACING=equiangular $equiangular_targets > "$folder/equiangular.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$folder/equiangular.status"
  echo "release: equi-angular targets finished, status and seconds $(cat "$folder/equiangular.status")" ) &
wait

# report each target's summary lines
for target in $targets; do
    echo "release: $target"
    grep -E "^$target: |^[0-9]+ passed, [0-9]+ failed" "$folder/release.log" | tail -3 | sed 's/^/  /'
done
for target in $equiangular_targets; do
    echo "release: $target, equi-angular spacing"
    grep -E "^$target: |^[0-9]+ passed, [0-9]+ failed" "$folder/equiangular.log" | tail -3 | sed 's/^/  /'
done
read -r ci_status ci_seconds < "$folder/ci.status"
read -r release_status release_seconds < "$folder/release.status"
read -r equiangular_status equiangular_seconds < "$folder/equiangular.status"
echo "release: .ci/run status $ci_status in $ci_seconds s, release targets status $release_status in" \
    "$release_seconds s, equi-angular targets status $equiangular_status in $equiangular_seconds s"
[ "$ci_status" = 0 ] && [ "$release_status" = 0 ] && [ "$equiangular_status" = 0 ]
