#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_replica_compare
seeds=${SEEDS:-"1 2 3 4"}
trials=${TRIALS:-12}
fault_patch=$root/tests/cases/faults/replica_threshold_old_stage.patch

shared=(
  "$root/rtl/porphyry_pkg.sv"
  "$root/sim/asap7_cells.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/replica_read_sequencer.sv"
  "$root/rtl/replica_slicer.sv"
  "$here/ffe_multiplier_reference.sv"
  "$here/ffe_adder_tree_reference.sv"
  "$here/replica_equalizer_reference.sv"
  "$here/replica_compare_tb.sv"
)

passed=0
failed=0

build_bench() {
  local name=$1 p=$2 equalizer=$3
  verilator --binary --timing --assert -j 4 -GP=$p --top-module replica_compare_tb \
    -Mdir "$build/obj_$name" -o replica_compare_tb "${shared[@]}" \
    "$root/rtl/ffe_multiplier.sv" "$root/rtl/ffe_adder_tree.sv" "$equalizer" \
    > "$build/build_$name.log" 2>&1 || { tail -20 "$build/build_$name.log"; exit 1; }
}

run_case() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q '^PASS$' "$build/$name.log" \
     && ! grep -q '^%Warning\|^%Error' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name: $(grep -m1 '^P=' "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $build/$name.log)"
    grep -m5 'DIFFER\|ERROR\|FAIL' "$build/$name.log" || true
  fi
}

rm -rf "$build"
mkdir -p "$build"

# VECTORS
# Only the samples and trial words are read, and they depend on the seed alone.
for seed in $seeds; do
  python3 "$root/tests/unit/replica/replica_golden.py" --p 8 --seed $seed --trials $trials \
    --out "$build/vectors_s$seed" > /dev/null
done

# CURRENT AGAINST REFERENCE
for p in 8 4; do
  build_bench "p$p" $p "$root/rtl/replica_equalizer.sv"
  for seed in $seeds; do
    run_case "p${p}_s$seed" "$build/obj_p$p/replica_compare_tb" \
      +vectors="$build/vectors_s$seed" +trials=$trials +seed=$seed
  done
done

# NEGATIVE CHECK
# The threshold of the patched copy loads at the stage of release 2.1, and
# every run must report differing cycles. A run that stops before its last
# beat does not count as caught.
mkdir -p "$build/fault/rtl"
cp "$root/rtl/replica_equalizer.sv" "$build/fault/rtl/"
if ! patch -p1 -d "$build/fault" --quiet --no-backup-if-mismatch < "$fault_patch" \
   || cmp -s "$root/rtl/replica_equalizer.sv" "$build/fault/rtl/replica_equalizer.sv"; then
  echo "FAIL  $fault_patch does not apply"
  exit 1
fi

for p in 8 4; do
  build_bench "fault_p$p" $p "$build/fault/rtl/replica_equalizer.sv"
  for seed in $seeds; do
    log=$build/fault_p${p}_s$seed.log
    "$build/obj_fault_p$p/replica_compare_tb" +vectors="$build/vectors_s$seed" \
      +trials=$trials +seed=$seed > "$log" 2>&1 || true
    if grep -q '^PASS$' "$log" || ! grep -q '^DIFFER' "$log" \
       || ! grep -q "^P=.* \([0-9]*\) beats compared of \1 required" "$log"; then
      failed=$((failed + 1))
      echo "FAIL  fault_p${p}_s$seed: difference not reported (see $log)"
    else
      passed=$((passed + 1))
      echo "pass  fault_p${p}_s$seed reported: $(grep -m1 'FAIL: ' "$log" | sed 's/.*FAIL: //')"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
