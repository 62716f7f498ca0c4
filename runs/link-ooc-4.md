# link-ooc-4 : crossing FIFO RAMs read through the output register

Command: `make link-ooc`, which runs yosys `synth_ecp5 -nowidelut -top link_port`
and `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 200` on seeds 1 and 2, with clk_link at 200 MHz and clk_core at 120 MHz from
tests/link/ooc_clocks.py. The before figures were made again from the link files of
commit a8e020a with the same commands and match runs/link-ooc-3.md exactly.

Result: clk_link went from 188.68 and 191.98 MHz to 221.09 and 211.01 MHz on
seeds 1 and 2, and meets its 200 MHz aim on both. clk_core went from 238.61 and
239.98 MHz to 227.17 and 225.17 MHz against 120. No block RAM path is the worst
path of either clock. The port grew by 19 LUT4 and 14 flip-flops.

## Cause

The copy and map FIFOs read their DP16KD without its output register, because
yosys never maps a register into it. nextpnr times that read at 4.26 ns from
clock to output, which leaves 0.74 ns at 200 MHz to reach the buffer register.

```
ERROR: Max frequency for clock 'clk_link': 188.68 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  4.26  4.26 Source u_copy_fifo.mem.0.0.DOB15
Info:      setup  0.00  5.30 Source u_copy_skid.word1_TRELLIS_FF_Q_33.M
```

runs/link-ooc-3.md states that nextpnr uses 4.26 ns whatever the REGMODE. That
is not so for nextpnr 0.11.1. A single 512 x 36 DP16KD placed alone, read into
registers, gives the figures below, so nextpnr takes the output register into
account when REGMODE_A and REGMODE_B are both OUTREG.

```
NOREG:   clk-to-q  4.26  4.26 Source u_ram.DOB15
OUTREG:  clk-to-q  0.74  0.74 Source u_ram.DOA8
```

## Fix

link_fifo now instantiates the DP16KD in its 36-bit mode with both halves through
the output register, for the one shape that the port uses (36 bits, 512 words).
Other shapes, such as the 52-bit event FIFO and the 16-word FIFOs of
`make link-ooc-logic`, keep the inferred RAM. The RAM latch reads on every cycle
the row that the read pointer holds after the edge, so it always holds the head
word, and a fetch loads the output register in the cycle in which the inferred
RAM read its word. The FIFO therefore behaves at its ports exactly as before,
cycle for cycle, and no level or flag changed.

With the RAM read gone, two receiver paths of link_rx limited the clock. The
age of the third error back, which decides a code-error burst, is now subtracted
two cycles ahead and compared one cycle ahead. The FLUSH_ACK timer keeps its end
as a registered flag beside the count, so no compare sits in front of awaiting.
Both keep the receiver's behaviour. The link testbench log matches that of
commit a8e020a line for line apart from the simulator's run time, and a copy of
link_rx carrying the old forms beside the new ones found no difference where
they are used (two bursts and one expiry in the run). The steps are listed
below.

| Step | Change                                                      | Seed 1 MHz | Seed 2 MHz | Worst path, seed 1                   |
|------|-------------------------------------------------------------|------------|------------|--------------------------------------|
| 0    | Commit a8e020a                                              | 188.68     | 191.98     | u_copy_fifo RAM to u_copy_skid       |
| 1    | DP16KD with OUTREG in link_fifo                             | 194.25     | 192.49     | u_rx error age to burst_near         |
| 2    | Error age subtracted two cycles ahead                       | 198.26     | 207.56     | u_rx awaiting to awaiting (LSR)      |
| 3    | FLUSH_ACK timer end kept as a flag                          | 221.09     | 211.01     | u_tx word_count to body_left         |

## Before and after

The totals come from the nextpnr utilisation report of seed 1.

