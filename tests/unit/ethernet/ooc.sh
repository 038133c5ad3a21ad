#!/bin/sh
# Out-of-context synthesis and place and route of the Ethernet unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/ethernet/ooc
seed=${1:-1}
mkdir -p "$out"
export TMPDIR=/tmp

rtl="$root/rtl/common/zt_pkg.sv $root/rtl/common/zt_sync_bit.sv $root/rtl/common/zt_reset_sync.sv
  $root/rtl/common/zt_sync_pulse.sv $root/rtl/common/zt_sync_bundle.sv $root/rtl/common/zt_async_fifo.sv
  $root/rtl/ethernet/zt_eth_pkg.sv $root/rtl/ethernet/zt_rgmii_rx.sv $root/rtl/ethernet/zt_rgmii_tx.sv
  $root/rtl/ethernet/zt_eth_receive.sv $root/rtl/ethernet/zt_eth_requests.sv $root/rtl/ethernet/zt_eth_host.sv
  $root/rtl/ethernet/zt_eth_readout.sv $root/rtl/ethernet/zt_eth_transmit.sv $root/rtl/ethernet/zt_mdio.sv
  $root/rtl/ethernet/zt_ethernet.sv $root/tests/unit/ethernet/ooc_top.sv"
rtl=$(echo $rtl)

if [ ! -f "$out/zt_ethernet.json" ] || [ "$2" != "--reuse" ]; then
  yosys -q -l "$out/yosys.log" -p "
    read_slang $rtl --top zt_ethernet_ooc
    hierarchy -top zt_ethernet_ooc
    flatten
    tribuf -logic
    synth_ecp5 -top zt_ethernet_ooc -json $out/zt_ethernet.json
    tee -o $out/utilization.txt stat"
fi

# The wrapper keeps the management line inside and replaces the RGMII I/O
# registers by fabric flops, because nextpnr places neither without pins.
# Clocks are constrained through SDC, a third above their frequency
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/zt_ethernet.json" --sdc "$root/tests/unit/ethernet/ooc.sdc" \
  --seed "$seed" --placer static --report "$out/report-$seed.json" \
  --log "$out/nextpnr-$seed.log"
