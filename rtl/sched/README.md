# Slot Scheduler and Map Assembler

## 1. Design

The scheduler decides, for every stored packet, the one frame number in which all member ports send it, and then feeds each port's copies to its cipher lane in strict frame order. It runs entirely in the core domain and contains no clock-domain crossing. The link units deliver frame syncs, credits and flush acknowledges already in core time, and the buffer manager delivers booking requests and cutoff markers in arrival order.

The unit contains one frame tracker per port, one common cutoff timer, one booking step shared by the four ports, and per port a copy-list store with its map assembler, dispatcher and flush engine. On the device the booking step and the list banks sit in the lower half of the die and each port in its own upper quarter, so every signal between them is registered at both ends (section 3.7). The table lists the source files.

| File | Contents |
|---|---|
| `sched_top.v` | Timebase, cutoff timer, booking step, four ports |
| `sched_frame_tracker.v` | Sync acquisition, period measurement, boundary prediction |
| `sched_cutoff.v` | Common cutoff, Gray epoch, epoch-to-frame table, skew alarm |
| `sched_booking.v` | Frame choice from member counts, booked bytes, handle pushes |
| `sched_port.v` | Copy lists, map assembly, dispatch, credits, flush |
| `sched_list_ram.v` | Copy-list block RAM without read-during-write logic |
| `sched_list_slice.v` | Registers on the list store's side: handle push, walk state, walk entries |

The register slices use `skid_buffer` of `rtl/common`, which has two entries and a registered ready, or one entry when half the rate is enough.

## 2. Interfaces

Every stream uses valid/ready. Per-port signals are packed with port 0 in the low bits. The table gives the interfaces of `sched_top`.

| Group | Signals | Direction | Notes |
|---|---|---|---|
| Reset | `rst_core`, `rst_port[4]` | in | Registered copies of the core reset, released in the same cycle |
| Timebase | `core_time[23:0]`, `port_time[4][23:0]` | out | Free-running core cycle count, the unit of every timestamp, and each port's own copy of it |
| Settings | `min_period`, `max_period[15:0]`, `cutoff_lead[15:0]`, `skew_limit[15:0]`, `frame_budget[4][15:0]` | in | Core cycles and copy bytes |
| Epoch | `cut_epoch[1:0]`, `cutoff`, `cut_frame[47:0]`, `cut_running` | out | Gray epoch to the uplinks |
| Booking stream | `bk_valid`, `bk_ready`, `bk_marker`, `bk_slot[10:0]`, `bk_len[10:0]`, `bk_tagged`, `bk_group[11:0]`, `bk_count[4][7:0]`, `bk_epoch[1:0]` | in | Requests and markers in arrival order, `bk_ready` from a register |
| Booking taken | `bk_taken` | out | Pulse one cycle after the booking step itself takes a request |
| Reference count | `ref_valid`, `ref_ready`, `ref_slot[10:0]`, `ref_count[2:0]` | out | Count of member ports booked, zero frees the slot |
| Flush release | `rel_valid[4]`, `rel_ready[4]`, `rel_slot[4][10:0]` | out | One release per booked handle whose first copy never reached the lane |
| Sync | `sync_valid[4]`, `sync_frame[4][47:0]`, `sync_time[4][23:0]`, `link_fault[4]`, `resync[4]` | in | `sync_time` is `core_time` at the boundary, `resync` is the RESYNC pulse of LINK CONTROL |
| Credits | `cr_valid[4]`, `cr_units[4][15:0]` | in | Units of 64 B returned |
| Flush | `flush_req_valid[4]`, `flush_req_ready[4]`, `flush_session[4][7:0]`, `fa_valid[4]`, `fa_session[4][7:0]`, `fa_credits[4][15:0]` | out, in | FLUSH request and FLUSH_ACK with absolute credit |
| Handle push | `hp_valid[4]`, `hp_ready[4]`, `hp_slot`, `hp_len`, `hp_tagged`, `hp_group`, `hp_frame[47:0]` | out | Fields shared, one valid per member port |
| Walk entries | `we_valid[4]`, `we_onu[4][7:0]`, `we_first[4]`, `we_last[4]`, `we_slot[4]`, `we_len[4]`, `we_tagged[4]`, `we_tag[4][2:0]` | in | One entry per cycle, no back-pressure |
| Walk state | `walk_empty[4][7:0]`, `walk_base_tag[4][2:0]` | in, out | Bit t: no handle of frame tag t held, queued or in walk |
| ONU table | `onu_rd[4]`, `onu_addr[4][7:0]`, `onu_gem[4][15:0]`, `onu_vid[4][11:0]`, `onu_pcp[4][2:0]` | out, in | Read once per walk entry, fields two cycles after `onu_rd` |
| Map stream | `map_valid[4]`, `map_ready[4]`, `map_data[4][31:0]`, `map_first[4]`, `map_last[4]` | out | 32-bit words |
| Copy request | `cp_valid[4]`, `cp_ready[4]`, `cp_slot`, `cp_len`, `cp_tagged`, `cp_onu`, `cp_gem_port[15:0]`, `cp_vid[11:0]`, `cp_pcp[2:0]`, `cp_frame[47:0]`, `cp_seq[15:0]`, `cp_bytes[10:0]`, `cp_first`, `cp_last` | out | Per port, to the framer |
| Key retire | `flush_event[4]`, `closed_valid[4]`, `closed_frame[4][47:0]`, `dispatch_frame[4][47:0]`, `pend_valid[4]`, `flushed[4]`, `newest_frame[4][47:0]`, `newest_valid[4]`, `common_closed_valid`, `common_closed_frame[47:0]` | out | Section 3.5 |
| Status | `port_sync[4]`, `port_run[4]`, `port_credits[4][15:0]`, `skew_alarm`, `skew_event`, `drop_packet`, `drop_copies[4]`, `drop_count[4][7:0]`, `epoch_mismatch`, `list_overflow[4]`, `stall_flush[4]` | out | Pulses feed the counters |

