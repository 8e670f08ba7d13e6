#!/usr/bin/env bash
# Corner-turn unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/ct/unit
seeds=${SEEDS:-"1 2 3 4"}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run.sh: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator not found" >&2
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl=(
  "$root/rtl/corner_turn.sv"
  "$root/rtl/beam_output.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/clock_gate.sv"
)
models=(
  "$here/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"

# Lint both units
echo "== lint"
for top in corner_turn beam_output; do
  verilator --lint-only -Wall -DFUNCTIONAL "$here/models.vlt" --top-module "$top" "${rtl[@]}" "${models[@]}"
  echo "   $top clean"
done

# Build the bench
echo "== build"
verilator --binary --timing --assert -j 4 -DFUNCTIONAL --x-initial unique --x-assign unique --top-module corner_turn_tb \
  --Mdir "$build/obj" -o corner_turn_tb "$here/models.vlt" \
  "$here/corner_turn_tb.sv" "${rtl[@]}" "${models[@]}" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}
echo "   built in $build/obj"

# Run each seed, with registers of no reset starting at random values
for seed in $seeds; do
  echo "== seed $seed"
  log=$build/seed_$seed.log
  if ! "$build/obj/corner_turn_tb" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" 2>&1 | tee "$log" | grep -v '^- '; then
    echo "run.sh: seed $seed failed" >&2
    exit 1
  fi
  if ! grep -q '^PASS' "$log"; then
    echo "run.sh: seed $seed ended without PASS" >&2
    exit 1
  fi
done
echo "== all seeds passed"
