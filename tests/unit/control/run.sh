#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_control/verilator
seeds=${SEEDS:-"1 2 3"}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 2; }

sources=(
  "$root/rtl/porphyry_pkg.sv"
  "$root/sim/asap7_cells.sv"
  "$root/sim/fakeram_256x64.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/port_gate.sv"
  "$root/rtl/revision_id.sv"
  "$root/rtl/bit_synchronizer.sv"
  "$root/rtl/table_sram.sv"
  "$root/rtl/config_input.sv"
  "$root/rtl/config_response.sv"
  "$root/rtl/config_capture.sv"
  "$root/rtl/config_engine.sv"
  "$root/rtl/search_controller.sv"
  "$root/tests/unit/control/control_tb_pkg.sv"
  "$root/tests/unit/control/control_crossbar_model.sv"
  "$root/tests/unit/control/control_replica_model.sv"
  "$root/tests/unit/control/control_capture_model.sv"
  "$root/tests/unit/control/control_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing --assert -j 4 \
  --timescale 1ps/1ps \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
  -I"$root/tests/unit/control" \
  --top-module control_tb \
  --Mdir "$build" -o control_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  if "$build/control_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 \
     && grep -q "^control: [0-9]* passed, 0 failed" "$build/seed_$seed.log"; then
    passed=$((passed + 1))
    echo "seed $seed: $(grep '^control:' "$build/seed_$seed.log")"
  else
    failed=$((failed + 1))
    echo "seed $seed: failed, see $build/seed_$seed.log"
    grep -m 20 -E "ERROR|FAIL|Assertion|fatal" "$build/seed_$seed.log" || tail -20 "$build/seed_$seed.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
