#!/bin/sh
# Out-of-context synthesis and place and route of the snapshot ring and the z
# histograms, alone and with registered inputs (ooc_*)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/daq
out=$root/build/daq/ooc
seed=${1:-1}
tops=${2:-"zt_daq_ring zt_z_histograms ooc_daq_ring ooc_z_histograms"}
mkdir -p "$out"
export TMPDIR=/tmp

common="$root/rtl/common/zt_pkg.sv $root/rtl/track/zt_track_pkg.sv $root/rtl/common/zt_sync_bit.sv"
units="$root/rtl/daq/zt_daq_ring.sv $root/rtl/daq/zt_z_histograms.sv $here/ooc_registered.sv"

for top in $tops; do
  yosys -q -l "$out/$top-yosys.log" -p "
    read_slang $common $units --top $top
    synth_ecp5 -top $top -json $out/$top.json
    tee -o $out/$top-utilization.txt stat"

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --sdc "$here/ooc.sdc" \
    --seed "$seed" --placer static --report "$out/$top-report-$seed.json" \
    --log "$out/$top-nextpnr-$seed.log"
done
