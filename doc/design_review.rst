.. ============================================================================
.. design_review.rst : review of the plan, faults and their cover
.. ============================================================================

=============
Design Review
=============

1 Method
--------

The plan was reviewed against the requirements alone. Concrete cases were
worked through it step by step (rates, buffer depths, clock crossings,
resources and pins), and its budgets were recomputed. Only faults that could
be shown with a failing case were kept. A first pass, before design work,
found R1 to R10, and a second pass over the fixed plan found R11 to R16.
R17 to R21 were found by the unit testbenches during the build and changed
the design. R22 was found by working a case through the built walker, and
the walk suspension that fixed it was checked in the bank model and the
lists testbench. R23 to R25 were found by the four-state smoke run of the
whole image, and R26 by the area of the register port. R28 to R32 were found
by a reviewer who read only the requirements and the Specification of the
versioned lists, and were then judged against the model and the RTL. R33 to
R40 were found the same way in the changes made for timing (register
slices, cipher loop, link, SRAM path and the block RAM anchors). R41 to R43
were found the same way in the later changes to the register port timing,
the SRAM clock phase, the FLUSH retry and the merge output slices. R44 to
R51 were found in the image of release 1.0 by cases worked at its pins and
through its RTL and flow, and the link reset and status parts of R47 while
fixing its RESYNC part. R52 was found in the image of release 1.1 by
simulated sequences of RESYNC writes and ENABLE toggles in each recovery
state. Every fix is recorded in the Specification.

2 Faults
--------

A fault is High when it breaks a requirement in ordinary operation, Medium
when it needs an unusual but legal load or a moment such as configuration,
and Low when only a four-state simulation shows it. A unit test is named by
its make target and case, and a top-level case by its file in
tests/cases/top. Passed (unit) means that the unit test passes on the
committed design, passed (top smoke) that the four-state smoke run of the
whole image passes, passed (top level) that the top-level case passes on
the whole image (runs/tb-top-2.md), and planned (top level) that it has not
yet passed. The faults are listed below.

