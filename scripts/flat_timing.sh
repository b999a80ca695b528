#!/bin/bash
# ============================================================
# flat_timing.sh
# Flat timing of ssim_top with its four partitions
# ============================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
part_results=$root/build/ssim_part/results/ihp-sg13g2/ssim_part/base
top_variants=$root/build/ssim_top/results/ihp-sg13g2/ssim_top
extract=$root/build/flat/extract

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --level top|part         top: ssim_top with u_part0..u_part3 (default); part: ssim_part alone
  --variant VARIANT        the top's layout variant (default eco, the ECO stage's output)
  --modes "func shift"     modes to time
  --corners "slow fast"    corners to time; typ may be added
  --top-netlist FILE       default: the variant's 6_final.v
  --part-netlist FILE      default: the partition's 6_final.v
  --top-parasitics DIR     folder of CORNER.spef for the top (default: build/flat/extract/CONFIG/parasitics,
                           CONFIG being the variant's sign-off configuration)
  --part-parasitics DIR    folder of CORNER.spef for the partition (default: build/flat/extract/ssim_part/parasitics)
  --extract                extract both levels first, with sign-off's extraction
  --liberty flow|kit       standard-cell Liberty of the flow and sign-off (default) or of the kit's libs.ref
  --late-derate X          replace the SDC's late derate, as a what-if margin
  --jobs N                 sessions at once (default 3)
  --name NAME              output folder build/flat/NAME (default: the level)
EOF
}

level=top
variant=eco
modes="func shift"
corners="slow fast"
top_netlist=""
part_netlist=$part_results/6_final.v
top_parasitics=""
part_parasitics=$extract/ssim_part/parasitics
run_extract=0
liberty=flow
late_derate=""
jobs=3
name=""

while [ $# -gt 0 ]; do
  case $1 in
    --level)             level=$2; shift 2 ;;
    --variant)           variant=$2; shift 2 ;;
    --modes)             modes=$2; shift 2 ;;
    --corners)           corners=$2; shift 2 ;;
    --top-netlist)       top_netlist=$(realpath -m "$2"); shift 2 ;;
    --part-netlist)      part_netlist=$(realpath -m "$2"); shift 2 ;;
    --top-parasitics)    top_parasitics=$(realpath -m "$2"); shift 2 ;;
    --part-parasitics)   part_parasitics=$(realpath -m "$2"); shift 2 ;;
    --extract)           run_extract=1; shift ;;
    --liberty)           liberty=$2; shift 2 ;;
    --late-derate)       late_derate=$2; shift 2 ;;
    --jobs)              jobs=$2; shift 2 ;;
    --name)              name=$2; shift 2 ;;
    -h|--help)           usage; exit 0 ;;
    *)                   usage; echo "flat_timing: unknown option $1"; exit 2 ;;
  esac
done

error() {
  echo "flat_timing: $*" >&2
  exit 2
}

case $level in
  top|part) ;;
  *) error "--level is top or part" ;;
esac
if [ -n "$late_derate" ] && ! [[ $late_derate =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  error "--late-derate takes a number"
fi
[ -n "${modes// }" ] && [ -n "${corners// }" ] || error "no mode or corner to time"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || error "--jobs takes a positive number"

# Sign-off's extraction of the top
case $variant in
  eco) top_config=ssim_top; suffix="" ;;
  *)   error "--variant is eco" ;;
esac
top_netlist=${top_netlist:-$top_variants/$variant/6_final.v}
top_parasitics=${top_parasitics:-$extract/$top_config/parasitics}
out=$root/build/flat/${name:-$level$suffix}

# ============================================================
# Corners and libraries
# ============================================================

declare -A stdcell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
declare -A sram_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C [typ]=typ_1p20V_25C)

# The flow and sign-off time with the platform's copy of the cell
# Liberty, an older revision than the kit's libs.ref.
case $liberty in
  flow) stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib ;;
  kit)  stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib ;;
  *)    error "--liberty is flow or kit" ;;
esac
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

for corner in $corners; do
  [ -n "${stdcell_corner[$corner]:-}" ] || error "unknown corner $corner (slow, fast, typ)"
done
for mode in $modes; do
  case $mode in
    func|shift) ;;
    *) error "unknown mode $mode (func, shift)" ;;
  esac
done

# ============================================================
# Extraction
# ============================================================

# Sign-off's extraction writes one SPEF per corner (maximum RC at slow,
# minimum at fast) and empties its output folder first.
if [ $run_extract = 1 ]; then
  levels="ssim_part"
  [ $level = top ] && levels="ssim_part $top_config"
  for design in $levels; do
    echo "flat_timing: extracting $design"
    mkdir -p "$extract"
    (cd "$root" && timeout 3600 signoff run "signoff/$design.toml" --only parasitics -j 1 --out "$extract/$design") \
      > "$extract/$design.log" 2>&1
    # The run's verdict also weighs the open-items list, so judge by the SPEFs
    for corner in $corners; do
      [ -s "$extract/$design/parasitics/${stdcell_corner[$corner]}.spef" ] ||
        { tail -5 "$extract/$design.log" >&2; error "extraction of $design wrote no ${stdcell_corner[$corner]}.spef"; }
    done
  done
fi

# ============================================================
# Inputs
# ============================================================

if [ $level = top ]; then
  design=ssim_top
  netlists="$part_netlist $top_netlist"
  partitions="u_part0 u_part1 u_part2 u_part3"
else
  design=ssim_part
  netlists=$part_netlist
  partitions=""
