#!/bin/sh
# Out-of-context place and route of the core's own track glue: the 2D
# receiver and the formatter at the card's parameters
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/integration/ooc}
SEED=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$OUT"

L=$ROOT/rtl/link
yosys -l "$OUT/zt_trk_rx.synth.log" -q -p "read_slang $ROOT/rtl/common/zt_pkg.sv $L/zt_link_pkg.sv \
  $L/zt_lane_rx.sv $L/zt_link_rx.sv $L/zt_trk_rx.sv --top zt_trk_rx; synth_ecp5 -top zt_trk_rx -json $OUT/zt_trk_rx.json; stat"
yosys -l "$OUT/ooc_card_formatter.synth.log" -q -p "read_slang $ROOT/rtl/common/zt_pkg.sv $ROOT/rtl/track/zt_track_pkg.sv \
  $ROOT/rtl/track/zt_formatter.sv $HERE/ooc_card.sv --top ooc_card_formatter; \
  synth_ecp5 -top ooc_card_formatter -json $OUT/ooc_card_formatter.json; stat"

for top in zt_trk_rx ooc_card_formatter; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static --seed $SEED \
    --json "$OUT/$top.json" --report "$OUT/$top.report.json" -l "$OUT/$top.pnr.log" -q &
done
wait

for top in zt_trk_rx ooc_card_formatter; do
  echo "$top: $(grep -E "Max frequency" "$OUT/$top.pnr.log" | tail -1)"
done
