#!/bin/bash
# ============================================================
# check_latency.sh
# Partition update latency against its limit
# ============================================================

set -u

limit=${1:-8}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/latency
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out/latency.vvp"

# Icarus skips the concurrent assertions and the cell timing paths it cannot model
iverilog -g2012 -gsupported-assertions -s ssim_part_latency_tb -o "$out/latency.vvp" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root"/rtl/ssim_*.sv "$root/tb/ssim_part_latency_tb.sv" > "$out/compile.log" 2>&1
if [ ! -s "$out/latency.vvp" ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "check_latency: build failed"
  exit 1
fi

timeout 300 vvp -n "$out/latency.vvp" "+limit=$limit" > "$out/run.log" 2>&1
grep -E "^(FIGURE|ERROR|LATENCY|cells)" "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log"
