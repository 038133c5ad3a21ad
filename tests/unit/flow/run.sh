#!/bin/sh
# Tests of the synthesis flow's control marking and of the routed-delay check
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/flow
mkdir -p "$out"
export TMPDIR=/tmp

# Lonely enables and resets of the synthesis flow
ZT_FLOW_TEST=$here yosys -q -l "$out/lonely.log" -y "$here/test_lonely_controls.py"

# Replica flops kept one a bit
ZT_FLOW_TEST=$here yosys -q -l "$out/replicas.log" -y "$here/test_replicas.py"

rtl="$root/rtl/common/zt_sync_bit.sv $root/rtl/common/zt_reset_sync.sv $root/rtl/common/zt_sync_pulse.sv
  $root/rtl/common/zt_sync_bundle.sv $root/rtl/common/zt_async_fifo.sv $root/rtl/engine/zt_mult18.sv
  $here/sdf_fixture.sv"
rtl=$(echo $rtl)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Clean copy and the copy with two unsynchronized crossings
for plant in 0 1; do
  yosys -q -l "$out/synth-$plant.log" -p "
    read_slang -v $cells $rtl --top zt_sdf_fixture -G PLANT_UNKNOWN=$plant
    synth_ecp5 -top zt_sdf_fixture -json $out/fixture-$plant.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf "$here/sdf_fixture.lpf" \
    --json "$out/fixture-$plant.json" --placer static --seed 1 --report "$out/report-$plant.json" \
    --sdf "$out/fixture-$plant.sdf" --write "$out/routed-$plant.json" -l "$out/pnr-$plant.log" -q
done

${PYTHON:-python3} "$here/test_sdf_timing.py" "$out"
