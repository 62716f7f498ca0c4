# ooc-5 : out-of-context timing after the cutoff, resync and code-error mends

Commands: `make sched-ooc` and the same nextpnr run of the whole scheduler
with `--seed 1` and `--seed 2`, on the merged scheduler of commit b286eb5;
`make link-ooc` (seeds 1 and 2) on the link port of commit ff7d5c3, whose
link RTL is unchanged since; `make regs-ooc` on commit 9f986d1. All with
`--out-of-context --placer static`, one nextpnr core per run.

Result: every unit stays above its aim. The scheduler's cutoff timer keeps
the sync flag in one register beside the predictions and clears its epochs
on a stop, and the port scheduler gained the RESYNC restart. None of these
is on a worst path. The lowest figure, 120.70 MHz on seed 1 of the whole
scheduler, runs from `cut_low` through the carry chain of the reach compare
(sched_cutoff.v, the `in_reach` sum) with one 4.10 ns route inside the
chain, logic that the mends did not touch. The same seed gave 129.4 MHz in
runs/sched-ooc-3.md.

| Unit                         | Aim MHz | Before              | Now                 |
|------------------------------|---------|---------------------|---------------------|
| Booking step                 | 120     | 132.0               | 136.35              |
| One port scheduler           | 120     | 144.2               | 154.01              |
| Four port schedulers, default| 120     | 133.4               | 130.91              |
| Four port schedulers, seeds  | 120     | 129.4, 129.4        | 120.70, 127.62      |
| Link, link domain, seeds     | 200     | 221.1, 211.0        | 220.70, 208.42      |
| Link, core side, seeds       | 120     | 227.2, 225.2        | 248.08, 224.52      |
| Register port, clk_core      | 120     | 164.3               | 161.3               |
| Register port, qspi_sck      | 66.7    | 103.3               | 104.3               |

```
top_seed1: Info: Max frequency for clock 'clk_core': 120.70 MHz (PASS at 120.00 MHz)
top_seed2: Info: Max frequency for clock 'clk_core': 127.62 MHz (PASS at 120.00 MHz)
link seed 2: Max frequency for clock 'clk_link': 208.42 MHz (PASS at 200.00 MHz)
```

The link port grew by 27 LUT4 to 1,408 (the error count and its Gray
crossing) and the register port by 10 LUT4 to 2,339, under its budget of
2,500. The register port rerun at the commit before its change gave 160.6
and 106.5 MHz with today's tools, so its figures move by placement alone.
