#!/bin/bash
# Testbench with the register window rules
# Usage, from the project's root: tests/mutants/window_rules.sh [rtl|MUTANT] [TEST...]

set -euo pipefail

variant=${1:-rtl}
shift || true
tests=${*:-}
work=build/window_rules/$variant
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}

# Take another rules file from WINDOW_RULES, as for a run without the rules
rules=${WINDOW_RULES:-tests/mutants/window_rules.sv}

# Take the sources, the runs and the clock period from the design description
read_design() {
  python3 -c "import json, sys; design = json.load(open('designs/nokomis_fbp.json')); $1"
}
sources=$(read_design "print(' '.join(design['files']))")
period=$(read_design "print(design['clocks'][0]['period_ns'])")
mapfile -t runs < <(read_design "print('\n'.join(design['bench']['plusargs']))")

# Write the mutated copies, with the mutant in its own partition alone
rm -rf "$work"
mkdir -p "$work"
files=()
if [ "$variant" != rtl ]; then
  python3 tests/mutants/mutate.py "$variant" --top --out "$work/src"
fi
for file in $sources; do
  copy=$work/src/$(basename "$file")
  if [ -f "$copy" ]; then files+=("$copy"); else files+=("$file"); fi
done
echo "window rules: building the bench ($variant) in $work"

# Build with the kit's SRAM and clock gate models and the bound rules
start=$(date +%s)
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module nokomis_fbp_tb -Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${files[@]}" "$rules" tb/nokomis_fbp_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: build"; exit 1; }
echo "window rules: built in $(($(date +%s) - start)) s"

# Run each chosen run of the bench. A run passes when the bench ends in
# BENCH PASS and no rule fired.
failed=0
ran=0
for plusargs in "${runs[@]}"; do
  test=$(sed -E 's/.*\+test=([^ ]*).*/\1/' <<<"$plusargs")
  if [ -n "$tests" ] && ! grep -qw -- "$test" <<<"$tests"; then
    continue
  fi
  ran=$((ran + 1))
  name=$(tr -d '+' <<<"$plusargs" | tr ' ' ',')
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/Vnokomis_fbp_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error\|window rule:" "$log"; then
    echo "$name: pass"
  else
    grep -m 3 "window rule:\|ERROR\|%Error" "$log" || true
    echo "$name: FAIL, exit $status (see $log)"
    failed=1
  fi
done
if [ $ran -eq 0 ]; then
  echo "FAIL: no run of the bench matches '$tests'"
  exit 1
fi

# Make sure that the rules were bound at all 4 windows and 8 banks, and
# that each of them saw reads or word changes over the runs
counts=$(cat "$work"/*.log | grep -E "^window rules: .* (checked|saw) [0-9]+ " || true)
instances=$(awk 'NF {print $3}' <<<"$counts" | sort -u | wc -l)
idle=$(awk '{total[$3] += $5} END {for (name in total) if (total[name] == 0) print name}' <<<"$counts")
if [ $failed -eq 0 ]; then
  if [ "$instances" -ne 12 ] || [ -n "$idle" ]; then
    echo "FAIL: the rules reported from $instances of 12 places${idle:+, and saw nothing at $(wc -l <<<"$idle") of them, such as $(head -1 <<<"$idle")}"
    exit 1
  fi
  echo "window rules: bound at $instances places, $(awk '/bank reads/ {reads += $5} /changes/ {changes += $5} \
    END {print reads " bank reads and " changes " word changes checked"}' <<<"$counts")"
fi
exit $failed
