# release-1 : release 1.0, full-size runs from a clean checkout

Commands, in a fresh clone of commit 311c277 with an empty build folder,
run side by side on one machine: `make pnr-seeds`, `make coverage
VERIF_JOBS=3`, `make gate-smoke`, and `make rate` followed by `make tb-long
TB_JOBS=4`; once the seeds were routed, `make bitstream SEED=1` and `make
flash-image SEED=1`. `make io-budget SEED=1` stopped on that netlist,
because the flash MOSI pin is now driven through a LUT, so the budget was
run with scripts/io_budget.py of commit 014817e, which traces that path, on
the same routed SDF. The CI trial of `.ci/run` was made on commit 27b8dff,
whose RTL, constraints and flow equal those of 311c277.

Result: every run passes except the `make io-budget` target of the
release commit, which stopped on the missing register arc; the budget
script of 014817e meets all 19 checks on the same SDF. All four seeds meet
every clock, hold and the crossing bounds, so the rule of the committed
seed (1) and at least one of three others holds with all four. The release
is commit 311c277.

## Place and route

The table gives the routed maximum frequency of each clock in MHz, from
the seed table of `flow/check_hold.py`, with the targets of the LPF.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|--------|--------|--------|--------|--------|
| clk_core    | 90     | 99.96  | 100.12 | 102.39 | 95.08  |
| clk_sram    | 150    | 164.55 | 164.10 | 168.63 | 150.69 |
| clk_link_l  | 150    | 179.82 | 174.98 | 163.05 | 181.92 |
| clk_link_r  | 150    | 174.06 | 183.86 | 184.13 | 184.64 |
| clk_tx      | 125    | 177.18 | 153.75 | 166.83 | 169.72 |
| rgmii0_rxc  | 125    | 203.54 | 146.16 | 165.10 | 149.16 |
| rgmii1_rxc  | 125    | 185.80 | 182.55 | 142.13 | 155.06 |
| qspi_sck    | 50     | 79.03  | 76.18  | 74.27  | 70.16  |
| osc_125     | 125    | 358.42 | 325.95 | 321.23 | 334.22 |
| Worst hold  | 0 ns   | +0.317 | +0.359 | +0.317 | +0.317 |

```
check_hold: 9 clocks, 104415 hold endpoints, 709 crossing endpoints, 0 failures   (each seed)
clk_sram    -> clk_core     118 endpoints   5.675 ns   limit 6.667   (seed 1, closest)
clk_core    -> qspi_sck      35 endpoints   2.709 ns   limit 6.000   (seed 1)
qspi_sck    -> clk_core      50 endpoints   1.603 ns   limit 6.000   (seed 1)
```

Placement took 907 to 1,071 s (HeAP and the annealing refinement) and
routing 805 to 948 s per seed. The worst
clk_core path of seed 1 runs inside the scheduler's list slice (10.00 ns,
7.81 ns of it routing) and that of seed 4 from the classifier's data FIFO
to the buffer manager's free-slot count (10.52 ns). On seeds 2 and 3 it
runs from a framer's copy request to its cipher lane's key-control RAM
(9.99 and 9.77 ns). None of the failing groups of pnr-7 and pnr-8 fails. Seed 1
packs into a bitstream of 1,683,385 bytes, and `make flash-image SEED=1`
builds and checks the flash image and writes the 2,303,496-byte primary
slot. `release-1-seed1.png` shows the placement of seed 1 in the unit
colours of pnr-4, described in doc/floorplan.rst.

## Pin budgets

All 19 checks of scripts/io_budget.py are met on the routed SDF of seed 1,
with the smallest slacks below (the full figures are in the Clock and Reset
Plan, section 6).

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

| Target     | Result                                                     | Wall time |
|------------|------------------------------------------------------------|-----------|
| rate       | rate_small_125 24 of 24 figures, rate_mixed_125 16 of 16   | 6.3 min   |
| tb-long    | 27 of 27 long cases pass                                   | 27.5 min  |
| coverage   | 40 of 40 cases pass, 92.9% of RTL lines (90.7% raw)        | 65.3 min  |
| gate-smoke | 43 of 43 checks, 93 nets watched, 71 absent from netlist   | 53.4 min  |

The coverage per unit is listed below. The raw figure counts the 110 lines
of functions that only the compiler evaluates (runs/coverage-1.md).

```
Unit           Lines  Covered  Percent
buffer           424      408    96.2%
cipher           222      220    99.1%
classify         305      263    86.2%
common           134      134   100.0%
core             130      130   100.0%
framer           256      248    96.9%
link             795      774    97.4%
lists            413      359    86.9%
regs             755      594    78.7%
sched            724      712    98.3%
top               74       74   100.0%
uplink           337      328    97.3%
all             4569     4244    92.9%
raw             4679     4244    90.7%
```

## Not checked

The minimum I/O corner was not run in the release. The bitstream was not
loaded into a device. io-budget was run with a script one commit later than
the release commit, as said above.
