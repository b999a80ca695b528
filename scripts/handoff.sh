#!/usr/bin/env bash
# ============================================================
# handoff.sh
# Integration views of one level from its signed-off database
# ============================================================

set -euo pipefail

level="$1"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Views of a top variant other than eco go to a folder of their own
case "$level" in
    ssim_part)
        variant=base
        if [[ -n "${2:-}" && "$2" != base ]]; then
            echo "handoff: ssim_part has the base variant only" >&2
            exit 2
        fi
        config=(signoff/ssim_part.toml)
        name=ssim_part ;;
    ssim_top)
        variant="${2:-eco}"
        case "$variant" in
            eco) config=(signoff/ssim_top.toml -D variant=eco) ;;
            *) echo "handoff: no sign-off configuration for ssim_top variant $variant" >&2; exit 2 ;;
        esac
        name=ssim_top
        [[ "$variant" == eco ]] || name=ssim_top_$variant ;;
    *) echo "handoff: unknown level $level" >&2; exit 2 ;;
esac

results=build/$level/results/ihp-sg13g2/$level/$variant
out=build/handoff/$name
work=build/handoff/work/$name
part=build/handoff/ssim_part

# The sessions keep their logs in the work folder, away from the level's
# layout database, and take one thread each
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/$level" NUM_CORES=1
      LOG_DIR="$root/$work/orfs" OBJECTS_DIR="$root/$work/orfs" REPORTS_DIR="$root/$work/orfs" RESULTS_DIR="$root/$work/orfs")

inputs=("$results/6_final.odb" "$results/6_final.gds" "$results/6_final.sdc" "${config[0]}")
if [[ "$level" == ssim_top ]]; then
    inputs+=("$part/ssim_part.lef" "$part/ssim_part.v")
fi
for file in "${inputs[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "handoff: $file missing (make layout, then make handoff-part for the top)" >&2
        exit 2
    fi
done

rm -rf "$out" "$work"
mkdir -p "$out" "$work"

# ============================================================
# Extraction
# ============================================================

# Sign-off's own extraction of the same database, one SPEF a corner
extract=build/so/${name}_handoff_extract
if ! signoff run "${config[@]}" --only parasitics -j 3 --out "$extract" > "$work/extract.log" 2>&1; then
    tail -5 "$work/extract.log"
    echo "handoff: extraction failed" >&2
    exit 1
fi

declare -A rc_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for corner in slow typ fast; do
    cp "$extract/parasitics/${rc_corner[$corner]}.spef" "$out/${level}_$corner.spef"
done

# ============================================================
# Liberty of the functional mode, LEF and netlists
# ============================================================

# The model is timed without the SDC's driving cells, which
# write_timing_model would count into every arc, and one corner a
# session, since with several loaded each view gets the slow corner's
# clock-to-output.
sed '/^set_driving_cell /d' "$results/6_final.sdc" > "$work/timing_model.sdc"

pids=()
for corner in slow typ fast; do
    "${orfs[@]}" run RUN_SCRIPT="$root/scripts/handoff_views.tcl" RUN_LOG_NAME_STEM="handoff_$corner" \
        CORNERS="$corner" HANDOFF_TASK=corner HANDOFF_CORNER="$corner" \
        HANDOFF_ODB="$root/$results/6_final.odb" HANDOFF_SPEF="$root/$out/${level}_$corner.spef" \
        HANDOFF_SDC="$root/$work/timing_model.sdc" HANDOFF_OUT="$root/$work" \
        > "$work/session_$corner.log" 2>&1 &
    pids+=($!)
done

# ============================================================
# SDC of both modes
# ============================================================

# The modes wait for the corners, to keep within four threads
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
pids=()

for mode in func shift; do
    "${orfs[@]}" run RUN_SCRIPT="$root/scripts/handoff_views.tcl" RUN_LOG_NAME_STEM="handoff_$mode" \
        CORNERS=slow HANDOFF_TASK=mode HANDOFF_MODE="$mode" \
        HANDOFF_ODB="$root/$results/6_final.odb" HANDOFF_SPEF="$root/$out/${level}_slow.spef" \
        HANDOFF_SDC="$root/flow/$level/${level}_$mode.sdc" HANDOFF_OUT="$root/$work" \
        > "$work/session_$mode.log" 2>&1 &
    pids+=($!)
done

for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
pids=()

# ============================================================
# Liberty of the shift mode
# ============================================================

# The shift mode's SDC as written after the tree, without driving cells:
# scan enable (and at the top test mode) held at 1, so the model gives the
# scan paths alone at the shift clock
if [[ -f "$work/${level}_shift.sdc" ]]; then
    sed '/^set_driving_cell /d' "$work/${level}_shift.sdc" > "$work/timing_model_shift.sdc"
    for corner in slow typ fast; do
        "${orfs[@]}" run RUN_SCRIPT="$root/scripts/handoff_views.tcl" RUN_LOG_NAME_STEM="handoff_shift_$corner" \
            CORNERS="$corner" HANDOFF_TASK=corner HANDOFF_CORNER="$corner" HANDOFF_MODE=shift \
            HANDOFF_ODB="$root/$results/6_final.odb" HANDOFF_SPEF="$root/$out/${level}_$corner.spef" \
            HANDOFF_SDC="$root/$work/timing_model_shift.sdc" HANDOFF_OUT="$root/$work" \
            > "$work/session_shift_$corner.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
else
    failed=1
fi
for log in "$work"/session_*.log; do
    if (( failed )) || ! grep -q . "$log" || grep -q -E "^\[ERROR|^Error" "$log"; then
        echo "handoff: $(basename "$log"):"
        grep -E "ERROR|Error" "$log" | head -5 || true
        failed=1
    fi
done
if (( failed )); then
    echo "handoff: a session failed (logs in $work)" >&2
    exit 1
fi

mv "$work/${level}"_{slow,typ,fast}.lib "$work/${level}"_shift_{slow,typ,fast}.lib \
   "$work/${level}_func.sdc" "$work/${level}_shift.sdc" "$out/"
mv "$work/$level.v" "$work/$level.pg.v" "$out/"

# ============================================================
# LEF and GDS
# ============================================================

cp "$results/6_final.gds" "$out/$level.gds"
"$PYTHON_EXE" scripts/handoff_lef.py "$work/${level}_orfs.lef" "$out/$level.gds" "$work/$level.lef"

# Antenna areas from the kit's cell and memory LEFs. The partition's flow
# abstract has none, so the top reads the partition's hand-off views.
cells=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
abstract=$("${orfs[@]}" -s print-PART_LEF | sed -n 's/^PART_LEF: //p')
for lef in $("${orfs[@]}" -s print-ADDITIONAL_LEFS | sed -n 's/^ADDITIONAL_LEFS: //p'); do
    [[ "$lef" == "$abstract" ]] || cells+=("$lef")
done
blocks=()
if [[ "$level" == ssim_top ]]; then
    blocks=(--block "$part/ssim_part.lef" "$part/ssim_part.v")
fi
"$PYTHON_EXE" scripts/handoff_antenna.py "$work/$level.lef" "$work/${level}_pin_nets.txt" \
    --cells "${cells[@]}" "${blocks[@]}" --report "$work/antenna.rpt"
mv "$work/$level.lef" "$out/$level.lef"
for corner in slow typ fast; do
    for mode in "" _shift; do
        "$PYTHON_EXE" scripts/handoff_lib.py "$out/${level}${mode}_$corner.lib" "$out/$level.lef"
    done
done

# ============================================================
# Checks
# ============================================================

scripts/check_handoff.sh "$out" "$level"
