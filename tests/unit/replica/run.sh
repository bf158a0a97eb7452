#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_replica
seeds=${SEEDS:-"1 2 3 4"}
trials=${TRIALS:-12}

sources=(
  "$root/rtl/porphyry_pkg.sv"
  "$root/sim/asap7_cells.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/replica_read_sequencer.sv"
  "$root/rtl/ffe_multiplier.sv"
  "$root/rtl/ffe_adder_tree.sv"
  "$root/rtl/replica_slicer.sv"
  "$root/rtl/replica_equalizer.sv"
  "$here/replica_tb.sv"
)

passed=0
failed=0

run_case() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q '^PASS$' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name: $(grep -m1 '^P=' "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $build/$name.log)"
    grep -m5 'ERROR\|FAIL' "$build/$name.log" || true
  fi
}

mkdir -p "$build"
python3 "$here/replica_golden.py" --self-test

for p in 8 4; do
  verilator --binary --timing --assert -j 4 -GP=$p --top-module replica_tb \
    -Mdir "$build/obj_p$p" -o replica_tb "${sources[@]}" > "$build/build_p$p.log" 2>&1
  for seed in $seeds; do
    vectors=$build/vectors_p${p}_s$seed
    python3 "$here/replica_golden.py" --p $p --seed $seed --trials $trials --out "$vectors"
    run_case "p${p}_s$seed" "$build/obj_p$p/replica_tb" +vectors="$vectors" +trials=$trials +seed=$seed
  done
done

# NEGATIVE CHECK
# One golden beat is flipped at the first beat of the second trial, and the
# testbench must report it.
corrupt=$build/vectors_corrupt
rm -rf "$corrupt"
cp -r "$build/vectors_p8_s1" "$corrupt"
python3 - "$corrupt/expected.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[2040] = f"{int(lines[2040], 16) ^ 0x1:04x}"
open(path, "w").write("\n".join(lines) + "\n")
PY
if "$build/obj_p8/replica_tb" +vectors="$corrupt" +trials=$trials +seed=1 > "$build/corrupt.log" 2>&1 \
   || grep -q '^PASS$' "$build/corrupt.log"; then
  failed=$((failed + 1))
  echo "FAIL  corrupt golden beat went unnoticed"
else
  passed=$((passed + 1))
  echo "pass  corrupt golden beat reported: $(grep -m1 'ERROR' "$build/corrupt.log")"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