+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| ID  | Failing case                               | Severity | Fix                              | Covering test or run             | Status              |
+=====+============================================+==========+==================================+==================================+=====================+
| R1  | The map for frame N waited for the first   | High     | A cutoff marker enters the       | sched-test: R1 sparse traffic,   | Passed (unit),      |
|     | packet after the cutoff. A 4 Mb/s channel  |          | packet stream at every cutoff,   | R1 back-to-back across cutoff.   | passed (top level)  |
|     | made every map about 21 frames late, an    |          | and the map goes when it passes  | Top: r1_sparse_maps,             |                     |
|     | idle port sent no map, and back-to-back    |          | booking, at once when idle.      | r1_back_to_back_cutoff           |                     |
|     | 1,522 B frames made the map 18 to 20 us    |          |                                  |                                  |                     |
|     | late.                                      |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R2  | Four walkers worked on one packet          | High     | Each bank walks from its own     | Bank model (make model-bank):    | Passed (unit),      |
|     | together. Four 64 B packets with 195 to    |          | queues of packet handles, and    | lowest frame first. lists-test:  | passed (top level)  |
|     | 217 members on different ports walked in   |          | booking no longer waits for      | case_frame_order. Top:           |                     |
|     | series (9.3 us) and the map ended 18.4 us  |          | walks (R16).                     | r2_cutoff_corner                 |                     |
|     | after the cutoff.                          |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R3  | A switch retired when the oldest copy in   | High     | Retire only after S - 1 is       | cipher-test: keys, review.       | Passed (unit),      |
|     | the lane reached S. With skew or a full    |          | closed and no copy before S is   | cipher-formal. Top:              | passed (top level)  |
|     | port, a later packet booked into S - 1 was |          | left in the port (R11).          | r3_key_switch_skew_spill         |                     |
|     | encrypted under the new key.               |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R4  | Ports had their own cutoffs but joint      | High     | One common cutoff, 16 us before  | sched-test: R4 skewed ports.     | Passed (unit),      |
|     | booking. With 2 us of skew a fitting       |          | the earliest predicted boundary  | Top: r4_skew_fill                | passed (top level)  |
|     | packet went three frames after its         |          | among ports in sync.             |                                  |                     |
|     | arrival.                                   |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R5  | Arrival was stamped in the core. A 64 B    | Medium   | Each frame is tagged at its last | ingress-test-uplink: epoch       | Passed (unit),      |
|     | packet ending 0.7 us before the cutoff     |          | byte in its rx domain with the   | checks at the last byte. Top:    | passed (top level)  |
|     | behind two 1,522 B frames went a frame     |          | synchronized Gray epoch.         | r5_epoch_tag                     |                     |
|     | late.                                      |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R6  | The qspi domain was reset on clock         | High     | Chip select clears the QSPI      | regs-test: access after 200 us   | Passed (unit),      |
|     | absence, so the opcode after an idle gap   |          | logic. The core loads its        | idle, core reset between         | passed (top level)  |
|     | was lost, and a core reset alone replayed  |          | acknowledge from the             | transactions, cut transactions.  |                     |
|     | the last write.                            |          | synchronized request after       | Top: r6_qspi_access              |                     |
|     |                                            |          | reset.                           |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R7  | Four per-frame lists could not hold the    | Medium   | Eight list regions per port,     | sched-test: R7 window burst.     | Passed (unit),      |
|     | window and the closing frame, so a packet  |          | indexed by frame bits 2:0, and a | Top: r7_window_burst             | passed (top level)  |
|     | booked into N + 4 landed in the list of N. |          | stall flush beyond four closed   |                                  |                     |
|     |                                            |          | frames.                          |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R8  | Both bucket choices were read through one  | Medium   | Two tables with their own hash   | ingress-test-classify: 4,096     | Passed (unit),      |
|     | RAM, which cannot hold 4,096 entries of 57 |          | and port, 5,120 entries at 80%   | random groups, all found. make   | passed (top level)  |
|     | bits, and two-choice hashing cannot run at |          | load in 20 blocks, four places   | core-stat: 20 DP16KD. Top:       |                     |
|     | 100% load.                                 |          | per group (R15).                 | r8_groups_4096                   |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R9  | A map could not pass a copy on the link    | High     | Copies go in segments of at most | Top: r9_segment_cutoff           | Passed (top level)  |
|     | and waited up to 8.5 us behind 1,530 B     |          | 256 B, and a map waits for at    |                                  |                     |
|     | copies.                                    |          | most one segment.                |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R10 | A 1,366 B channel with 12 members on one   | High     | The fan-out arithmetic is        | sched-test: R10 fan-out limit.   | Passed (unit),      |
|     | port never fitted a frame, so every packet |          | specified, and an insert past    | lists-test: case_status_codes.   | passed (top level)  |
|     | was dropped on every port.                 |          | FANOUT_LIMIT is refused.         | Top: r10_fanout_limit            |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R11 | A switch for S = 101 retired while a copy  | High     | Retire once S - 1 is closed      | cipher-test: review.             | Passed (unit),      |
|     | of frame 100 still waited in the scheduler |          | (map, later map or flush) and no | cipher-formal (k-induction,      | passed (top level)  |
|     | list, which then left under the new key. A |          | list, queue, framer or lane      | depth 8). Top:                   |                     |
|     | port out of sync at S - 1 never retired.   |          | stage holds a copy before S.     | rc1_key_retire_scheduler         |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R12 | An idle port that took a code-error burst  | High     | FLUSH with an 8-bit session,     | link-test: idle_fault. Link      | Passed (unit),      |
|     | on its return pair alone cleared its       |          | answered by FLUSH_ACK with the   | model (make model-link), plan    | passed (top level)  |
|     | credits, and the MAC had nothing to free,  |          | absolute free units.             | variant fails. Top:              |                     |
|     | so the port never sent again.              |          |                                  | rc2_resync_idle_port             |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R13 | Copies left in booking order, so a small   | High     | Strict frame-order dispatch, and | sched-test: frame order checked  | Passed (unit),      |
|     | packet that fitted frame N waited behind   |          | the sequence number is the       | in every scenario. Top:          | passed (top level)  |
|     | spilled 1,530 B copies and reached the MAC |          | copy's index in the map.         | rc3_frame_order_dispatch         |                     |
|     | over 60 us after N ended.                  |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R14 | No rule said when a mapped copy must reach | High     | Latest arrival A(b) = T_N + t0 + | Top: rc4_latest_arrival, and the | Passed (top level)  |
|     | the MAC. Ten 1,530 B copies booked just    |          | b x 7.61 ns with t0 = 2.00 us,   | A(b) check of the testbench MAC  |                     |
|     | before a cutoff arrived up to 95 us into   |          | and a largest budget of 16,162   | in every case                    |                     |
|     | the frame.                                 |          | B.                               |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R15 | Two places per group hold only to about    | High     | Two addresses per table give     | ingress-test-classify: 4,096     | Passed (unit),      |
|     | 50% load, so about 285 of 4,096 groups     |          | four places, with a 16-entry     | groups, carried-entry case. make | passed (top level)  |
|     | found no place.                            |          | overflow store and a move        | model-test. Top:                 |                     |
|     |                                            |          | register that lookups compare.   | rc5_four_place_hash              |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R16 | Ten 217-member packets before a cutoff     | High     | Booking uses stored member       | sched-test: 217-member burst,    | Passed (unit),      |
|     | needed 24.6 us of walking before booking,  |          | counts before any walk, the      | map on time on every port. Bank  | passed (top level)  |
|     | and every map was late.                    |          | walker serves the lowest frame   | model. Top: rc6_big_walk         |                     |
|     |                                            |          | first, and edits are fenced.     |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R17 | A copy beat and a flush taken by the link  | High     | The beat taken with the flush is | link-test: full_fault, ack_lost, | Passed (unit)       |
|     | in one cycle lost the flush marker, so the |          | written ahead of the marker.     | link_reset (flush under traffic) |                     |
|     | FLUSH never started and the port could not |          |                                  |                                  |                     |
|     | resynchronize.                             |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R18 | Lookups with the carried-entry compare     | Medium   | A directed case streams the keys | ingress-test-classify:           | Passed (unit)       |
|     | removed passed every classifier test,      |          | that 200- to 500-move walks      | carried-entry case.              |                     |
|     | because no test looked up a key while a    |          | displace, with a floor on        | ingress-test-classify-fault: 187 |                     |
|     | move held it.                              |          | carried-register hits.           | checks fail without the compare  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R19 | With both uplinks in reset, each presented | High     | The merged marker of epoch E     | ingress-test-uplink: one merged  | Passed (unit),      |
|     | every epoch, so the merge emitted a marker |          | goes only once the core epoch    | marker per cutoff, uplink reset  | passed (top level)  |
|     | on every cycle.                            |          | has moved past E.                | in mid-traffic. Top: reset_rx0,  |                     |
|     |                                            |          |                                  | reset_rx1                        |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R20 | Booking registers the port state on entry, | High     | The flush waits for booking to   | sched-test: port 3 fault during  | Passed (unit)       |
|     | so a port failing in the last step of a    |          | go idle before it scans the      | booking                          |                     |
|     | booking still got the handle, after its    |          | lists.                           |                                  |                     |
|     | flush scan had run. The copy left in       |          |                                  |                                  |                     |
|     | another frame and the slot was not         |          |                                  |                                  |                     |
|     | released.                                  |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R21 | A port's release could reach the buffer    | High     | Counts are {set, count}, booking | buffer-test: release before set  | Passed (unit)       |
|     | manager before booking had set the slot's  |          | sets them with the handles, and  |                                  |                     |
|     | count, and would free the slot early.      |          | a release before the set is held |                                  |                     |
|     |                                            |          | and flagged.                     |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R22 | The walker did not suspend a started walk. | Medium   | A later frame's walk is set      | lists-test: case_suspend (7      | Passed (unit),      |
|     | With FANOUT_LIMIT at 217, frame N held one |          | aside at its next node when a    | cycles to the first entry, 178   | planned (top level) |
|     | copy on port 0, a 217-member packet        |          | handle of the map frame is       | before the fix). Bank model      |                     |
|     | spilled to N + 1 and started its walk, and |          | queued, and resumed after it.    | (make model-bank). Top: case not |                     |
|     | packets with 216 copies of N arrived       |          | The walk row is 227 cycles (2.52 | yet written                      |                     |
|     | during it. The walk row grew to 5.74 us    |          | us) at any FANOUT_LIMIT.         |                                  |                     |
|     | and map N ended about 18.0 us after the    |          |                                  |                                  |                     |
|     | cutoff.                                    |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R23 | In the four-state run every link lane      | Medium   | The link reset loads both code   | top-smoke: IDLE columns of K28.5 | Passed (top smoke)  |
|     | stayed unknown after reset. The first      |          | registers with K28.5.            | on all four ports, every watched |                     |
|     | disparity step after a link reset read the |          |                                  | signal known. top-smoke-selftest |                     |
|     | code registers of lanes 0 and 1 before the |          |                                  | removes the fix and must see the |                     |
|     | table had loaded them, so the running      |          |                                  | lanes flagged                    |                     |
|     | disparity was never known, and after a     |          |                                  |                                  |                     |
|     | later link reset a stale symbol could be   |          |                                  |                                  |                     |
|     | sent.                                      |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R24 | The toggles of toggle_handshake reset from | Low      | The toggles start from their     | None. The four-state smoke run   | Fixed, not covered  |
|     | each other's synchronized copies, so in a  |          | configuration value (zero).      | sends no mailbox frame           |                     |
|     | four-state run both stayed unknown and a   |          |                                  |                                  |                     |
|     | mailbox send request (u_send) was never    |          |                                  |                                  |                     |
|     | delivered. The device starts them at zero. |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R25 | cpu_irq_n and flash_cs_n had only a reset  | Medium   | Both registers start high at     | top-smoke: interrupt and flash   | Passed (top smoke)  |
|     | on clk_core, which runs once PLL C has     |          | configuration.                   | select high before any core      |                     |
|     | locked. From configuration until then the  |          |                                  | clock edge (fails without the    |                     |
|     | interrupt was asserted and the flash       |          |                                  | initial value of cpu_irq_n)      |                     |
|     | selected.                                  |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R26 | The counter block had a pending register   | Medium   | Pending registers sized from the | regs-test: every counter input   | Passed (unit)       |
|     | and a scan step for each of the 90 counter |          | scan period and a one-hot scan   | at its largest amount for nine   |                     |
|     | indices, 37 of them without a source. The  |          | only for the 53 counters of the  | scan periods (fails with pending |                     |
|     | register port took 4,003 LUT4 against its  |          | map, and a decoded AND-OR        | registers one bit narrower).     |                     |
|     | plan of 2,500, and a counter lagged its    |          | register read. 2,451 LUT4, a     | regs-ooc fails past 2,500 LUT4   |                     |
|     | events by up to 2 us.                      |          | scan of 106 cycles and a lag of  |                                  |                     |
|     |                                            |          | 1.2 us.                          |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R27 | A live edit lost traffic. A count read of  | High     | Lists are versioned. The store   | Bank model (make model-bank).    | Passed (unit),      |
|     | the group under edit was refused, so a     |          | reads the counts again as a      | lists-test: case_live_edit,      | live_edit_ci passed |
|     | packet of a group with 8 members on each   |          | request enters booking, each     | case_edit_bound,                 | (top level)         |
|     | port was dropped for all 32. The edit also |          | handle carries the phase of that | case_head_skip_aside,            |                     |
|     | waited while any packet lay between count  |          | read, an insert is linked behind | case_window_across_commit. Top:  |                     |
|     | read and handle push, and 64 B traffic on  |          | the tail, and a delete stays     | live_edit_ci, live_edit_long     |                     |
|     | both uplinks at line rate kept that window |          | linked until every older handle  |                                  |                     |
|     | occupied, so an edit and its refusals      |          | is walked. An edit ends within   |                                  |                     |
|     | could last as long as the traffic.         |          | 103.0 us.                        |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R28 | The bank model and R27 still covered the   | High     | None needed. The model was       | Bank model (make model-bank),    | Not a fault         |
|     | fence design, so the phase bit, the two-   |          | rewritten to the versioned       | configurations a and b, and six  |                     |
|     | version walker table, the late unlink and  |          | lists, with a walk checked       | seeded faults. Unlink right      |                     |
|     | the shared booking stage were not model-   |          | against its own version and a    | after step 4 and a pass-over in  |                     |
|     | checked.                                   |          | freed node never read            | the wrong phase are not seeded   |                     |
|     |                                            |          | (Specification, section 13.2).   |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R29 | A walk that popped its handle just before  | High     | The walk runs from its pop, and  | lists-test: case_unlink_at_start | Fixed (text),       |
|     | the unlink of a deleted head could read    |          | no walk starts in the commit and | sweeps the new walk's pop across | passed (unit)       |
|     | the head and then a freed node, since the  |          | unlink cycles. The RTL already   | the unlink, and fails with a     |                     |
|     | start of a walk was not defined, and an    |          | did this. The text now states it | walk allowed to start in the     |                     |
|     | edit node read could follow a walk's last  |          | and when an edit node read may   | unlink cycles                    |                     |
|     | read.                                      |          | be issued.                       |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R30 | Back-to-back edits: when the next edit may | Medium   | The next command is taken only   | lists-test:                      | Fixed, passed (unit |
|     | start was open, and so was the time from   |          | after the bank's result of the   | case_full_pool_reinsert,         | and top level)      |
|     | which the 103.0 us bound counts, for one   |          | previous one, a command written  | case_bound_four_ports (longest   |                     |
|     | engine serving four ports.                 |          | while BUSY is dropped and sets   | 2,275 of 9,268 cycles, fails     |                     |
|     |                                            |          | DROPPED, and D counts from the   | with a walk output held),        |                     |
|     |                                            |          | command taken to its result. The | tb_lists_regs                    |                     |
|     |                                            |          | store can take the next command  | case_write_while_busy. make      |                     |
|     |                                            |          | in the cycle of the bank's       | lists-mutants. edits_two_ports   |                     |
|     |                                            |          | result, one cycle before the     | (top level): 32 back-to-back     |                     |
|     |                                            |          | register port sees it.           | edits alternating between ports  |                     |
|     |                                            |          |                                  | 0 and 2 at line rate, each       |                     |
|     |                                            |          |                                  | within 9,268 cycles of its take  |                     |
|     |                                            |          |                                  | (longest 72)                     |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R31 | Membership was read twice. A packet        | Medium   | The text gives the classifier    | last_member_window (top level):  | Fixed, passed (top  |
|     | dropped as NO_MEMBER at the classifier     |          | read the NO_MEMBER decision. A   | eight groups lose their only     | level)              |
|     | gets no copy though an insert commits      |          | request with zero counts at      | member while 1,522 B packets are |                     |
|     | before its booking read, and a packet      |          | booking frees its slot with a    | between the two reads. Six were  |                     |
|     | whose last member is deleted between the   |          | reference count of zero and is   | dropped at booking and 17 at the |                     |
|     | reads reached booking with zero counts and |          | counted in INGRESS_NO_MEMBER     | classifier, and                  |                     |
|     | was counted nowhere.                       |          | (commit cdd1352).                | INGRESS_NO_MEMBER rose by 23. It |                     |
|     |                                            |          |                                  | fails with the booking drops     |                     |
|     |                                            |          |                                  | left out of the count            |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R32 | Nothing at the pins shows whether a packet | Medium   | W is the end of the              | lists-test: tb_lists_regs checks | Fixed (text), L not |
|     | was counted before or after an edit, and   |          | LISTS_COMMAND write and R the    | every commit between W and R at  | covered by a test   |
|     | no port-level window was given in which    |          | 18th clock of the LISTS_STATUS   | the QSPI pins. No test checks L. |                     |
|     | the order is free.                         |          | read that shows BUSY clear,      | Top-level count reads came at    |                     |
|     |                                            |          | because a commit can follow the  | most 4.65 us after the last byte |                     |
|     |                                            |          | first clock of that read by 0.1  | (r1_back_to_back_cutoff,         |                     |
|     |                                            |          | us. L = 4.77 us is derived in    | r5_epoch_tag)                    |                     |
|     |                                            |          | the Specification, section 6.5.  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R33 | A copy of frame S - 1 held in the          | High     | None needed in the RTL. The      | sched-test: copy slice at a key  | Not a fault         |
|     | scheduler's one-entry copy slice could     |          | dispatch frame does not advance  | switch. tests/sched/mutants.py:  |                     |
|     | leave every pending view while map S was   |          | past the slice and a copy in it  | the advance past the slice and   |                     |
|     | out, so a key switch could retire and the  |          | counts as pending. Section 8.2   | the slice left out of pend_valid |                     |
|     | copy be encrypted under the new key.       |          | now lists every register on the  | each fail it                     |                     |
|     |                                            |          | way to the lane.                 |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R34 | The interface's concurrent-request rows    | Medium   | Rows rewritten for the versioned | Reading only                     | Fixed (text)        |
|     | still described the removed edit fence.    |          | lists (Interface, section 9).    |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R35 | The resync bound left out the walk-queue   | Medium   | Section 11 recomputed with the   | sched-test: lost FLUSH_ACK on    | Fixed, passed (unit |
|     | drain, so steps 2 to 5 take 135.3 us, more |          | drain. The port rejoins at       | port 2 (retry time, next         | and top level)      |
|     | than a frame. A lost FLUSH_ACK was retried |          | booking's next idle, so the      | session, stale answer ignored,   |                     |
|     | only after 728 us, so the resume could     |          | first booked frame is k + 4. The | rejoin). mutants.py: the 728 us  |                     |
|     | reach k + 9.                               |          | retry now comes 140 us after the | retry and an answer of any       |                     |
|     |                                            |          | FLUSH, just past the link's      | session each fail it.            |                     |
|     |                                            |          | timeout, so a lost FLUSH_ACK     | lost_flush_ack (top level): loss |                     |
|     |                                            |          | gives k + 5, and three lost in a | late in frame k, first booked    |                     |
|     |                                            |          | row give k + 8.                  | frame k + 5, and k + 8 with the  |                     |
|     |                                            |          |                                  | 728 us retry.                    |                     |
|     |                                            |          |                                  | lost_flush_ack_three: three      |                     |
|     |                                            |          |                                  | FLUSH_ACKs lost in a row, first  |                     |
|     |                                            |          |                                  | booked frame k + 7               |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R36 | The link reset at the pins was described   | Medium   | Section 3.8, the reset table and | pll_lock_drop (top level): the   | Fixed, passed (top  |
|     | three ways (serializer running, ports      |          | the clock plan now say that a    | lock of PLL L is forced low at   | level)              |
|     | stopped, clocks held by the start-up       |          | link reset comes with the side's | the start-up sequencer for 5 us  |                     |
|     | sequencer).                                |          | clocks stopped, so the lanes are | in traffic. The left lanes stay  |                     |
|     |                                            |          | static and the MAC realigns.     | static and the right side runs   |                     |
|     |                                            |          |                                  | on, both left ports send FLUSH   |                     |
|     |                                            |          |                                  | with session 2 and book again at |                     |
|     |                                            |          |                                  | k + 4. It fails with a sequencer |                     |
|     |                                            |          |                                  | that ignores a lock loss.        |                     |
|     |                                            |          |                                  | reset_link_l and reset_link_r    |                     |
|     |                                            |          |                                  | force the reset with the clock   |                     |
|     |                                            |          |                                  | running                          |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R37 | The per-port link reset synchronizers were | Low      | Added to the release and         | flow/check_hold.py crossing list | Fixed               |
|     | not in the crossing list.                  |          | crossing lists of the clock plan | of the routed run                |                     |
|     |                                            |          | with their source (rst_link_l or | (runs/pnr-5.md)                  |                     |
|     |                                            |          | rst_link_r).                     |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R38 | A port leaving run could see a stale       | Medium   | None needed in the RTL. Section  | sched-test: leave sweep from 4   | Not a fault         |
|     | booking idle, so a handle pushed after its |          | 3.4 derives a margin of 6        | cycles before to 16 after a      |                     |
|     | drain check would leak its slot.           |          | cycles.                          | booking start, every slot        |                     |
|     |                                            |          |                                  | returned. mutants.py: a flush    |                     |
|     |                                            |          |                                  | ignoring booking leaks slots     |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R39 | The anchor floorplan puts list banks 2 and | Medium   | The member counts are registered | runs/pnr-6.md and runs/pnr-7.md: | Fixed               |
|     | 3 at the right of row Y70 and the          |          | beside the classifier            | the count read is in no failing  |                     |
|     | classifier mid-left on Y82, while the      |          | (COUNT_LATENCY 2) and decide     | group of any seed                |                     |
|     | classifier reads the member counts         |          | only NO_MEMBER.                  |                                  |                     |
|     | straight off the count RAMs in one cycle.  |          |                                  |                                  |                     |
|     | It was the worst routed clk_core path of   |          |                                  |                                  |                     |
|     | runs/pnr-4.md.                             |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R40 | The settle row left out the buffer         | Low      | Section 6.2 adds 10 cycles.      | None. Derived from the RTL, not  | Fixed (text), not   |
|     | manager's commit of the last word and its  |          | Settle time is 15.01 us, the map | simulated                        | covered             |
|     | booking-request slice.                     |          | header leaves 7.61 us after the  |                                  |                     |
|     |                                            |          | cutoff and the settle limit is   |                                  |                     |
|     |                                            |          | 246 entries.                     |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R41 | The SRAM read budget has the devices drive | High     | READ_LATENCY is 4 in the core    | buffer-sram-bus (unit): the SRAM | Fixed, passed (unit |
|     | the data of a read taken at edge t after   |          | and the read budget runs from    | I/O cells and the device models  | and top level)      |
|     | edge t + 2, and READ_LATENCY 5 follows     |          | edge t + 1, with the phase of    | read back 72 distinct words at   |                     |
|     | from it. The devices of the Specification, |          | 3.056 ns and the slacks of 0.83  | both I/O corners, and            |                     |
|     | section 12 (pipelined, no bus latency,     |          | and 1.68 ns kept. The SRAM       | buffer-sram-bus-negative fails a |                     |
|     | 2-cycle read) drive it tCO after edge      |          | models drive a read after edge   | capture at 5 cycles (every word  |                     |
|     | t + 1, so that it is valid at edge t + 2   |          | t + 1, release the bus tCHZ      | shifted by one), a change of     |                     |
|     | in the bus cycle of the write data of a    |          | (3.0 ns, assumed in section 12)  | direction without the deselect   |                     |
|     | command at t, as the Interface, section 4  |          | after a deselect or write        | cycle and an unwritten read.     |                     |
|     | also states. In a burst of reads at t and  |          | reaches the outputs, and fail on | smoke, line_rate_mixed_ci,       |                     |
|     | t + 1, the word of t is then at the input  |          | a lane driven from both ends at  | reset_sram and errors (top       |                     |
|     | registers from 12.19 to 15.27 ns after the |          | either end of the trace and on a | level) at both corners           |                     |
|     | clk_sram edge that launches edge t + 1. It |          | read of an unwritten word. One   |                                  |                     |
|     | is captured 4 cycles after sram_addr with  |          | deselect cycle leaves 5.03 ns    |                                  |                     |
|     | slacks of 0.83 and 1.68 ns, and the        |          | from read to write and 2.07 ns   |                                  |                     |
|     | capture at 5 cycles takes the word of      |          | from write to read, and without  |                                  |                     |
|     | t + 1. Every word read is shifted by one,  |          | it the bus contends (Clock and   |                                  |                     |
|     | and the last word of a burst is taken from |          | Reset Plan, section 6.2).        |                                  |                     |
|     | a released bus.                            |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R42 | The dummy-clock table of the               | Low      | Both routes, 6.0 ns each with    | flow/check_hold.py --pair-limit  | Fixed               |
|     | Specification, section 9.2 counts no       |          | the clock to output of the       | on every routed seed             |                     |
|     | clock-to-Q or route on the request and     |          | toggle register, are in the      | (mk/flow.mk); hold-check-        |                     |
|     | response toggles. With the request now     |          | table (177.6 ns against edge 15  | selftest fails a pair limit of   |                     |
|     | sent at the falling edge of clock 6, the   |          | at 180 ns), and the crossing     | 1.0 ns. Seed 1 of pnr-7: 2.07    |                     |
|     | core path ends at 165.6 ns, 14.4 ns before |          | check bounds every qspi_sck and  | and 2.53 ns                      |                     |
|     | edge 15. The crossing check bounds each    |          | clk_core crossing at 6.0 ns.     |                                  |                     |
|     | route only at one core period (11.1 ns),   |          |                                  |                                  |                     |
|     | so two legal routes bring the response to  |          |                                  |                                  |                     |
|     | the first qspi_sck stage at up to 187.8    |          |                                  |                                  |                     |
|     | ns. The first clean edge is then 16 and    |          |                                  |                                  |                     |
|     | the load 18, the edge kept for             |          |                                  |                                  |                     |
|     | metastability is spent, and a late         |          |                                  |                                  |                     |
|     | resolution returns 0xDEADC0DE.             |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R43 | The Specification, section 11 has the      | Low      | Give 4.91 us in section 11.      | Reading only                     | Fixed (text)        |
|     | marker of the cutoff of k + 3 pass booking |          |                                  |                                  |                     |
|     | within 4.3 us and cites section 6.2. The   |          |                                  |                                  |                     |
|     | first three settle rows give 0.08 + 4.23   |          |                                  |                                  |                     |
|     | us and 54 core cycles (0.60 us), 4.91 us   |          |                                  |                                  |                     |
|     | with the two merge slices. The 4.3 us is   |          |                                  |                                  |                     |
|     | the 64-byte case of section 6.5. The open  |          |                                  |                                  |                     |
|     | frame at the rejoin stays k + 4, with      |          |                                  |                                  |                     |
|     | 11.09 us to spare.                         |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R44 | A mailbox frame started with a word that   | High     | The mailbox address is           | regs-test: mailbox case, both    | Passed (unit),      |
|     | was never written. The write request to    |          | registered with the write        | uplinks. regs-mutants: the old   | passed (top level)  |
|     | the mailbox RAM was registered a cycle     |          | request, from the count before   | address. Top: mailbox_words      |                     |
|     | after TX_DATA, while its address was the   |          | the increment.                   |                                  |                     |
|     | live word count, already incremented, so   |          |                                  |                                  |                     |
|     | w0 landed at address 1 and the frame read  |          |                                  |                                  |                     |
|     | from 0 carried an unwritten word and w0 to |          |                                  |                                  |                     |
|     | w14.                                       |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R45 | A SYNC outside MISS_WINDOW on one port     | High     | The tracker keeps its sync flag  | sched-test: early SYNC on port   | Passed (unit),      |
|     | fired the next cutoff at once on every     |          | as a register, and the flag,     | 1, wrong SYNC number on port 2.  | passed (top level)  |
|     | port. The tracker loaded the next frame in |          | next frame and boundary pass the | sched-mutants: flag one cycle    |                     |
|     | the cycle its sync flag fell, and the flag |          | same single register to the      | late. Top: early_sync_cutoff     |                     |
|     | reached the cutoff timer one register      |          | timer.                           |                                  |                     |
|     | later than the frame and boundary, so for  |          |                                  |                                  |                     |
|     | one cycle the timer saw frame N + 1 due at |          |                                  |                                  |                     |
|     | the boundary of N. A SYNC with a wrong     |          |                                  |                                  |                     |
|     | frame number took the same path.           |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R46 | With all four ports resynchronized         | Medium   | The timer forgets its epochs     | sched-test: stop with a marker   | Passed (unit),      |
|     | together across a cutoff, a marker in      |          | when it stops as well as when it | in flight. sched-mutants: epochs | passed (top level)  |
|     | flight when the timer stopped closed its   |          | starts.                          | kept. Top: resync_all_cutoff     |                     |
|     | frame again after the stop had cleared     |          |                                  |                                  |                     |
|     | booking's closed frame. Ports that         |          |                                  |                                  |                     |
|     | rejoined before the restart joined that    |          |                                  |                                  |                     |
|     | stale frame and sent every map a frame     |          |                                  |                                  |                     |
|     | late.                                      |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R47 | A RESYNC written while the port waited for | Medium   | RESYNC and the rising edge of    | sched-test: RESYNC during a      | Passed (unit),      |
|     | FLUSH_ACK or for its SYNCs reached only    |          | the side's link reset restart    | resync. Top: resync_running,     | passed (top level)  |
|     | the frame tracker, so no FLUSH with the    |          | the sequence once its FLUSH is   | link_reset_wait_ack,             |                     |
|     | next session followed. A link reset in the |          | taken. ACKED takes only the      | link_reset_acquiring,            |                     |
|     | same states did the same, and the port     |          | answer to the last FLUSH.        | stale_flush_ack                  |                     |
|     | rejoined without the FLUSH that the MAC    |          |                                  |                                  |                     |
|     | awaits after a link reset. SESSION.ACKED   |          |                                  |                                  |                     |
|     | and SYNC_STATE took a FLUSH_ACK of any     |          |                                  |                                  |                     |
|     | session.                                   |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R48 | After a port flushed, for example with     | Low      | Booking clears the newest frame  | sched-test: newest frame after a | Passed (unit),      |
|     | LINK CONTROL.ENABLE at 0, an ARM with S =  |          | of a port while the port shows   | flush. Top: arm_after_disable    | passed (top level)  |
|     | 0 was refused with ARM_LATE, because       |          | its flush done, which also       |                                  |                     |
|     | booking kept the port's newest booked      |          | covers a request held in booking |                                  |                     |
|     | frame valid until the port rejoined.       |          | when the port left.              |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R49 | Invalid symbols, disparity errors and bad  | Medium   | The receiver pulses once per bad | link-test: code errors by kind.  | Passed (unit),      |
|     | CRCs on the return pair were not counted.  |          | symbol or bad CRC, and the       | Top: return_code_errors          | passed (top level)  |
|     | Only a burst fault raised CODE_ERRORS,     |          | pulses cross to the core as a    |                                  |                     |
|     | once.                                      |          | 4-bit Gray count.                |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R50 | The X2 gearing cells of a side left reset  | Medium   | The sequencer releases the       | gear-start and gear-start-       | Passed (unit). No   |
|     | 16 oscillator cycles after the edge clock  |          | divider and the gearing cells    | negative (reset order against    | model shows the     |
|     | started, asynchronously to it, so a cell   |          | while ECLKSYNCB holds the edge   | STOP). top-smoke: step times     | gearing phase       |
|     | could start its 4:1 gearing on another     |          | clock, starts it one step later  |                                  |                     |
|     | eclk edge than the rest and move a lane 2  |          | and releases the link domain     |                                  |                     |
|     | UI against its port.                       |          | last.                            |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R51 | The fallback image was routed and checked  | Low      | The fallback flow uses the same  | golden-image, golden-image-      | Passed (CI)         |
|     | without the 6.0 ns bound of R42 on its     |          | pair limits, and io_budget.py    | negative (bound and pin budget   |                     |
|     | QSPI crossings, and its QSPI and flash     |          | runs on its routed SDF.          | removed)                         |                     |
|     | pins had no routed budget.                 |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+
| R52 | A RESYNC or a link reset that restarted a  | Medium   | The dispatch index returns to    | sched-test: RESYNC while waiting | Passed (unit),      |
|     | port waiting for FLUSH_ACK ran the flush   |          | zero with the fill counts when   | for FLUSH_ACK with the dispatch  | passed (top level)  |
|     | scan again from the dispatch index of the  |          | the scan ends, so a restarted    | frame part sent, mutant          |                     |
|     | first scan, against regions that the first |          | scan finds nothing to release.   | index_kept_at_scan_end. Top:     |                     |
|     | scan had emptied. The scan wrapped its     |          |                                  | resync_rescan,                   |                     |
|     | 9-bit index, released slots a second time  |          |                                  | link_reset_rescan, with the slot |                     |
|     | and raised REF_ERROR, and each such slot   |          |                                  | ledger                           |                     |
|     | was then freed one release early at its    |          |                                  |                                  |                     |
|     | next use.                                  |          |                                  |                                  |                     |
+-----+--------------------------------------------+----------+----------------------------------+----------------------------------+---------------------+


The unit results of R1 to R21 were taken from make sched-test, link-test,
cipher-test, cipher-formal, ingress-test, regs-test, buffer-test,
framer-test, model-link and model-bank on a clean export of an earlier
commit, all of which passed. For R2, R10 and R22 to R26, make lists-test,
regs-test, top-smoke and top-smoke-selftest were run on the current tree
and passed (117,518 checks in the lists testbench, 43 smoke checks, and the
selftest caught the unknown lanes). model-bank was not run again for this
table, and its figures are those of the Specification, section 13.2. None of
the top-level cases was run. For R30 and R32, make lists-test and make
lists-mutants were run on the current tree and passed, and the top-level
cases r1_back_to_back_cutoff, r5_epoch_tag, live_edit_ci and
line_rate_mixed_ci were run on commit c7180cd for the count read times.
For R44 to R51, the unit steps regs-test, sched-test, link-test,
gear-start, golden-image and their bad-input steps passed in the CI trial
of commit 6476b30, whose RTL is that of release 1.1, and each new top-level
case failed on the RTL before its mend and passed after it
(runs/defects-1.md). In the release run of commit 8dcaa3d all 49 top-level
cases, the nine new ones among them, passed under coverage
(runs/release-2.md), and the link model with the restart of a running
resync passed (runs/murphi-link-12.md). For R52, sched-test and both
top-level cases failed on the RTL before the mend and pass after it, and
sched-mutants catches the mutant that undoes it. With the slot ledger,
resync_running, stale_flush_ack and link_reset_wait_ack failed on that RTL
as well (runs/defects-2.md). In the release run of commit 33847eb all 51
top-level cases passed under coverage with the ledger (runs/release-3.md).
