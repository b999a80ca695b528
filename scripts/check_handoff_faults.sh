#!/usr/bin/env bash
# ============================================================
# check_handoff_faults.sh
# Hand-off checks on damaged copies of the views
# ============================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=build/handoff/ssim_part
faults=build/handoff/faults
libs="$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/ssim_part/config.mk" \
          WORK_HOME="$root/build/ssim_part" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"

if [[ ! -f $views/ssim_part.lef ]]; then
    echo "check_handoff_faults: no views in $views, run make handoff-part first" >&2
    exit 2
fi
rm -rf "$faults"

missed=0

copy_views() {
    mkdir -p "$faults/$1"
    cp "$views"/ssim_part.{lef,v} "$views"/ssim_part{,_shift}_slow.lib "$faults/$1/"
    ln -s "$root/$views/ssim_part.gds" "$faults/$1/ssim_part.gds"
}

# fault NAME EXPECTED-MESSAGE EDIT CHECK...
# The edit damages a fresh copy of the views in faults/NAME; the check
# must then fail and print the message.
fault() {
    local name="$1" says="$2" edit="$3"
    shift 3
    local copy=$faults/$name
    copy_views "$name"
    if ! (cd "$copy" && eval "$edit"); then
        echo "check_handoff_faults: MISSED $name: the edit failed"
        missed=1
        return
    fi
    local log=$copy/check.log
    if "$@" > "$log" 2>&1; then
        echo "check_handoff_faults: MISSED $name: the check passed"
        missed=1
    elif ! grep -q -- "$says" "$log"; then
        echo "check_handoff_faults: MISSED $name: failed without '$says'"
        tail -3 "$log"
        missed=1
    else
        echo "check_handoff_faults: caught $name: $(grep -m1 -- "$says" "$log")"
    fi
}

lef_check() {
    "$PYTHON_EXE" scripts/check_lef_gds.py "$faults/$1/ssim_part.lef" "$faults/$1/ssim_part.gds" \
        --netlist "$faults/$1/ssim_part.v" --supply-layer TopMetal1 "${@:2}"
}
lib_check() {
    CHECK_DESIGN=ssim_part CHECK_LIB="$faults/$1/ssim_part_slow.lib" CHECK_NETLIST="$faults/$1/ssim_part.v" \
        CHECK_LINK_LIBS="$libs" sta -no_splash -exit scripts/check_liberty_ports.tcl
}
# The shift model, which must time every scan port, as check_handoff.sh
# reads it
shift_lib_check() {
    CHECK_DESIGN=ssim_part CHECK_LIB="$faults/$1/ssim_part_shift_slow.lib" CHECK_NETLIST="$faults/$1/ssim_part.v" \
        CHECK_LINK_LIBS="$libs" CHECK_NEED_ARCS="scan_in* scan_out*" sta -no_splash -exit scripts/check_liberty_ports.tcl
}
# drop_arcs LIB PIN: removes the timing groups of one pin
drop_arcs() {
    "$PYTHON_EXE" - "$1" "$2" <<'PY'
import re, sys
path, pin = sys.argv[1:]
text = open(path).read()
start = text.index(f'pin("{pin}") {{')
depth, index = 0, start
while True:
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            break
    index += 1
block = text[start:index]
kept = re.sub(r"\n\s*timing\(\) \{.*", "\n    ", block, flags=re.S)
if kept == block:
    sys.exit(f"drop_arcs: {pin} has no timing group")
open(path, "w").write(text[:start] + kept + text[index:])
PY
}

# ============================================================
# LEF against GDS and netlist
# ============================================================

# The undamaged copy passes, so each failure below is its edit's
copy_views clean
if lef_check clean > "$faults/clean/check.log" 2>&1; then
    echo "check_handoff_faults: undamaged copy passed check_lef_gds"
else
    echo "check_handoff_faults: MISSED clean: the undamaged copy failed check_lef_gds"
    tail -3 "$faults/clean/check.log"
    missed=1
fi
if shift_lib_check clean > "$faults/clean/check_shift.log" 2>&1; then
    echo "check_handoff_faults: undamaged copy passed the shift model's check"
