#!/bin/sh
# Unit tests of the DAQ snapshot ring and the z histograms
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/daq/tb
mkdir -p "$out"

rtl="$root/rtl/common/zt_pkg.sv $root/rtl/track/zt_track_pkg.sv $root/rtl/common/zt_sync_bit.sv
  $root/rtl/common/zt_reset_sync.sv $root/rtl/common/zt_async_fifo.sv $root/rtl/track/zt_track_slots.sv
  $root/rtl/daq/zt_daq_ring.sv $root/rtl/daq/zt_z_histograms.sv"

# Lint
verilator --lint-only -Wall "$here/lint.vlt" $rtl --top-module zt_daq_ring
verilator --lint-only -Wall "$here/lint.vlt" $rtl --top-module zt_z_histograms

# Icarus, four-state runs on one seed
for tb in tb_daq_ring tb_z_histograms; do
  iverilog -g2012 -o "$out/$tb.vvp" $rtl "$here/$tb.sv"
  (cd "$out" && vvp -n "$tb.vvp" +seed=1) > "$out/$tb-icarus.log" 2>&1
  grep -q "^PASS $tb" "$out/$tb-icarus.log" || { tail -20 "$out/$tb-icarus.log"; exit 1; }
  echo "PASS $tb in Icarus"
done

# Verilator runs, three seeds each
for tb in tb_daq_ring tb_z_histograms; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j 2 --top-module $tb -Mdir "$out/obj_$tb" "$here/lint.vlt" $rtl "$here/$tb.sv" > "$out/$tb.build.log" 2>&1
  for seed in 1 2 3; do
    (cd "$out" && "./obj_$tb/V$tb" +seed=$seed) > "$out/$tb-$seed.log" 2>&1
    grep -v "^- " "$out/$tb-$seed.log" | grep -v "^$"
    grep -q "^PASS $tb" "$out/$tb-$seed.log"
  done
done
