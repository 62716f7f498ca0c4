# framer-ooc-1 : sequencer enables cut to three LUTs from registers

Command: `make framer-ooc` for the default placer seed, and the same
yosys netlist placed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120 --seed N` for seeds 1 to 3.
Depths are from `tests/framer/cone_depth.py` on the synthesized framer and
on the whole device synthesized with flow/synth.tcl at f73fbfb plus the
framer of commit 0db837b.

Result: the enables of `desc_rd` and `ring_done` are 3 levels from
registers and the flush, against 7 (framer alone) and 9 (whole device)
before, and the descriptor RAM read has left their cone. The framer meets
120 MHz on all four placements at 157.4 to 165.8 MHz, against 131.1 to
143.5 MHz before. The ports behave exactly as before in every cycle.

## Cause

On seeds 2 and 4 of the whole image at 1664c9c, 5 to 7 endpoints per port
failed clk_core by up to 0.21 ns at the clock enables of `ring_done` and
of its bit 0 (`seq_entry`). The path starts at the copy of `desc_rd` that
yosys places on the read address of the descriptor RAM, reads the queue
head, compares `seq_beat` with the head's last body beat and last beat,
and goes on through `seq_body`, `seq_go`, `seq_end` and `seq_done`. It is
one RAM read and nine LUTs, spread over 22 columns of port 1 (seed 4):

```
 0.395   0.395 X21/Y76  u_framer.desc_rd_..._DI_Q_TRELLIS_FF_Q/Q
 1.109   1.504 X17/Y76  u_framer.desc_mem.0.13$DPRAM_COMB3/B
 1.210   6.041 X12/Y65  u_framer.seq_go_LUT4_Z/C
 1.629   7.850 X16/Y78  u_framer.seq_end_LUT4_Z/D
 1.286   9.316 X25/Y69  u_framer.seq_end_LUT4_D_1/D
 0.603  11.319 X34/Y63  u_framer.ring_done_TRELLIS_FF_Q/CE   (11.111 ns period)
```

The same enables also took the fill compare (`entry_fill > seq_beat`),
which was the +0.28 ns path of port 2 on seed 4.

## Fix

Every term of `seq_go` is now a register computed one cycle ahead:

- The last body beat, last beat and last-copy flag are copied from the
  queue head with the header beat, and the body, last-body-beat and
  last-beat flags of each payload beat come from those copies.
- The queue-not-empty, packet-loaded and room tests are registered, each
  updated from the moves of its two pointers.
- `seq_fed` (the beat has its data or needs none) takes six fill compares
  made in parallel, against the current and the next beat with and
  without a write, and a read beat or the flush only selects among them.

Yosys maps with abc9, which deepens any cone that is not critical in the
framer up to the depth of the CRC logic. The third state in the table
below, without the RAM read, still gave 9 levels on the whole device. The issue
decision (`framer_go`) and the final select of `seq_fed` (`framer_pick`)
are therefore kept as their own hierarchy, which holds them at two LUTs.
On the routed device the enable will be: `desc_any`, `room_any`, `seq_fed`
and the flush into two LUTs of `framer_go`, then the enable LUT beside the
pointer. The read client's `rd_valid` and `rd_eop` enter `seq_fed` within
three LUTs, and the scheduler's flush within four of any framer register.

## Before and after

The table gives the framer out of context. Levels are those of the deepest
cone into the `ring_done` enable, a carry chain counting once.

| State | Default | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | Levels |
|---|---|---|---|---|---|---|---|
| Before (696bcd3) | 143.45 | 131.11 | 139.33 | 141.86 | 1,535 | 1,393 | 7, RAM read |
| Head fields and beat flags registered | 132.61 | | | | 1,539 | 1,413 | 6 |
| And the pointer tests | 152.23 | 141.70 | 151.31 | 155.69 | 1,546 | 1,416 | 6 |
| And `seq_fed`, `framer_go`, `framer_pick` (committed) | 157.41 | 165.84 | 159.52 | 165.65 | 1,596 | 1,425 | 3 |

The intermediate states were not committed. One edit before the committed
state, which wrote the sequencer's reset condition through `seq_stop` with
the same logic, placed at 152.95, 171.29, 181.06 and 168.21 MHz with 1,602
LUT4, so placements of nearly the same netlist spread by 10 to 20 MHz.
Slack of the `ring_done` enable at 120 MHz on seeds 1 to 3 goes from 1.46,
2.03 and 1.79 ns to 4.55, 4.18 and 4.77 ns (routed SDF of each run). On
the whole device, synthesized one edit before the committed state, the
enables are 3 levels on all four ports, against 9 for `ring_done` and 8
for `desc_rd` in the netlist of the failing runs.

The worst path out of context is now the copy intake, from the queue
pointers through `cp_ready` and `cp_take` to the write enable of the packet
ring (6.35 ns on the default seed, 6 LUTs, RTL unchanged).

## Checks

- `make framer-lockstep` (new, outside CI) compares the framer with that
  of 696bcd3 on every output and cycle, for 2,000,000 cycles on each of
  four seeds with random traffic, lengths of 0 to 2,047 bytes, short and
  long reads, about 1,150 flushes and 126 to 442 resets per seed. All four
  pass, and a room test one beat late fails. Of 16 faults planted by hand,
  12 fail. Three of the other four cannot change an output: the flush term
  of `framer_pick` (a flush empties the queue, so no beat follows it), a
  write to the other half taken for one to the current half (the current
  packet is then fully loaded), and a load start beside a finished packet
  that is not loaded (never happens). The fourth, the fill wrap at 255, is
  not reached, because it needs a read of more than 256 beats, longer
  than any 11-bit length.
- `make framer-depth` and `make framer-depth-negative` (new, in CI):
  3 levels and no RAM read into the enables of `ring_done`, `desc_rd`,
  `seq_beat` and `seq_payload`; with the last-beat compare put back on the
  queue head the check fails with 7 levels and the RAM reads.
- `make framer-test`: 9 of 9 pass with the same cycle, idle and stall
  counts as before the change. `make framer-cipher-test` passes.
- On 07bfa2f with the framer of 0db837b, `lint-all`, `core-smoke` (52
  passed), `top-smoke` (43 passed) and the cases smoke,
  line_rate_mixed_ci and r3_key_switch_skew_spill pass.

Not checked: the whole image was not placed and routed with the change.
