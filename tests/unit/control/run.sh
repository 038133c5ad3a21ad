#!/bin/sh
# Unit tests of the control unit and the crossing library
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/control/tb
mkdir -p "$out"

rtl="$root/rtl/common/zt_pkg.sv $root/rtl/common/zt_sync_bit.sv $root/rtl/common/zt_reset_sync.sv
  $root/rtl/common/zt_sync_pulse.sv $root/rtl/common/zt_sync_bundle.sv $root/rtl/common/zt_async_fifo.sv
  $root/rtl/control/zt_register_crossing.sv $root/rtl/control/zt_weight_loader.sv
  $root/rtl/control/zt_registers.sv $root/rtl/control/zt_flash_loader.sv $root/rtl/control/zt_leds.sv
  $root/rtl/control/zt_control.sv
  $root/sim/ecp5/USRMCLK.v"
models="$here/spi_flash_model.sv"

# Lint
verilator --lint-only -Wall --timescale 1ns/1ps "$here/lint.vlt" $rtl --top-module zt_control
verilator --lint-only -Wall --timescale 1ns/1ps "$here/lint.vlt" $rtl --top-module zt_async_fifo

# Icarus, four-state runs on one seed. The flash test loads no image here,
# because five image loads take most of an hour in Icarus.
for tb in tb_cdc tb_control tb_flash tb_leds; do
  iverilog -g2012 -o "$out/$tb.vvp" $rtl $models "$here/$tb.sv"
  (cd "$out" && vvp -n "$tb.vvp" +seed=1 +quick) > "$out/$tb-icarus.log" 2>&1
  grep -q "^PASS $tb" "$out/$tb-icarus.log"
  echo "PASS $tb in Icarus"
done

# Verilator runs, three seeds each
for tb in tb_cdc tb_control tb_flash tb_leds; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j 2 --top-module $tb -Mdir "$out/obj_$tb" "$here/lint.vlt" $rtl $models "$here/$tb.sv" \
    > "$out/$tb.build.log"
  for seed in 1 2 3; do
    (cd "$out" && "./obj_$tb/V$tb" +seed=$seed) | tee "$out/$tb-$seed.log"
    grep -q "^PASS $tb" "$out/$tb-$seed.log"
    # CRC values against the Python reference
    if [ $tb = tb_control ]; then
      python3 "$here/crc_reference.py" "$out/image.hex" "$out/crcs.txt"
    fi
  done
done
