#!/usr/bin/env bash
# ============================================================
# rebuild_release.sh
# Rebuilds a named release and compares its layouts
# ============================================================

# Usage: rebuild_release.sh [--compare] RELEASE [FOLDER]
# RELEASE is 1.0, 1.1, 2.0 or 2.0.1. The release commit is checked out as a work tree
# in FOLDER/tree (default build/rebuild/RELEASE), with its own build
# folder FOLDER/build, and make layout runs there. The files that the
# release rests on are then compared with the hashes recorded in this
# checkout's runs/layout_hashes.txt (release 2.0: runs/layout_hashes_2_0.txt,
# 2.0.1: runs/layout_hashes_2_0_1.txt). Sign-off is not run again: the
# release records stand as recorded. --compare only compares an earlier
# rebuild in FOLDER, and LAYOUT_RECORD names another record to compare
# with.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

compare_only=0
if [[ "${1:-}" == --compare ]]; then
    compare_only=1
    shift
fi
release="${1:-}"
case "$release" in
    1.0) commit=c72f7df4daf23895173f94187e23c7755c2b178a ;;
    1.1) commit=07bf68e203159711ccfaf977429a14aae89a9cf0 ;;
    2.0) commit=1d6e72f0bfaa49cebabedf7d5d668123af3d1a23 ;;
    2.0.1) commit=76897fd493b7a7fcf63640d135a4d99a83bf1dba ;;
    *)
        echo "usage: rebuild_release.sh 1.0|1.1|2.0|2.0.1 [FOLDER]" >&2
        exit 2
        ;;
esac
folder=$(realpath -m "${2:-build/rebuild/$release}")
default_record=$root/runs/layout_hashes.txt
case "$release" in
    2.0) default_record=$root/runs/layout_hashes_2_0.txt ;;
    2.0.1) default_record=$root/runs/layout_hashes_2_0_1.txt ;;
esac
record=$(realpath -m "${LAYOUT_RECORD:-$default_record}")

# Release 1.0 has no beam_last variant and no patched synthesis
expected=$(mktemp)
trap 'rm -f "$expected"' EXIT
grep -v '^#' "$record" > "$expected"
if [[ "$release" == 1.0 ]]; then
    grep -v -e beam_last "$record" | grep -v '^#' > "$expected"
fi
if [[ ! -s "$expected" ]]; then
    echo "rebuild_release: no hashes for release $release in $record" >&2
    exit 1
fi

# Work tree and build folder
if (( compare_only )); then
    echo "rebuild_release: release $release, comparing the build in $folder"
else
    mkdir -p "$folder"
    if [[ -e "$folder/tree" ]]; then
        git worktree remove --force "$folder/tree" 2>/dev/null || rm -rf "$folder/tree"
        git worktree prune
    fi
    git worktree add --detach "$folder/tree" "$commit" > /dev/null || exit 1
    rm -rf "$folder/build"
    mkdir -p "$folder/build"
    ln -sfn "$folder/build" "$folder/tree/build"

    echo "rebuild_release: release $release, commit ${commit:0:7}, in $folder"
    start=$(date +%s)
    if ! make -C "$folder/tree" layout > "$folder/layout.log" 2>&1; then
        tail -20 "$folder/layout.log"
        echo "rebuild_release: FAIL, make layout stopped after $(( ($(date +%s) - start) / 60 )) min ($folder/layout.log)"
        exit 1
    fi
    echo "rebuild_release: make layout took $(( ($(date +%s) - start) / 60 )) min"
fi

# Layouts and netlists against the record
failed=0
count=0
while read -r hash path; do
    count=$((count + 1))
    file="$folder/build/$path"
    if [[ ! -f "$file" ]]; then
        echo "  missing  $path"
        failed=1
        continue
    fi
    actual=$(sha256sum < "$file" | cut -d' ' -f1)
    if [[ "$actual" == "$hash" ]]; then
        echo "  equal    $path"
    else
        echo "  differs  $path"
        failed=1
    fi
done < "$expected"

if (( failed )); then
    echo "rebuild_release: FAIL, release $release differs from $record"
    exit 1
fi
echo "rebuild_release: PASS, release $release, $count files equal to $record"
