#!/usr/bin/env python3
# ============================================================================
# floorplan_report.py : floorplan figures of one routed seed
# ============================================================================
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
LAST_COLUMN = 126
EDGE_COLUMNS = 20
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")
CLOCK_CELLS = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Units, block RAM groups and slices
# ----------------------------------------------------------------------------

PORT_UNITS = [
    ("Link",           r"u_core\.g_port\[{p}\]\.u_port\.u_link\."),
    ("Framer",         r"u_core\.g_port\[{p}\]\.u_port\.u_framer\."),
    ("Cipher lane",    r"u_core\.g_port\[{p}\]\.u_port\.u_lane\."),
    ("ONU table",      r"u_core\.g_port\[{p}\]\.u_port\.u_onu_table\."),
    ("Scheduler port", r"u_core\.u_sched\.g_port\[{p}\]\."),
    ("Read client",    r"u_core\.u_buffer\.g_port\[{p}\]\."),
    ("List bank",      r"u_core\.u_lists\.g_bank\[{p}\]\."),
    ("Port lane",      r"u_core\.g_port\[{p}\]\."),
]

SHARED_UNITS = [
    ("Uplink 0",                     r"u_core\.g_uplink\[0\]\."),
    ("Uplink 1",                     r"u_core\.g_uplink\[1\]\."),
    ("Merge",                        r"u_core\.u_merge\."),
    ("Classifier",                   r"u_core\.u_classify\."),
    ("Buffer manager",               r"u_core\.u_buffer\.u_manager\."),
    ("Buffer write FIFO",            r"u_core\.u_buffer\.u_write_fifo\."),
    ("SRAM controller",              r"u_core\.u_buffer\.u_sram_ctrl\."),
    ("Cutoff and epoch",             r"u_core\.u_sched\.u_cutoff\."),
    ("Booking",                      r"u_core\.u_sched\.u_booking\."),
    ("Copy-list store, shared part", r"u_core\.u_lists\.(?!g_bank\[)"),
    ("Register port",                r"u_core\.u_regs\."),
]

# Same order as the groups of flow/anchor.py, so a RAM falls in the first
# group whose prefix it matches, as it does there.
def port_rams(port):
    return [
        ("Port %d link" % port,        "u_core.g_port[%d].u_port.u_link." % port),
        ("Port %d framer" % port,      "u_core.g_port[%d].u_port.u_framer." % port),
        ("Port %d cipher lane" % port, "u_core.g_port[%d].u_port.u_lane." % port),
        ("Port %d ONU table" % port,   "u_core.g_port[%d].u_port.u_onu_table." % port),
        ("Scheduler port %d" % port,   "u_core.u_sched.g_port[%d]." % port),
        ("Read client %d" % port,      "u_core.u_buffer.g_port[%d]." % port),
    ]

RAM_GROUPS = port_rams(0) + port_rams(2) + port_rams(1) + port_rams(3) + [
    ("Uplink 0",                 "u_core.g_uplink[0]."),
    ("Uplink 1",                 "u_core.g_uplink[1]."),
    ("Register port",            "u_core.u_regs."),
    ("List bank 0",              "u_core.u_lists.g_bank[0]."),
    ("List bank 1",              "u_core.u_lists.g_bank[1]."),
    ("List bank 2",              "u_core.u_lists.g_bank[2]."),
    ("List bank 3",              "u_core.u_lists.g_bank[3]."),
    ("Classifier",               "u_core.u_classify."),
    ("Buffer manager and FIFOs", "u_core.u_buffer."),
]

# Flip-flops are named after the net they drive, so a register of the RTL is
# found by its hierarchy and name.
SRAM = r"u_core\.u_buffer\.u_sram_ctrl\."
SLICES = [
    ("Merge near slice", r"u_core\.u_merge\.u_near_slice\."),
    ("Merge far slice",  r"u_core\.u_merge\.u_far_slice\."),
    ("Request slice",    r"u_core\.u_sched\.u_request_slice\."),
    ("List slice",       r"u_core\.u_list_slice\."),
]
for port in range(4):
    SLICES += [
        ("Map slice, port %d" % port,     r"u_core\.u_sched\.g_port\[%d\]\.u_port\.u_map_slice\." % port),
        ("Copy slice, port %d" % port,    r"u_core\.u_sched\.g_port\[%d\]\.u_port\.u_copy_slice\." % port),
        ("Release slice, port %d" % port, r"u_core\.u_buffer\.u_manager\.g_release_in\[%d\]\.u_slice\." % port),
    ]
