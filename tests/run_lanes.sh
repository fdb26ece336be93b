#!/bin/bash
# Testbench on another lane count
# Usage, from the project's root: tests/run_lanes.sh [LANES] [TEST...]

set -euo pipefail

lanes=${1:-4}
shift || true
tests=${*:-workload}
work=build/bench/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Change the partition's default in a copy of the RTL, because the simulator
# overrides parameters only on the top
rm -rf "$work"
mkdir -p "$work/rtl"
files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/nokomis_fbp.json'))['files']))"); do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
  files+=("$work/$file")
done
sed -i -E "s/(parameter int LANES *= *)[0-9]+/\1$lanes/" "$work/rtl/partition/bp_partition.sv"
if ! grep -Eq "parameter int LANES *= *$lanes\b" "$work/rtl/partition/bp_partition.sv"; then
  echo "FAIL: no LANES default to change in bp_partition.sv"
  exit 1
fi
echo "building the bench with LANES = $lanes in $work"

# Build with the kit's SRAM and clock gate models
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module nokomis_fbp_tb -Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${files[@]}" tb/nokomis_fbp_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: build"; exit 1; }

# Run each test and keep its log
failed=0
for test in $tests; do
  log=$work/$test.log
  "$work/obj/Vnokomis_fbp_tb" "+test=$test" "+lanes=$lanes" +period_ns=6.45 > "$log" 2>&1 || true
  grep FIGURE "$log" || true
  if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test: pass"
  else
    grep -m 5 ERROR "$log" || true
    echo "$test: FAIL (see $log)"
    failed=1
  fi
done
exit $failed
