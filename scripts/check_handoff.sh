#!/usr/bin/env bash
# ============================================================
# check_handoff.sh
# Hand-off views of one level against each other
# ============================================================

set -uo pipefail

out="$1"
level="$2"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "$level" in
    ssim_part) lef_args=(--supply-layer TopMetal1) ;;
    ssim_top)  lef_args=(--supply-layer TopMetal2 --edges south west) ;;
    *) echo "check_handoff: unknown level $level" >&2; exit 2 ;;
esac
orfs=(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/$level")

failed=()

# ============================================================
# LEF against GDS and netlist
# ============================================================

"$PYTHON_EXE" scripts/check_lef_gds.py "$out/$level.lef" "$out/$level.gds" --netlist "$out/$level.v" "${lef_args[@]}" \
    || failed+=(lef)

# The top keeps release 1.1's outline, pin names, layers and shapes
if [[ "$level" == ssim_top ]]; then
    "$PYTHON_EXE" scripts/lef_footprint.py compare "$out/$level.lef" signoff/ssim_top_1_1_footprint.lef.txt \
        || failed+=(footprint)
fi

# ============================================================
# Liberty against the netlist, one corner at a time
# ============================================================

for corner in slow typ fast; do
    name=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
    libs=$("${orfs[@]}" "print-$name" | sed -n "s/^$name: //p")
    for mode in "" _shift; do
        view=${level}${mode}_$corner
        if [[ -z "$libs" || ! -f "$out/$view.lib" ]]; then
            echo "check_handoff: no $name or no $out/$view.lib"
            failed+=("lib${mode}_$corner")
            continue
        fi
        # The shift model must time every scan port
        need=""
        [[ -z "$mode" ]] || need="scan_in* scan_out*"
        CHECK_DESIGN="$level" CHECK_LIB="$out/$view.lib" CHECK_NETLIST="$out/$level.v" CHECK_LINK_LIBS="$libs" CHECK_NEED_ARCS="$need" \
            timeout 900 sta -no_splash -exit scripts/check_liberty_ports.tcl > "$out/check_$view.log" 2>&1
        grep "^check_liberty_ports" "$out/check_$view.log"
        grep -q "^check_liberty_ports: PASS" "$out/check_$view.log" || failed+=("lib${mode}_$corner")
    done
done

# ============================================================
# Withdrawn shape
# ============================================================

scripts/check_withdrawn.sh "$out" || failed+=(withdrawn)

if (( ${#failed[@]} )); then
    echo "check_handoff: FAIL $level: ${failed[*]}"
    exit 1
fi
echo "check_handoff: PASS $level"
