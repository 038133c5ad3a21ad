#!/bin/sh
# Out-of-context place and route of the track path units at 160 MHz
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/track/ooc}
SEED=${SEED:-1}
FREQ=${FREQ:-160}
export TMPDIR=/tmp
mkdir -p "$OUT"

T=$ROOT/rtl/track
PKG="$ROOT/rtl/common/zt_pkg.sv $T/zt_track_pkg.sv"
CELLS="$(yosys-config --datdir)/ecp5/cells_bb.v"
C=$ROOT/rtl/common
TRACK="$C/zt_replica.sv $C/zt_phase_follow.sv $ROOT/rtl/engine/zt_mult18.sv $T/zt_track_slots.sv $T/zt_track_copy.sv $T/zt_preprocessor.sv $T/zt_query_mux.sv $T/zt_track_path.sv"
TOPS="ooc_preprocessor ooc_card_formatter ooc_track_path"

# Synthesis, skipped when the netlist is newer than every source. Flops
# named *_replica are kept apart as in the card flow.
SOURCES="$PKG $TRACK $T/zt_formatter.sv $HERE/ooc_track.sv $HERE/ooc_card.sv"
for top in $TOPS; do
  stale=1
  if [ -f "$OUT/$top.json" ]; then
    stale=0
    for f in $SOURCES; do [ "$f" -nt "$OUT/$top.json" ] && stale=1; done
  fi
  [ $stale = 1 ] || continue
  yosys -l "$OUT/$top.synth.log" -q -p "read_slang -v $CELLS $PKG $TRACK $T/zt_formatter.sv \
    $HERE/ooc_track.sv $HERE/ooc_card.sv --top $top; proc; \
    setattr -set keep 1 w:*_replica %ci1 t:\$dff %i; \
    synth_ecp5 -top $top -json $OUT/$top.json; tee -o $OUT/$top.stat.txt stat"
done

# Place and route, one core each
pids=""
for top in $TOPS; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $FREQ --placer static \
    --seed $SEED --json "$OUT/$top.json" --report "$OUT/$top.seed$SEED.report.json" \
    -l "$OUT/$top.seed$SEED.pnr.log" -q > /dev/null 2>&1 &
  pids="$pids $!"
done

# A run that stops, or a log without its figure, is a failure
status=0
for pid in $pids; do
  wait $pid || status=1
done

for top in $TOPS; do
  log=$OUT/$top.seed$SEED.pnr.log
  fmax=$(grep -E "Max frequency for clock" "$log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  luts=$(awk '$2 == "LUT4" {n = $1} END {print n}' "$OUT/$top.stat.txt")
  carries=$(awk '$2 == "CCU2C" {n = $1} END {print n}' "$OUT/$top.stat.txt")
  ffs=$(awk '$2 == "TRELLIS_FF" {n = $1} END {print n}' "$OUT/$top.stat.txt")
  if [ -z "$fmax" ]; then
    echo "FAIL $top seed $SEED: no frequency in $log"
    status=1
  else
    echo "$top seed $SEED: $fmax MHz at $FREQ, LUT4 $luts, CCU2C $carries, FF $ffs"
    grep -q "PASS at" "$log" || { echo "FAIL $top seed $SEED: misses $FREQ MHz"; status=1; }
  fi
done
exit $status
