# Synthesis of the whole card. Run as `yosys -y flow/synth.py` with ZT_TOP set
# to the output folder (build/top by default).
import os
import sys

from pyosys import libyosys as ys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lonely_controls  # noqa: E402
import replicas  # noqa: E402

top = os.environ.get("ZT_TOP", "build/top")
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


run(f"read_slang -f {top}/files.f --top zt_card")
run("hierarchy -check -top zt_card")
run("stat")

# Per-unit copies of phases, resets and constants stay separate flops
run("proc")
replicas.keep(design)

run("synth_ecp5 -top zt_card -run begin:map_ffs")
run("opt_clean")

# Control sets of a single flop go into the D logic
lonely_controls.mark(design)
run("dffunmap -ce-only a:lonely_e")
run("dffunmap -srst-only a:lonely_r")
run("synth_ecp5 -top zt_card -run map_ffs:")

# nextpnr feeds a constant D from one driver routed across the die, and the
# placer leaves such flops far from their own logic
run("techmap -map flow/ff_constants.v t:TRELLIS_FF")
run(f"write_json {top}/zt_card.json")
run(f"tee -o {top}/synth_stat.txt stat")
