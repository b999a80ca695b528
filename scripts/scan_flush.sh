#!/bin/bash
# ============================================================
# scan_flush.sh
# Scan shift 0011 flush on a gate-level netlist
# ============================================================

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 <top module> <chains> <netlist>..." >&2
  echo "scan_flush: FAIL (no run)"
  exit 2
fi
top=$1
chains=$2
shift 2

if [ -z "${PDK_ROOT:-}" ]; then
  echo "scan_flush: FAIL (PDK_ROOT is not set)"
  exit 2
fi

# SCAN_RUN names the build folder, so that several netlists can be kept
run=${SCAN_RUN:-$top}
if [[ ! $run =~ ^[A-Za-z0-9_]+$ ]]; then
  echo "scan_flush: FAIL (run name $run)"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan/$run
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
netlists=()
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "scan_flush: FAIL (no netlist $netlist)"
    exit 2
  fi
  netlists+=("$(realpath "$netlist")")
done
rm -rf "$out"
mkdir -p "$out"

# ============================================================
# Chain trace and models
# ============================================================

python3 "$root/scripts/scan_setup.py" --top "$top" --chains "$chains" --liberty "$liberty" \
  --out "$out" "${netlists[@]}" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"
if [ $trace -ne 0 ] && [ $trace -ne 3 ]; then
  echo "scan_flush: FAIL $top (chain trace)"
  exit 1
fi

# ============================================================
# Build
# ============================================================

# The partition is compiled once and shared by its instances; the cells
# are inlined.
timeout 1200 verilator --binary --timing -j 3 -O1 --top-module ssim_scan_tb \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o ssim_scan_tb "$out/config.vlt" "$out/cells.v" "${netlists[@]}" \
  "$out/ssim_scan_setup.sv" "$root/tb/ssim_scan_tb.sv" > "$out/build.log" 2>&1
if [ ! -x "$out/obj/ssim_scan_tb" ]; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "scan_flush: FAIL $top (build)"
  exit 1
fi

# ============================================================
# Shift
# ============================================================

# Random power-up state, so that the preload has to flush it
timeout 600 "$out/obj/ssim_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
grep -E "^(chain|shift)" "$out/run.log"
if ! grep -q "^SCAN FLUSH PASS" "$out/run.log"; then
  echo "scan_flush: FAIL $top (shift)"
  exit 1
fi
if [ $trace -ne 0 ]; then
  echo "scan_flush: FAIL $top (chain coverage)"
  exit 1
fi
echo "scan_flush: PASS $top, $chains chains"
