# Per-unit copies of phases, resets and decodes stay separate flops
from pyosys import libyosys as ys

FLOPS = "t:$dff t:$aldff %u"


def keep(design):
    """Mark every replica flop keep and split it into one cell a bit.

    Synthesis merges the bits of a multi-bit flop that share one D input,
    so a replica vector written as {N{decode}} would end as a single flop.
    """
    ys.run_pass(f"setattr -set keep 1 w:*_replica a:replica %u %ci1 {FLOPS} %i", design)
    ys.run_pass(f"select -assert-min 1 w:*_replica %ci1 {FLOPS} %i", design)
    ys.run_pass(f"select -assert-min 1 a:replica %ci1 {FLOPS} %i", design)
    ys.run_pass(f"splitcells {FLOPS} a:keep %i", design)