fi

for file in $netlists; do
  [ -f "$file" ] || error "missing netlist $file"
done

# Each SPEF must be newer than the netlist it annotates
spef_of() {
  local folder=$1 netlist=$2 corner=$3
  local file=$folder/${stdcell_corner[$corner]}.spef
  [ -f "$file" ] || error "missing parasitics $file (run with --extract)"
  [ "$file" -nt "$netlist" ] || error "$file is older than $netlist (run with --extract)"
  echo "$file"
}

declare -A spef partition_spef
for corner in $corners; do
  if [ $level = top ]; then
    spef[$corner]=$(spef_of "$top_parasitics" "$top_netlist" $corner) || exit 2
    partition_spef[$corner]=$(spef_of "$part_parasitics" "$part_netlist" $corner) || exit 2
  else
    spef[$corner]=$(spef_of "$part_parasitics" "$part_netlist" $corner) || exit 2
    partition_spef[$corner]=""
  fi
done

# ============================================================
# Sessions
# ============================================================

rm -rf "$out"
mkdir -p "$out"

sessions=""
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    cat > "$session/session.tcl" <<EOF
set mode              $mode
set corner            ${stdcell_corner[$corner]}
set design            $design
set netlists          {$netlists}
set liberty_files     {$stdcell_lib/sg13g2_stdcell_${stdcell_corner[$corner]}.lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${sram_corner[$corner]}.lib $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib}
set sdc_files         {$root/flow/$design/${design}_$mode.sdc}
set spef              {${spef[$corner]}}
set partitions        {$partitions}
set partition_spef    {${partition_spef[$corner]}}
set late_derate       {$late_derate}
set root              $root

if {[catch {source $root/scripts/flat_timing.tcl} message]} {
  puts "ERROR: \$message"
  exit 2
}
EOF
    sessions="$sessions $session"
  done
done

echo "flat_timing: $design${suffix:+ ($variant)}, modes: $modes, corners: $corners, liberty: $liberty, output in $out"
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (cd "$session" && timeout 3600 sta -no_splash -threads 1 -exit session.tcl > sta.log 2>&1; echo $? > status) &
done
wait

# ============================================================
# Report
# ============================================================

value() {
  awk -F'\t' -v key="$1" '$1 == key { sub(/^[^\t]*\t?/, ""); print; exit }' "$2"
}

# A session passes only on its own word and a clean exit
report() {
  local passed=0 session summary status setup_wns setup_tns hold_wns hold_tns result
  printf "\n%-6s %-16s %9s %9s %9s %9s %6s %6s  %s\n" mode corner setup_wns setup_tns hold_wns hold_tns uncon annot result
  for session in $sessions; do
    summary=$session/summary.tsv
    status=$(cat "$session/status" 2>/dev/null || echo 2)
    if [ ! -f "$summary" ] || [ -z "$(value result "$summary")" ]; then
      printf "%-23s session error (status %s): %s\n" "$(basename "$session")" "$status" \
        "$(grep -m1 -E '^(ERROR|Error)' "$session/sta.log")"
      continue
    fi
    read -r setup_wns setup_tns _ <<< "$(value setup "$summary")"
    read -r hold_wns hold_tns _ <<< "$(value hold "$summary")"
    result=$(value result "$summary" | cut -f1)
    printf "%-6s %-16s %9s %9s %9s %9s %6s %6s  %s\n" "$(value mode "$summary")" "$(value corner "$summary")" \
      "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$(value unconstrained "$summary" | cut -f1)" \
      "$(value off_tree "$summary")" "$result"
    if [ "$result" = pass ] && [ "$status" = 0 ]; then
      passed=$((passed + 1))
    fi
  done

  for session in $sessions; do
    summary=$session/summary.tsv
    [ -f "$summary" ] && [ -n "$(value result "$summary")" ] || continue
    echo
    echo "$(basename "$session"):"
    awk -F'\t' '$1 == "setup" || $1 == "hold" { printf "  worst %-5s %s -> %s\n", $1, $4, $5 }' "$summary"
    awk -F'\t' '$1 == "level" { printf "  %-12s %-5s %9s  %s -> %s\n", $2, $3, $4, $5, $6 }' "$summary"
    awk -F'\t' '$1 == "unconstrained" && $2 > 0 { printf "  unconstrained endpoints: %s\n", $3 }' "$summary"
    awk -F'\t' '$1 == "result" && $2 == "fail" { for (i = 3; i <= NF; i++) printf "  %s\n", $i }' "$summary"
    echo "  clock latency (ns)    count  early_min late_mean  late_max"
    awk -F'\t' '$1 == "latency" { printf "  %-8s %-6s %-8s %6d %9s %9s %9s\n", $2, $3, $4, $5, $6, $7, $8 }' "$summary"
    awk -F'\t' '$1 == "offset" { printf "  %s: %s flops %s ns from the top flops (late mean)\n", $2, $3, $4 }' "$summary"
    awk -F'\t' '$1 == "entry" { printf "  clk_core: %s pin at %s ns, its flops %s ns further\n", $2, $3, $4 }' "$summary"
  done

  echo
  if [ $passed = "$(echo $sessions | wc -w)" ]; then
    echo "FLAT TIMING PASS ($design)"
  else
    echo "FLAT TIMING FAIL ($design)"
  fi
}

report | tee "$out/report.txt"
[ "$(tail -1 "$out/report.txt")" = "FLAT TIMING PASS ($design)" ]
