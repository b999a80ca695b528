#!/usr/bin/env bash
# ============================================================
# release.sh
# Release run: layouts, sign-off, hand-off and release bars
# ============================================================

# Run from a clean checkout whose build folder starts empty. Each step's
# log and duration go to build/release.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
log=build/release
mkdir -p "$log"
summary=$log/summary.txt
: > "$summary"

step() {
    local name="$1"
    shift
    local start=$(date +%s)
    echo "release: $name started $(date -u +%FT%TZ)" | tee -a "$summary"
    "$@" > "$log/$name.log" 2>&1
    local status=$?
    echo "release: $name exit $status after $(( ($(date +%s) - start) / 60 )) min" | tee -a "$summary"
    return $status
}

echo "release: commit $(git rev-parse --short HEAD), signoff $(signoff --version 2>&1)" | tee -a "$summary"
failed=""
step layout make layout || failed="$failed layout"

# The top's sign-off reads the partition's, so the partition goes first.
# Then the top beside the own checks, which share build folders and run
# one after another.
step signoff-part make signoff-part || failed="$failed signoff-part"
step signoff-tops make signoff-top &
runs=$!
step own-checks make own-checks || failed="$failed own-checks"
wait $runs || failed="$failed signoff-tops"

step handoff make handoff || failed="$failed handoff"
step handoff-faults make handoff-faults || failed="$failed handoff-faults"

# The release bars of each configuration side by side
pids=()
for config in ssim_part ssim_top; do
    step "release-$config" signoff run "signoff/$config.toml" --release -j 4 --out "build/so/release_$config" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed="$failed release"
done

for name in signoff-part signoff-tops release-ssim_part release-ssim_top; do
    grep -E "^SIGNOFF " "$log/$name.log" | sed "s/^/release: $name: /" | tee -a "$summary"
done
if [[ -n "$failed" ]]; then
    echo "release: failed:$failed" | tee -a "$summary"
    exit 1
fi
echo "release: every step passed" | tee -a "$summary"
