#!/usr/bin/env bash
# Scan shift simulation of one level
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:?set LEVEL to tdu_rx or tdu}
out=${OUT:-build/scan/$level}
period_ns=${PERIOD_NS:-40}
export TMPDIR=/tmp
start_time=$(date +%s)

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_views=""
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  sram_views="$sram_views $sram_lib/${macro}_typ_1p20V_25C.lib"
done

case $level in
  tdu_rx) sources=("${RX_NETLIST:?}"); defines="" ;;
  tdu) sources=("${RX_NETLIST:?}" "${TOP_NETLIST:?}"); defines="-DSCAN_TOP" ;;
  *) echo "scan: unknown level $level"; exit 2 ;;
esac

rm -rf "$out"
mkdir -p "$out/netlist"

# copy the netlists, damaged when asked
netlists=""
damaged=0
# Number the copies, because both levels' final netlists are named final.v.
index=0
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "scan: no netlist $source"; echo "SCAN FAIL $level"; exit 1; }
  index=$((index + 1))
  copy=$out/netlist/${index}_$(basename "$source")
  if [ -n "${DAMAGE:-}" ]; then
    echo "scan: damaging $source with $DAMAGE"
    sed -f "$DAMAGE" "$source" > "$copy"
    cmp -s "$source" "$copy" || damaged=1
  else
    cp "$source" "$copy"
  fi
  netlists="$netlists $copy"
done
if [ -n "${DAMAGE:-}" ] && [ "$damaged" -eq 0 ]; then
  echo "scan: $DAMAGE changed nothing"; echo "SCAN FAIL $level"; exit 1
fi

# model the cells from Liberty and the memories as stubs
echo "scan: cell models from $(basename "$cell_lib")"
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  || { echo "SCAN FAIL $level (cell models)"; exit 1; }
yosys -q -l "$out/stubs.log" -p "read_liberty -lib $sram_views; write_json $out/sram.json" \
  || { echo "SCAN FAIL $level (memory stubs)"; exit 1; }
python3 tests/scan/stubs.py "$out/sram.json" "$out/sram_stubs.v"

# trace the chains in the netlist
echo "scan: tracing chains in$netlists"
yosys -q -l "$out/read.log" -p "read_liberty -lib $cell_lib; read_liberty -lib $sram_views; \
  read_verilog $netlists; hierarchy -check -top $level; write_json $out/netlist.json" \
  || { tail -n 5 "$out/read.log"; echo "SCAN FAIL $level (netlist read)"; exit 1; }
trace_status=0
python3 tests/scan/chains.py --json "$out/netlist.json" --liberty "$cell_lib" --top "$level" \
  --report "$out/chains.txt" --plusargs "$out/plusargs.txt" || trace_status=$?
echo "scan: trace status $trace_status, report in $out/chains.txt"
[ -s "$out/plusargs.txt" ] || { echo "SCAN FAIL $level (trace)"; exit 1; }

# build the testbench
echo "scan: building with Verilator"
build_start=$(date +%s)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module scan_tb $defines -Mdir "$out/obj" -o scan_tb \
  tests/scan/scan.vlt tests/scan/scan_tb.sv tests/scan/clock_gates.v "$out/cells.v" "$out/sram_stubs.v" $netlists \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "SCAN FAIL $level (build)"; exit 1; }
echo "scan: built in $(( $(date +%s) - build_start )) s"

# shift from two random starts and from all ones
plusargs=$(cat "$out/plusargs.txt")
runs=""
for start in "random 1 2" "random 2 2" "ones 1 1"; do
  read -r name seed mode <<< "$start"
  log=$out/run_${name}_$seed.log
  echo "scan: run from $name start, seed $seed"
  run_start=$(date +%s)
  "$out/obj/scan_tb" +verilator+rand+reset+$mode +verilator+seed+$seed $plusargs +period_ns=$period_ns \
    > "$log" 2>&1 || echo "scan: run exited with status $?"
  grep -E '^(SHIFT|scan: chain|scan: done)' "$log" || true
  echo "scan: run took $(( $(date +%s) - run_start )) s"
  runs="$runs $log"
done

# judge every chain
python3 tests/scan/judge.py --level "$level" --trace "$out/chains.txt" $runs | tee "$out/verdict.txt"
echo "scan: $level took $(( $(date +%s) - start_time )) s"
tail -n 1 "$out/verdict.txt" | grep -qx "SCAN PASS $level"
