# Flip-flops whose enable drives no other flip-flop, or whose synchronous
# reset drives fewer flip-flops than a logic tile holds
import collections

from pyosys import libyosys as ys

# nextpnr's ECP5 slice check: the two flops of a slice share one clock
# enable, the eight flops of a logic tile one clock and one reset net
SLICE_FLOPS = 2
TILE_FLOPS = 8


def mark(design):
    """Mark such flops with lonely_e or lonely_r on gate-level cells.

    An enable of one flop holds a slice for that flop alone, and a reset
    net of fewer than eight flops keeps the rest of its tile empty or
    filled only with flops of the same net. dffunmap then moves the marked
    control into the D logic. Returns the counts of enables and resets
    marked.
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
                # R of $_DFFE_*: an asynchronous reset, which stays a reset
                if port == "R" and not kind.startswith("$_SDFF"):
                    continue
                if cell.hasPort(name):
                    nets[port] = module.name.str() + ys.log_signal(cell.getPort(name))
                    counts[port][nets[port]] += 1
            flops.append((cell, nets))

    below = {"E": SLICE_FLOPS, "R": TILE_FLOPS}
    marked = collections.Counter()
    for cell, nets in flops:
        for port, net in nets.items():
            if counts[port][net] < below[port]:
                cell.set_bool_attribute(ys.IdString("\\lonely_" + port.lower()), True)
                marked[port] += 1
    nets = {port: sum(1 for n in counts[port].values() if n < below[port]) for port in counts}
    ys.log(f"Lonely controls: {marked['E']} enables on {nets['E']} nets and {marked['R']} resets "
           f"on {nets['R']} nets of {len(flops)} flops\n")
    return marked["E"], marked["R"]
