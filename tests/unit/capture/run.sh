#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_capture}
seeds=${SEEDS:-"1 2 3 4 5"}

# BUILD
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-INITIALDLY -Wno-ZERODLY \
  --output-split 0 --output-split-cfuncs 0 \
  -j 4 --build-jobs 4 \
  --top-module capture_tb -F "$here/files.f" \
  --Mdir "$build/obj" -o capture_tb > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "FAIL: build"
  exit 1
}

# RUN
runs=0
failures=0
for seed in $seeds; do
  runs=$((runs + 1))
  log=$build/seed_$seed.log
  if "$build/obj/capture_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "seed $seed: $(grep '^PASS' "$log")"
  else
    tail -n 30 "$log"
    echo "seed $seed: FAIL"
    failures=$((failures + 1))
  fi
done

if [ $runs -eq 0 ] || [ $failures -ne 0 ]; then
  echo "FAIL: $failures of $runs seeds"
  exit 1
fi
