#!/usr/bin/env python3
# ============================================================================
# cone_depth.py : LUT levels and sources of register input cones
# ============================================================================
"""LUT levels and reset sources in front of register pins of a synthesized netlist.

A path starts at a register, a RAM or I/O cell, a kept submodule that holds
registers, or an input port. A LUT4 or a distributed RAM read adds one level,
a carry cell one from its LUT inputs and none along the chain, and a kept
submodule without registers the levels inside it.
"""
import argparse
import collections
import json
import re
import sys

# combinational cells, output pin to the input pins it depends on, and levels
COMB = {
    "LUT4": ({"Z": ("A", "B", "C", "D")}, 1),
    "TRELLIS_DPR16X4": ({"DO": ("RAD",)}, 1),
    "PFUMX": ({"Z": ("ALUT", "BLUT", "C0")}, 0),
    "L6MUX21": ({"Z": ("D0", "D1", "SD")}, 0),
}
CARRY = "CCU2C"
REGISTER = "TRELLIS_FF"

# cells whose outputs start a path: storage, I/O and clock primitives
SEQUENTIAL = {"DP16KD", "TRELLIS_DPR16X4", "TRELLIS_FF", "TRELLIS_IO", "$_TBUF_", "DELAYG",
              "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
              "DCCA", "USRMCLK"}


class NetlistError(Exception):
    pass


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        raise NetlistError(f"{path} has no module {top}")
    return design, module


def net_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return names


def is_kept(design, kind):
    """A module kept as its own hierarchy counts as a register at its outputs."""
    body = design["modules"].get(kind)
    return body is not None and bool(body.get("cells")) and \
        any(cell["type"] == REGISTER for cell in body["cells"].values())


def kept_logic(design, kind):
    """Levels from each input bit to each output bit of a kept module without registers."""
    body = design["modules"].get(kind)
    if body is None or not body.get("cells") or is_kept(design, kind):
        return None
    driver, _ = build_graph(design, body)
    memo = {}

    def longest(bit):
        # input bit -> levels to bit, for every input that reaches it
        if bit not in memo:
            memo[bit] = None
            reach = {}
            if bit in inputs:
                reach[bit] = 0
            for source, cost in driver.get(bit, []):
                for origin, levels in (longest(source) or {}).items():
                    reach[origin] = max(reach.get(origin, 0), levels + cost)
            memo[bit] = reach
        return memo[bit]

    inputs = {b for port in body["ports"].values() if port["direction"] == "input"
              for b in port["bits"] if isinstance(b, int)}
    index = {}
    for name, port in body["ports"].items():
        if port["direction"] == "input":
            for position, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    index[bit] = (name, position)
    arcs = {}
    for name, port in body["ports"].items():
        if port["direction"] == "output":
            arcs[name] = [{index[o]: levels for o, levels in (longest(b) or {}).items()}
                          if isinstance(b, int) else {} for b in port["bits"]]
    return arcs


def build_graph(design, module):
    """Map each combinational output bit to its (input bit, levels) arcs."""
    driver = {}
    sources = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            sources.update(b for b in port["bits"] if isinstance(b, int))

    for name, cell in module["cells"].items():
        kind = cell["type"]
        conns = cell["connections"]
        dirs = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            continue
        if kind in COMB:
            arcs, cost = COMB[kind]
            for out, ins in arcs.items():
                arcs_in = [(b, cost) for pin in ins for b in conns.get(pin, []) if isinstance(b, int)]
                for bit in conns.get(out, []):
                    driver[bit] = arcs_in
            if kind in SEQUENTIAL:
                for pin, direction in dirs.items():
                    if direction == "output" and pin not in arcs:
                        sources.update(b for b in conns[pin] if isinstance(b, int))
            continue
        if kind == CARRY:
            lut_in = {half: [(b, 1) for pin in ("A", "B", "C", "D")
                             for b in conns.get(f"{pin}{half}", []) if isinstance(b, int)]
                      for half in "01"}
            cin = [(b, 0) for b in conns.get("CIN", []) if isinstance(b, int)]
            for bit in conns.get("S0", []):
                driver[bit] = lut_in["0"] + cin
            for bit in conns.get("S1", []) + conns.get("COUT", []):
                driver[bit] = lut_in["0"] + lut_in["1"] + cin
            continue
        logic = kept_logic(design, kind)
        if logic is not None:
            for pin, bits in logic.items():
                for bit, reach in zip(conns[pin], bits):
                    if isinstance(bit, int):
                        driver[bit] = [(conns[name][position], levels)
                                       for (name, position), levels in reach.items()
                                       if isinstance(conns[name][position], int)]
            continue
        if kind in SEQUENTIAL or is_kept(design, kind):
            for pin, direction in dirs.items():
                if direction == "output":
                    sources.update(b for b in conns[pin] if isinstance(b, int))
            continue
        raise NetlistError(f"cell {name} of type {kind} is not known to the depth count")
    return driver, sources


