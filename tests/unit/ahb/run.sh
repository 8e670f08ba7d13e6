#!/usr/bin/env bash
# Build and run the AHB-Lite registers unit bench

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/ahb/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$work"
cd "$work"

# List the sources; the clock gate cell comes from the kit's model
cat > files.f <<LIST
$root/rtl/sync_2ff.sv
$root/rtl/clock_gate.sv
$root/rtl/zone_table.sv
$root/rtl/register_file.sv
$root/rtl/register_bridge.sv
$root/rtl/ahb_slave.sv
$root/rtl/ahb_registers.sv
$here/ahb_tb.sv
-v $cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
LIST

# Run each seed; any failure stops the script
for seed in $seeds; do
  echo "== ahb unit bench, seed $seed"
  status=0
  "$root/tools/unit_sim.sh" ahb_tb 1ns/100fs "$seed" @files.f 2>&1 | tee "seed_$seed.log" || status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "seed_$seed.log"; then
    echo "== seed $seed FAILED"
    exit 1
  fi
done
echo "== ahb unit bench passed for seeds $seeds"
