# release-2 : release 1.1, the defect mends laid out and run from a clean checkout

Commands, in a fresh clone of commit 8dcaa3d with an empty build folder,
run side by side on one machine: `make pnr-seeds`, then `make bitstream
SEED=1`, `make io-budget SEED=1`, `make io-budget-negative SEED=1` and
`make flash-image SEED=1`; `make coverage VERIF_JOBS=3`; `make gate-smoke`;
and `make rate` followed by `make tb-long TB_JOBS=4`. The commit holds every
RTL, constraint and flow change of the mends of runs/defects-1.md (the
mailbox address, the cutoff timer's sync flag and epochs, the RESYNC and
link-reset restart with the session check of SESSION.ACKED, the newest
frame after a flush, the code-error count, the gearing reset order and the
fallback image's bounds) and the async FIFO flag change of runs/pnr-9.md.
The commits after 8dcaa3d change documents, run records, the link model,
the testbench README and the floorplan report script, and none of the RTL,
constraints or flow settings.

Result: every run passes. All four seeds meet every clock, hold and the
crossing bounds, the bitstream of seed 1 packs, 19 of 19 pin budgets are
met, and coverage reaches 93.2% of RTL lines over 49 passing cases. The
release is commit 8dcaa3d.

## Place and route

All four seeds meet every clock, hold and the crossing bounds, so the rule
of the committed seed (1) and at least one of three others holds with all
four. The table gives the routed maximum frequency of each clock in MHz,
from the seed table of `flow/check_hold.py`.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|--------|--------|--------|--------|--------|
| clk_core    | 90     | 94.89  | 90.50  | 94.66  | 95.55  |
| clk_sram    | 150    | 161.32 | 183.49 | 172.12 | 169.69 |
| clk_link_l  | 150    | 192.98 | 174.98 | 167.56 | 180.73 |
| clk_link_r  | 150    | 177.78 | 166.00 | 173.85 | 195.54 |
| clk_tx      | 125    | 166.33 | 175.32 | 163.40 | 176.24 |
| rgmii0_rxc  | 125    | 166.58 | 150.49 | 154.23 | 163.27 |
| rgmii1_rxc  | 125    | 141.18 | 158.40 | 152.02 | 155.06 |
| qspi_sck    | 50     | 78.00  | 74.12  | 85.31  | 76.55  |
| osc_125     | 125    | 379.51 | 326.48 | 308.26 | 371.33 |
| Worst hold  | 0 ns   | +0.317 | +0.317 | +0.317 | +0.317 |

```
check_hold: 9 clocks, 104725 hold endpoints, 725 crossing endpoints, 0 failures   (each seed)
clk_core    -> clk_link_r    70 endpoints   4.738 ns   limit 6.667   (seed 1, closest to its bound)
rgmii1_rxc  -> clk_core      13 endpoints   5.241 ns   limit 8.000   (seed 1)
clk_core    -> qspi_sck      35 endpoints   2.340 ns   limit 6.000   (seed 1)
qspi_sck    -> clk_core      50 endpoints   1.384 ns   limit 6.000   (seed 1)
```

The 16 crossing endpoints added since release 1 are the Gray-coded error
counts of the four links (`u_error_sync`), the longest 1.469 ns against
6.667 ns on seed 1. The worst clk_core path of seed 1 runs from the
classifier's data FIFO to the buffer manager's free-slot count (10.54 ns,
7.98 ns of it routing), that of seed 2 inside the list slice (11.05 ns).
The clk_sram path of pnr-9 is gone: clk_sram is 161.3 to 183.5 MHz. Each
seed took 153 to 162 s in HeAP, 314 to 374 s in the annealing refinement
and 482 to 502 s in the router, four at a time. Seed 1 packs into a
bitstream of 1,686,451 bytes, and `make flash-image SEED=1` builds and
checks the flash image and writes the 2,303,496-byte primary slot.
`release-2-seed1.png` shows the placement of seed 1, described in the
Floorplan, whose figures `make floorplan-report SEED=1` gives.

| Figure (seed 1)     | Release 1 (311c277) | Release 1.1 (8dcaa3d) |
|---------------------|---------------------|-----------------------|
| clk_core MHz        | 99.96               | 94.89                 |
| clk_sram MHz        | 164.55              | 161.32                |
| Lowest clk_core, four seeds | 95.08       | 90.50                 |
| Lowest clk_sram, four seeds | 150.69      | 161.32                |
| LUT4                | 47,093              | 47,282                |
| Flip-flops          | 43,790              | 43,918                |
| Crossing endpoints  | 709                 | 725                   |

## Pin budgets

All 19 checks of scripts/io_budget.py are met on the routed SDF of seed 1,
and `make io-budget-negative` stops the script on the missing PADDI arc.
The smallest slacks are listed below.

```
RGMII transmit                     setup                                   0.366
RGMII transmit                     hold                                    0.366
QSPI                               chip select hold                        0.542
RGMII receive                      setup                                   0.569
RGMII receive                      hold                                    0.679
SRAM                               write setup                             0.747
io_budget: all 19 checks met
```

## Simulation

| Target     | Result                                                        | Wall time |
|------------|---------------------------------------------------------------|-----------|
| rate       | rate_small_125 24 of 24 figures, rate_mixed_125 16 of 16      | 3.3 min   |
| tb-long    | 27 of 27 long cases pass                                      | 14.3 min  |
| gate-smoke | 45 of 45 checks, 93 nets watched, 71 absent from netlist      | 26.9 min  |
| coverage   | 49 of 49 cases pass, 93.2% of RTL lines (91.0% raw)           | 36.9 min  |

The coverage per unit is listed below. The raw figure counts the 110 lines
of functions that only the compiler evaluates.

```
Unit           Lines  Covered  Percent
buffer           424      409    96.5%
cipher           222      221    99.5%
classify         305      263    86.2%
common           136      136   100.0%
core             130      130   100.0%
framer           256      248    96.9%
link             822      801    97.4%
lists            413      359    86.9%
regs             756      602    79.6%
sched            750      738    98.4%
top               80       80   100.0%
uplink           337      328    97.3%
all             4631     4315    93.2%
raw             4741     4315    91.0%
```

## Not checked

The minimum I/O corner was not run in the release. The bitstream was not
loaded into a device. No simulation shows the phase in which an X2 gearing
cell starts, so the gearing mend is checked only by the order of its reset
and clock signals (gear-start, top-smoke, gate-smoke).
