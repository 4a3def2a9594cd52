#!/usr/bin/env bash
# Equivalence of two versions of the receive partition
set -euo pipefail
cd "$(dirname "$0")/../.."

gold_files=${GOLD_FILES:?set GOLD_FILES to the released sources}
gate_files=${GATE_FILES:?set GATE_FILES to the changed sources}
out=${OUT:?set OUT to the output folder}
limit_s=${EQUIV_TIMEOUT:-1800}
export TMPDIR=/tmp
start_time=$(date +%s)

rm -rf "$out"
mkdir -p "$out"

# read and model each side
for side in gold gate; do
  files_var=${side}_files
  echo "equiv: reading $side"
  if ! RTL_FILES="${!files_var}" OUT=$out/$side.json timeout "$limit_s" \
    yosys -q -l "$out/${side}_read.log" -c tests/equiv/read.tcl > /dev/null; then
    tail -n 20 "$out/${side}_read.log"
    echo "FAIL equiv: cannot read $side, see $out/${side}_read.log"
    exit 1
  fi
  python3 tests/equiv/model_gates.py "$out/$side.json" "$out/${side}_model.json" --flops "$out/$side.flops" \
    --label "$side" | tee -a "$out/summary.txt" || { echo "FAIL equiv: cannot model the clock gates of $side"; exit 1; }
done

# match the flops by name
python3 tests/equiv/match.py "$out/gold.flops" "$out/gate.flops" | tee -a "$out/summary.txt" \
  || { echo "FAIL equiv: released flops missing"; exit 1; }

# prove
echo "equiv: proving, log in $out/prove.log"
prove_start=$(date +%s)
verdict=0
GOLD_NETLIST=$out/gold_model.json GATE_NETLIST=$out/gate_model.json STATUS=$out/status.txt \
  timeout "$limit_s" yosys -c tests/equiv/prove.tcl > "$out/prove.log" 2>&1 || verdict=$?
echo "equiv: proof ran $(( $(date +%s) - prove_start )) s"
grep -E '^Proved [0-9]+ |^Found [0-9]+ unproven|Proof for induction|Proving induction step' "$out/prove.log" || true

# read the count of proven points
if [ "$verdict" = 124 ]; then
  echo "FAIL equiv: proof timed out after $limit_s s"
  exit 1
fi
counts=$(grep -E '^ *Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$' "$out/status.txt" 2>/dev/null || true)
if [ "$(echo "$counts" | grep -c .)" != 1 ]; then
  tail -n 20 "$out/prove.log"
  echo "FAIL equiv: no point count in $out/status.txt"
  exit 1
fi
proven=$(echo "$counts" | awk '{print $4}')
unproven=$(echo "$counts" | awk '{print $8}')
echo "equiv: $proven points proven, $unproven unproven" | tee -a "$out/summary.txt"

# list the unproven points
grep -E '^ *Unproven \$equiv ' "$out/status.txt" \
  | sed -E 's/^ *Unproven \$equiv [^ ]+ ([^ ]+)_gold( \[[0-9]+\])? .*$/\1\2/' > "$out/unproven.txt" || true
sed -n '1,40s/^/unproven: /p' "$out/unproven.txt"
if [ "$unproven" -gt 40 ]; then
  echo "unproven: $(( unproven - 40 )) more in $out/unproven.txt"
fi

elapsed=$(( $(date +%s) - start_time ))
if [ "$verdict" = 0 ] && [ "$unproven" = 0 ] && [ "$proven" -gt 0 ] \
  && grep -q 'Equivalence successfully proven!' "$out/status.txt"; then
  echo "PASS equiv: all $proven points proven in $elapsed s"
else
  echo "FAIL equiv: $unproven of $(( proven + unproven )) points unproven in $elapsed s"
  exit 1
fi
