#!/usr/bin/env bash
# ============================================================
# release.sh
# Release run: sign-off, hand-off views and release bars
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
step signoff make signoff || failed="$failed signoff"
step handoff make handoff || failed="$failed handoff"
step handoff-faults make handoff-faults || failed="$failed handoff-faults"

# Both levels' release bars side by side, four threads each
step release-part signoff run signoff/ssim_part.toml --release -j 4 --out build/so/release_part &
part=$!
step release-top signoff run signoff/ssim_top.toml --release -j 4 --out build/so/release_top &
top=$!
wait $part || failed="$failed release-part"
wait $top || failed="$failed release-top"

for name in signoff release-part release-top; do
    grep -E "^SIGNOFF " "$log/$name.log" | sed "s/^/release: $name: /" | tee -a "$summary"
done
if [[ -n "$failed" ]]; then
    echo "release: failed:$failed" | tee -a "$summary"
    exit 1
fi
echo "release: every step passed" | tee -a "$summary"
