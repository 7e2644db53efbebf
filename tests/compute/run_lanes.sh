#!/bin/bash
# Runs the geometry lane test and the compute test at every LANES from 1 to 8.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/compute_rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=$root/tests/compute
failed=0
passed=0

# GEOMETRY LANE
mkdir -p "$build/geometry"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Mdir "$build/geometry/obj" --top-module tb_geometry \
  "$root/rtl/tfm_pkg.sv" "$root/rtl/tfm_cordic.sv" "$root/rtl/tfm_element_weight.sv" \
  "$tests/tfm_compute_ref.sv" "$tests/tb_geometry.sv" -o tb > "$build/geometry/build.log" 2>&1
"$build/geometry/obj/tb" > "$build/geometry/run.log" 2>&1 || true
grep "^geometry" "$build/geometry/run.log" || true
if grep -q "^1 passed, 0 failed" "$build/geometry/run.log"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

# COMPUTE AT EVERY LANES
for lanes in 1 2 3 4 5 6 7 8; do
  work=$build/lanes$lanes
  mkdir -p "$work"
  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" "$root/rtl/tfm_pkg.sv" > "$work/tfm_pkg.sv"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -DFUNCTIONAL -Mdir "$work/obj" --top-module tb_compute \
    "$work/tfm_pkg.sv" $(sed "s|^|$root/|" "$tests/rtl.f") "$root/rtl/clock_gate.sv" "$tests/sg13g2_slgcp_1.sv" \
    "$root/rtl/sram_512x64.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$tests/tfm_compute_ref.sv" "$tests/tb_compute.sv" -o tb > "$work/build.log" 2>&1
  "$work/obj/tb" > "$work/run.log" 2>&1 || true
  grep -E "^compute|last beat" "$work/run.log" || echo "compute LANES=$lanes: no result"
  if grep -q "^1 passed, 0 failed" "$work/run.log"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
