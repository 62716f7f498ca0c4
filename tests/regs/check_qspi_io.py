#!/usr/bin/env python3
# ============================================================================
# check_qspi_io.py : QSPI input registers packed into the I/O cells
# ============================================================================

# Reads a netlist that nextpnr-ecp5 wrote after packing (--pack-only --write)
# or routing (--write). The I/O logic of each data pin is found from the
# pad's site, so a register left in the fabric cannot pass for one in the
# I/O cell.

import argparse
import json
import re
import sys

PINS = ["qspi_io[%d]" % i for i in range(4)]
CLOCK = "qspi_sck"

# Input register on the rising edge, taking the pad directly
LOGIC_RULE = {"FF.INREGMODE": "FF", "CLKIMUX": "CLK"}


# Packing writes the site of a constrained cell as BEL, placement as
# NEXTPNR_BEL.
def site_of(cell):
    attributes = cell.get("attributes", {})
    return attributes.get("BEL") or attributes.get("NEXTPNR_BEL", "")


def top_module(netlist):
    modules = netlist["modules"]
    for module in modules.values():
        if module.get("attributes", {}).get("top"):
            return module
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise ValueError("no top module in the netlist")


def main():
    parser = argparse.ArgumentParser(description="Check that the QSPI data inputs are registered in I/O logic.")
    parser.add_argument("netlist", help="JSON written by nextpnr-ecp5 after packing or routing")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = top_module(json.load(handle))
        cells = module["cells"]
        port_bits = {name: port["bits"] for name, port in module["ports"].items()}
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print("check_qspi_io: cannot run: %s: %s" % (args.netlist, error))
        return 2

    net_of = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            net_of.setdefault(bit, name)

    # Every cell input that each net reaches
    readers = {}
    pad_of_bit = {}
    logic_at = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))
        bel = site_of(cell)
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pad_of_bit[bit] = (name, cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            site = re.match(r"(X\d+/Y\d+)/S?IOLOGIC([A-D])$", bel)
            if site:
                logic_at[site.group(1) + "/" + site.group(2)] = (name, cell)

    failures = []
    packed = 0
    for pin in PINS:
        kind, index = pin[:-1].split("[")
        bits = port_bits.get(kind, [])
        if int(index) >= len(bits):
            failures.append("%s: no such port bit" % pin)
            continue
        pad = pad_of_bit.get(bits[int(index)])
        if pad is None:
            failures.append("%s: no pad cell" % pin)
            continue
        pad_name, pad_cell = pad
        site = re.match(r"(X\d+/Y\d+)/PIO([A-D])$", site_of(pad_cell))
        if not site:
            failures.append("%s: pad %s has no site" % (pin, pad_name))
            continue
        logic = logic_at.get(site.group(1) + "/" + site.group(2))
        if logic is None:
            failures.append("%s: no I/O logic at %s" % (pin, site.group(0)))
            continue
        logic_name, logic_cell = logic
        connections = logic_cell["connections"]

        wrong = []
        for key, value in LOGIC_RULE.items():
            if logic_cell["parameters"].get(key) != value:
                wrong.append("%s=%s" % (key, logic_cell["parameters"].get(key)))

        clock_bits = connections.get("CLK", [])
        clock_net = net_of.get(clock_bits[0], "") if clock_bits else ""
        if CLOCK not in clock_net:
            wrong.append("clock %s" % (clock_net or "none"))

        # The pad's input reaches the I/O logic and nothing else, and the
        # register output reaches the fabric.
        pad_out = pad_cell["connections"].get("O", [])
        taps = readers.get(pad_out[0], []) if pad_out else []
        if taps != [(logic_name, "PADDI")]:
            wrong.append("pad input read by %s" % (", ".join("%s.%s" % tap for tap in taps) or "nothing"))
        register_out = connections.get("INFF", [])
        if not register_out or not readers.get(register_out[0]):
            wrong.append("INFF unused")

        if wrong:
            failures.append("%s: %s at %s: %s" % (pin, logic_name, site.group(0), ", ".join(wrong)))
        else:
            packed += 1

    # A register that asked for an I/O cell and did not get one stays a
    # fabric flip-flop with the request still on it.
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}):
            failures.append("%s: I/O register left in the fabric" % name)

    print("qspi_io input registers in I/O logic: %d of %d" % (packed, len(PINS)))
    for failure in failures:
        print("FAIL " + failure)
    print("check_qspi_io: %d pins, %d failures" % (len(PINS), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
