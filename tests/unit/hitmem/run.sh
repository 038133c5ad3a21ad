#!/bin/sh
# Hit memory unit tests: Verilator run of every case, Icarus compile
set -e
cd "$(dirname "$0")/../../.."
out=build/hitmem/unit
mkdir -p "$out"
sources="rtl/common/zt_pkg.sv rtl/hitmem/zt_hitmem_pkg.sv rtl/hitmem/zt_hit_memory.sv tests/unit/hitmem/tb_hit_memory.sv"

verilator --lint-only -Wall tests/unit/hitmem/lint.vlt rtl/common/zt_pkg.sv \
  rtl/hitmem/zt_hitmem_pkg.sv rtl/hitmem/zt_hit_memory.sv --top-module zt_hit_memory

status=0
for config in "8 1" "0 0" "5 3" "2 2"; do
  set -- $config
  name=sl$1-q$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSUPERLAYER=$1 -GQUADRANT=$2 --top-module tb_hit_memory \
    --Mdir "$out/obj-$name" -o tb $sources > "$out/build-$name.log" 2>&1
  "$out/obj-$name/tb" > "$out/run-$name.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|coverage|longest)" "$out/run-$name.log" | head -12
  grep -q "^PASS" "$out/run-$name.log" || status=1
done

# Icarus: four-state smoke run with short phases
if iverilog -g2012 -o "$out/tb_icarus" $sources > "$out/icarus.log" 2>&1; then
  vvp -n "$out/tb_icarus" +long=0 +smoke > "$out/run-icarus.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR)" "$out/run-icarus.log" | head -12
  grep -q "^PASS" "$out/run-icarus.log" || status=1
else
  echo "Icarus compile failed"
  status=1
fi
grep -v "sorry: constant selects" "$out/icarus.log" || true

exit $status
