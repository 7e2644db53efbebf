#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/part_rtl
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lanes=${*:-1 2 3 4 5 6 7 8}

rtl=(
  rtl/tfm_filter_band.sv rtl/tfm_filter_bank.sv rtl/tfm_term_pipe.sv rtl/tfm_lane.sv
  rtl/tfm_band_sum.sv rtl/sram_256x64.sv rtl/clock_gate.sv rtl/tfm_part.sv
)
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
options=(-Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL -j 4)

cd "$root"
passed=0
failed=0
for n in $lanes; do
  work=$build/lanes$n
  mkdir -p "$work"
  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $n;/" rtl/tfm_pkg.sv > "$work/tfm_pkg.sv"

  # LINT
  verilator --lint-only -Wall "${options[@]}" --top-module tfm_part tests/part/lint.vlt \
    "$work/tfm_pkg.sv" "${rtl[@]}" "${models[@]}"

  # SIMULATION
  verilator --binary --timing --assert "${options[@]}" -Wno-fatal --top-module tfm_part_tb \
    --Mdir "$work/obj" -o tfm_part_tb tests/part/lint.vlt \
    "$work/tfm_pkg.sv" "${rtl[@]}" "${models[@]}" tests/part/tfm_part_tb.sv > "$work/build.log" 2>&1
  if "$work/obj/tfm_part_tb" +verilator+seed+$n | tee "$work/sim.log" | grep -q '^PASS$'; then
    passed=$((passed + 1))
  else
    echo "LANES $n failed, see $work/sim.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
