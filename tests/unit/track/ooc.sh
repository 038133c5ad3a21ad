#!/bin/sh
# Out-of-context synthesis and place and route of the preprocessor and the formatter
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/track/ooc}
SEED=${SEED:-1}
PLACER=${PLACER:-static}
export TMPDIR=/tmp
mkdir -p "$OUT"
PKG="$ROOT/rtl/common/zt_pkg.sv $ROOT/rtl/track/zt_track_pkg.sv"

for top in zt_preprocessor zt_formatter; do
  yosys -l "$OUT/$top.synth.log" -q -p "read_slang $PKG $ROOT/rtl/track/$top.sv --top $top; synth_ecp5 -top $top -json $OUT/$top.json; stat"
done

# Whole track path, synthesis only, for the resource budget
T=$ROOT/rtl/track
TRACK="$T/zt_track_slots.sv $T/zt_track_copy.sv $T/zt_preprocessor.sv $T/zt_query_mux.sv $T/zt_track_path.sv"
yosys -l "$OUT/zt_track_path.synth.log" -q -p "read_slang $PKG $TRACK --top zt_track_path; synth_ecp5 -top zt_track_path -json $OUT/zt_track_path.json; stat"

for top in zt_preprocessor zt_formatter; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer $PLACER --seed $SEED \
    --json "$OUT/$top.json" --report "$OUT/$top.report.json" -l "$OUT/$top.pnr.log" -q &
done
wait

for top in zt_preprocessor zt_formatter; do
  grep -E "Max frequency|Fmax|ERROR" "$OUT/$top.pnr.log" | tail -2
done
