# ingress-ooc-2 : merge slices to the classifier and uplink transmit pipeline

Command: `make ingress-ooc`, which runs `synth_ecp5 -nowidelut` and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static` on each top, for the default placer seed. The same runs of
`uplink_tx` at 167 MHz and of the new top `ingress_chain` at 120 MHz were
repeated with `--seed 1` and `--seed 2`. Before is commit f73fbfb, whose
uplink and classifier files are those of 7a11475, and after is that commit
with this change. `ingress_chain` (tests/uplink) wires both receive stores,
the merge and the classifier as the core does, so the path between them is
timed out of context.

Result: no combinational path is left from the uplink stores through the
merge into the classifier's FIFOs, and no carry chain is left in front of
the transmit byte, the CRC or the transmit state. Every top passes its
target on every placement. Ingress latency grows by two core cycles.

## Cause

On seed 2 of the whole image at commit 1664c9c, 57 clk_core endpoints
failed by up to 1.18 ns. The path ran from the read of uplink 1's output
FIFO, through the merge's pick and select and the classifier's header
decode, to the key FIFO's push, and 3.12 ns of it was one net from the
uplinks at the top of the die to the key FIFO in the middle.

```
Info:      logic  0.18  7.12 Source u_core.u_classify.key_ok_LUT4_Z_D_LUT4_D.F
Info:    routing  3.12  10.24 Net u_core.u_classify.key_ok_LUT4_Z_D_LUT4_D_Z[2] (69,28) -> (64,74)
Info:      setup  0.00  12.30 Source u_core.u_classify.u_key_fifo.level_TRELLIS_FF_Q.CE
Info: 2.19 ns logic, 10.10 ns routing
```

On seeds 2 and 4, clk_tx missed by 0.14 and 0.16 ns (8.14 and 8.16 ns)
inside uplink 0's transmit side. The compare of the byte index with
`length - 1` was built on carry chains and fed the byte select, the CRC and
the index through seven or eight LUTs.

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_uplink[0].u_tx.length_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.16 Source u_core.g_uplink[0].u_tx.index_TRELLIS_FF_Q_8.DI
Info: 2.41 ns logic, 5.74 ns routing
```

## Fix

The merge now ends in two `skid_buffer` slices in series, each with a
registered ready and two entries, so the stream still moves one beat per
cycle. Both reset with the merge. The first slice takes the store read,
pick and select beside the uplinks, and the hop to the second passes at
most three LUTs in either direction, so the long route carries no decode. The classifier's parse
starts from the second slice's register. A cone search of the synthesized
`ingress_chain` netlist from the data and key FIFOs of the classifier
found the following starting registers.

| Cone into                  | Before                                | After                                 |
|----------------------------|---------------------------------------|---------------------------------------|
| Classifier data, key FIFOs | both stores at 8 levels, merge at 7   | far slice at 7, classifier only       |
| Far slice                  | No slice                              | near slice at 3, classifier FIFOs at 6 |
| Near slice                 | No slice                              | stores at 9, merge at 8               |

On the device the path of seed 2 becomes three. The store read, the
merge's select and the near slice stay beside the uplinks, the near to far
hop crosses the die with up to three LUTs, and the far slice sits with the
classifier, from which the seven levels of the header decode reach the key
FIFO locally.

The transmit side keeps its word in a register that shifts up a byte per
data cycle and its CRC in one that shifts down a byte per FCS cycle, so
neither byte goes through a select. The end of the data is a registered
flag set from an 11-bit down count a cycle ahead, and the preamble, FCS
and gap count with a 4-bit step. The cone of the CRC, the transmit byte,
the enable, the state and the sent toggle held 7 carry cells before and
holds none now.

## Checks

`make ingress-tx-equiv` runs the new transmit side beside the version of
commit 034a88f on 400 rounds of random mailbox writes and STARTs (60 to
63, 1,517 and 1,518 bytes, refused lengths, STARTs while busy) with resets
of either side, and compares every output on every edge: 405,015 compares,
318 whole frames and 8 frames cut by a reset, no difference. A copy that
ends the data a byte late fails it with 2,022 differences.

tb_uplink now fails if a merged packet misses a cycle while the output is
ready. It passes on the new merge and on the merge of f73fbfb (7,209 beats,
no gap), and fails on a copy with one-entry slices (6,967 gaps).

The results of the runs are listed below.

| Check                                   | Result                                   |
|-----------------------------------------|------------------------------------------|
| ingress-test, classifier                | 23,076 passed, planted fault caught      |
| ingress-test, uplinks                   | 273 passed, 0 failed                     |
| ingress-tx-equiv                        | 405,015 compares, 0 failed, fault caught |
| ingress-lint, lint-all                  | Clean                                    |
| core-smoke                              | 52 passed, 0 failed                      |
| top-smoke                               | 43 passed, 0 failed                      |
| smoke, errors, line_rate_mixed_ci       | Pass, 16, 12 and 14 copies               |
| reset_rx0, reset_tx                     | Pass, 24 and 44 copies                   |
| r1_back_to_back_cutoff, r5_epoch_tag    | Pass, 24 and 28 copies                   |

The runs were made on f73fbfb with this change, and lint-all and top-smoke
passed again on 210aa92 with it. In r1_back_to_back_cutoff and r5_epoch_tag every count read came 22 ns
later than on the RTL of f73fbfb, and the longest time from a last byte at
the pins to its count read went from 4.627 to 4.649 us in both.

## Before and after

The table gives the maximum frequency in MHz of each placement.

| Top             | Target | Before, default | Before, seed 1 | Before, seed 2 | After, default | After, seed 1 | After, seed 2 |
|-----------------|-------:|----------------:|---------------:|---------------:|---------------:|--------------:|--------------:|
| uplink_tx       | 167    | 168.58          | 185.70         | 185.87         | 185.43         | 190.19        | 184.57        |
| ingress_chain   | 120    | 130.06          | 127.91         | 125.02         | 123.20         | 131.75        | 143.20        |

The unchanged tops gave classify_top 152.63 MHz, uplink_rx_store 153.94 MHz
and uplink_rx_mac 196.50 MHz in the same `make ingress-ooc` run.

The transmit side's worst path before was the index compare into the CRC
on every seed (5.38 to 5.93 ns). It is now the block RAM read into the
word register (5.26 to 5.42 ns, of which 4.26 ns is the RAM's clock to
output), so the out-of-context figure is held near 185 MHz by the RAM.
The unit takes 280 TRELLIS_COMB and 154 TRELLIS_FF against 265 and 160.

Before, the chain's worst path ran from a store into the key FIFO on the
default seed and seed 2 (7.69 and 8.00 ns). After, it runs from one
store's read through the merge's pick and select to a store's pop
(8.12 and 6.98 ns), or stays inside a store on seed 1, as before. That
arbitration path existed before and stays beside the uplinks on the die.
The chain grows by 171 TRELLIS_COMB and 342 TRELLIS_FF (4,565 and 3,449).

## Not checked

The whole image was not placed and routed with this change, so the routed
figures on seeds 2 and 4 are not known. Out of context the stores, merge
and classifier are placed close together, so the chain's figures do not
show the distance across the die. The longer ingress latency moves L of
the Specification, section 6.5, to 4.77 us and the settle time of section
6.2 to 15.01 us, which were recomputed by hand.