| Figure                              | Before     | After      |
|-------------------------------------|------------|------------|
| clk_link seed 1                     | 188.68 MHz | 221.09 MHz |
| clk_link seed 2                     | 191.98 MHz | 211.01 MHz |
| clk_core seed 1                     | 238.61 MHz | 227.17 MHz |
| clk_core seed 2                     | 239.98 MHz | 225.17 MHz |
| clk_link, 16-word FIFOs, seed 1     | 213.36 MHz | 239.92 MHz |
| clk_link, 16-word FIFOs, seed 2     | 222.67 MHz | 211.86 MHz |
| clk_link, copy FIFO alone, seed 1   | 197.36 MHz | 301.48 MHz |
| clk_link, copy FIFO alone, seed 2   | 197.90 MHz | 293.08 MHz |
| TRELLIS_COMB                        | 1,854      | 1,870      |
| TRELLIS_FF                          | 1,763      | 1,777      |
| TRELLIS_RAMW                        | 13         | 13         |
| DP16KD                              | 2          | 2          |

The 16-word rows are `make link-ooc-logic` and the copy FIFO rows
`make link-ooc-fifo`, whose before figures are those of runs/link-ooc-3.md and
were not run again. Cells by module are from
`synth_ecp5 -nowidelut -noflatten -top link_port`, summed over instances by
tests/link/ooc_stat.py. Only the two modules below changed.

| Module         | Instances | LUT4 before | LUT4 after | FF before | FF after |
|----------------|-----------|-------------|------------|-----------|----------|
| link_fifo      | 3         | 150         | 164        | 380       | 380      |
| link_rx        | 1         | 314         | 319        | 401       | 415      |
| Total          |           | 1,362       | 1,381      | 1,782     | 1,796    |

The LUT4 added to link_fifo form the read row select in front of the two RAMs.

## Checks

Simulation uses tests/sim/DP16KD.v, a model of the 36-bit mode in both register
modes that stops on any other setting. link-fifo-test runs link_fifo against
link_fifo_ref, its form before this change, on five clock pairs (one with both
clocks on the same edges), with fills, drains and resets of either side, and
compares every output on every edge. It compared 358,766 edges with 40,681 copy
words and 38,954 event words and found no difference. It fails, as it must, on a
FIFO that reads one row late, on a model whose output register ignores OCEB, and
on a mixed REGMODE, which the model refuses. The same target checks the model
against tests/gate/DP16KD.v in both modes with random enables, resets and byte
writes (34,483 cycles, 1,097 register resets, no difference), and fails with the
output register reset taken without OCEB.

gate-ram-check now holds the 36-bit OUTREG shape, instantiated for synthesis and
written in plain registers for the RTL side. It passes (7,997 cycles, no
difference), still rejects the swapped read, and rejects gate models with the
output register left out (5,129 differences), its reset ungated (391) and its
reset removed (407).

On a copy of commit a8e020a with these files and mk/core.mk given
`-y tests/sim`, link-test, link-fifo-test, link-lint, lint-all, core-smoke (52
passed), top-smoke (43 passed), gate-ram-check and the top-level cases smoke,
rc2_resync_idle_port, line_rate_mixed_ci and reset_link_l pass. Without
`-y tests/sim` the core-smoke build stops, as Verilator cannot find DP16KD.
The synthesis flow reads only rtl/, and after its first stage the whole image
holds eight yosys DP16KD cells with REGMODE_B OUTREG, two in each port. The
full synthesis of that copy keeps the eight cells (162 DP16KD in all), and
`make gate-smoke` passes 43 of 43 checks on its netlist with
tests/gate/DP16KD.v, watching 91 of its 164 nets, the other 73 being absent
from the netlist (64 minutes on one core). `make link-ooc` now fails unless its netlist
holds both RAMs with OUTREG, and its test rejects the netlist of commit a8e020a.

## Open

Hold was not examined out of context, and no full place and route has been made
with this link. The model leaves out the device's collision window, and a read
of a row written in the same time step returns the old word. The FIFO reads its head
row on every cycle, including a row that the core side is writing, and relies
on the two-cycle pointer crossing to discard that read. The output register's
reset and enable follow the Lattice simulation model of the earlier DP16KC, as
no ECP5 model was at hand. The burst detector still compares a 12-bit age, so an
error 4,096 symbols back can alias into a burst, as before.