SLICES += [
    ("SRAM write data 0",    SRAM + r"wr_data_0_TRELLIS_FF_"),
    ("SRAM write data 1",    SRAM + r"wr_data_1_TRELLIS_FF_"),
    ("SRAM write data 2",    SRAM + r"wr_data_2_TRELLIS_FF_"),
    ("SRAM write edge",      SRAM + r"sram_dq_out_TRELLIS_FF_"),
    ("SRAM read capture",    SRAM + r"cap_data_TRELLIS_FF_"),
    ("SRAM read hop",        SRAM + r"hop_data_TRELLIS_FF_"),
]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        netlist = json.load(open(path))
        modules = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
        cells = (modules or list(netlist["modules"].values()))[0]["cells"]
    except (OSError, KeyError, ValueError, IndexError) as failure:
        raise CannotRun("netlist %s: %s" % (path, failure))

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if cell["type"] in LOGIC + ("DP16KD",) and not match:
            raise CannotRun("netlist %s: cell %s is not placed" % (path, name))
        if match:
            placed.append((name, cell["type"], bel, int(match.group(1)), int(match.group(2))))
    if not placed:
        raise CannotRun("netlist %s: no placed cell" % path)
    return placed


def find(log, pattern, what):
    match = re.search(pattern, log, re.MULTILINE)
    if not match:
        raise CannotRun("pnr.log has no %s" % what)
    return match.groups()


def used(log, resource):
    block = find(log, r"^Info: Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)",
                 "device utilisation")[0]
    match = re.search(r"\s%s:\s+(\d+)/\s*(\d+)" % resource, block)
    if not match:
        raise CannotRun("pnr.log has no utilisation line for %s" % resource)
    return int(match.group(1)), int(match.group(2))


def before_packing(log, label):
    match = re.search(r"^Info:\s+%s:\s+(\d+)/\s*(\d+)" % re.escape(label), log, re.MULTILINE)
    if not match:
        raise CannotRun("pnr.log has no pre-pack line for %s" % label)
    return int(match.group(1)), int(match.group(2))


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def percentile(values, share):
    values = sorted(values)
    return values[int(round(share * (len(values) - 1)))]


def box(cells):
    columns = [x for _, x, _ in cells]
    rows = [y for _, _, y in cells]
    return (percentile(columns, 0.05), percentile(columns, 0.95),
            percentile(rows, 0.05), percentile(rows, 0.95),
            int(round(statistics.mean(columns))), int(round(statistics.mean(rows))))


def members(cells, pattern, label):
    regex = re.compile(pattern)
    found = [cell for cell in cells if regex.match(cell[0])]
    if not found:
        raise CannotRun("%s (%s) matches no cell" % (label, pattern))
    return found


def share(count, total):
    return "%d%%" % int(100.0 * count / total)