A map is two header words followed by one word per copy in sequence order, as the table shows. Here `copy_len` is the copy's full length on the link (XGEM header and payload, `len + (tagged ? 0 : 4) + 12`).

| Word | Bits 31..16 | Bits 15..0 |
|---|---|---|
| 0 | frame[47:32] | frame[31:16] |
| 1 | frame[15:0] | entry count |
| 2 + i | GEM port of copy i | 5'b0, copy_len[10:0] |

The first header word is offered only when two entry words wait behind it (or the whole map, if shorter). From then on `map_valid` stays high until `map_last` is taken, so the link never sees a gap in a map while `map_ready` is high.

## 3. Operation

### 3.1 Frame tracking

A port acquires sync from two consecutive frame numbers whose spacing lies between `min_period` and `max_period`. Once a period has been measured, the spacing must also lie within ACQ_TOL (90 cycles, 1 us) of it, including after a sync loss. In sync, each sync with the expected number within MISS_WINDOW (180 cycles, 2 us) of its prediction is accepted, and the period is updated from it when it lies within ACQ_TOL. Sync is lost when no sync has arrived by the predicted boundary plus MISS_WINDOW, on a sync with the wrong number or outside the window, and while `link_fault` is asserted.

Each window test takes one difference (sync time minus predicted boundary, or spacing minus period) and checks its low nine bits against a constant, so ACQ_TOL and MISS_WINDOW must stay below 256 cycles.

### 3.2 Cutoff and epoch

The cutoff for frame N falls `cutoff_lead` cycles before the earliest predicted boundary of N among ports in sync. The epoch register changes on that cycle, and the frame is entered in a four-entry table under the epoch that ends. The table is emptied whenever the timer starts or stops, so a marker still on its way then closes nothing and booking keeps no closed frame while the timer is stopped. A port whose next frame number lies more than two frames from the cutoff frame is left out of the cutoff and raises the skew alarm. The alarm is sampled at each cutoff and is set when the boundaries of the ports in sync differ by more than `skew_limit`. A cutoff that is already due when the timer starts is skipped, so no map is promised late.

The timer also keeps its state decoded, so that the advance and the cutoff are each the AND of three registers: `armed` is running with the holdoff over, `armed_fire` is that without a pending first check, `found_due` is the registered lead compare with a port in use, and `sched_top` registers the OR of the sync flags beside them. The skew flags decide from their own copy of `armed_fire`, so they can sit with the lateness compares, and each port's frame distance uses its own count of the low 16 bits of `cut_frame` (`cut_low`). `make sched-cutoff-formal` proves by k-induction that each of these registers equals what it stands for in every cycle, so the timer decides exactly as before, and `make sched-cutoff-formal-negative` shows the proof failing on a copy in which `armed` rises one cycle early.

