#!/bin/bash
# Flow and netlist checks on seeded faults, the card's clock alignment in Icarus, the grid phase, and the register port during a PLL A unlock
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/top/unit
mkdir -p "$out"
failed=0

"${PYTHON:-python3}" tests/unit/top/test_checks.py || failed=1
"${PYTHON:-python3}" tests/unit/top/test_check_marker.py || failed=1

# Clock alignment runs: divider phase, verdict, plusargs
# The marker sample window is 2.08 ns either side, so a marker that reaches
# the samplers 2.6 ns late must leave the core on the wrong phase. Lock at
# 4 ns after a reference edge falls between the two marker edges and starts
# the marker toggles out of step.
clock_runs=(
  "0 pass"
  "1 pass"
  "0 pass +pll_secondary_delay_ns=-1.5"
  "0 pass +pll_secondary_delay_ns=1.5"
  "1 pass +pll_secondary_delay_ns=-1.5"
  "1 pass +pll_secondary_delay_ns=1.5"
  "0 fail +pll_secondary_delay_ns=2.6"
  "0 pass +pll_lock_phase_ns=4.0 +lock_between_markers"
  "1 pass +pll_lock_phase_ns=4.0 +lock_between_markers"
)

packages="$(ls rtl/common/*_pkg.sv) $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/')"
sources=$(ls rtl/*.sv rtl/*/*.sv | grep -v '_pkg\.sv$')
if iverilog -g2012 -o "$out/tb_clocks.vvp" -s tb_clocks tests/unit/top/tb_clocks.sv \
     $packages $sources sim/ecp5/*.v > "$out/iverilog.log" 2>&1; then
  for run in "${clock_runs[@]}"; do
    read -r phase verdict plusargs <<< "$run"
    name="tb_clocks clkdivf_phase=$phase${plusargs:+ $plusargs}"
    log=$(vvp -n "$out/tb_clocks.vvp" +clkdivf_phase=$phase $plusargs ${CLOCK_PLUSARGS:-} 2>&1)
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$log" | tail -1)
    if [[ "$plusargs" == *lock_between_markers* ]]; then
      grep '^PLL A lock' <<< "$log"
    fi

    if [ "$verdict" = pass ]; then
      echo "$name: ${summary:-no summary}"
      grep '^FAIL' <<< "$log"
      if [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
        failed=1
      fi
      continue
    fi

    # Expected failure
    misses=$(grep -cE '^FAIL (core edge|ref_tick|core aligned|core resets)' <<< "$log")
    if [ -n "$summary" ] && [[ "$summary" != *" 0 failed" ]] && [ "$misses" -gt 0 ]; then
      echo "$name: ${summary}, failed as it must with $misses alignment misses"
      grep -E '^FAIL (core edge|ref_tick|core aligned|core resets)' <<< "$log" | head -2
    else
      echo "$name: ${summary:-no summary}, must fail the alignment checks but did not"
      grep '^FAIL' <<< "$log" | head -5
      failed=1
    fi
  done
else
  grep -v 'sorry: constant selects' "$out/iverilog.log" | tail -20
  echo "tb_clocks: build failed"
  failed=1
fi
# Grid phase against the reference tick
if iverilog -g2012 -o "$out/tb_grid.vvp" -s tb_grid tests/unit/top/tb_grid.sv rtl/link/zt_grid.sv \
     > "$out/iverilog-grid.log" 2>&1; then
  log=$(vvp -n "$out/tb_grid.vvp" 2>&1)
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$log" | tail -1)
  echo "tb_grid: ${summary:-no summary}"
  grep '^FAIL' <<< "$log" | head -5
  if [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
    failed=1
  fi
else
  tail -20 "$out/iverilog-grid.log"
  echo "tb_grid: build failed"
  failed=1
fi

# Register port while PLL A is unlocked and core_clk stopped
if iverilog -g2012 -o "$out/tb_review_pll_loss.vvp" -s tb_review_pll_loss tests/unit/top/tb_review_pll_loss.sv \
     $packages $sources sim/ecp5/*.v > "$out/iverilog-pll-loss.log" 2>&1; then
  log=$(vvp -n "$out/tb_review_pll_loss.vvp" 2>&1)
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$log" | tail -1)
  echo "tb_review_pll_loss: ${summary:-no summary}"
  grep '^FAIL' <<< "$log" | head -5
  if [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
    failed=1
  fi
else
  grep -v 'sorry: constant selects' "$out/iverilog-pll-loss.log" | tail -20
  echo "tb_review_pll_loss: build failed"
  failed=1
fi
exit $failed
