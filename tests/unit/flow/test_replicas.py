# Run by `yosys -y`: replica flops of the synthesis flow on a fixture
import os
import sys

from pyosys import libyosys as ys

here = os.environ["ZT_FLOW_TEST"]
sys.path.insert(0, os.path.join(here, "..", "..", "..", "flow"))
import replicas  # noqa: E402

design = ys.Design()
ys.run_pass(f"read_slang {here}/replica_fixture.sv --top zt_replica_fixture", design)
ys.run_pass("proc", design)
replicas.keep(design)
ys.run_pass("synth_ecp5 -top zt_replica_fixture", design)

# Seven output flops, three copies of the select and one copy
flops = 0
for module in design.selected_whole_modules_warn():
    for cell in module.selected_cells():
        if cell.type.str() == "\\TRELLIS_FF":
            flops += 1

if flops != 11:
    print(f"FAIL replicas: {flops} flip-flops, expected 11")
    sys.exit(1)
print("PASS replicas")