### 3.3 Booking

The booking step serves one request or marker at a time. A marker closes the frame that the epoch table names for it, clears that frame's booked bytes, and makes the next frame the first open frame. A request computes `count x copy_bytes` for each port (eight cycles, one count bit per cycle) and then tries the open frame and the three after it. A frame fits when every member port that is running has `booked + bytes <= frame_budget`. Member ports that are not running are removed and their copies counted as dropped. If no frame fits, the packet is dropped on every port and the slot is freed by a reference count of zero.

The ports register `port_run` and `join_req` at their output and the booking step registers them again on entry, because the ports are placed far from it. A port that stops running can therefore still be booked two cycles after it left. Its flush waits for the booking step to go idle before the scan, so such a handle is released with the others.

Requests and markers pass a two-entry slice in front of the booking step, which takes one cycle. A request takes 12 cycles when the open frame fits and 18 when none does, and a marker takes 2. Both are well inside the 30 cycles between 64 B packets at full ingress rate.

### 3.4 Copy lists and maps

Each port keeps eight list regions of 256 entries, indexed by frame[2:0], in eight block RAMs. Every walk entry is registered beside the banks and again in the port, then reads the ONU table, and the list entry is written two cycles later with the GEM port, VLAN ID and priority that the table returned. The map and the copy request both take these fields from the entry, so a host write to the ONU table after the walk changes neither, and the two always agree. The entry is 64 bits, as the table shows.

| Bits | Field |
|---|---|
| 63..56 | onu |
| 55..40 | gem_port |
| 39..28 | vid |
| 27..25 | pcp |
| 24, 23 | first, last |
| 22..12 | slot |
| 11..1 | len |
| 0 | tagged |

When the marker of frame M has passed booking, `walk_empty` shows no handle of M left and no entry of M is still on its way through the ONU read, the map of M starts. The assembler reads one entry per cycle into an eight-word buffer, ahead of the link, and offers the header once two entry words are buffered. The words pass a two-entry slice on their way to the link. List reads for the map take priority over dispatch and the flush scan, so the reads keep pace with the link. The frame counts as closed when the link has taken the last map word, which the assembler learns from the slice running empty. A map is sent for every frame while the port runs, empty or not.

### 3.5 Dispatch, credits and key retire

The dispatcher sends the copies of its frame D in list order, which is map order, so the copy's sequence number is its index in the map. It consumes `ceil(copy_bytes / 64)` credits before presenting each copy to a one-entry slice and moves to D+1 only when D is closed and every copy of D has left the slice for the lane. The lane reads the slot once, on the copy marked `cp_first`, and returns the reference. For the key retire, `closed_frame` is the last frame whose map was taken by the link, `dispatch_frame` is D and is a lower bound on the oldest frame still held in the lists or the slice, `pend_valid` shows any undispatched entry, copy in the slice or queued walk, and `newest_frame` is the newest frame holding bookings.

### 3.6 Sync loss and flush

When a running port loses sync, it stops booking at once, lets the copy in hand and any map in progress finish, waits for the copy slice to hand its copy to the framer, and pulses `flush_event`. It then waits for the booking step to go idle and for its walk queues to drain, scans its lists from D onward, and releases every handle whose first copy never reached the lane. The scan ends with every region's fill count and the dispatch index at zero, so a scan that a restart runs again finds nothing to release. Credits are cleared and ignored until the FLUSH_ACK that carries the new session, whose absolute count is loaded. The port joins again when its tracker is back in sync, starting at the booking step's current open frame with empty lists and zero booked bytes. The other ports are not touched.

Booking clears `newest_valid` of a port while the port shows `flushed`, from the end of its flush scan until it runs again. The scan starts only after booking has gone idle since the port left, so a request that booked the port after it left has set `newest_frame` by then and is cleared with the rest. An ARM with S = 0 is therefore accepted on a port that has flushed.

A RESYNC also reaches the port as a link fault, which takes a running port out of sync. During a flush it is acted on only once the link has taken the FLUSH, because until then that FLUSH already carries the next session. From then on, in `FL_ACK` or `FL_JOIN`, it sends the port back to `FL_QUIESCE`, so the port flushes again with the next session and waits for the answer to that FLUSH. In `FL_JOIN` the restart waits until no join request of the port can still be answered by booking, three cycles after the last one. A join that booking has already answered goes ahead, and the port then leaves sync on the same RESYNC.

