#!/bin/bash
# ============================================================
# four_state.sh
# Unknown control outputs through reset, either level
# ============================================================

set -u

level=${1:-ssim_top}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${2:-$root/rtl}" 2>/dev/null && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

case "$level" in
  ssim_top|ssim_part) ;;
  *)
    echo "four_state: FAIL unknown level $level (ssim_top or ssim_part)"
    exit 2
    ;;
esac

if [ -z "$rtl" ]; then
  echo "four_state: FAIL no RTL folder ${2:-}"
  exit 2
fi

out=$root/build/fourstate/$level
if [ "$rtl" != "$root/rtl" ]; then
  out=$out.$(basename "$rtl")
fi
mkdir -p "$out"
rm -f "$out/four_state.vvp" "$out/run.log"

# Icarus skips the concurrent assertions and the cell timing paths it cannot model
iverilog -g2012 -gsupported-assertions -s "${level}_four_state_tb" -o "$out/four_state.vvp" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl"/ssim_*.sv \
  "$root/tb/${level}_four_state_tb.sv" > "$out/compile.log" 2>&1
if [ ! -s "$out/four_state.vvp" ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "four_state: FAIL $level does not build from $rtl"
  exit 1
fi

timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(ERROR|CLEARED|EDGES|FOUR_STATE)" "$out/run.log"

# A failed assertion in the design counts as well as an unknown output
if [ $status -ne 0 ] || grep -q "^ERROR" "$out/run.log" || ! grep -q "^FOUR_STATE PASS" "$out/run.log"; then
  echo "four_state: FAIL $level from $rtl (vvp status $status, log $out/run.log)"
  exit 1
fi
echo "four_state: PASS $level from $rtl"
