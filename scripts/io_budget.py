#!/usr/bin/env python3
# ============================================================================
# io_budget.py : pin timing budgets from device data
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

TRELLIS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
CLOCKS_RTL = "rtl/top/top_clocks.v"
OSC_MHZ = 125.0

# Interfaces of each image, and the input pin whose PADDI wire stands for
# every input cell. The fallback drives its other pins to constants.
IMAGES = {
    "primary":  {"input": "rgmii0_rxd[0]",
                 "interfaces": ("RGMII receive", "RGMII transmit", "SRAM", "QSPI", "Flash", "MAC links")},
    "fallback": {"input": "qspi_io[0]",
                 "interfaces": ("QSPI", "Flash")},
}


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Device data
# ----------------------------------------------------------------------------

def load_cells(path):
    with open(path) as handle:
        return json.load(handle)


def cell_path(cells, key, from_pin, to_pin):
    for entry in cells.get(key, []):
        if entry.get("type") == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin:
            values = entry["rising"] + entry["falling"]
            return min(values) / 1000.0, max(values) / 1000.0
    raise Missing(f"{key} {from_pin}->{to_pin} not in cells.json")


def cell_check(cells, key, pin):
    for entry in cells.get(key, []):
        if entry.get("type") == "SetupHold" and entry["pin"] == pin:
            return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
    raise Missing(f"{key} {pin} setup/hold not in cells.json")


# ----------------------------------------------------------------------------
# PLL C settings
# ----------------------------------------------------------------------------

PLL_BLOCK = re.compile(r"EHXPLLL\s*#\((?P<params>(?:(?!EHXPLLL).)*?)\)\s*(?P<name>\w+)\s*\(", re.S)
PLL_PARAM = re.compile(r"\.(\w+)\s*\(\s*\"?([\w.]+)\"?\s*\)")


def sram_clocks(path):
    with open(path) as handle:
        text = handle.read()
    blocks = {m.group("name"): dict(PLL_PARAM.findall(m.group("params"))) for m in PLL_BLOCK.finditer(text)}
    if "u_pll_c" not in blocks:
        raise Missing(f"{path} has no EHXPLLL instance u_pll_c")
    pll = blocks["u_pll_c"]
    names = ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOS_DIV", "CLKOS2_DIV",
             "CLKOS_CPHASE", "CLKOS_FPHASE", "CLKOS2_CPHASE", "CLKOS2_FPHASE")
    absent = [name for name in names if name not in pll]
    if absent or pll.get("FEEDBK_PATH") != "CLKOP":
        raise Missing(f"u_pll_c in {path} lacks {', '.join(absent) or 'FEEDBK_PATH CLKOP'}")
    value = {name: int(pll[name]) for name in names}
    if value["CLKOS2_DIV"] != value["CLKOS_DIV"]:
        raise Missing("u_pll_c CLKOS and CLKOS2 dividers differ, so their phase is not fixed")

    # One CPHASE step is a VCO period and one FPHASE step an eighth of one.
    vco = 1000.0 * value["CLKI_DIV"] / (OSC_MHZ * value["CLKFB_DIV"] * value["CLKOP_DIV"])
    steps = (value["CLKOS2_CPHASE"] + value["CLKOS2_FPHASE"] / 8.0) \
        - (value["CLKOS_CPHASE"] + value["CLKOS_FPHASE"] / 8.0)
    period = vco * value["CLKOS_DIV"]
    phase = vco * steps
    if not 0.0 <= phase < period:
        raise Missing(f"u_pll_c CLKOS2 phase of {steps} VCO periods is outside one clk_sram period")
    label = f"CLKOS2 CPHASE {value['CLKOS2_CPHASE']} FPHASE {value['CLKOS2_FPHASE']}"
    return period, phase, label


# ----------------------------------------------------------------------------
# Routed SDF
# ----------------------------------------------------------------------------