else
    echo "check_handoff_faults: MISSED clean: the undamaged shift model failed its check"
    tail -3 "$faults/clean/check_shift.log"
    missed=1
fi

fault lef_size "LEF outline" \
    "sed -i 's/SIZE 1500 BY 631.26/SIZE 1500 BY 640/' ssim_part.lef" lef_check lef_size
fault lef_pin_name "GDS label cell_valid" \
    "sed -i 's/\\bcell_valid\\b/cell_valid_late/' ssim_part.lef" lef_check lef_pin_name
fault lef_pin_layer "no GDS label inside" \
    "awk '/PIN cell_valid\$/{p=1} p&&/^ *LAYER Metal3 ;/{sub(/Metal3/,\"Metal4\"); p=0} {print}' ssim_part.lef > edited && mv edited ssim_part.lef" \
    lef_check lef_pin_layer
fault lef_obstruction "Metal4: " \
    "sed -i '/^    LAYER Metal4 ;\$/,+1d' ssim_part.lef" lef_check lef_obstruction
fault lef_supply_layer "supply pin VDD" \
    "true" lef_check lef_supply_layer --supply-layer TopMetal2
fault lef_edges "on the east edge" \
    "true" lef_check lef_edges --edges south west
fault netlist_port "netlist port cell_valid" \
    "sed -i '0,/input cell_valid;/s//input cell_valid_late;/' ssim_part.v" lef_check netlist_port
fault lef_antenna "pin cell_valid has no antenna data" \
    "awk '/^  PIN cell_valid\$/{p=1} p&&/ANTENNA/{next} /^  END cell_valid\$/{p=0} {print}' ssim_part.lef > edited && ! cmp -s edited ssim_part.lef && mv edited ssim_part.lef" \
    lef_check lef_antenna

# The top's footprint against release 1.1's: clk_core's pin moved 10 um
footprint_check() {
    "$PYTHON_EXE" scripts/lef_footprint.py compare "$faults/$1/ssim_top.lef" signoff/ssim_top_1_1_footprint.lef.txt
}
if [[ -f build/handoff/ssim_top/ssim_top.lef ]]; then
    fault lef_footprint "recorded, not in" \
        "awk '/^  PIN clk_core\$/{p=1} p&&/^ *RECT /{\$3=\$3+10; \$5=\$5+10; p=0} {print}' $root/build/handoff/ssim_top/ssim_top.lef > ssim_top.lef" \
        footprint_check lef_footprint
else
    echo "check_handoff_faults: MISSED lef_footprint: no build/handoff/ssim_top/ssim_top.lef, run make handoff first"
    missed=1
fi

# ============================================================
# Liberty against the netlist
# ============================================================

fault lib_pin "cell_valid (input) is in the netlist" \
    "sed -i 's/pin(\"cell_valid\")/pin(\"cell_valid_late\")/' ssim_part_slow.lib" lib_check lib_pin
fault lib_direction "is input in the netlist, output" \
    "awk '/pin\\(\"cell_valid\"\\)/{p=1} p&&/direction : input/{sub(/input/,\"output\"); p=0} {print}' ssim_part_slow.lib > edited && mv edited ssim_part_slow.lib" \
    lib_check lib_direction

fault shift_lib_arc "port scan_in\[1\] has no timing arc" \
    "drop_arcs ssim_part_shift_slow.lib 'scan_in[1]'" shift_lib_check shift_lib_arc

# ============================================================
# Withdrawn shape
# ============================================================

fault withdrawn "names RM_IHPSG13_2P_512x32_c2_bm_bist" \
    "echo '// RM_IHPSG13_2P_512x32_c2_bm_bist' >> ssim_part.v" scripts/check_withdrawn.sh "$faults/withdrawn"

if (( missed )); then
    echo "check_handoff_faults: FAIL"
    exit 1
fi
# The damaged copies go once every one was caught: left in the build
# folder, the withdrawn one failed check-withdrawn of a later
# make own-checks. On a miss they stay for inspection.
rm -rf "$faults"
echo "check_handoff_faults: every damaged copy failed its check"
