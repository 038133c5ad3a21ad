# Flip-flops whose enable or synchronous reset drives no other flip-flop
import collections

from pyosys import libyosys as ys


def mark(design):
    """Mark such flops with lonely_e or lonely_r on gate-level cells.

    The eight flops of a logic tile share one reset net and the two of a
    slice one enable, so such a net keeps other flops out of its tile or
    slice. dffunmap then moves it into the D logic. Returns the counts of
    enables and resets marked.
    """
    counts = {"E": collections.Counter(), "R": collections.Counter()}
    flops = []
    for module in design.selected_whole_modules_warn():
        for cell in module.selected_cells():
            kind = cell.type.str()
            if not (kind.startswith("$_DFFE_") or kind.startswith("$_SDFF")):
                continue
            nets = {}
            for port in counts:
                name = ys.IdString("\\" + port)
                if cell.hasPort(name):
                    nets[port] = module.name.str() + ys.log_signal(cell.getPort(name))
                    counts[port][nets[port]] += 1
            flops.append((cell, nets))

    marked = collections.Counter()
    for cell, nets in flops:
        for port, net in nets.items():
            if counts[port][net] == 1:
                cell.set_bool_attribute(ys.IdString("\\lonely_" + port.lower()), True)
                marked[port] += 1
    ys.log(f"Lonely controls: {marked['E']} enables and {marked['R']} resets of {len(flops)} flops\n")
    return marked["E"], marked["R"]
