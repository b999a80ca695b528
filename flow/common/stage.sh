#!/usr/bin/env bash
# ============================================================
# stage.sh
# Runs a flow stage when its inputs' content changed
# ============================================================

# Usage: stage.sh STAMP RESULT KEY_FILE... -- COMMAND...
# The stage's key is the SHA-256 of each input's path (from the project
# root) and content. A missing RESULT or a key other than the one in
# STAMP runs COMMAND; the key is written to STAMP once it succeeds.

set -euo pipefail

stamp="$1"
result="$2"
shift 2

inputs=()
while (( $# )) && [[ "$1" != "--" ]]; do
    inputs+=("$1")
    shift
done
if (( $# == 0 )); then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

key=$(
    for file in "${inputs[@]}"; do
        if [[ ! -f "$file" ]]; then
            echo "stage.sh: missing input $file" >&2
            exit 2
        fi
        printf '%s %s\n' "${file#"$PWD"/}" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp")
if [[ -f "$result" && -f "$stamp" && "$(cat "$stamp")" == "$key" ]]; then
    echo "stage $name: up to date"
    exit 0
fi

echo "stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$key" > "$stamp"