After a reset the ports start with the same FLUSH (session 1). An unanswered FLUSH is repeated with the next session FLUSH_RETRY cycles after the link took it. The value is above the link's 125 us FLUSH_ACK timeout and the longest wait of a FLUSH in the link, so the first FLUSH has expired before its retry and only one is outstanding. The specification derives the bound of a resync with lost FLUSH_ACKs from it. A port whose dispatch falls more than four closed frames behind is flushed the same way (`stall_flush`), which keeps a list region from being reused while it still holds a frame.

### 3.7 Registers between units

Every signal between the booking step, the list banks and a port is registered next to its source and again next to its consumer, so no logic sits on either side of a long wire. Valid/ready streams pass a slice whose ready comes from a register. Each port also counts its own copy of `core_time`, released from reset in the same cycle as the common one, so no timestamp crosses the die. The table lists each crossing, the delay that it adds, and why the consumer stays correct with that delay.

| Signal | Registered | Delay | Why the consumer stays correct |
|---|---|---|---|
| Booking requests | Two-entry slice in front of booking | 1 cycle | The slice keeps arrival order, and the copy-list store follows a request until `bk_taken` rather than until the slice takes it |
| Handle push | One shared two-entry slice beside the banks, each entry with the banks it still has to reach | 1 cycle | A held handle clears `walk_empty` for its tag on the way back, and the copy-list store counts it as still being pushed through `held` |
| `walk_empty` | Beside the banks and in the port | 2 cycles | The port sees a handle three cycles after booking pushes it and a close four cycles after, so no map starts without it. An entry on its way to the port is covered by the stale `walk_empty` until it reaches the port's own stages |
| Walk entries | Beside the banks and the port's first stage | 1 cycle | No back-pressure, order kept |
| `walk_base_tag` | Beside the banks | 1 cycle | No handle of the old map frame is left when it changes, so only a set-aside can come a cycle late |
| `close_event`, `join_ack`, `open_frame` | In the port | 1 cycle | All three are delayed alike, so a joining port still takes the open frame of its own join |
| `book_idle` | At booking and in the port | 2 cycles | A request that includes a leaving port started at least 7 cycles before it left, and booking stays busy until that request's handles are in the slice |
| `port_run`, `join_req`, `flushed` | In the port and at booking | 2 cycles | Booking keeps a joining port active for four cycles after `join_ack`, a handle booked after a port left is released by its flush scan, and `flushed` only delays the clear of `newest_valid` on a port that holds nothing |
| Tracker predictions, sync state | In the tracker and before the cutoff timer | 1 cycle | Boundaries are absolute times. The sync flag, next frame and next boundary of a port pass the same registers, so the timer never sees a port in sync with the frame of a rejected SYNC |
| Map words | Two-entry slice | 1 cycle | One word per cycle, and a map is closed only once the slice is empty |
| Copy requests | One-entry slice | 1 cycle | A copy is offered at most once in six cycles. The copy counts as pending, the frame does not advance past it, and a flush waits for it to reach the framer |

The testbench checks each of these in every cycle (section 5).

## 4. Figures for the specification

The table collects the latencies, tolerances and sizes that verification relies on.

| Figure | Value |
|---|---|
| Acquisition tolerance ACQ_TOL | 90 cycles (1 us) |
| Missed-sync window MISS_WINDOW | 180 cycles (2 us) after the predicted boundary |
| Sync to tracker state | 3 cycles |
| Cutoff timing | epoch changes on the cycle of boundary minus `cutoff_lead` |
| Timestamp width | 24 bits, wrap-safe for spans under 93 ms |
| Booking request | 12 to 18 cycles, marker 2 cycles |
| Booking request slice | 1 cycle |
| Handle push, booking to bank | 1 cycle |
| Marker to map start | 4 cycles plus the wait for `walk_empty` |
| Map start to first header word at the link | 3 cycles for an empty map, 8 with two or more entries |
| Map words after the first | One per cycle while `map_ready` is high |
| Walk entry, walker output to list write | 4 cycles |
| Copy request slice | 1 cycle |
| List read, grant to data | 3 cycles |
| List regions per port | 8 of 256 entries, 2,048 x 64 bits, 8 DP16KD |
| Port state seen by booking | 2 cycles after the port |
| Booking state seen by the port | 1 cycle, `book_idle` 2 cycles |
| Largest frame budget | 18,432 B (256 entries of 72 B) |
| Booked-byte window | 4 frames per port |
| Dispatch lag before a stall flush | 4 closed frames |
| FLUSH retry FLUSH_RETRY | 12,600 cycles (140.0 us) after the link takes the FLUSH |
| Credit counter | 16 bits, `ceil(copy_bytes / 64)` per copy |

