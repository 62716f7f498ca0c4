# pnr-7 : four seeds of the restored SRAM and buffer changes

Command: `make pnr-seeds` and `make bitstream SEED=1` in a fresh clone of
commit 1664c9c with an empty build folder (HeAP with `flow/anchor.py`,
router1, four seeds side by side on a machine loaded with other runs).
The netlist holds the SRAM controller and buffer manager changes of
runs/buffer-ooc-1.md on top of the member counts registered beside the
classifier (pnr-6).

Result: seed 1 meets every clock, with hold met on 103,538 endpoints and
all 709 crossing endpoints within the period of the faster clock, and its
bitstream packs (1,678,075 bytes). Seeds 2, 3 and 4 miss clk_core, and
seeds 2 and 4 also miss clk_tx, so the rule of the committed seed and one of
three others is not met and this run cannot serve a release.

## Figures

The table gives the routed maximum frequency of each clock in MHz, as
printed by `flow/check_hold.py --seed-table`.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|--------|--------|--------|--------|--------|
| clk_core    | 90     | 94.27  | 81.33  | 87.22  | 74.25  |
| clk_sram    | 150    | 150.49 | 150.74 | 157.73 | 156.86 |
| clk_link_l  | 150    | 179.08 | 180.41 | 163.08 | 152.98 |
| clk_link_r  | 150    | 178.83 | 183.02 | 175.41 | 185.87 |
| clk_tx      | 125    | 130.45 | 122.91 | 135.12 | 122.56 |
| rgmii0_rxc  | 125    | 158.38 | 150.49 | 166.44 | 182.85 |
| rgmii1_rxc  | 125    | 130.84 | 139.02 | 134.93 | 157.63 |
| qspi_sck    | 50     | 171.00 | 163.05 | 184.06 | 175.69 |
| osc_125     | 125    | 343.76 | 370.37 | 347.10 | 374.81 |
| Worst hold  | 0 ns   | +0.317 | +0.317 | +0.359 | +0.317 |

The check of hold and crossings ran on all four seeds and found no failure.
Seed 1 took 1,066 s of placement and 1,616 s of routing. Seeds 1 and 2
reproduce the figures of the same commit in runs/buffer-ooc-1.md exactly.

## Cause

Every setup endpoint within 0.3 ns of failing was listed from the routed
SDF of seeds 2 to 4 and grouped by launching and capturing unit. Four
groups remain.

| Group                                            | Seeds   | Endpoints | Worst ns |
|--------------------------------------------------|---------|-----------|----------|
| Buffer reset copy into the manager's accept cone | 2, 3, 4 | 16 to 82  | -2.36    |
| Uplink store through merge into the key FIFO     | 2       | 57        | -1.18    |
| Framer descriptor read into ring_done enables    | 2, 4    | 5 to 7    | -0.21    |
| Uplink transmit byte select and CRC (clk_tx)     | 2, 4    | 1 to 9    | -0.16    |

The reset copy of the buffer, u_core.u_rst_buffer, lands beside its source
at the top of the die (rows 5 to 9) while the manager sits at row 78, and
the reset is still a term of the manager's accept decision, eight LUTs deep.

```
clk-to-q  0.40  0.40 Source u_core.u_rst_buffer.rst_TRELLIS_FF_Q.Q
routing   4.70  5.09 Net u_core.rst_buffer (45,5) -> (71,79)
...
setup     0.00 13.47 Source u_core.u_buffer.u_manager.bk_len_TRELLIS_FF_Q_5.CE
1.84 ns logic, 11.63 ns routing                                     (seed 4)
```

On seed 2 the merge's pick decision, fed by the uplink store's
distributed RAM, reaches the classifier's key FIFO in the same cycle, ten
LUTs and a 3.12 ns route from (69,28) to (64,74). The clk_tx path is local
to uplink 0's transmit MAC, seven or eight LUT levels from its index and
length compares to the CRC.

The fixes that follow are a reset copy registered beside the manager with
the reset taken out of its accept cone, a register slice between the merge
and the classifier, and shallower logic in the framer's descriptor path and
the uplink transmitter.

## Placement

`pnr-7-seed1.png` shows seed 1, each tile coloured by its unit as in
pnr-4. Ports 0 (red) and 1 (orange) hold the left edge and ports 2 (blue)
and 3 (cyan) the right, the uplinks (black) and register port (olive) sit
at the top middle, the scheduler (green) fills the middle, the lists
(purple) and classifier (brown) the bottom middle, and the buffer (pink) is
spread through the middle rows.

## Not checked

The I/O budgets of the Clock and Reset Plan were not recomputed on this
SDF. The bitstream was not loaded into a device.
