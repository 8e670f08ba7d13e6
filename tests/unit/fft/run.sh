#!/usr/bin/env bash
# Build and run the transform unit test

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FFT_BUILD:-$root/build/fft/unit}
seeds=${FFT_SEEDS:-"1 2 3"}

rtl=(
  "$root/rtl/fft32_dif.sv"
  "$root/rtl/fft32_dit.sv"
  "$root/rtl/fft_stage.sv"
  "$root/rtl/fft_twiddle.sv"
  "$root/rtl/fft_twiddle_eighth.sv"
  "$root/rtl/fft_twiddle_table.sv"
  "$root/rtl/fft_output.sv"
  "$root/rtl/clock_gate.sv"
  "$here/sg13g2_slgcp_1.sv"
)

mkdir -p "$build"

# Lint both transforms
for top in fft32_dif fft32_dit; do
  echo "fft: lint $top"
  verilator --lint-only -Wall --top-module "$top" "${rtl[@]}"
done

# Simulate each seed against the reference
for seed in $seeds; do
  run="$build/seed$seed"
  echo "fft: seed $seed, reference"
  python3 "$here/reference.py" "$run" --seed "$seed"
  echo "fft: seed $seed, simulation"
  "$here/../../../tools/unit_sim.sh" tb_fft 1ns/1ps 1 "${rtl[@]}" "$here/tb_fft.sv" +dir="$run" | tee "$run/sim.log"
  grep -q "^tb: PASS" "$run/sim.log"
  echo "fft: seed $seed, timing"
  python3 "$here/check_timing.py" "$run"
done

echo "fft: PASS"
