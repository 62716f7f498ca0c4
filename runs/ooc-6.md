# ooc-6 : scheduler out of context after the flush-scan mend

Commands: `make sched-ooc` and the same nextpnr run of the whole scheduler
with `--seed 1` and `--seed 2`, on commit 9a93498, whose scheduler RTL
differs from that of runs/ooc-5.md only by the clear of the dispatch index
at the end of the flush scan. All with `--out-of-context --placer static`,
one nextpnr core per run.

Result: every run stays above the 120 MHz aim. The clear joins the
synchronous reset of `disp_index`, whose other terms are the join and the
frame advance, and that reset is now the worst path of one port alone
(137.17 MHz) and of seed 2 of the whole scheduler (122.90 MHz). It runs
from `disp_index` through the compare with the fill count, `disp_advance`
and the reset decode into the LSR of `disp_index`, with 1.0 and 1.25 ns
routes between the last LUTs. The lowest figure, seed 1 of the whole
scheduler, runs in the booking step from `frame` to `room`, logic that the
mend did not touch.

| Unit                          | Aim MHz | ooc-5          | Now            |
|-------------------------------|---------|----------------|----------------|
| Booking step                  | 120     | 136.35         | 136.35         |
| One port scheduler            | 120     | 154.01         | 137.17         |
| Four port schedulers, default | 120     | 130.91         | 133.56         |
| Four port schedulers, seeds   | 120     | 120.70, 127.62 | 120.98, 122.90 |

```
port:      Info: Max frequency for clock 'clk_core': 137.17 MHz (PASS at 120.00 MHz)
top:       Info: Max frequency for clock 'clk_core': 133.56 MHz (PASS at 120.00 MHz)
top_seed1: Info: Max frequency for clock 'clk_core': 120.98 MHz (PASS at 120.00 MHz)
top_seed2: Info: Max frequency for clock 'clk_core': 122.90 MHz (PASS at 120.00 MHz)
top_seed2: Source g_port[3].u_port.disp_index_TRELLIS_FF_Q_3.Q
           Sink   g_port[3].u_port.disp_index_TRELLIS_FF_Q.LSR   8.14 ns, 2.12 logic, 6.01 routing
```

One port takes 1,710 LUT4 and 1,262 flip-flops, the whole scheduler 9,891
and 7,118. The seeds of the whole scheduler leave 0.8% and 2.4% above the
aim of a third over 90 MHz, so the full image, not this run, decides
clk_core (runs/release-3.md).
