#!/bin/sh
# Plant one fault at a time in a copy of the RTL and run both testbenches on it under Icarus
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/track/plant}
VEC=$OUT/vectors
mkdir -p "$OUT"
python3 "$HERE/gen_vectors.py" "$VEC" --seed 1 --quadrant 1

# ONLY="name ..." runs a subset
run() {
  name=$1; file=$2; from=$3; to=$4
  if [ -n "$ONLY" ]; then
    case " $ONLY " in *" $name "*) ;; *) return ;; esac
  fi
  rm -rf "$OUT/$name"; mkdir "$OUT/$name"
  cp "$ROOT/rtl/common/zt_pkg.sv" "$ROOT/sim/ecp5/MULT18X18D.v" "$ROOT/rtl/engine/zt_mult18.sv" \
    "$ROOT"/rtl/track/*.sv "$OUT/$name/"
  python3 - "$OUT/$name/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1, old
open(path, "w").write(text.replace(old, new))
PY
  cd "$OUT/$name"
  RTL="zt_pkg.sv MULT18X18D.v zt_mult18.sv zt_track_pkg.sv zt_track_slots.sv zt_track_copy.sv zt_preprocessor.sv zt_query_mux.sv zt_formatter.sv"
  iverilog -g2012 -o t.vvp -s tb_track $RTL "$HERE/tb_track.sv" 2>/dev/null
  iverilog -g2012 -o f.vvp -s tb_formatter $RTL "$HERE/tb_formatter.sv" 2>/dev/null
  echo "== $name: $file: '$from' -> '$to'"
  vvp -n t.vvp +dir="$VEC" | grep -E "^(PASS|FAIL)" || echo "tb_track did not finish"
  vvp -n f.vvp | grep -E "^(PASS|FAIL)" || echo "tb_formatter did not finish"
  cd "$OUT"
}

run centre zt_preprocessor.sv "centre <= 9'(v_sum + 12'(count));" "centre <= 9'(v_sum);"
run clean zt_preprocessor.sv "localparam int CLEAN_STEP  = 8 + WAIT;" "localparam int CLEAN_STEP  = 6 + WAIT;"
run crc zt_formatter.sv "16'h1021 : 16'h0000);" "16'h1021 : 16'h0001);"
run renumber zt_track_slots.sv "last_window + 16'd1" "last_window + 16'd2"
run step zt_preprocessor.sv "return wrap(phase + 1 - FIRST_PHASE - 4 * SLOT);" "return wrap(phase + 2 - FIRST_PHASE - 4 * SLOT);"
run kind zt_track_copy.sv "DRIFT_MASK  = kind_mask(OFS_DDRIFT);" "DRIFT_MASK  = kind_mask(OFS_DDRIFT + 1);"
run slot zt_query_mux.sv "memory_entry[3 * s +: 3];" "memory_entry[3 * s +: 3] ^ 3'b001;"
run count zt_formatter.sv "count_valid + 32'(sent_word.valid);" "count_valid + 32'(sent_word.present);"
