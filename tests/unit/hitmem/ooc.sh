#!/bin/sh
# Out-of-context synthesis and placement of one hit memory at 160 MHz, with
# registers at its ports
set -e
cd "$(dirname "$0")/../../.."
superlayer=${SUPERLAYER:-8}
seed=${SEED:-1}
out=build/hitmem/ooc/sl$superlayer-seed$seed
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "read_slang -G SUPERLAYER=$superlayer --top zt_hit_memory_ooc \
  rtl/common/zt_pkg.sv rtl/hitmem/zt_hitmem_pkg.sv rtl/hitmem/zt_hit_memory.sv \
  tests/unit/hitmem/zt_hit_memory_ooc.sv; \
  synth_ecp5 -top zt_hit_memory_ooc -json $out/hitmem.json; tee -o $out/stat.txt stat"

/usr/bin/time -f "%e s" -o "$out/time.txt" \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 \
  --placer static --seed "$seed" --json "$out/hitmem.json" \
  --report "$out/report.json" -l "$out/nextpnr.log" --quiet
grep -E "Max frequency|Info: Device utilisation" -A0 "$out/nextpnr.log" | tail -3
cat "$out/time.txt"