def measure(driver, sources):
    """Level and fan-in source set of every bit, computed on demand."""
    level = {}
    fanin = {}

    def visit(root):
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in level:
                continue
            if bit in sources or bit not in driver:
                level[bit] = 0
                fanin[bit] = frozenset([bit])
                continue
            arcs = driver[bit]
            if not expanded:
                stack.append((bit, True))
                stack.extend((b, False) for b, _ in arcs if b not in level)
                continue
            level[bit] = max((level[b] + cost for b, cost in arcs), default=0)
            fanin[bit] = frozenset().union(*(fanin[b] for b, _ in arcs)) if arcs else frozenset()
        return level[root], fanin[root]

    return visit


def trace(driver, visit, names, bit):
    """Names along the deepest path into bit, source first."""
    path = [bit]
    while bit in driver and driver[bit]:
        bit = max(driver[bit], key=lambda arc: visit(arc[0])[0] + arc[1])[0]
        path.append(bit)
    return [names.get(b, [f"${b}"])[0] for b in reversed(path)]


def registers(module, names):
    for name, cell in module["cells"].items():
        if cell["type"] != REGISTER:
            continue
        q_bits = [b for b in cell["connections"].get("Q", []) if isinstance(b, int)]
        labels = [n for b in q_bits for n in names.get(b, [])]
        yield name, cell, labels


def parse_rule(text, fields):
    parts = text.rsplit(":", fields - 1)
    if len(parts) != fields:
        raise NetlistError(f"rule {text!r} needs {fields} fields separated by ':'")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", action="append", default=[], metavar="REGEX:PINS:N",
                        help="pins (DI, CE, LSR joined by +) of registers whose output net "
                             "matches REGEX are at most N levels deep")
    parser.add_argument("--exclude", action="append", default=[], metavar="NET:REGEX:PINS",
                        help="the net named NET reaches none of those pins")
    parser.add_argument("--show", type=int, default=3, help="worst endpoints listed per rule")
    parser.add_argument("--trace", action="store_true", help="print the deepest path of each limit")
    args = parser.parse_args()

    try:
        design, module = load(args.netlist, args.top)
        names = net_names(module)
        driver, sources = build_graph(design, module)
        visit = measure(driver, sources)
        regs = list(registers(module, names))
        failures = 0

        for rule in args.limit:
            pattern, pins, most = parse_rule(rule, 3)
            regex = re.compile(pattern)
            found = []
            for name, cell, labels in regs:
                matched = [label for label in labels if regex.search(label)]
                if not matched:
                    continue
                for pin in pins.split("+"):
                    for bit in cell["connections"].get(pin, []):
                        if isinstance(bit, int):
                            found.append((visit(bit)[0], matched[0], pin, bit))
            if not found:
                raise NetlistError(f"limit {rule!r} matches no register pin")
            found.sort(reverse=True)
            worst = found[0][0]
            verdict = "PASS" if worst <= int(most) else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} limit {pattern} {pins}: {len(found)} pins, worst {worst} levels, at most {most}")
            for levels, label, pin, _ in found[:args.show]:
                print(f"     {levels:3d}  {label}/{pin}")
            if args.trace:
                print("     path: " + " -> ".join(trace(driver, visit, names, found[0][3])))

        for rule in args.exclude:
            source, pattern, pins = parse_rule(rule, 3)
            source_bits = {b for b, labels in names.items() if source in labels}
            if not source_bits:
                raise NetlistError(f"exclude {rule!r}: no net named {source}")
            regex = re.compile(pattern)
            hits = []
            count = 0
            for name, cell, labels in regs:
                matched = [label for label in labels if regex.search(label)]
                if not matched:
                    continue
                for pin in pins.split("+"):
                    for bit in cell["connections"].get(pin, []):
                        if isinstance(bit, int):
                            count += 1
                            if visit(bit)[1] & source_bits:
                                hits.append(f"{matched[0]}/{pin}")
            if not count:
                raise NetlistError(f"exclude {rule!r} matches no register pin")
            verdict = "FAIL" if hits else "PASS"
            failures += bool(hits)
            print(f"{verdict} exclude {source} from {pattern} {pins}: {len(hits)} of {count} pins reached")
            for hit in hits[:args.show]:
                print(f"     {hit}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2

    # 0 every rule holds, 1 a rule fails, 2 the netlist or a rule cannot be used
    print(f"cone_depth: {failures} rules failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
