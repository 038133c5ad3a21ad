#!/bin/sh
# Out-of-context synthesis and place and route of the control unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control/ooc
seed=${1:-1}
mkdir -p "$out"
export TMPDIR=/tmp
datdir=$(yosys-config --datdir)

# Wide-LUT mapping builds the register read mux from four LUT4s per 4:1 mux,
# so it is turned off for this block.
yosys -q -l "$out/yosys.log" -p "
  read_slang -v $datdir/ecp5/cells_bb.v $root/rtl/common/zt_pkg.sv $root/rtl/common/zt_sync_bit.sv \
    $root/rtl/common/zt_reset_sync.sv $root/rtl/common/zt_sync_pulse.sv \
    $root/rtl/common/zt_sync_bundle.sv $root/rtl/control/zt_register_crossing.sv \
    $root/rtl/control/zt_weight_loader.sv $root/rtl/control/zt_registers.sv \
    $root/rtl/control/zt_flash_loader.sv $root/rtl/control/zt_leds.sv \
    $root/rtl/control/zt_control.sv \
    --top zt_control
  synth_ecp5 -nowidelut -top zt_control -json $out/zt_control.json
  tee -o $out/utilization.txt stat"

# The LPF reader insists on a pin for every port even out of context, so the
# two clocks are constrained through SDC.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/zt_control.json" --sdc "$root/tests/unit/control/ooc.sdc" \
  --seed "$seed" --placer static --report "$out/report-$seed.json" \
  --log "$out/nextpnr-$seed.log"