## 5. Verification

The testbench (`tests/sched/tb_sched.sv`, run by `make sched-test` under Verilator) drives four ports with 20 us frames, 175 cycles of port skew, one cycle of sync jitter and a slow drift, and models the buffer manager, the walker and list store, the ONU table, the lane, the link and the MAC credits and flush. The real `sched_list_slice` sits between the scheduler and the list store model, with the whole frame number carried in its handle for the model. Handshakes toward the scheduler and the banks stall about one cycle in four, and the link's map FIFO is not ready about one cycle in eight. The ONU table model has the block RAM's read enable and output register, and its contents are rewritten every 700 cycles, so most copies leave after their ONU entry has changed. A reference model repeats every booking decision. The scheduler keeps its production FLUSH_RETRY, which is seven of these short frames, so the lost FLUSH_ACK scenario checks the retry time itself and leaves the bound in frames to the arithmetic of the specification. The table lists the scenarios, all of which pass.

| Scenario | Checked |
|---|---|
| Startup | FLUSH session 1, two syncs, join on every port |
| One packet per 20 frames | A map every frame, packet in its first open frame |
| Back-to-back 1,518 B packets across a cutoff | Maps on time, every packet in its first open frame |
| 2 us skew, budget filled on both sides of the cutoff | Fitting packet booked at most two frames after arrival |
| Burst filling the four-frame window at the cutoff | Exact frames and drops against the model, copies in their booked frame |
| Packet at the fan-out limit (10 x 1,530 B) | All copies on all ports in one frame |
| Ten 217-member packets of 72 B in the 3.4 us before a cutoff | Map N on time on every port |
| Missed syncs on port 2 with frames booked ahead | Loss 184 cycles after the boundary, releases, session + 1, rejoin after 3 frames |
| Link fault on port 1 | Flush and rejoin within eight frames |
| Link fault on port 3 in the last multiply step of a booking, handle queue held full for 20 cycles | Handle pushed after the port left is released by the flush, rejoin within eight frames |
| Every bank refuses handles for 90 cycles from 40 cycles before a cutoff | The handle held in the slice is walked into its frame before that frame's map starts |
| Port 0 credits held until the last copy of a frame waits with its map out, then released with the lane stalling the copy slice 0 to 3 cycles, with and without a copy of the next frame listed | The slice alone holds the dispatch frame (20 cycles) and the pending view, the copy stays covered by `pend_valid` and `dispatch_frame` |
| Port 3 leaves run 4 cycles before to 16 cycles after the start of a booking that has it as member, 21 runs | Handles after the leave for 8 to 11 cycles, every slot returned after each rejoin |
| The MAC's answer to a FLUSH of port 2 is lost, the link model raises the timeout fault 11,250 cycles (125 us) after the FLUSH and passes a stale answer of the lost session 20 cycles after the retry | Retry 1 to 16 cycles past FLUSH_RETRY with the next session, stale answer ignored, one flush only, rejoin after the retry's answer and within three frames of the fault |
| One SYNC of port 1 sent 400 cycles (4.4 us) before its boundary, outside MISS_WINDOW, with packets up to the next cutoff | Port 1 leaves sync 3 cycles after the SYNC, the next cutoff comes at its lead from the other ports, rejoin within eight frames |
| One SYNC of port 2 on time with its frame number 5 ahead | The same |
| Link faults, as a RESYNC gives, on ports 0 to 2 from 400 to 340 cycles before a cutoff that then fires from port 3 alone, and on port 3 20 cycles after it, its marker held behind two 1,518 B packets without members until 350 cycles after the timer stopped | The marker closes nothing, every port rejoins at a frame closed after the timer restarted, maps on time |
| Two RESYNCs on port 1 before its FLUSH is taken | One FLUSH, with the next session |
| RESYNC on port 1 with the answer lost, a second RESYNC 200 cycles after the FLUSH is taken, and the answer of the first session 20 cycles after the second FLUSH | FLUSH with the next session within 2,700 cycles (30 us), old answer ignored, rejoin after the new answer and within eight frames |
| A second RESYNC on port 1 while it acquires sync, and 0 to 8 cycles after the SYNC that brings it back in sync | FLUSH with the next session within 2,700 cycles and a rejoin within eight frames, whether the port restarts from `FL_JOIN` (up to 1 cycle) or joins first (2 cycles and later) |
| Port 3 held down, as with ENABLE low, 6 to 12 cycles after the start of a booking that has it as member (handles after the leave at 8 to 11), and once three frames after its copies left | `newest_valid` low at booking and in the lane's view once the port has flushed, and while it stays down |
| RESYNC on port 2 part way through its dispatch frame, once with credits held after five of seven 1,530 B copies and once with all four 212 B copies sent and the map still due. The MAC answers FLUSH after 2,700 cycles (30 us), a second RESYNC comes 200 cycles after the FLUSH is taken, and the answer to the first FLUSH arrives after the restart | First scan from dispatch index 5 of 7 and 4 of 4, releasing only the undispatched handles, then a restart from `FL_ACK` and a second scan that releases nothing, FLUSH with the next session, old answer ignored, rejoin on the new answer within eight frames, copies sent again |

