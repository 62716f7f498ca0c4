# buffer-ooc-2 : buffer reset copies and a shallow accept decision

Commands: `make buffer-ooc` (yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static`, 120 MHz for buf_manager and 200 MHz for buf_sram_ctrl, seeds 1
and 2), `make buffer-depth` (tests/buffer/cone_depth.py on buf_top after
synthesis), the same script on the whole image synthesized with
flow/synth.tcl, and `make buffer-test`. Before is commit 7a11475, whose
buffer files are those of the routed commit 1664c9c, and after is commit
ae4b8b4. No place and route of the whole image was run for this record.

Result: the far reset copy no longer reaches any enable or reset pin of the
buffer (681 pins before), and in the synthesized image the booking enables
sit 6 LUT levels behind the classifier's FIFO registers instead of 9. Out of
context the manager reaches 181.9 and 167.3 MHz, against 170.0 and 167.5
MHz before and an aim of 120 MHz.

## Cause

On seeds 2, 3 and 4 of 1664c9c, 16 to 82 endpoints of clk_core failed from
the buffer's reset copy, u_core.u_rst_buffer, which the placer puts beside
the core reset synchronizer at the top of the die. The copy drove every core
register of the buffer directly, and the reset was also a term of the
manager's accept decision, so the route down the die was followed by eight
LUTs to the 70 enables of the booking registers.

```
clk-to-q  0.40  0.40 Source u_core.u_rst_buffer.rst_TRELLIS_FF_Q.Q
routing   4.70  5.09 Net u_core.rst_buffer (45,5) -> (71,79)
...
routing   1.80  9.95 Net u_core.u_buffer.u_manager.do_drop_LUT4_D_Z_LUT4_C_Z[1] (71,78) -> (82,62)
routing   1.75 11.88 Net u_core.u_buffer.u_manager.do_mark_LUT4_C_Z[1] (82,62) -> (72,79)
routing   1.41 13.47 Net u_core.u_buffer.u_manager.do_mark_LUT4_C_Z_LUT4_D_Z (72,79) -> (69,62)
setup     0.00 13.47 Source u_core.u_buffer.u_manager.bk_len_TRELLIS_FF_Q_5.CE
1.84 ns logic, 11.63 ns routing                                     (seed 4)
```

The decision read the reset, pool_ready, a compare of the 12-bit free count,
head_valid and abort_req besides the beat. Flattened into the image, the
synthesis mapped that cone to 9 levels from the classifier's FIFO registers,
because it relaxes paths that are shorter than the slowest path of the
device.

## Fix

The buffer copies rst_core once more beside its loads: u_rst_manager for the
manager, the booking slice, the write side of the write FIFO and the pair
reset, and one copy per port for the read client and the core sides of its
FIFOs. The die-crossing net now ends at five copy registers and at one LUT
in front of the mode registers below, and the buffer enters and leaves reset
one cycle after the other units.

Every term of the decision that does not depend on the beat is registered
from its next state as five modes (pass, store, idle, take, drop), each
already gated by pool_ready and the reset. The reset term of the modes comes
from the buffer's rst_core input, which the copies follow by one cycle, so
no reset net enters the decision. The empty pool is a register kept from the
free count's next value. The decisions moved to buf_decide, which is used
twice: flattened for the ready, the write push and the packet state, and
kept as its own hierarchy for the booking enable, so that synthesis maps the
enable for its own depth. The booking fields have no reset and load with the
booking alone, and their slot comes from the packet state rather than the
take decision.

## Figures

The table gives the out-of-context runs in MHz and the cells of buf_manager
after synthesis. buf_sram_ctrl is unchanged at 238.0 and 242.2 MHz.

| Run                 | Seed | Aim | Before | After | LUT4 before | LUT4 after | FF before | FF after |
|---------------------|------|-----|--------|-------|-------------|------------|-----------|----------|
| buf_manager, OOC    | 1    | 120 | 170.0  | 181.9 | 367         | 385        | 469       | 475      |
| buf_manager, OOC    | 2    | 120 | 167.5  | 167.3 |             |            |           |          |

The out-of-context figure is set by the reference count forwarding into
w1_state on both sides of the change, and it cannot see the decision, whose
inputs are ports there. The depth of the decision was
counted instead, as LUT levels from the nearest register, on buf_top alone
and on the whole image. The last row counts the enable and reset pins that
the buffer's rst_core input reaches.

| Endpoints                                    | buf_top before | buf_top after | Image before | Image after |
|----------------------------------------------|----------------|---------------|--------------|-------------|
| Booking field enables (bk_slot to bk_epoch)  | 6              | 4             | 9            | 6           |
| bk_valid                                     | 7              | 5             | 10           | 7           |
| Write FIFO full flag and pointers            | 8              | 7             | 10           | 9           |
| Manager packet and pool state, modes         | 7              | 8             | 8            | 9           |
| Classifier FIFO pointers and levels          |                |               | 10           | 9           |
| Pins reached from the far reset copy         | 700            | 0             | 681          | 0           |

In the image the booking enable now starts at the classifier's FIFO,
reaches cl_valid after three levels and the enables after three more.

```
PASS limit u_manager\.bk_(marker|slot|len|tagged|group|count|epoch)\b CE: 70 pins, worst 4 levels, at most 4
PASS limit u_manager\.bk_valid\b CE+DI: 2 pins, worst 5 levels, at most 5
PASS exclude rst_core from . CE+LSR: 0 of 2708 pins reached
```

buffer-test passes with 485,736 checks. It now checks in every cycle that
in_ready, ref_ready and rel_ready are low while u_rst_manager is asserted
and that each port's req_ready is low while its copy is, with a marker on
the input lines during the reset, and it adds a core reset between packets.
With the reset term left out of the modes the check failed ("packet beat
ready in reset"). The former check, against the buffer's rst_core input,
flags the beat that the buffer still takes in the first cycle of a reset,
which the Specification, section 10, now describes. The bad case of
buffer-depth-negative (tests/cases/buffer/deep_enable.v) fails both kinds
of rule.

A lockstep run put the old buffer, with its reset delayed by one register,
beside the new one under the traffic of tb_buffer, and compared every output
of buf_top on every edge: 166,105 core and 276,892 sram cycles, no
difference. With the delay removed it found 9,869 differing core cycles. The
lockstep bench is not kept.

lint-all, core-smoke (52 checks), top-smoke (43 checks, 164 signals, none
unknown) and the top-level cases smoke, reset_sram, reset_core and
line_rate_mixed_ci pass on commit 9231912 with the buffer files of ae4b8b4.

## Open

The change has not been placed and routed with the rest of the image. The
mode registers take one level more than the packet state did before (9 in
the image), but they are five registers beside the decision rather than 70
spread towards the booking slice. The write FIFO's full flag is still 9
levels deep, because rtl/common/async_fifo.v compares the pointer after the
push; comparing both outcomes and choosing with the push would leave one
level after it. Three levels of each booking path lie in the classifier's
output, which is combinational from its FIFOs.
