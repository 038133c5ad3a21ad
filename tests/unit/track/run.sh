#!/bin/sh
# Track path unit tests: Verilator runs, Icarus compiles
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/track/unit}
RTL="$ROOT/rtl/common/zt_pkg.sv $ROOT/rtl/common/zt_replica.sv $ROOT/rtl/common/zt_phase_follow.sv
     $ROOT/sim/ecp5/MULT18X18D.v $ROOT/rtl/engine/zt_mult18.sv
     $ROOT/rtl/track/zt_track_pkg.sv $ROOT/rtl/track/zt_track_slots.sv
     $ROOT/rtl/track/zt_track_copy.sv $ROOT/rtl/track/zt_preprocessor.sv $ROOT/rtl/track/zt_query_mux.sv
     $ROOT/rtl/track/zt_formatter.sv $ROOT/rtl/track/zt_track_path.sv"
mkdir -p "$OUT"
status=0

for top in zt_track_slots zt_track_copy zt_preprocessor zt_query_mux zt_formatter zt_track_path; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $top $RTL
done

for tb in tb_track tb_formatter tb_track_path; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $tb \
    --Mdir "$OUT/$tb.obj" -o $tb $RTL "$HERE/$tb.sv" > "$OUT/$tb.build.log" 2>&1
  iverilog -g2012 -o "$OUT/$tb.vvp" -s $tb $RTL "$HERE/$tb.sv" 2> "$OUT/$tb.iverilog.log" \
    || { echo "FAIL $tb: Icarus compile"; status=1; }
done

# Hit-memory latency 10 as well as the default 8
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_track -GL=10 \
  --Mdir "$OUT/tb_track10.obj" -o tb_track $RTL "$HERE/tb_track.sv" > "$OUT/tb_track10.build.log" 2>&1
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_path -GL=10 \
  --Mdir "$OUT/tb_track_path10.obj" -o tb_track_path $RTL "$HERE/tb_track_path.sv" \
  > "$OUT/tb_track_path10.build.log" 2>&1

for seed in 1 2 3; do
  quadrant=$((seed % 4))
  python3 "$HERE/gen_vectors.py" "$OUT/vec$seed" --seed $seed --quadrant $quadrant
  for obj in tb_track tb_track10; do
    "$OUT/$obj.obj/tb_track" +dir="$OUT/vec$seed" | tee "$OUT/$obj.$seed.log" | grep -E "^(PASS|FAIL)"
    grep -q "^PASS" "$OUT/$obj.$seed.log" || status=1
  done
done

"$OUT/tb_formatter.obj/tb_formatter" | tee "$OUT/tb_formatter.log" | grep -E "^(PASS|FAIL)"
grep -q "^PASS" "$OUT/tb_formatter.log" || status=1

# Numbering through the resets and the feed of empty slots, both tests must pass
for obj in tb_track_path tb_track_path10; do
  timeout 600 "$OUT/$obj.obj/tb_track_path" | tee "$OUT/$obj.log" | grep -E "^(PASS|FAIL)" || true
  [ "$(grep -c "^PASS" "$OUT/$obj.log")" -eq 2 ] || { echo "FAIL $obj: two PASS lines expected"; status=1; }
done

# Icarus runs the formatter test, one track seed and the path test as well
vvp -n "$OUT/tb_formatter.vvp" | tee "$OUT/tb_formatter.icarus.log" | grep -E "^(PASS|FAIL)"
grep -q "^PASS" "$OUT/tb_formatter.icarus.log" || status=1
vvp -n "$OUT/tb_track.vvp" +dir="$OUT/vec1" | tee "$OUT/tb_track.icarus.log" | grep -E "^(PASS|FAIL)"
grep -q "^PASS" "$OUT/tb_track.icarus.log" || status=1
timeout 600 vvp -n "$OUT/tb_track_path.vvp" | tee "$OUT/tb_track_path.icarus.log" | grep -E "^(PASS|FAIL)" || true
[ "$(grep -c "^PASS" "$OUT/tb_track_path.icarus.log")" -eq 2 ] || { echo "FAIL tb_track_path: Icarus"; status=1; }

exit $status
