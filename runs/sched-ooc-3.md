# sched-ooc-3 : cutoff timer decisions and frame compares placed apart

Command: `make sched-ooc` for the default placer seed, and the same yosys
and `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 120` runs of the whole unit with `--seed 1` and
`--seed 2`.

Result: the four port schedulers now meet 120 MHz on all three placements,
at 129.4 to 133.4 MHz. Before the change the committed unit missed on all
three, at 104.9 to 118.3 MHz. The worst paths have left the cutoff timer.

## Cause

At the commit before the change the default seed repeats the 118.33 MHz of
runs/sched-ooc-2.md, and seeds 1 and 2 give 104.95 and 108.42 MHz. On all
three the worst path runs from a registered sync flag or the registered lead
compare through four or five LUTs of the cutoff decision to the reset pin of
the skew flags. The decision also enables `cut_frame` and the four entries
of the epoch table, about 250 flip-flops, and is placed near them, while
the skew flags sit with the lateness compares 27 to 38 columns away.

```
Info:   clk-to-q  0.40  0.40 Source cut_sync_TRELLIS_FF_Q_3.Q
Info:    routing  2.51  3.70 Net u_cutoff.due_LUT4_B_D[2] (113,40) -> (79,48)
Info:    routing  2.94  7.88 Net u_cutoff.first_check_LUT4_B_Z_LUT4_D_Z (79,49) -> (112,21)
Info:      setup  0.29  9.53 Source u_cutoff.skew_event_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 7.95 ns routing
```

Once the decision was shorter, the next paths ran from `cut_frame` through
the frame distance of a port (`cut_frame[15:0]` minus the port's next
frame) into its reach flag, or through the distance's two low bits and the
step mux into its boundary sum. The distance was computed beside
`cut_frame`, and its result crossed the die to each port's logic (up to
4.4 ns of routing in one net).

## Fix

The timer's state is kept decoded in three new registers: `armed` (running
with the holdoff over), `armed_fire` (the same without a pending first
check) and `found_due` (the lead compare with a port in use, in place of
`due`). `sched_top` registers the OR of the sync flags beside them. The
advance of `cut_frame` and the cutoff are then each the AND of three
registers. The skew flags take their decision from a copy of `armed_fire`,
written as its own decision so that yosys keeps it, which lets them sit
with the lateness compares. Each port's frame distance uses its own copy of
the low 16 bits of `cut_frame`, counted beside its compare.

The outputs are unchanged in every cycle. `make sched-cutoff-formal` proves
by k-induction (depth 12, 1 s) that each new register equals what it stands
for, and fails on a copy in which `armed` rises one cycle early
(`make sched-cutoff-formal-negative`). The whole timer of the previous
commit was also checked once against the new one in a miter with all
inputs free, the sync OR registered as in `sched_top`, and every output
compared (lookup frame only when valid). abc pdr proved it in 144 s,
and the same miter failed by BMC at step 9 with `armed` rising early. That
miter holds a copy of the old file and is not committed. `make sched-test`
passes on the new RTL.

## Before and after

The table gives the whole unit on the three placements. The default seed
is that of `make sched-ooc`.

| State | Default seed | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| Before (HEAD) | 118.33 MHz | 104.95 MHz | 108.42 MHz | 9,704 | 7,030 |
| Decisions decoded | | 116.31 MHz | 131.60 MHz | 9,681 | 7,033 |
| And one copy of the low frame bits | 116.50 MHz | 122.70 MHz | 123.90 MHz | 9,751 | 7,049 |
| And the skew flags' own decision | 124.52 MHz | 112.80 MHz | 119.83 MHz | 9,753 | 7,050 |
| And a copy per port (committed) | 133.39 MHz | 129.40 MHz | 129.38 MHz | 9,860 | 7,098 |

The three intermediate states were not committed. Their worst paths stayed in the timer: the skew
flags' reset on the default seed of the second (116.50 MHz), and the shared
distance into the boundary sum of port 3 on seed 1 of the third
(112.80 MHz).
The committed state synthesized in a second folder gave 130.51 MHz on the
default seed, so placements of the same RTL still spread by about 3 MHz.

The booking step gives 131.98 MHz and one port 144.24 MHz on the default
seed. Neither was run at the previous commit, and the port has changed since
the 139.47 MHz of runs/sched-ooc-2.md. The unit grows by 156 LUTs and 68 flip-flops, mostly the four 16-bit
counters.

The worst paths now lie outside the timer: booking's room test on seed 1
(7.73 ns, 5.35 ns routing), the dispatch advance of port 3 into the reset of
`disp_index` on seed 2 and on the default seed of the second folder
(7.73 and 7.66 ns), and the credit update of port 0 on the default seed of
`make sched-ooc` (7.50 ns).

```
Info:   clk-to-q  0.40  0.40 Source g_port[3].u_port.disp_fill_TRELLIS_FF_Q_4.Q
Info:      setup  0.29  7.73 Source g_port[3].u_port.disp_index_TRELLIS_FF_Q_8.LSR
Info: 2.12 ns logic, 5.61 ns routing
```

## Not checked

Hold timing is not part of these reports, and the whole image was not
placed and routed with the change. `make sched-copies-check` was not run
again, because it needs `make synth` of the whole image. Only three
placements of the unit were run.
