# pnr-8 : buffer reset copies, merge slices and the uplink transmitter

Command: `make pnr-seeds` in a fresh clone of commit ff936ed with an empty
build folder (HeAP with `flow/anchor.py`, router1, four seeds side by
side). Against pnr-7 the netlist adds the buffer's own reset copies and
registered accept modes (runs/buffer-ooc-2.md), two slices between the
merge and the classifier and the shallower uplink transmitter
(runs/ingress-ooc-2.md), the schedulers' decoded cutoff timer
(runs/sched-ooc-3.md), the link FIFOs' DP16KD output registers
(runs/link-ooc-4.md), the QSPI I/O registers, the SRAM clock phase of
3.056 ns and the PLL loop filter attributes. The framer change and the SRAM
read latency of 4 came after it.

Result: seed 2 meets every clock, and hold and all 709 crossings pass on
all four seeds. clk_core misses on seeds 1, 3 and 4 by 2.4 to 3.5%, every
failing endpoint inside the framers of ports 0 and 1. clk_sram and clk_tx now pass on every
seed with 2 to 40 MHz to spare, where pnr-7 failed clk_tx on two seeds.

## Figures

The table gives the routed maximum frequency of each clock in MHz.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | pnr-7 best |
|-------------|--------|--------|--------|--------|--------|------------|
| clk_core    | 90     | 87.67  | 91.68  | 87.73  | 86.84  | 94.27      |
| clk_sram    | 150    | 166.97 | 166.58 | 162.68 | 153.63 | 157.73     |
| clk_link_l  | 150    | 190.44 | 172.21 | 158.83 | 186.53 | 180.41     |
| clk_link_r  | 150    | 169.46 | 185.49 | 170.27 | 180.15 | 185.87     |
| clk_tx      | 125    | 174.52 | 160.82 | 170.59 | 165.45 | 135.12     |
| rgmii0_rxc  | 125    | 180.77 | 201.57 | 169.58 | 194.63 | 182.85     |
| rgmii1_rxc  | 125    | 155.91 | 201.41 | 137.72 | 161.63 | 157.63     |
| qspi_sck    | 50     | 76.98  | 64.82  | 70.31  | 68.06  | 184.06     |
| osc_125     | 125    | 325.10 | 332.56 | 327.01 | 310.17 | 374.81     |
| Worst hold  | 0 ns   | +0.317 | +0.317 | +0.359 | +0.317 | +0.317     |

Seed 2 took 517 s to place and 1,052 s to route. qspi_sck now reports the
half-period paths from the input registers to the falling-edge decode, so
its figure is that of a full period twice as long.

## Cause

The setup endpoints within 0.3 ns of failing were listed from the routed
SDF of seeds 1, 3 and 4. The buffer, merge and uplink groups of pnr-7 are
gone. Every failing endpoint is one of five clock enables in the framer of
port 0 or 1 (seq_entry, ring_done), reached from the descriptor RAM's read
address register or the fill counters through the head compares and
seq_go, with 9.2 to 9.4 ns of routing across 20 to 30 columns of the port.

```
clk-to-q  0.40  0.40 Source u_core.g_port[1].u_port.u_framer.seq_entry_TRELLIS_FF_Q.Q
routing   1.67  2.07 Net ...u_framer.discard_LUT4_B_D_LUT4_Z_D[0] (45,61) -> (13,61)
...
routing   1.98  9.26 Net u_core.g_port[1].u_port.u_framer.seq_ctl[5] (16,77) -> (38,63)
setup     0.00 11.40 Source u_core.g_port[1].u_port.u_framer.seq_entry_TRELLIS_FF_Q.CE
2.02 ns logic, 9.38 ns routing                                       (seed 3)
```

The framer change of runs/framer-ooc-1.md, made alongside this run, takes
these enables from 8 or 9 LUT levels to 3 from registers.

## Placement

`pnr-8-seed2.png` shows seed 2 in the unit colours of pnr-4, with the same
arrangement as pnr-7.

## Not checked

No bitstream was written and the pin budgets were not recomputed on this
run. It has the SRAM read latency of 5, which R41 showed to be wrong for
the devices.