The worst map margin of the run is 1,155 cycles on port 0, three cycles less than without the slices.

Throughout, the testbench checks the cutoff time against the lead, one frame number per packet on all ports, copy sequence, GEM port and length against the map, the copy's GEM port, VLAN ID and priority against the ONU table at the time of its walk, the ONU read address against the walk entry, no gap in a map once its first word is taken while `map_ready` is high, strict frame order, map completion at least 1 us before the boundary, credit bounds, and that every slot reference is returned once. Each port returns its reference to a packet at most once, from its lane or from its flush scan, and a scan that follows a restart from `FL_ACK` or `FL_JOIN` must release no handle that was already returned. For the registers between units it checks that no list entry lands in a frame whose map has started, no handle reaches a port after its flush scan has started, `join_ack` goes only to a joining port, every copy leaving the scheduler is covered by `newest_frame` one cycle old (as the lane sees it), a copy held in the copy slice or read for dispatch is covered one cycle later by `pend_valid` and `dispatch_frame`, and the common closed frame never falls while valid. A port that the cutoff timer sees in sync must show it the boundary of its own next frame, booking must hold no closed frame while the timer is stopped, and no port may join before a marker has passed since the timer last started. With the fast walker model a copy can leave the scheduler 15 cycles after its frame became the newest.

Each new check was seen to fail on a broken copy of the design, as the table shows.

| Change to the design | Check that failed |
|---|---|
| Header offered without waiting for entries | Gap in a map while the link was ready |
| ONU table addressed from the unregistered walk entry | ONU read address differs from the walk entry |
| List entry written one cycle before the ONU fields arrive | Copy ONU fields differ from the walk-time table |
| Flush does not wait for the booking step to go idle | Copy left in a frame other than booked |
| Flush scan reads the fill register in the cycle its tag changes | Slot released more often than referenced |
| Marker leaves its frame's booked bytes valid | Booked frame differs from model |
| Slice leaves held handles out of `walk_empty` | Walk entry after its map started (12), handle reached a port after its flush scan |
| Map start ignores entries in the port's own stages | Walk entry after its map started (8), copy GEM port and length differ from map |
| Booking keeps a joining port only for two cycles after `join_ack` | Join acknowledged to a port that is not joining (7) |
| A copy in the copy slice left out of `pend_valid` | Copy in the slice missing from the pending view |
| Lane view of `newest_frame` 16 cycles late instead of one | Copy left before the lane saw its booking |
| Sync flag registered in the port before the timer's register, one cycle behind the predictions | Timer sees a port in sync at another frame's boundary (both rejected SYNCs), cutoff 690 cycles ahead of its lead, skew alarm |
| Epoch table kept when the timer stops | Booking holds a closed frame while the timer is stopped, port joined with no marker since the timer started, map not ahead of its boundary (port 0, every frame) |
| RESYNC not acted on in `FL_ACK` and `FL_JOIN` | No FLUSH after a RESYNC while waiting for FLUSH_ACK, and while acquiring sync |
| `newest_valid` cleared on the cycle booking sees the port leave instead of while it shows `flushed` | Newest frame still valid after the port flushed (leave 8 cycles after the booking start) |
| Flush scan starts the dispatch region at index 0 | Slot released twice by one port |
| Dispatch index kept at the end of the flush scan | Restarted scan released a handle already released (15 and 12 handles in the two RESYNC scenarios on port 2) |

