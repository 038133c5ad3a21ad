#!/bin/sh
# Out-of-context synthesis, place and route of the engine or the output stage
# Usage: ooc.sh zt_engine|zt_engine_quad_ooc|zt_output_stage SEED [extra synth_ecp5 options]
# OOC_ROUTER2=1 routes with router2 and writes its heatmaps beside the log
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-zt_engine}
seed=${2:-1}
shift 2 || true
options="$*"
tag=$(echo "$top $options" | tr -c 'a-z0-9_\n' '-' | tr -s '-')
out=$root/build/engine/ooc/$tag
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

if [ ! -f "$out/netlist.json" ] || [ -n "$ENGINE_OOC_RESYNTH" ]; then
  /usr/bin/time -f "synthesis %e s" yosys -q -l "$out/yosys.log" -p "
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/common/zt_pkg.sv rtl/engine/zt_mult18.sv \
      rtl/engine/zt_weight_ram.sv rtl/engine/zt_tanh_rom.sv rtl/engine/zt_copy_follow.sv \
      rtl/engine/zt_engine.sv rtl/engine/zt_output_stage.sv tests/unit/engine/zt_engine_quad_ooc.sv \
      --top $top
    proc
    setattr -set keep 1 w:*_replica a:replica %u %ci1 t:\$dff %i
    splitcells t:\$dff a:keep %i
    synth_ecp5 -nodsp $options -top $top -json $out/netlist.json
    tee -q -o $out/utilization.txt stat"
fi

router=""
run=$seed
if [ -n "$OOC_ROUTER2" ]; then
  run=router2-$seed
  router="--router router2 --router2-heatmap $out/heatmap-$seed"
fi

status=0
/usr/bin/time -f "place and route %e s" -o "$out/time-$run.txt" nextpnr-ecp5 --85k --package CABGA381 \
  --speed 8 --out-of-context --freq 160 --placer static --seed "$seed" $router \
  --json "$out/netlist.json" --report "$out/report-$run.json" --log "$out/nextpnr-$run.log" \
  > /dev/null 2>&1 || status=$?

cat "$out/time-$run.txt"
grep -E "Total LUT4s|Total DFFs|DP16KD:|MULT18X18D:" "$out/nextpnr-$run.log" | head -4
grep -E "Max frequency" "$out/nextpnr-$run.log" | tail -1
grep -E "overused|wirelength" "$out/nextpnr-$run.log" | tail -3
exit $status
