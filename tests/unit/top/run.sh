#!/bin/bash
# Flow and netlist checks on seeded faults, the card's clock alignment in Icarus for both divider phases, the grid phase, and the register port during a PLL A unlock
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/top/unit
mkdir -p "$out"
failed=0

"${PYTHON:-python3}" tests/unit/top/test_checks.py || failed=1
"${PYTHON:-python3}" tests/unit/top/test_check_marker.py || failed=1

packages="$(ls rtl/common/*_pkg.sv) $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/')"
sources=$(ls rtl/*.sv rtl/*/*.sv | grep -v '_pkg\.sv$')
if iverilog -g2012 -o "$out/tb_clocks.vvp" -s tb_clocks tests/unit/top/tb_clocks.sv \
     $packages $sources sim/ecp5/*.v > "$out/iverilog.log" 2>&1; then
  for phase in 0 1; do
    log=$(vvp -n "$out/tb_clocks.vvp" +clkdivf_phase=$phase ${CLOCK_PLUSARGS:-} 2>&1)
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$log" | tail -1)
    echo "tb_clocks clkdivf_phase=$phase: ${summary:-no summary}"
    grep '^FAIL' <<< "$log"
    if [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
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
