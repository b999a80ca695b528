#!/usr/bin/env bash
# ============================================================
# check_withdrawn.sh
# Fails on any view that names the withdrawn SRAM
# ============================================================

set -euo pipefail

withdrawn="RM_IHPSG13_2P_512x32_c2_bm_bist"
folder="${1:-build}"
memory_list="${MEMORY_LIST_DIR:-build/memories}"

if [[ ! -d "$folder" ]]; then
    echo "check_withdrawn: no folder $folder" >&2
    exit 2
fi

# Netlists, LEF, Liberty, DEF, GDS and the memory list
found=0
while IFS= read -r -d '' file; do
    case "$file" in
        *.gz) hit=$(zcat -- "$file" | grep -a -c -F "$withdrawn" || true) ;;
        *)    hit=$(grep -a -c -F "$withdrawn" -- "$file" || true) ;;
    esac
    if [[ "$hit" != "0" ]]; then
        echo "check_withdrawn: $file names $withdrawn"
        found=1
    fi
done < <(
    {
        find -L "$folder" -type f \( \
            -name '*.v' -o -name '*.vg' -o -name '*.sv' -o \
            -name '*.lef' -o -name '*.lib' -o -name '*.def' -o \
            -name '*.gds' -o -name '*.gds.gz' -o -name '*.def.gz' -o -name '*.lib.gz' \) -print0
        for file in "$memory_list/memories.mk" "$memory_list/memories.json"; do
            [[ -f "$file" ]] && printf '%s\0' "$file"
        done
    } | sort -zu
)

if (( found )); then
    exit 1
fi
echo "check_withdrawn: no view under $folder or in the memory list names $withdrawn"
