# pnr-9 : full place and route after the defect mends, one seed short on clk_sram

Command: `make pnr-seeds` in a fresh clone of commit 7d16e3f with an empty
build folder. The commit holds the mends of the mailbox address, the cutoff
timer, the resync restart, the arm after a flush, the code-error count, the
gearing reset order and the fallback image's bounds, but not the link-reset
restart of b286eb5.

Result: seeds 2, 3 and 4 meet every clock, hold and crossing bound. The
committed seed 1 misses clk_sram by 0.08 MHz, so the run fails, as the
committed seed must pass.

| Clock       | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|--------|--------|--------|--------|--------|
| clk_core    | 90     | 92.50  | 95.08  | 100.56 | 94.93  |
| clk_sram    | 150    | 149.93 | 156.96 | 174.31 | 165.98 |
| clk_link_l  | 150    | 178.16 | 172.06 | 168.75 | 166.14 |
| clk_link_r  | 150    | 184.74 | 176.68 | 170.88 | 155.62 |
| clk_tx      | 125    | 171.12 | 171.76 | 164.10 | 170.07 |
| qspi_sck    | 50     | 72.99  | 71.84  | 69.05  | 65.04  |
| Worst hold  | 0 ns   | +0.317 | +0.317 | +0.317 | +0.317 |

```
check_hold: 9 clocks, 104615 hold endpoints, 725 crossing endpoints, 0 failures   (each seed)
ERROR: Max frequency for clock '$glbnet$clk_sram': 149.93 MHz (FAIL at 150.01 MHz)   (seed 1)
```

## Cause

The worst clk_sram path of seed 1 runs inside the buffer unit, which the
mends did not change. It starts at the SRAM controller's raw register
(`raw_full`), passes its ready into the write FIFO's fetch, the next Gray
read pointer and the 9-bit compare against the synchronized write pointer,
and ends at `rd_empty`: six LUTs with 1.65 ns of logic and 5.01 ns of
routing. The same path had 0.5% to spare on seed 4 of release 1, so a new
placement could lose it.

## Fix

The async FIFO compares both candidates of the next pointer, the held one
and the incremented one, against the other side's pointer, and the fetch
(or the push, for full) selects the result. The fetch is then one LUT from
the flag register. The old and new module were proved equivalent with
yosys `equiv_induct` (commit 8dcaa3d). The release run that follows lays
out this change together with the mends.

`pnr-9-seed1.png` shows the placement of seed 1 in the unit colours of
pnr-4. The bitstream, pin budgets and simulations were not run on this
commit.
