#!/bin/sh
# Unit tests of the Ethernet unit
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/ethernet/tb
mkdir -p "$out"

rtl="$root/rtl/common/zt_pkg.sv $root/rtl/common/zt_sync_bit.sv $root/rtl/common/zt_reset_sync.sv
  $root/rtl/common/zt_sync_pulse.sv $root/rtl/common/zt_sync_bundle.sv $root/rtl/common/zt_async_fifo.sv
  $root/rtl/ethernet/zt_eth_pkg.sv $root/rtl/ethernet/zt_rgmii_rx.sv $root/rtl/ethernet/zt_rgmii_tx.sv
  $root/rtl/ethernet/zt_eth_receive.sv $root/rtl/ethernet/zt_eth_requests.sv $root/rtl/ethernet/zt_eth_host.sv
  $root/rtl/ethernet/zt_eth_readout.sv $root/rtl/ethernet/zt_eth_transmit.sv $root/rtl/ethernet/zt_mdio.sv
  $root/rtl/ethernet/zt_ethernet.sv"
control="$root/rtl/control/zt_register_crossing.sv
  $root/rtl/control/zt_weight_loader.sv $root/rtl/control/zt_registers.sv"
models="$root/sim/ecp5/IDDRX1F.v $root/sim/ecp5/ODDRX1F.v"

# Lint, and elaboration as synthesis reads it
verilator --lint-only -Wall -Wno-TIMESCALEMOD "$here/lint.vlt" $rtl $models --top-module zt_ethernet
yosys -q -p "read_slang $(echo $rtl) --top zt_ethernet -G FABRIC_DDR=1"

# Icarus, four-state run on one seed
iverilog -g2012 -o "$out/tb_ethernet.vvp" $rtl $control $models "$here/tb_ethernet.sv"
(cd "$out" && vvp -n tb_ethernet.vvp +seed=1) > "$out/tb_ethernet-icarus.log" 2>&1
grep -q "^PASS tb_ethernet" "$out/tb_ethernet-icarus.log"
echo "PASS tb_ethernet in Icarus"

# Frame start around the end of a framer reset, with both capture options
for fabric in 0 1; do
  iverilog -g2012 -P tb_rgmii_rx_reset.FABRIC_DDR=$fabric -o "$out/tb_rgmii_rx_reset-$fabric.vvp" \
    "$root/rtl/ethernet/zt_rgmii_rx.sv" $models "$here/tb_rgmii_rx_reset.sv"
  (cd "$out" && vvp -n tb_rgmii_rx_reset-$fabric.vvp) > "$out/tb_rgmii_rx_reset-$fabric.log" 2>&1
  grep -q "^PASS tb_rgmii_rx_reset" "$out/tb_rgmii_rx_reset-$fabric.log"
  echo "PASS tb_rgmii_rx_reset with FABRIC_DDR=$fabric"
done

# Verilator runs, three seeds
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -j 2 --top-module tb_ethernet -Mdir "$out/obj" "$here/lint.vlt" $rtl $control $models \
  "$here/tb_ethernet.sv" > "$out/build.log"
for seed in 1 2 3; do
  (cd "$out" && ./obj/Vtb_ethernet +seed=$seed) | tee "$out/tb_ethernet-$seed.log"
  grep -q "^PASS tb_ethernet" "$out/tb_ethernet-$seed.log"
done
