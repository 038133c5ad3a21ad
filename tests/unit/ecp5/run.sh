#!/bin/bash
# ECP5 primitive models on Icarus and Verilator, both divider phases
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/top/ecp5
mkdir -p "$out"
failed=0

iverilog -g2012 -o "$out/tb.vvp" tests/unit/ecp5/tb_ecp5_models.sv sim/ecp5/*.v || failed=1
verilator --binary --timing -j 2 --top-module tb_ecp5_models -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --Mdir "$out/obj" -o tb tests/unit/ecp5/tb_ecp5_models.sv sim/ecp5/*.v \
  > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; failed=1; }

for phase in 0 1; do
  for sim in icarus verilator; do
    if [ "$sim" = icarus ]; then
      log=$(vvp -n "$out/tb.vvp" +clkdivf_phase=$phase 2>&1)
    else
      log=$("$out/obj/tb" +clkdivf_phase=$phase 2>&1)
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$log" | tail -1)
    echo "$sim clkdivf_phase=$phase: ${summary:-no summary}"
    grep '^FAIL' <<< "$log"
    if [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
      failed=1
    fi
  done
done
exit $failed