The first of these runs as `make sched-test-negative`. `make sched-mutants` runs `tests/sched/mutants.py`, which builds the bench against eight more broken copies and requires errors in the named scenario: the dispatch frame advancing past a copy in the slice (20 errors), the slice left out of `pend_valid` (362), the flush not waiting for booking (13, slots held after the leaves at 8 to 11 cycles), a FLUSH_ACK of any session accepted (1, the stale answer taken), the former retry of 65,535 cycles (2, retry time and rejoin), the next frame of each port reaching the cutoff timer one cycle ahead of its sync flag (30, early SYNC on port 1) the epoch table kept when the timer stops (6, stop with a marker in flight) and the dispatch index kept at the end of the flush scan (30, RESYNC with the frame part dispatched). It takes about three minutes on two cores and is not part of CI. `make sched-mutants-selftest` plants a change to a comment only and requires the script to report it as not caught.

The RESYNC scenarios on port 2 read the dispatch index and the fill of its region from the port when each scan starts. They fail if the first scan starts at index 0, if it releases other than the handles not yet dispatched, or if no second scan follows a restart from `FL_ACK`. A copy of the bench in which the MAC answers within 40 cycles, and one in which RESYNC comes before any copy has left, each failed on these checks, so a change of timing cannot let the scenarios pass without reaching the restart.

`make sched-copies-check` reads the netlist of `make synth` and checks that every unit and port has its own flop for the core reset, fed by `rst_core`, and that the per-port copies of `open_frame`, the common closed frame and `core_time` are four separate sets of flops. It fails on a netlist synthesized with the copies not kept, in which all 16 reset copies merge into one flop of 7,696 loads.

## 6. Implementation

The booking step, one port and the whole unit are placed and routed out of context with `make sched-ooc` (yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`). The table gives the results on the default placer seed, and for the whole unit also on seeds 1 and 2 (runs/sched-ooc-3.md).

| Run | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|
| Booking step | 132.0 MHz | 1,059 | 719 | 16 | 0 |
| One port with its tracker | 144.2 MHz | 1,711 | 1,258 | 9 | 8 |
| Whole unit, four ports | 133.4 MHz, seeds 1 and 2 129.4 MHz | 9,860 | 7,098 | 64 | 32 |

The whole unit meets the 120 MHz aim on all three placements. Its worst paths are booking's room test, the dispatch advance of a port and a port's credit update, each 7.5 to 7.7 ns with 4.4 to 5.6 ns of routing. The cutoff timer, which limited the unit before, takes its decisions from decoded registers and counts the low frame bits beside each port's compare (section 3.2). The unit uses about 2,470 LUTs per port against a plan of 2,200, and the slices add about 1,670 flip-flops. The DP16KD count is twice the plan of 16, because the list entries carry the ONU fields.

## 7. Limits

The earliest-boundary tree in the cutoff timer is written for four ports. A frame period change larger than ACQ_TOL after the first acquisition is never accepted until the core is reset. The scan after a flush takes up to four cycles per listed entry, about 90 us for full lists. A walk entry that arrives for a frame whose map has already been assembled is not detected by the hardware, only by the testbench, so the list store must keep `walk_empty` exact. `pend_valid` is registered and lags the lists by one cycle, and it stays asserted during the flush scan. A handle held in the slice for one bank holds the handles behind it for every bank, as booking itself did before the slice.

FLUSH_RETRY counts from the link taking the FLUSH, not from its transmission, so when a FLUSH waits in the link for more than 15 us (a return pair that stays unaligned), its retry is queued behind it and both are sent.

The valid bit of an ONU entry is not read, so a copy to an ONU whose entry is cleared carries the cleared fields. The copy lists take eight DP16KD per port, 32 for the unit, because eight regions of 64-bit entries are kept.