TRIPLE = r"\((-?\d+):-?\d+:(-?\d+)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE)
INSTANCE = re.compile(r"\(INSTANCE (\S+)\)")
CELLTYPE = re.compile(r'\(CELLTYPE "(\S+)"\)')


class Sdf:
    def __init__(self, path):
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        self.comb = defaultdict(list)
        cell_type = None
        instance = None
        with open(path) as handle:
            for line in handle:
                match = INTERCONNECT.search(line)
                if match:
                    source = match.group(1).replace("\\", "")
                    sink = match.group(2).replace("\\", "")
                    if source.startswith("$gbuf$") or source.startswith("$PACKER"):
                        continue
                    delay = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    self.forward[source].append((sink, delay))
                    self.backward[sink].append((source, delay))
                    continue
                match = CELLTYPE.search(line)
                if match:
                    cell_type = match.group(1)
                    continue
                match = INSTANCE.search(line)
                if match:
                    instance = match.group(1).replace("\\", "")
                    continue
                match = IOPATH.search(line)
                if match and cell_type == "TRELLIS_COMB":
                    delay = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    self.comb[instance].append((match.group(1), match.group(2), delay))
        if not self.forward:
            raise Missing(f"{path} holds no INTERCONNECT lines")

    def arc(self, source, sink):
        for name, delay in self.forward.get(source, []):
            if name == sink:
                return delay
        raise Missing(f"routed SDF has no arc {source} -> {sink}")

    def arcs_from(self, source, sink_pattern):
        found = [delay for name, delay in self.forward.get(source, []) if re.search(sink_pattern, name)]
        if not found:
            raise Missing(f"routed SDF has no arc from {source} to {sink_pattern}")
        return min(d[0] for d in found), max(d[1] for d in found)

    # Pad output to every register pin it reaches through LUTs
    def pad_to_registers(self, pad):
        shortest, longest = [], []

        def walk(pin, low, high, depth):
            if depth > 8:
                raise Missing(f"path from {pad} deeper than 8 cells")
            for sink, (d_low, d_high) in self.forward.get(pin, []):
                instance, port = sink.rsplit("/", 1)
                if instance in self.comb:
                    for source_port, out_port, (c_low, c_high) in self.comb[instance]:
                        if source_port == port:
                            walk(f"{instance}/{out_port}", low + d_low + c_low, high + d_high + c_high, depth + 1)
                elif port in ("M", "DI", "CE", "LSR"):
                    shortest.append(low + d_low)
                    longest.append(high + d_high)

        walk(f"{pad}$tr_io/O", 0.0, 0.0, 0)
        if not longest:
            raise Missing(f"no register reached from {pad}")
        return min(shortest), max(longest)

    # Register output to a pad input (I or T) back through LUTs
    def registers_to_pad(self, pad_pin):
        shortest, longest = [], []

        def walk(pin, low, high, depth):
            if depth > 8:
                raise Missing(f"path to {pad_pin} deeper than 8 cells")
            for source, (d_low, d_high) in self.backward.get(pin, []):
                instance, port = source.rsplit("/", 1)
                if instance in self.comb:
                    for in_port, out_port, (c_low, c_high) in self.comb[instance]:
                        if out_port == port:
                            walk(f"{instance}/{in_port}", low + d_low + c_low, high + d_high + c_high, depth + 1)
                elif port == "Q":
                    shortest.append(low + d_low)
                    longest.append(high + d_high)

        walk(pad_pin, 0.0, 0.0, 0)
        if not longest:
            raise Missing(f"no register drives {pad_pin}")
        return min(shortest), max(longest)

    # The same over the four pins of a bus
    def registers_to_pads(self, bus, pin):
        spans = [self.registers_to_pad(f"{bus}[{bit}]$tr_io/{pin}") for bit in range(4)]
        return min(span[0] for span in spans), max(span[1] for span in spans)


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def budgets(cells, sdf, image, sram_timing):
    figures = []
    slacks = []

    def figure(name, low, high, source):
        figures.append((name, low, high, source))
        return low, high

    def slack(interface, check, value):
        slacks.append((interface, check, value))

    def has(interface):
        return interface in IMAGES[image]["interfaces"]

    # Device cells
    pio_in = figure("LVCMOS25 input buffer", *cell_path(cells, "PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"),
                    "cells.json PIO:IOTYPE=LVCMOS25 PAD-PADDI")
    pio_out = figure("LVCMOS25 output buffer", *cell_path(cells, "PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
                     "cells.json PIO:IOTYPE=LVCMOS25 PADDO-PAD")
    pio_tri = figure("LVCMOS25 output enable", *cell_path(cells, "PIO:IOTYPE=LVCMOS25", "PADDT", "PAD"),
                     "cells.json PIO:IOTYPE=LVCMOS25 PADDT-PAD")
    lvds_out = figure("LVDS output buffer", *cell_path(cells, "PIO:IOTYPE=LVDS", "PADDO", "PAD"),
                      "cells.json PIO:IOTYPE=LVDS PADDO-PAD")
    oddrx1 = figure("ODDRX1F clock to output", *cell_path(cells, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
                    "cells.json IOLOGIC:MODE=ODDRX1F CLK-IOLDO")
    oddrx2 = figure("ODDRX2F clock to output", *cell_path(cells, "IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO"),
                    "cells.json IOLOGIC:MODE=ODDRX2F ECLK-IOLDO")
    oreg = figure("OREG clock to output", *cell_path(cells, "IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
                  "cells.json IOLOGIC:MODE=OREG CLK-IOLDO")
    iddrx1 = cell_check(cells, "IOLOGIC:MODE=IDDRX1F", "DI")
    figure("IDDRX1F setup, hold", *iddrx1, "cells.json IOLOGIC:MODE=IDDRX1F DI")
    iddrx2 = cell_check(cells, "IOLOGIC:MODE=IDDRX2F", "DI")
    figure("IDDRX2F setup, hold", *iddrx2, "cells.json IOLOGIC:MODE=IDDRX2F DI")
    ireg = cell_check(cells, "IOLOGIC:MODE=IREG", "DI")
    figure("IREG setup, hold", *ireg, "cells.json IOLOGIC:MODE=IREG DI")
    ff_q = figure("Slice register clock to Q", *cell_path(cells, "SLOGICB", "CLK", "Q0"),
                  "cells.json SLOGICB CLK-Q0")
    ff_m = cell_check(cells, "SLOGICB", "M0")
    figure("Slice register M setup, hold", *ff_m, "cells.json SLOGICB M0")

    # Routed wires that nextpnr gives the I/O cells
    pin = IMAGES[image]["input"]
    paddi = figure("Input buffer to IOLOGIC", *sdf.arc(f"{pin}$tr_io/O", f"{pin}$tr_io$IOL/PADDI"),
                   f"SDF {pin} O-PADDI")
    if has("SRAM"):
        ioldo = figure("IOLOGIC to output buffer",
                       *sdf.arc("rgmii0_txd[0]$tr_io$IOL/IOLDO", "rgmii0_txd[0]$tr_io/IOLDO"),
                       "SDF rgmii0_txd[0] IOLDO")
    if has("RGMII receive"):
        rxc_dcc = figure("RXC ball to DCC", *sdf.arc("rgmii0_rxc$tr_io/O", "$gbuf$rgmii0_rxc$TRELLIS_IO_IN/CLKI"),
                         "SDF rgmii0_rxc O-CLKI")
    sck_dcc = figure("qspi_sck ball to DCC", *sdf.arc("qspi_sck$tr_io/O", "$gbuf$qspi_sck$TRELLIS_IO_IN/CLKI"),
                     "SDF qspi_sck O-CLKI")

    # Assumed figures
    tree = figure("DCC and primary tree (A)", 1.324, 2.274, "assumed, RXC total 2.4 to 3.4")
    phy_skew = 0.5
    mismatch = 0.1
    trace = 1.0

    # RGMII receive
    if has("RGMII receive"):
        data_rx = (pio_in[0] + paddi[0], pio_in[1] + paddi[1])
        clock_rx = (pio_in[0] + rxc_dcc[0] + tree[0], pio_in[1] + rxc_dcc[1] + tree[1])
        figure("RGMII RXC ball to IDDRX1F", *clock_rx, "sum")
        figure("RGMII data ball to IDDRX1F", *data_rx, "sum")
        window_start = phy_skew + mismatch
        window_end = 4.0 - phy_skew - mismatch
        sample_early = clock_rx[0] - data_rx[1]
        sample_late = clock_rx[1] - data_rx[0]
        slack("RGMII receive", "setup", sample_early - iddrx1[0] - window_start)
        slack("RGMII receive", "hold", window_end - sample_late - iddrx1[1])
        figure("RXC insertion met from", window_start + iddrx1[0] + data_rx[1],
               window_end - iddrx1[1] + data_rx[0], "derived")

    # RGMII transmit
    if has("RGMII transmit"):
        tx_spread = (oddrx1[1] - oddrx1[0]) + (pio_out[1] - pio_out[0])
        figure("TXC to data cell spread", tx_spread, tx_spread, "derived")
        for check in ("setup", "hold"):
            slack("RGMII transmit", check, 2.0 - tx_spread - 0.5 - mismatch - 1.0)

    # SRAM
    if has("SRAM"):
        period, phase, label = sram_timing
        figure("SRAM period T", period, period, "u_pll_c CLKOS")
        figure("SRAM clock phase p", phase, phase, f"u_pll_c {label}")
        address = figure("SRAM address ball, after clk_sram", oreg[0] + ioldo[0] + pio_out[0],
                         oreg[1] + ioldo[1] + pio_out[1], "sum")
        clock = figure("SRAM clock ball, after clk_sram90", oddrx1[0] + ioldo[0] + pio_out[0],
                       oddrx1[1] + ioldo[1] + pio_out[1], "sum")
        tree_skew = 0.4

        slack("SRAM", "write setup", phase + clock[0] - address[1] - tree_skew - mismatch - 1.5)
        slack("SRAM", "write hold", period - phase + address[0] - clock[1] - tree_skew - mismatch - 0.5)
        arrive = phase + clock[1] + trace + 3.2 + trace + pio_in[1] + paddi[1] + tree_skew
        change = period + phase + clock[0] + trace + 0.5 + trace + pio_in[0] + paddi[0] - tree_skew
        slack("SRAM", "read setup", 2 * period - ireg[0] - arrive)
        slack("SRAM", "read hold", change - 2 * period - ireg[1])

    # QSPI
    if has("QSPI"):
        sck_half = 10.0
        sck = (pio_in[0] + sck_dcc[0] + tree[0], pio_in[1] + sck_dcc[1] + tree[1])
        figure("qspi_sck ball to registers", *sck, "sum")
        data_in = figure("qspi_io ball to input register", pio_in[0] + paddi[0], pio_in[1] + paddi[1], "sum")
        route_out = figure("Register to qspi_io data", *sdf.registers_to_pads("qspi_io", "I"), "SDF traced")
        route_oe = figure("Register to qspi_io enable", *sdf.registers_to_pads("qspi_io", "T"), "SDF traced")
        slack("QSPI", "input setup", sck_half - 6.0 - mismatch - data_in[1] + sck[0] - ireg[0])
        slack("QSPI", "input hold", sck_half - mismatch + data_in[0] - sck[1] - ireg[1])
        # A write is taken at the falling edge after its last data clock, by
        # registers whose inputs chip select clears. Only the input buffer is
        # counted on the clear path, so the bound holds for any placement.
        cpu_cs_hold = 4.0
        cs_need = sck[1] + ff_m[1] + mismatch - pio_in[0]
        figure("qspi_cs_n low after last fall, needed", cs_need, cs_need, "derived")
        slack("QSPI", "chip select hold", cpu_cs_hold - cs_need)
        late = trace + sck[1] + ff_q[1] + max(route_out[1] + pio_out[1], route_oe[1] + pio_tri[1]) + trace
        early = trace + sck[0] + ff_q[0] + route_out[0] + pio_out[0] + trace
        # Read nibbles leave on the rising edge before the one that samples them.
        slack("QSPI", "output setup", 2 * sck_half - 3.0 - late)
        slack("QSPI", "output hold", early)

    # Configuration flash
    if has("Flash"):
        core = 100.0 / 9.0
        mclk = figure("flash_clk register to USRMCLK", *sdf.registers_to_pad("u_usrmclk/PADDO"), "SDF")
        mosi = figure("flash_io[0] register to ball", *sdf.registers_to_pad("flash_io[0]$tr_io/I"), "SDF traced")
        miso = figure("flash_io[1] ball buffer to register", *sdf.pad_to_registers("flash_io[1]"), "SDF traced")
        clock_out = (ff_q[0] + mclk[0], ff_q[1] + mclk[1])
        data_out = (ff_q[0] + mosi[0] + pio_out[0], ff_q[1] + mosi[1] + pio_out[1])
        slack("Flash", "setup less flash tSU, plus USRMCLK", 2 * core + clock_out[0] - data_out[1])
        slack("Flash", "hold less flash tH and USRMCLK", 2 * core + data_out[0] - clock_out[1])
        slack("Flash", "read, bound on tV plus USRMCLK",
              3 * core - clock_out[1] - 2 * trace - pio_in[1] - miso[1] - ff_m[0])
        # The bit sampled three cycles after a falling edge changes after the next
        # one, a cycle after the sample.
        slack("Flash", "read hold, plus tHO and USRMCLK",
              core + clock_out[0] + 2 * trace + pio_in[0] + miso[0] - ff_m[1])

    # MAC links
    if has("MAC links"):
        link_spread = (oddrx2[1] - oddrx2[0]) + (lvds_out[1] - lvds_out[0])
        figure("Link lane to clock cell spread", link_spread, link_spread, "derived")
        slack("MAC links", "lane window before MAC figures", 10.0 / 6.0 - link_spread - mismatch)
        slack("MAC links", "return eye margin", 20.0 / 3.0 - 10.0 / 6.0 - iddrx2[0] - iddrx2[1])
    return figures, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", default=TRELLIS)
    parser.add_argument("--sdf", required=True, help="routed SDF of a full run")
    parser.add_argument("--rtl", default=CLOCKS_RTL, help="file holding the PLL C instance")
    parser.add_argument("--image", choices=sorted(IMAGES), default="primary", help="image the SDF was routed from")
    args = parser.parse_args()

    # Exit 2 when the budgets cannot be formed, 1 when one of them misses
    try:
        cells = load_cells(args.cells)
        sram_timing = sram_clocks(args.rtl) if "SRAM" in IMAGES[args.image]["interfaces"] else None
        sdf = Sdf(args.sdf)
        figures, slacks = budgets(cells, sdf, args.image, sram_timing)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"io_budget: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"{'Figure':40s} {'min ns':>8s} {'max ns':>8s}  Source")
    for name, low, high, source in figures:
        print(f"{name:40s} {low:8.3f} {high:8.3f}  {source}")
    print()
    print(f"{'Interface':34s} {'Check':36s} {'Slack ns':>8s}")
    for interface, check, value in slacks:
        mark = "" if value >= 0 else "  MISS"
        print(f"{interface:34s} {check:36s} {value:8.3f}{mark}")

    misses = [f"{interface} {check}" for interface, check, value in slacks if value < 0]
    print()
    if misses:
        print(f"io_budget: {len(misses)} of {len(slacks)} checks miss: {'; '.join(misses)}")
        return 1
    print(f"io_budget: all {len(slacks)} checks met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
