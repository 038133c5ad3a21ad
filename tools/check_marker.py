#!/usr/bin/env python3
"""Check the divider phase samplers and the marker clocks in the synthesized netlist."""
import argparse
import json
import sys

CORE = "core_clk"
MARKERS = ("marker_clk", "marker_late_clk")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
COMBINATIONAL = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C"}
CLOCK_MUXES = {"CLK": "rising", "INV": "falling"}


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).lstrip("0")]
        if len(tops) != 1:
            raise ValueError(f"expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get("cells", {})
        self.nets = module.get("netnames", {})
        self.port_bits = set()
        for port in module.get("ports", {}).values():
            self.port_bits.update(bit for bit in port.get("bits", []) if isinstance(bit, int))

        self.driver, self.loads = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise ValueError(f"cell {name} ({cell.get('type')}) has no port directions")
            for port, bits in cell.get("connections", {}).items():
                if port not in directions:
                    raise ValueError(f"cell {name}: no direction for port {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads.setdefault(bit, []).append((name, port))

    def net_bit(self, name):
        if name not in self.nets:
            raise KeyError(name)
        bits = self.nets[name]["bits"]
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise ValueError(f"net {name} is not a single signal: {bits}")
        return bits[0]

    def pin(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 else None

    def outputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        for port, bits in self.cells[cell].get("connections", {}).items():
            if directions[port] == "output":
                yield from (bit for bit in bits if isinstance(bit, int))

    def cone(self, bit):
        """Cell pins reached from a bit, through combinational cells only."""
        reached, seen, todo = [], {bit}, [(bit, False)]
        while todo:
            current, through_logic = todo.pop()
            if current in self.port_bits:
                reached.append((None, "port", through_logic))
            for cell, port in self.loads.get(current, []):
                if self.cells[cell]["type"] in COMBINATIONAL:
                    for out in self.outputs(cell):
                        if out not in seen:
                            seen.add(out)
                            todo.append((out, True))
                else:
                    reached.append((cell, port, through_logic))
        return reached, seen


def edge(cell):
    mux = parameter(cell, "CLKMUX", "CLK")
    if mux not in CLOCK_MUXES:
        raise ValueError(f"unparsed CLKMUX {mux!r}")
    return CLOCK_MUXES[mux]


def check(netlist):
    errors = []
    flops = {name: cell for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"}
    print(f"check_marker: top {netlist.top}, {len(netlist.cells)} cells, {len(flops)} TRELLIS_FF")

    # Core clock edges
    try:
        core = netlist.net_bit(CORE)
    except KeyError:
        return [f"no net {CORE}"]
    _, derived = netlist.cone(core)
    derived.discard(core)
    edges = {"rising": 0, "falling": 0}
    for name, cell in flops.items():
        clock = netlist.pin(name, "CLK")
        if clock == core:
            try:
                polarity = edge(cell)
            except ValueError as error:
                errors.append(f"{name}: {error}")
                continue
            edges[polarity] += 1
            if polarity == "falling":
                errors.append(f"{name} samples on the falling edge of {CORE}")
        elif clock in derived:
            errors.append(f"{name} is clocked by {CORE} through logic")
    print(f"check_marker: {CORE} clocks {edges['rising']} rising-edge and {edges['falling']} "
          f"falling-edge flops, {len(derived)} nets derived from it by logic")

    # Marker clock sources
    sources = {}
    for marker in MARKERS:
        try:
            bit = netlist.net_bit(marker)
        except KeyError:
            errors.append(f"no net {marker}")
            continue
        cell, port = netlist.driver.get(bit, (None, None))
        if cell is None or netlist.cells[cell]["type"] != "DCCA" or port != "CLKO":
            kind = netlist.cells[cell]["type"] + "." + port if cell else "nothing"
            errors.append(f"{marker} is driven by {kind} ({cell}), not by a DCCA")
        else:
            enable = netlist.cells[cell]["connections"].get("CE")
            if enable != ["1"]:
                errors.append(f"{marker}: DCCA {cell} has CE {enable}, not tied high")
            pll, output = netlist.driver.get(netlist.pin(cell, "CLKI"), (None, None))
            if pll is None or netlist.cells[pll]["type"] != "EHXPLLL" or output not in PLL_OUTPUTS:
                kind = netlist.cells[pll]["type"] + "." + output if pll else "nothing"
                errors.append(f"{marker}: DCCA {cell} is fed by {kind} ({pll}), not by an EHXPLLL output")
            else:
                sources[marker] = (pll, output)
                print(f"check_marker: {marker} from DCCA {cell}, fed by EHXPLLL {pll} {output}")

        # A marker clock reaches flop clock pins only
        for load, pin in netlist.loads.get(bit, []):
            if netlist.cells[load]["type"] != "TRELLIS_FF" or pin != "CLK":
                errors.append(f"{marker} drives {netlist.cells[load]['type']}.{pin} ({load})")
        if bit in netlist.port_bits:
            errors.append(f"{marker} leaves on a port")

        # Marker flops feed rising core samplers and themselves
        marker_flops = [name for name in flops if netlist.pin(name, "CLK") == bit]
        if not marker_flops:
            errors.append(f"{marker} clocks no flop")
        for name in marker_flops:
            reached, _ = netlist.cone(netlist.pin(name, "Q"))
            samplers = 0
            for load, pin, through_logic in reached:
                if load == name:
                    continue
                if load is None:
                    errors.append(f"{name} ({marker}) reaches a port")
                elif load not in flops:
                    errors.append(f"{name} ({marker}) reaches {netlist.cells[load]['type']}.{pin} ({load})")
                elif netlist.pin(load, "CLK") != core:
                    errors.append(f"{name} ({marker}) reaches {load}, which is not clocked by {CORE}")
                elif parameter(flops[load], "CLKMUX", "CLK") != "CLK":
                    errors.append(f"{name} ({marker}) reaches {load} on the falling edge of {CORE}")
                elif through_logic or pin != "DI":
                    errors.append(f"{name} ({marker}) reaches {load}.{pin}"
                                  f"{' through logic' if through_logic else ''}, not its data input directly")
                else:
                    samplers += 1
            print(f"check_marker: {name} on {marker} feeds {samplers} rising-edge {CORE} flops")
            if samplers == 0:
                errors.append(f"{name} ({marker}) feeds no {CORE} flop")

    if len(sources) == len(MARKERS) and len(set(sources.values())) != len(MARKERS):
        errors.append("both marker clocks come from the same PLL output")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/top/zt_card.json")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_marker: {args.netlist}: {error}")
        print("check_marker: FAIL")
        return 1

    errors = check(netlist)
    for error in errors:
        print(f"check_marker: {error}")
    print(f"check_marker: {'FAIL' if errors else 'PASS'}, {len(errors)} errors in {args.netlist}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