# Run flow/anchor.py inside nextpnr on a netlist of just the routed block
# RAMs, so the replay sees the device's own site list and the script's own
# groups and fill orders.
def replay_anchors(anchor, rams):
    with tempfile.TemporaryDirectory() as folder:
        design = os.path.join(folder, "rams.json")
        sites = os.path.join(folder, "sites.py")
        site_list = os.path.join(folder, "sites.txt")
        report = os.path.join(folder, "anchor.txt")
        cells = {name: {"type": "DP16KD", "parameters": {}, "attributes": {},
                        "port_directions": {}, "connections": {}} for name in rams}
        json.dump({"creator": "floorplan_report", "modules": {"top": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": {}, "cells": cells, "netnames": {}}}}, open(design, "w"))
        with open(sites, "w") as out:
            out.write("with open(%r, 'w') as out:\n" % site_list)
            out.write("    for bel in ctx.getBels():\n")
            out.write("        if str(ctx.getBelType(bel)) == 'DP16KD':\n")
            out.write("            out.write(str(bel) + '\\n')\n")
        try:
            run = subprocess.run(["nextpnr-ecp5"] + DEVICE + ["--json", design, "--pre-pack", sites,
                                  "--pre-pack", anchor, "--pack-only"],
                                 env=dict(os.environ, ANCHOR_REPORT=report),
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as failure:
            raise CannotRun("anchor replay: %s" % failure)
        if run.returncode != 0 or not os.path.exists(report):
            raise CannotRun("anchor replay failed:\n" + run.stdout[-2000:])
        replayed = {}
        for line in open(report):
            name, bel = line.split()
            replayed[name] = bel
        device = [line.strip() for line in open(site_list)]
    return replayed, device


def main():
    parser = argparse.ArgumentParser(description="Print the floorplan figures of a routed seed.")
    parser.add_argument("--netlist", required=True, help="routed netlist from nextpnr --write")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--anchor", default="flow/anchor.py")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.log, args.anchor):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CannotRun("no file %s" % path)
        log = open(args.log).read()
        placed = read_netlist(args.netlist)
        logic = [(name, x, y) for name, kind, _, x, y in placed if kind in LOGIC]
        flops = [(name, x, y) for name, kind, _, x, y in placed if kind == "TRELLIS_FF"]
        rams = {name: bel for name, kind, bel, _, _ in placed if kind == "DP16KD"}
        failures = []

        # ====================================================================
        # Placer and router
        # ====================================================================

        locked = find(log, r"^Info: Placed (\d+) cells based on constraints", "count of locked cells")[0]
        movable = find(log, r"^Info: Creating initial analytic placement for (\d+) cells", "HeAP cell count")[0]
        heap = find(log, r"^Info: HeAP Placer Time: ([\d.]+)s", "HeAP time")[0]
        refine = find(log, r"^Info: SA placement time ([\d.]+)s", "refinement time")[0]
        route = find(log, r"^Info: Router1 time ([\d.]+)s", "router time")[0]
        find(log, r"^Info: Routing complete\.", "completed route")

        print("Placer and router")
        print("  %-32s %10s" % ("cells locked by constraints", locked))
        print("  %-32s %10s" % ("movable cells (HeAP)", movable))
        print("  %-32s %10s s" % ("HeAP", heap))
        print("  %-32s %10s s" % ("annealing refinement", refine))
        print("  %-32s %10s s" % ("router1", route))

        print()
        print("Clock cells")
        clocks = [(name, bel) for name, kind, bel, _, _ in placed if kind in CLOCK_CELLS]
        if not clocks:
            raise CannotRun("netlist has no placed PLL or edge clock cell")
        for name, bel in sorted(clocks):
            print("  %-32s %s" % (name, bel))

        # ====================================================================
        # Block RAM anchors
        # ====================================================================

        replayed, device = replay_anchors(args.anchor, sorted(rams))
        rows = {}
        for bel in device:
            row = int(re.match(r"X\d+/Y(\d+)/", bel).group(1))
            rows[row] = rows.get(row, 0) + 1

        print()
        print("Block RAM anchors (replayed on %d device sites)" % len(device))
        print("  %-26s %5s %5s  %s" % ("group", "row", "RAMs", "columns"))
        grouped = set()
        for label, prefix in RAM_GROUPS:
            names = [name for name in sorted(rams) if name.startswith(prefix) and name not in grouped]
            grouped.update(names)
            if not names:
                raise CannotRun("block RAM group %s (%s) matches no RAM" % (label, prefix))
            sites = sorted({int(re.match(r"X(\d+)/Y(\d+)/", rams[name]).group(1)) for name in names})
            lines = sorted({re.match(r"X\d+/Y(\d+)/", rams[name]).group(1) for name in names})
            print("  %-26s %5s %5d  %s" % (label, ",".join("Y" + y for y in lines), len(names),
                                           " ".join("X%d" % x for x in sites)))
        for name in sorted(set(rams) - grouped):
            failures.append("block RAM %s is in no group" % name)

        print("  %-26s %s" % ("row", "sites used"))
        for row in sorted(rows):
            count = sum(1 for bel in rams.values() if re.match(r"X\d+/Y%d/" % row, bel))
            print("  %-26s %d of %d" % ("Y%d" % row, count, rows[row]))

        matched = 0
        for name, bel in sorted(rams.items()):
            if replayed.get(name) == bel:
                matched += 1
            else:
                failures.append("block RAM %s is at %s, the anchor script gives %s"
                                % (name, bel, replayed.get(name, "no site")))
        print("  %d of %d block RAMs on their replayed sites" % (matched, len(rams)))

        # ====================================================================
        # Units
        # ====================================================================

        print()
        print("Port units, 5th to 95th percentile of columns and rows")
        print("  %-16s" % "unit" + "".join("  %-22s" % ("port %d" % port) for port in range(4)))
        counts = {}
        for label, pattern in PORT_UNITS:
            text = []
            for port in range(4):
                cells = members(logic, pattern.format(p=port), "%s of port %d" % (label, port))
                counts[label, port] = len(cells)
                left, right, top, bottom, _, _ = box(cells)
                text.append("X%d..%d, Y%d..%d" % (left, right, top, bottom))
            print("  %-16s" % label + "".join("  %-22s" % cell for cell in text))
        print()
        print("Port units, logic cells")
        print("  %-16s" % "unit" + "".join("  %-22s" % ("port %d" % port) for port in range(4)))
        for label, _ in PORT_UNITS:
            print("  %-16s" % label + "".join("  %-22s" % ("{:,}".format(counts[label, port])) for port in range(4)))

        print()
        print("Shared units")
        print("  %-30s %7s %5s  %-11s %-11s %-10s %-18s" % ("unit", "cells", "RAMs", "columns", "rows",
                                                         "centre", "full span"))
        for label, pattern in SHARED_UNITS:
            cells = members(logic, pattern, label)
            regex = re.compile(pattern)
            ram_count = sum(1 for name in rams if regex.match(name))
            left, right, top, bottom, middle_x, middle_y = box(cells)
            span = "X%d..%d, Y%d..%d" % (min(x for _, x, _ in cells), max(x for _, x, _ in cells),
                                         min(y for _, _, y in cells), max(y for _, _, y in cells))
            print("  %-30s %7s %5d  %-11s %-11s %-10s %-18s" % (
                label, "{:,}".format(len(cells)), ram_count, "X%d..%d" % (left, right),
                "Y%d..%d" % (top, bottom), "X%d, Y%d" % (middle_x, middle_y), span))

        # ====================================================================
        # Register slices
        # ====================================================================

        print()
        print("Register slices (edge: within %d columns of X0 or X%d)" % (EDGE_COLUMNS, LAST_COLUMN))
        print("  %-24s %5s  %-12s %-10s %-10s %5s" % ("slice", "FFs", "median", "columns", "rows", "edge"))
        for label, pattern in SLICES:
            cells = members(flops, pattern, label)
            columns = [x for _, x, _ in cells]
            rows_of = [y for _, _, y in cells]
            edge = sum(1 for x in columns if x <= EDGE_COLUMNS or x >= LAST_COLUMN - EDGE_COLUMNS)
            print("  %-24s %5d  %-12s %-10s %-10s %5d" % (
                label, len(cells), "X%d, Y%d" % (statistics.median_low(columns), statistics.median_low(rows_of)),
                "X%d..%d" % (min(columns), max(columns)), "Y%d..%d" % (min(rows_of), max(rows_of)), edge))

        # ====================================================================
        # Utilization
        # ====================================================================

        print()
        print("Utilization")
        print("  %-28s %10s %10s %6s" % ("resource", "used", "available", "share"))
        for label, key in (("LUT4, logic", "logic LUTs"), ("LUT4, carry", "carry LUTs"),
                           ("LUT4, distributed RAM", "RAM LUTs"), ("LUT4, RAM write ports", "RAMW LUTs"),
                           ("LUT4, total", "Total LUT4s"), ("Flip-flops before packing", "Total DFFs")):
            count, total = before_packing(log, key)
            print("  %-28s %10s %10s %6s" % (label, "{:,}".format(count), "{:,}".format(total), share(count, total)))
        for label, key in (("Flip-flops", "TRELLIS_FF"), ("Logic cells (COMB)", "TRELLIS_COMB"),
                           ("Distributed RAM cells", "TRELLIS_RAMW"), ("DP16KD block RAMs", "DP16KD"),
                           ("I/O pads", "TRELLIS_IO"), ("IOLOGIC", "IOLOGIC"), ("SIOLOGIC", "SIOLOGIC"),
                           ("PLLs", "EHXPLLL"), ("Global clock buffers", "DCCA")):
            count, total = used(log, key)
            print("  %-28s %10s %10s %6s" % (label, "{:,}".format(count), "{:,}".format(total), share(count, total)))
        flops_before = before_packing(log, "Total DFFs")[0]
        placed_flops = used(log, "TRELLIS_FF")[0]
        named = sum(1 for name, kind, _, _, _ in placed if kind == "TRELLIS_COMB" and name.startswith("$nextpnr_"))
        print("  %-28s %10s" % ("flip-flops not in fabric", "{:,}".format(flops_before - placed_flops)))
        print("  %-28s %10s" % ("COMB cells named by nextpnr", "{:,}".format(named)))
    except CannotRun as failure:
        print("floorplan_report: cannot run: %s" % failure, file=sys.stderr)
        return 2

    for failure in failures:
        print("floorplan_report: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
