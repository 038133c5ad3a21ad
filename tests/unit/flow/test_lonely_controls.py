# Run by `yosys -y`: the lonely-control marking of the synthesis flow on a fixture
import os
import sys

from pyosys import libyosys as ys

here = os.environ["ZT_FLOW_TEST"]
sys.path.insert(0, os.path.join(here, "..", "..", "..", "flow"))
import lonely_controls  # noqa: E402

design = ys.Design()
ys.run_pass(f"read_slang {here}/lonely_fixture.sv --top zt_lonely_fixture", design)
ys.run_pass("synth_ecp5 -top zt_lonely_fixture -run begin:map_ffs", design)
ys.run_pass("opt_clean", design)
enables, resets = lonely_controls.mark(design)

marked = {}
for module in design.selected_whole_modules_warn():
    for cell in module.selected_cells():
        for port in ("e", "r"):
            if cell.get_bool_attribute(ys.IdString("\\lonely_" + port)):
                output = ys.log_signal(cell.getPort(ys.IdString("\\Q")))
                marked.setdefault(port, []).append(output)

failures = []
# One lonely enable; the resets of two flops and of one flop, not that of eight
if (enables, resets) != (1, 3):
    failures.append(f"marked {enables} enables and {resets} resets, expected 1 and 3")
if not any("lonely_enable_q" in name for name in marked.get("e", [])):
    failures.append(f"lonely enable not marked: {marked}")
if not any("lonely_reset_q" in name for name in marked.get("r", [])):
    failures.append(f"lonely reset not marked: {marked}")
if sum("small_reset_q" in name for name in marked.get("r", [])) != 2:
    failures.append(f"reset of two flops not marked on both: {marked}")
if any("shared" in name for names in marked.values() for name in names):
    failures.append(f"a shared control was marked: {marked}")

for failure in failures:
    print("FAIL lonely controls:", failure)
if failures:
    sys.exit(1)
print("PASS lonely controls")
