#!/usr/bin/env bash
# Engine and output stage unit test under Verilator and Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

work=${ENGINE_TEST_DIR:-$(mktemp -d)}
mkdir -p "$work"
seed=${ENGINE_TEST_SEED:-1}
simulators=${ENGINE_TEST_SIMULATORS:-"verilator icarus icarus-dp16kd"}

cross=""
if [[ -f model/ztrig/fixed.py ]]; then
  cross=--cross-check
fi
python3 tests/unit/engine/gen_vectors.py --out "$work/vectors" --seed "$seed" $cross ${ENGINE_TEST_BAD:+--bad}

sources=(rtl/common/zt_pkg.sv sim/ecp5/MULT18X18D.v rtl/engine/zt_mult18.sv
         rtl/engine/zt_weight_ram.sv rtl/engine/zt_tanh_rom.sv rtl/engine/zt_copy_follow.sv
         rtl/engine/zt_engine.sv rtl/engine/zt_output_stage.sv tests/unit/engine/tb_engine.sv)

status=0
for simulator in $simulators; do
  log="$work/$simulator.log"
  case $simulator in
    verilator)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
        -I"$work/vectors" --top-module tb_engine -Mdir "$work/obj_dir" "${sources[@]}" \
        > "$work/verilator_build.log" 2>&1 || { cat "$work/verilator_build.log"; exit 1; }
      "$work/obj_dir/Vtb_engine" +vectors="$work/vectors" > "$log" 2>&1 || status=1
      ;;
    icarus)
      iverilog -g2012 -I"$work/vectors" -s tb_engine -o "$work/tb_engine.vvp" "${sources[@]}" \
        > "$work/iverilog_build.log" 2>&1 || { cat "$work/iverilog_build.log"; exit 1; }
      vvp -n "$work/tb_engine.vvp" +vectors="$work/vectors" > "$log" 2>&1 || status=1
      ;;
    icarus-dp16kd)
      # Synthesis branch of the weight memory on a model of its DP16KD
      iverilog -g2012 -DSYNTHESIS -DDP16KD_MODEL -I"$work/vectors" -s tb_engine -o "$work/tb_engine_dp16kd.vvp" \
        tests/unit/engine/dp16kd_model.v "${sources[@]}" \
        > "$work/iverilog_dp16kd_build.log" 2>&1 || { cat "$work/iverilog_dp16kd_build.log"; exit 1; }
      vvp -n "$work/tb_engine_dp16kd.vvp" +vectors="$work/vectors" > "$log" 2>&1 || status=1
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 1
      ;;
  esac
  grep -E "ERROR" "$log" | head -20 || true
  summary=$(grep -E "^engine: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  echo "$simulator $summary"
  if [[ -z $summary || ! $summary =~ \ 0\ failed$ ]]; then
    status=1
  fi
done
exit $status
