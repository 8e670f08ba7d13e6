#!/bin/bash
# Build and run the front end unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/front
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/front}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "lint: calibration_input, phase_generator, premultiplier"
verilator --lint-only -Wall -DFUNCTIONAL --top-module calibration_input "$here/kit_models.vlt" \
  "$rtl/calibration_input.sv" "$rtl/sram_256x32.sv" "$rtl/clock_gate.sv" "$here/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for top in phase_generator premultiplier; do
  verilator --lint-only -Wall --top-module $top "$rtl/phase_generator.sv" "$rtl/phase_factor.sv" \
    "$rtl/phase_table.sv" "$rtl/premultiplier.sv" "$rtl/clock_gate.sv" "$here/sg13g2_slgcp_1.sv"
done

echo "build: phase factor test"
verilator --cc --exe --build -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module phase_factor -Mdir "$build/phase_factor_sim" -CFLAGS "-I$here -std=c++17" \
  "$rtl/phase_factor.sv" "$rtl/phase_table.sv" "$rtl/clock_gate.sv" "$here/sg13g2_slgcp_1.sv" \
  "$here/tb_phase_factor.cpp" -o tb >"$build/phase_factor_build.log"
echo "run: phase factor test"
"$build/phase_factor_sim/tb"

echo "build: front end test"
verilator --cc --exe --build -j 4 -O2 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_harness -Mdir "$build/front_sim" -CFLAGS "-I$here -std=c++17" \
  "$here/front_harness.sv" "$rtl/calibration_input.sv" "$rtl/phase_generator.sv" "$rtl/phase_factor.sv" \
  "$rtl/phase_table.sv" "$rtl/premultiplier.sv" "$rtl/sram_256x32.sv" "$rtl/clock_gate.sv" \
  "$here/sg13g2_slgcp_1.sv" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$here/tb_front.cpp" -o tb >"$build/front_build.log"
echo "run: front end test"
"$build/front_sim/tb"
