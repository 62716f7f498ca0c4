# release-3 : release 1.2, the flush-scan mend laid out and run from a clean checkout

Commands, in a fresh clone of commit 33847eb with an empty build folder,
run side by side on one machine: `make pnr-seeds`, then `make bitstream
SEED=1`, `make io-budget SEED=1`, `make io-budget-negative SEED=1` and
`make flash-image SEED=1`; `make coverage VERIF_JOBS=3`; `make gate-smoke`;
and `make rate` followed by `make tb-long TB_JOBS=4`. `make
floorplan-report SEED=1` ran afterwards on the routed seed 1. The RTL of
33847eb differs from that of release 1.1 (8dcaa3d) only in
rtl/sched/sched_port.v, where the dispatch index is cleared when the flush
scan ends (runs/defects-2.md). Its testbench has the slot ledger and the
final FAULT_STATUS check in every top-level case, the two rescan cases and
the retimed stale_flush_ack. The constraints and flow settings are those of
8dcaa3d. A CI trial of the same commit ran on the machine during the first
minutes of this run.

Result: every run passes. All four seeds meet every clock, hold and the
crossing bounds, the bitstream of seed 1 packs, 19 of 19 pin budgets are
met, and coverage reaches 93.2% of RTL lines over 51 passing cases. The release is
commit 33847eb.

A preview layout of commit 9a93498, the mend alone, had been made from a
fresh clone an hour earlier. Its netlist and seed table are identical to
those below, so it is not recorded apart.

## Place and route

All four seeds meet every clock, hold and the crossing bounds. The table
gives the routed maximum frequency of each clock in MHz, from the seed
table of `flow/check_hold.py`.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|--------|--------|--------|--------|--------|
| clk_core    | 90     | 97.27  | 93.72  | 97.58  | 96.74  |
| clk_sram    | 150    | 168.18 | 168.15 | 152.84 | 173.37 |
| clk_link_l  | 150    | 180.21 | 172.98 | 176.96 | 159.41 |
| clk_link_r  | 150    | 186.25 | 175.35 | 179.15 | 180.21 |
| clk_tx      | 125    | 179.69 | 159.62 | 168.38 | 177.81 |
| rgmii0_rxc  | 125    | 161.52 | 150.94 | 187.09 | 154.39 |
| rgmii1_rxc  | 125    | 172.15 | 151.35 | 201.90 | 162.71 |
| qspi_sck    | 50     | 78.11  | 71.77  | 76.27  | 68.94  |
| osc_125     | 125    | 317.66 | 315.86 | 333.89 | 351.37 |
| Worst hold  | 0 ns   | +0.317 | +0.317 | +0.359 | +0.317 |

```
check_hold: 9 clocks, 104725 hold endpoints, 725 crossing endpoints, 0 failures   (each seed)
clk_sram    -> clk_core     118 endpoints   6.503 ns   limit 6.667   (seed 3, closest to its bound)
clk_sram    -> clk_core     118 endpoints   5.677 ns   limit 6.667   (seed 1)
clk_core    -> qspi_sck      35 endpoints   3.188 ns   limit 6.000   (seed 4)
qspi_sck    -> clk_core      50 endpoints   2.028 ns   limit 6.000   (seed 3)
```

The crossing closest to its bound, on seeds 1 and 3, is the asynchronous
assertion of the write FIFO's write-side reset (`u_write_fifo.u_wr_rst`,
into an LSR pin), which the check bounds like any data crossing; its release
is synchronized. On seed 3 it leaves 0.16 ns. The worst clk_core path of
seeds 1, 2 and 4 runs from the classifier's data FIFO to the buffer
manager's free-slot count (10.28 ns on seed 1, 7.72 ns of it routing), that
of seed 3 inside the list slice (10.24 ns). The `disp_index` reset that the
mend extends is not on the worst path of any seed. Each seed took 154 to
160 s in HeAP, 273 to 373 s in the annealing refinement and 486 to 525 s in
the router, four at a time. Seed 1 packs into a bitstream of 1,686,522
bytes, and `make flash-image SEED=1` builds and checks the flash image and
writes the 2,303,496-byte primary slot. `release-3-seed1.png` shows the
placement of seed 1, described in the Floorplan, whose figures `make
floorplan-report SEED=1` gives.

| Figure (seed 1)             | Release 1.1 (8dcaa3d) | Release 1.2 (33847eb) |
|-----------------------------|-----------------------|-----------------------|
| clk_core MHz                | 94.89                 | 97.27                 |
| clk_sram MHz                | 161.32                | 168.18                |
| Lowest clk_core, four seeds | 90.50                 | 93.72                 |
| Lowest clk_sram, four seeds | 161.32                | 152.84                |
| LUT4                        | 47,282                | 47,264                |
| Flip-flops                  | 43,918                | 43,918                |
| Logic cells placed          | 65,904                | 65,886                |
| Crossing endpoints          | 725                   | 725                   |

The mend adds one term to one register's reset, so the changes come from
placement. clk_core gained on every seed. The lowest clk_sram, 152.84 MHz on
seed 3, is the fan-out of `rst_sram` to the write FIFO's read-side reset
synchronizer (6.54 ns, 5.68 ns of it routing), 1.9% above its target.

## Pin budgets

All 19 checks of scripts/io_budget.py are met on the routed SDF of seed 1,
and `make io-budget-negative` stops the script on the missing PADDI arc.
The smallest slacks are listed below, each equal to that of release 1.1.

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
| rate       | rate_small_125 24 of 24 figures, rate_mixed_125 16 of 16      | 3.4 min   |
| tb-long    | 27 of 27 long cases pass                                      | 13.4 min  |
| gate-smoke | 45 of 45 checks, 93 nets watched, 71 absent from netlist      | 25.1 min  |
| coverage   | 51 of 51 cases pass, 93.2% of RTL lines (91.0% raw)           | 35.7 min  |

Every top-level case of these runs kept the slot ledger and read
FAULT_STATUS clear at its end.

The coverage per unit is listed below. The raw figure counts the 110 lines
of functions that only the compiler evaluates. Against release 1.1 the
scheduler has two more lines, both covered, and the buffer unit one line
fewer covered (408 of 424, was 409). That line is the raise of ev_ref_error
in buf_manager.v, which the cases of release 1.1 reached only through the
double release of the defect (three of them released a slot twice there,
runs/defects-2.md).

```
Unit           Lines  Covered  Percent
buffer           424      408    96.2%
cipher           222      221    99.5%
classify         305      263    86.2%
common           136      136   100.0%
core             130      130   100.0%
framer           256      248    96.9%
link             822      801    97.4%
lists            413      359    86.9%
regs             756      602    79.6%
sched            752      740    98.4%
top               80       80   100.0%
uplink           337      328    97.3%
all             4633     4316    93.2%
raw             4743     4316    91.0%
```

## Not checked

The minimum I/O corner was not run in the release. The bitstream was not
loaded into a device. No simulation shows the phase in which an X2 gearing
cell starts, so the gearing mend is checked only by the order of its reset
and clock signals (gear-start, top-smoke, gate-smoke).
