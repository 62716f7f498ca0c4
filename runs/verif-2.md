# verif-2 : coverage, gate smoke, rate and long cases of commit 1664c9c

Commands: `make coverage VERIF_JOBS=3`, `make gate-smoke`, `make rate` and
then `make tb-long`, run side by side in the same fresh clone of commit
1664c9c with an empty build folder as runs/pnr-7.md, on a machine loaded
with that run and other work.

Result: every target passes on this commit. It is not the release commit,
because its place and route meets every clock on seed 1 only (pnr-7), and
the commits after it change the RTL.

## Figures

| Target          | Result                                                    | Wall time |
|-----------------|-----------------------------------------------------------|-----------|
| coverage        | 35 of 35 cases pass, 92.5% of RTL lines (90.3% raw)       | 78.7 min  |
| gate-smoke      | 43 passed, 0 failed                                       | 76.5 min  |
| rate            | rate_small_125 and rate_mixed_125, 24 of 24 figures each  | 6.7 min   |
| tb-long         | 24 of 24 long cases pass                                  | 36.6 min  |

The coverage per unit is listed below. The raw figure counts the 119 lines
of functions that only the compiler evaluates, as in runs/coverage-1.md.

```
Unit           Lines  Covered  Percent
buffer           463      435    94.0%
cipher           222      220    99.1%
classify         305      263    86.2%
common           134      134   100.0%
core             130      130   100.0%
framer           214      206    96.3%
link             788      765    97.1%
lists            413      359    86.9%
regs             717      563    78.5%
sched            693      676    97.5%
top               74       74   100.0%
uplink           335      326    97.3%
all             4488     4151    92.5%
raw             4598     4151    90.3%
```

The longest long cases were live_edit_long (1,973 s), r8_groups_4096
(1,807 s), r2_cutoff_corner (1,736 s) and rc5_four_place_hash (1,710 s),
all under the 7,200 s time-out of `make tb-long`. The rate runs match
runs/rate-1.md, with 217 copies and 15,624 B in the busiest frame of each
port and 93.6% SRAM bus efficiency while busy.

## Not checked

The minimum I/O corner was not run. The register port is the least covered
unit (78.5%). Of its 154 uncovered lines, 77 are in the flash bridge, 32 in
the MDIO master and 25 in the counters. No top-level case names a flash or
MDIO register, so those lines are left to flash-test and regs-test, whose
coverage is not merged.
