#!/usr/bin/env bash
# Four-state simulation of the RTL after reset
set -euo pipefail
cd "$(dirname "$0")/../.."
design=${DESIGN:-designs/tdu.json}
out=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# compile the RTL with the kit's cell and SRAM models
echo "four-state: RTL of $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# apply a deliberate fault to a copy of the RTL when asked
if [ -n "${DAMAGE:-}" ]; then
  echo "four-state: damaging a copy of the RTL with $DAMAGE"
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  for file in $files; do
    sed -f "$DAMAGE" "$file" > "$out/rtl/$(basename "$file")"
  done
  files=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
fi
# check the clock gate enables of the design when asked (GATE_CHECK=1)
tops="-s tdu_fourstate_tb"
checks=""
if [ "${GATE_CHECK:-0}" = 1 ]; then
  echo "four-state: checking every clock gate enable from the fourth clock edge"
  tops="$tops -s tdu_fourstate_gates"
  checks=tests/fourstate/gate_enables.sv
fi
echo "four-state: compiling with Icarus"
iverilog -g2012 -o "$out/tdu_fourstate.vvp" $tops \
  $files tests/fourstate/tdu_fourstate_tb.sv $checks \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "FOURSTATE FAIL compile"; exit 1; }

# run and judge the last line
echo "four-state: running"
vvp -n "$out/tdu_fourstate.vvp" | tee "$out/run.log"
grep "^FOURSTATE" "$out/run.log" | tail -n 1 | grep -qx "FOURSTATE PASS"
