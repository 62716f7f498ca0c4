#!/usr/bin/env python3
# ============================================================================
# cone_depth.py : logic depth into framer registers after synthesis
# ============================================================================
import argparse
import json
import sys

# combinational arcs of the cells synth_ecp5 -nowidelut leaves
ARCS = {
    "LUT4":            (("A", "B", "C", "D"), ("Z",)),
    "CCU2C":           (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "TRELLIS_DPR16X4": (("RAD",), ("DO",)),
    "PFUMX":           (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21":         (("D0", "D1", "SD"), ("Z",)),
}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD"}
CLOCKS = {"CLK", "WCK", "CLKA", "CLKB"}


class CannotRun(Exception):
    pass


def bits_of(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]


def load(path, top, boundary):
    try:
        module = json.load(open(path))["modules"][top]
    except (OSError, ValueError, KeyError) as failure:
        raise CannotRun(f"{path}: {failure}")
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
    for name, cell in cells.items():
        if cell["type"] not in ARCS and cell["type"] not in SEQUENTIAL and not boundary:
            raise CannotRun(f"cell {name} has type {cell['type']}, which the check does not model")
    return module, cells


def depths(cells):
    driver = {}
    for name, cell in cells.items():
        if cell["type"] in ARCS:
            for port in ARCS[cell["type"]][1]:
                for bit in bits_of(cell, port):
                    driver[bit] = name

    level = {}
    visiting = set()

    # Levels of logic ending in the cell, with the path. A carry chain counts
    # once, at the cell where it is entered, because CIN to COUT is a
    # dedicated hop of some 0.06 ns.
    def cell_level(name):
        if name in level:
            return level[name]
        if name in visiting:
            raise CannotRun(f"combinational loop through {name}")
        visiting.add(name)
        best = (1, [name])
        for port in ARCS[cells[name]["type"]][0]:
            step = 0 if port == "CIN" else 1
            for bit in bits_of(cells[name], port):
                if bit in driver:
                    depth, path = cell_level(driver[bit])
                    if depth + step > best[0]:
                        best = (depth + step, path + [name])
        visiting.discard(name)
        level[name] = best
        return best

    def bit_level(bit):
        return cell_level(driver[bit]) if bit in driver else (0, [])

    def cone(bit):
        found, stack = set(), [driver[bit]] if bit in driver else []
        while stack:
            name = stack.pop()
            if name in found:
                continue
            found.add(name)
            for port in ARCS[cells[name]["type"]][0]:
                stack.extend(driver[source] for source in bits_of(cells[name], port) if source in driver)
        return found

    return bit_level, cone


def main():
    parser = argparse.ArgumentParser(description="Longest combinational path into named registers.")
    parser.add_argument("--json", required=True, help="yosys netlist after synth_ecp5")
    parser.add_argument("--top", default="framer")
    parser.add_argument("--register", action="append", required=True,
                        help="register name, as in the RTL; repeat for several")
    parser.add_argument("--limit", type=int, help="fail above this many levels")
    parser.add_argument("--no-ram", action="store_true",
                        help="fail if a distributed RAM read reaches any of the registers")
    parser.add_argument("--prefix", default="", help="hierarchy in front of the register names")
    parser.add_argument("--boundary", action="store_true",
                        help="treat unknown cell types as path ends, for a whole-device netlist")
    args = parser.parse_args()

    try:
        module, cells = load(args.json, args.top, args.boundary)
        bit_level, cone = depths(cells)
        worst = (0, [], "")
        rams = set()
        print(f"{'register':<14} {'pin':<6} {'levels':>6}")
        for register in args.register:
            net = module["netnames"].get(args.prefix + register)
            if net is None:
                raise CannotRun(f"no net {args.prefix + register} in {args.json}")
            wanted = set(bit for bit in net["bits"] if isinstance(bit, int))
            flops = [cell for cell in cells.values()
                     if cell["type"] == "TRELLIS_FF" and set(bits_of(cell, "Q")) & wanted]
            if not flops:
                raise CannotRun(f"no TRELLIS_FF drives {register}")
            per_pin = {}
            for cell in flops:
                for port, direction in cell["port_directions"].items():
                    if direction != "input" or port in CLOCKS:
                        continue
                    for bit in bits_of(cell, port):
                        entry = bit_level(bit)
                        if port not in per_pin or entry[0] > per_pin[port][0]:
                            per_pin[port] = entry
                        if entry[0] > worst[0]:
                            worst = (entry[0], entry[1], f"{register}/{port}")
                        if args.no_ram:
                            rams |= set(f"{name} into {register}/{port}" for name in cone(bit)
                                        if cells[name]["type"] == "TRELLIS_DPR16X4")
            for port, (depth, _) in sorted(per_pin.items()):
                print(f"{register:<14} {port:<6} {depth:>6}")
    except CannotRun as failure:
        print(f"cone_depth: cannot run: {failure}", file=sys.stderr)
        return 2

    print(f"deepest: {worst[0]} levels into {worst[2]}")
    for name in worst[1]:
        print(f"    {cells[name]['type']:<16} {name}")
    failed = False
    if args.limit is not None and worst[0] > args.limit:
        print(f"cone_depth: FAIL, {worst[0]} levels is above the limit of {args.limit}")
        failed = True
    for read in sorted(rams)[:5]:
        print(f"cone_depth: FAIL, RAM read {read}")
        failed = True
    if failed:
        return 1
    if args.limit is not None or args.no_ram:
        print("cone_depth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
