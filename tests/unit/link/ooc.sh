#!/bin/sh
# Out-of-context synthesis and place and route of one link receiver at 160 MHz
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${TOP:-zt_sl_rx}
seed=${SEED:-1}
freq=${FREQ:-160}
out=${OUT:-$root/build/link/ooc/$top-seed$seed}
mkdir -p "$out"
export TMPDIR=/tmp

sources=""
for file in common/zt_pkg link/zt_link_pkg link/zt_lane_rx link/zt_link_rx link/zt_sl_rx \
    link/zt_trk_rx link/zt_timing_rx link/zt_grid; do
  sources="$sources $root/rtl/$file.sv"
done

yosys -q -l "$out/yosys.log" -p "read_slang $sources --top $top; \
  synth_ecp5 -top $top -json $out/$top.json; tee -q -o $out/stat.txt stat"

python3 "$root/tests/unit/link/levels.py" --max "${MAX_LEVELS:-5}" "$out/$top.json" >"$out/levels.txt" \
  || levels_failed=1

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" \
  --placer static --seed "$seed" --json "$out/$top.json" \
  --report "$out/report.json" -l "$out/nextpnr.log" --quiet || pnr_failed=1

grep "Max frequency" "$out/nextpnr.log" | tail -1
head -4 "$out/levels.txt"
[ -z "$levels_failed" ] && [ -z "$pnr_failed" ]
