.. ============================================================================
.. specification.rst : multicast replicator image datasheet
.. ============================================================================

======================================
Multicast Replicator Image
======================================

1 Design
--------

The image receives IPTV multicast on two RGMII gigabit uplinks, looks each
packet up among 4,096 groups and stores it once in external synchronous SRAM.
It books the packet into one downstream frame number on every PON port that
has members, and each port then reads the packet from SRAM once and sends one
copy per member ONU to the PON MAC. Each copy carries a VLAN tag, XGEM
header and AES-128 counter-mode encryption under the key of its ONU. The
device is an LFE5U-85F, speed grade 8, CABGA554, with its core at 90 MHz.

The units are listed below in data-path order.

=============================  =====  ========================  ==============================================
Unit                           Count  Clocks                    Contents
=============================  =====  ========================  ==============================================
Uplink MAC                     2      rx0, rx1, tx, core        Capture, FCS and length check, receive FIFO, epoch tag, transmit mailbox
Merge and classifier           1      core                      Whole-packet merge, header parse, four-place hash lookup, insert engine
Buffer manager                 1      core                      2,048 slots of 2 KB, reference counts, five SRAM clients
SRAM controller                1      sram                      Burst arbiter, 72-bit pipelined SRAM interface
Booking                        1      core                      Cutoff and epoch, frame choice from member counts
Copy-list store                1      core                      Four banks with walker, walk queues and edit engine
Port scheduler                 4      core                      Frame tracking, per-frame lists, slot map, copy dispatch
Framer                         4      core                      Replay buffer, VLAN rewrite, FCS, XGEM header
Cipher lane                    4      core                      AES-128 CTR, key store of 256 ONUs with two slots
Link                           4      link_l, link_r, core      8b/10b transmit on three pairs, return-pair receive
Register port                  1      qspi, core                QSPI slave, register bus, counter RAM, flash bridge
=============================  =====  ========================  ==============================================

Ports 0 and 1 are placed toward the left edge and ports 2 and 3 toward the
right edge, next to their LVDS banks. The shared units sit in the middle of
the die above the SRAM pins.

A packet moves through the image as follows.

1. The uplink MAC stores a good frame in its receive FIFO and tags it, at its
   last byte, with the cutoff epoch that is current in its receive domain.
2. The merge takes whole packets from both uplinks, and the classifier finds
   the group and drops a packet whose group has no member on a port in sync.
3. The buffer manager writes the packet into a free slot and passes a
   booking request on.
4. The copy-list store reads the member counts of the group on each port,
   and booking chooses one frame number N for all member ports from them and
   from the bytes already booked. It queues a packet handle for frame N on
   each member port.
5. Each port's walker walks the group's list for the handles of the lowest
   open frame first and writes one list entry per copy into the per-frame
   list of N.
6. At the cutoff of frame N the port sends the slot map of N. It dispatches
   the copies of N in map order once map N - 1 and every copy of N - 1 have
   gone, often before map N, reading each packet from SRAM once, and each
   copy is rewritten, framed, encrypted and sent in segments.

2 Clocks
--------

One 125 MHz board oscillator (osc_125) feeds the four PLLs. The clock domains
are listed below.

=========  ======================  ==================================  ==========================================
Domain     Frequency               Source                              Contents
=========  ======================  ==================================  ==========================================
core       90 MHz                  PLL C, VCO 450 MHz divided by 5     Tables, booking, walkers, framers, cipher lanes
sram       150 MHz                 PLL C, VCO divided by 3             SRAM controller and SRAM I/O registers
sram       150 MHz, 165 deg        PLL C, third output                 clk_sram90, drives the SRAM clock balls only
link_l     150 MHz, eclk 300 MHz   PLL L, ECLKSYNCB, CLKDIVF by 2      Ports 0 and 1 gearing, 8b/10b, return receive
link_r     150 MHz, eclk 300 MHz   PLL R, ECLKSYNCB, CLKDIVF by 2      Ports 2 and 3, likewise
tx         125 MHz, 0 and 90 deg   PLL T                               RGMII transmit of both uplinks
rx0, rx1   125 MHz                 PHY receive clocks on PCLK pins     RGMII capture and receive FIFO write side
qspi       50 MHz, gated           CPU serial clock on a PCLK pin      QSPI shift registers
osc        125 MHz                 osc_125 directly                    Link start-up sequencers only
=========  ======================  ==================================  ==========================================

The core and sram clocks come from one VCO, but their edges can be 2.2 ns
apart, so all paths between them go through asynchronous FIFOs. Each
crossing in the image is one of three kinds: a gray-pointer FIFO, a two-flop
synchronizer on a level, or a toggle handshake on held data. No crossing
relies on a false-path or multicycle constraint, because the router does not
honour them. The routed delay of each crossing path, with the setup time of
its capture register, is checked against one period of the faster clock.
Every crossing is listed by instance in the Clock and Reset Plan, section 5.
The toggles of a toggle handshake reset from each other's synchronized
copies, so they start from their configuration value (zero).

The SRAM clock balls are driven from clk_sram90, because the SRAM timing
budget does not close with the device clock in phase with clk_sram or
inverted. The link start-up sequencer of each side runs on osc_125, since
it must step the edge clock and gearing while clk_link_l or clk_link_r is
stopped. It holds the side in reset, releases the divider and then the
gearing while the edge clock is stopped, starts the edge clock and then
releases the link domain.

Each domain except qspi has a reset of its own, asserted asynchronously and
released on its clock, and held while its PLL is unlocked or its source
clock is absent. A clock-activity detector on clk_core holds rst_rx0 and
rst_rx1 while the PHY clock is missing, and because the detector needs the
core clock, both are also held while PLL C is unlocked. The core reports the
detectors on rx_clock_ok[1:0]. The qspi logic is cleared
asynchronously while qspi_cs_n is high. A crossing FIFO is flushed from both
sides when either side resets, and its far side reports not-ready until both
sides are out of reset. Section 10 gives the effect of each reset.

3 Units
-------

The ports of each unit are given at the level of its interfaces. A stream is
a valid/ready interface in which a beat moves when both are high. Formats are
defined in section 4.

3.1 Uplink MAC
~~~~~~~~~~~~~~

Each uplink MAC receives in its rx domain, checks length and FCS, and keeps
only good frames. Frames are 64 to 1,518 bytes untagged and 64 to 1,522 bytes
with one 802.1Q tag, FCS included. The interfaces of one MAC are listed
below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
rxN_data_rise/fall[3:0]     in    rxN      RGMII receive data from the I/O cells, both edges
rxN_ctl_rise/fall           in    rxN      RX_CTL from the I/O cells
txN_data_rise/fall[3:0]     out   tx       RGMII transmit data to the I/O cells
txN_ctl_rise/fall           out   tx       TX_CTL to the I/O cells
epoch[1:0]                  in    core     Gray cutoff epoch, synchronized into rxN
packet stream               out   core     Good frames without FCS, and cutoff markers
mailbox                     in    core     Transmit mailbox words and commands from the register bus
counter events              out   core     Good frame, bytes, FCS error, length error, FIFO overflow
==========================  ====  =======  ================================================

The receive path is store and forward on the core side. The rx domain sends
data words, one end entry {status, epoch, length} per frame and the cutoff
markers through a 16 x 67-bit gray-pointer FIFO into a core-side store of
511 x 8 B. The epoch tag and the marker are decided in the rx domain at the
last byte. A frame that ends bad is rewound in the store, so only good
frames are offered to the merge, and a frame that finds the store full is
dropped whole and counted as FIFO overflow.

The receive counters follow the rules below.

* A frame with RX_ER is counted as an FCS error.
* A length error takes precedence over an FCS error.
* A frame without preamble and SFD is ignored and not counted.
* GOOD_BYTES adds len + 4 per good frame, the FCS included.
* CONTROL.ENABLE takes effect at the first word of a frame in the core.

The transmit mailbox is written by word address. START is refused while a
frame is being sent and when LENGTH lies outside 60 to 1,518. A START
written while the tx domain is in reset is held and sent once the domain is
out of reset.

3.2 Merge and Classifier
~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes packets whole from both uplinks and emits one merged marker
for epoch E once both uplinks, or an uplink whose rx domain is in reset, have
presented their marker for E and the core epoch has moved past E. The last
condition is needed because an uplink in reset presents every epoch. The
merged stream passes two register slices, each with a registered ready, on
its way to the classifier in the middle of the die, so a beat reaches the
classifier two cycles after the merge selects it and the stream still moves
one beat per cycle. The classifier matches {VID, IPv4 DA} and then reads the member counts of the
group from the four banks. Those counts decide only the drop below, because
the copy-list store reads them again for booking (section 3.5). Its
interfaces are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
uplink streams (2)          in    core     Packet streams of the two uplink MACs
packet stream               out   core     Merged stream with group, tagged and count[4][7:0]
count read                  out   core     group[11:0] to the four banks, counts two cycles later
in_sync[3:0]                in    core     Ports in sync, for the no-member drop
table commands              in    core     INSERT, DELETE, LOOKUP from the register bus
counter events              out   core     NO_GROUP, NO_MEMBER
==========================  ====  =======  ================================================

A packet without a group, or without members on any port in sync, is
dropped before it takes a slot. in_sync is sampled at the drop decision. A
packet lookup starts at most once every 4 core cycles, and the count read
follows 9 cycles after its first probe. The counts arrive two cycles after
the read, because they are registered beside the classifier, far from the
banks. A packet FIFO of 32 beats holds the packet meanwhile. An INSERT of a key
that is already present returns DUPLICATE and leaves its group unchanged.
After a core reset the classifier clears its tables in 2,560 cycles, and
during the sweep ingress is refused. A classifier command written during the
clearing sweep ends at once with RESULT 1 (BUSY) and has no effect. A list,
key or ONU table command stays BUSY until the sweep of its own unit ends and
then runs.

3.3 Buffer Manager and SRAM Controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager takes a free slot at the first beat of a packet, writes
the packet through the SRAM controller and, once its last word is committed
to the write FIFO, passes a booking request on. Each slot has a reference
count {set, count[2:0]}. Booking raises the set flag with the number of
member ports in the same cycle as it pushes the handles. A port releases
the slot once, after its last copy or when it flushes the handle, and the
slot is freed when the flag is set and the count reaches zero. A release
that arrives before the set is held in the count and never frees the slot
early. A release before the set, or a second set, raises ev_ref_error. The
interfaces are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
packet stream               in    core     Classified packets and markers
booking request             out   core     Section 4.2, markers kept in order
reference set, release      in    core     Count at booking, one decrement per port and handle
read client (4)             in    core     Request {slot[10:0], len[10:0]}
read data (4)               out   core     64-bit beats in order, last beat flagged
sram_* signals              out   sram     Address, control, byte writes, 72-bit data, a drive enable per byte lane
sram_dq_in[71:0]            in    sram     Read data from the I/O registers
free count                  out   core     FREE_SLOTS and LOW_WATER
bus statistics              out   core     8-bit running counts for the SRAM counters
==========================  ====  =======  ================================================

The SRAM controller grants the write client and the four read clients round
robin, in bursts of at most 32 words, by the rules below.

* A burst never spans two packets.
* A write burst ends when the write FIFO runs dry.
* A read burst is granted only when the data FIFO of its port has room for
  32 words.
* A read waits until the last word of its packet has reached the SRAM. Each
  read request carries the packet count for this test.
* One deselect cycle is inserted at every change of bus direction, both ways.

Read data reaches sram_dq_in 4 sram cycles after sram_addr leaves the
controller, which is 3 cycles after the address at the balls. The devices
drive it after the device edge that follows the command, and the input
registers take it without an input delay two clk_sram periods after the
edge that launches that device edge, as the SRAM timing budget of the Clock
and Reset Plan derives. Write data goes out 2 cycles after its command.
Every read word is checked against its parity, and a bad byte sets rd_err
on that beat and raises an event. The word is passed on as read, so the
copies of its packet carry a new FCS over the corrupted bytes. Only
PARITY_ERROR and SRAM_PARITY_ERRORS report it. A packet that finds no free
slot is dropped at ingress and counted as SLOT_EXHAUSTED, which happens only
when the free count is zero.

The data pins sit on the left and right edges of the die, so the controller
registers every SRAM signal once in the middle of the die and once at the
edge of its pin, and each byte lane has its own drive enable. A command
reaches sram_addr 2 cycles after the arbiter decides it, and a read word
reaches its port's data FIFO 5 cycles after sram_dq_in, 11 cycles after the
decision in all (7 without these registers). The bus timing, and with it the
rate table of section 5.2, does not depend on them, as the Clock and Reset
Plan, section 6.2, derives. The read data, the booking request and the reference
set and releases cross the boundary of the buffer through registered
slices, so no valid or ready passes between the four ports, the booking
step and the buffer in one cycle. Each slice adds one cycle to its path.

The bus efficiency measured in the unit testbench is listed below, against
the 70% that the bandwidth budget of section 5.2 assumes.

===========================  ==========
Traffic                      Efficiency
===========================  ==========
Mixed lengths                90.8%
60-byte packets              79.8%
Saturated readers            98.6%
===========================  ==========

3.4 Booking
~~~~~~~~~~~

Booking runs once per packet in arrival order and owns the cutoff epoch. The
interfaces are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
booking request             in    core     From the copy-list store, with markers
boundary predictions (4)    in    core     Next predicted boundary and frame number per port
in_sync[3:0]                in    core     Ports that may be booked
budget[4][15:0]             in    core     FRAME_BUDGET registers
epoch[1:0]                  out   core     Gray epoch, advanced at each cutoff
packet handles (4)          out   core     To each port's walk queue of frame N
close frame                 out   core     Per port, frame N closed when the marker passes
reference set               out   core     Member-port count, zero for a dropped packet
==========================  ====  =======  ================================================

Booking serves one request or marker at a time. A request takes 12 core
cycles when the first open frame fits and 18 when none does, and a marker
takes 2, against 30.2 cycles between packets at full rate. Each request
first has its counts read in the copy-list store (section 3.5), so booking
takes a request at most once every 15 cycles, or 21 when none fits. A marker closes
its frame, clears that frame's booked bytes and makes the next frame the
first open frame, so the first open frame is always the last frame closed
by a marker plus one. The cutoff timer forgets the frames of its epochs when
it starts and when it stops, so a marker still on its way at either moment
closes nothing. The epoch of a request is only checked against it,
and a mismatch raises epoch_mismatch. Booked bytes are kept per port for the
four frames of the window, since the closing frame takes no more bookings.
A request that arrives with a count of zero on every port, because its last
members were deleted after the classifier read, books nothing. Booking sets
its reference count to zero, which frees the slot at once, and the packet is
counted in INGRESS_NO_MEMBER with the classifier's drops.

The run and join states of the ports are registered in the port and again
on entry to booking, because the ports are placed far from it, and booking's
idle state returns to each port through two registers as well. A request
samples the run states 8 and 9 cycles after booking takes it, in the last
multiply step and the cycle after, so it can still book a port that stopped
running 1 cycle before the second sample. Its handle can then reach the
port after the port has left.

The flush of a port that has left first waits for booking to be idle. The
port samples booking's idle state from the cycle after it leaves, and each
sample is 2 cycles old, so the first one shows booking 1 cycle before the
port left. A request that can still book the port was taken at least 8
cycles before the port left, and booking stays busy from the cycle after it
takes a request until the slice beside the banks takes its last handle. The
port therefore sees booking busy until that handle is in the slice, with 6
cycles to spare, and the slice counts the handle in walk_empty (section 3.5)
before the port tests it. The flush scan then releases the handle with the
others. A port that rejoins is booked by every request that booking takes
after its join.

Requests and markers pass a register slice of one cycle in front of
booking.

3.5 Copy-List Store
~~~~~~~~~~~~~~~~~~~

Each port has a bank of 4,096 nodes {next[11:0], onu[7:0]}, a head pointer
and a member count per group, and a free node pool chained through the next
pointers. The next pointer is bit-sliced across three 4096x4 RAMs so the
pointer loop holds no output multiplexer. The member counts are one true
dual-port table. The classifier reads it on port A, and port B serves the
booking stage, the walker and the edit engine, in that order of priority.
An edit's count write can meet a classifier read of the same group, for
which the block gives no defined data across its ports, so the bank then
returns the written count from a bypass register. The interfaces of the
store are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
count read                  in    core     group[11:0] from the classifier, counts one cycle later
booking request in          in    core     From the buffer manager, with markers, section 4.2
booking request out         out   core     To booking, counts read by the store
booking progress            in    core     Request and reference count taken, handles on their way
handle push (4)             in    core     Packet handle of section 4.3
walk state (4)              out   core     walk_empty[7:0], one bit per frame tag
list entries (4)            out   core     One per copy to the port scheduler, section 4.4
edit commands               in    core     INSERT, DELETE, CLEAR with port, group, ONU
edit status                 out   core     Result code and member count
fan-out limit (4)           in    core     FANOUT_LIMIT of each port
==========================  ====  =======  ================================================

Every booking request passes the booking stage of the store before booking
sees it. The stage reads the member counts of the request's group from the
four banks on port B and hands the request to booking with those counts in
place of the classifier's, which decide only the NO_MEMBER drop. A request
leaves the stage 5 cycles after the stage takes it, and a marker 1 cycle
after. The stage reads the counts of a request only once booking has taken
the reference count of the previous request and all its handle pushes, so at
most one request lies between its count read and its last push. Booking
therefore takes a request at most once every 15 cycles. The stage accepts a
reference count only after it has seen the take of its request, so booking
must never report both in one cycle. Booking reports the reference count 10
cycles after the take at the earliest.

Each bank has eight walk queues of 64 handles, one per frame tag (frame
bits 2:0). The walker follows one node per cycle and takes 4 cycles to start
a packet, one more when a booking read holds port B. At the start of each
packet it serves the lowest frame, counted from the port's map frame, that
has queued handles.

A walk of a later frame is set aside at its next node when a handle of the
map frame is queued. The walker keeps its handle, next node, copies left and
first-copy flag, walks the map frame's handles and then resumes the walk
from that node, ahead of the rest of its own frame and of later frames but
behind any new handle of the map frame. At most one walk is set aside, and a
walk of the map frame never is. The scheduler files entries by frame tag, so
the entries of one handle stay contiguous within their frame's list. The
first entry of a map-frame handle leaves the walker 7 or 8 cycles after its
push, or up to 4 cycles later when a later walk is still starting, because
the bank sees the map frame one cycle late. A handle reaches the bank one
cycle after booking pushes it, through a register slice beside the banks,
and an entry reaches the port scheduler one cycle after it leaves the
walker. A handle held in that slice counts as queued in walk_empty.

The queue depth follows from the walk rate. A handle reaches a bank at most
once every 15 cycles. A handle of c copies takes at most 8 + c cycles: 4 to
start, 1 behind a booking read, 1 for a node that its walk skips and 2 when
its walk is set aside and resumed. A port books at most floor(16,162 / 72) =
224 copies per frame. A busy period shorter than a frame sees at most one
cutoff, so its handles belong to at most six frames and hold at most 1,344
copies. Over a walker busy period of T cycles at most T / 15 + 1 handles
arrive, and T <= 8n + 1,344 for n handles, which gives T <= 2,897 cycles
(32.2 us) and a backlog of at most 194 handles. At the sustained rate of one
packet per 30.2 cycles the same sum gives 61, which the 64 handles of a tag
cover. A burst beyond 64 handles of one tag holds hp_ready low and stalls
booking without loss.

A packet gets the members of its group as they stand in the cycle in which
the booking stage reads its counts on port B (book_read high in the bank).
An edit takes effect in the cycle of its count write (commit high in the
bank). The two never fall in one cycle, because both use port B, so a packet
is counted either before or after each edit. Neither signal reaches a pin,
and the window at the pins inside which either order is correct is given at
the end of this section.

The classifier's read on port A comes earlier, at the packet's header, and
decides only whether the packet is stored. A packet that it finds with no
member on any port in sync is dropped as NO_MEMBER and takes the list as of
that read, so an insert that commits between the two reads of such a packet
gives it no copy. A packet that it finds with members takes the list of its
booking read, and when every member has been deleted by then, booking drops
it as section 3.4 states. Both cases lie inside the window given below.

Each bank keeps a phase bit that inverts at every commit, and it latches the
phase at each booking read and stores the handles of that request with it.
The handle (section 4.3) and the booking request carry no phase.
A handle whose phase differs from the bank's was counted before the last
edit. Until that edit ends, the bank holds its group, the count before it
and, for a delete, the node that it leaves in the list. The walker reads a
handle of that group as listed below.

======================  =================================  ========================  =================================
Handle                  Edit in progress                   Nodes read                Entries
======================  =================================  ========================  =================================
Phase of the bank       Insert, or delete of the tail      Count of the table        One per node
Phase of the bank       Delete of another member           Count of the table + 1    One per node except the deleted
Other phase             Any                                Count before the edit     One per node
======================  =================================  ========================  =================================

An insert writes its node and the tail's next pointer (the head pointer for
an empty list) in the cycle of its commit. A handle counted earlier stops at
its own count and never follows that pointer. A delete changes
only the count at its commit and leaves its node linked for the handles
counted earlier, and a later handle passes over it. When the deleted node is
the head, the first-copy flag goes to the next node. A clear sets the count
to zero, and no handle is pushed for a count of zero. Every walk, search
and clear stops by count and never by pointer, because the last node of a
list, and the predecessor of a deleted tail, may still point at a freed
node. The free pool has no null pointer either, and POOL_EMPTY is decided by
a free-node count of 13 bits. The bank takes its next edit only after step 6
of the previous one, so at most two versions of a list are walked at any
time. The sequence of an edit is listed below.

1. The edit reads the head and count of its group on port B, then checks
   FANOUT_LIMIT and POOL_EMPTY.
2. It searches the list for the ONU, and an insert then reads the next
   pointer of the first free node. A clear searches to the count like a
   delete that finds nothing, which leaves its last node in the engine for
   step 5. Each node read takes 3 cycles. A walk lasts, for the edit, from
   the pop of its handle to its last node read. An edit node read is issued
   only in the first three cycles of a walk (pop, head read, start address)
   or between walks, never in a cycle after which the walker resumes a walk
   set aside, so the walker never follows a pointer that the edit engine
   read. A read may therefore be issued in the cycle after a walk's last
   node read.
3. It commits in a cycle in which the walker is between walks and port B is
   free, and no walk starts in that cycle. An insert writes the ONU of its node, the tail's next pointer (the
   head pointer for an empty list) and the count. A delete or clear writes
   the count. The phase inverts.
4. It waits until no handle of the other phase is queued, walked or set
   aside, and the booking stage holds no request counted in the other phase,
   from its count read to its last handle push. Each bank counts its handles
   of each phase from push to walk end in two 10-bit counters, enough for
   the 512 handles of its queues. A walk ends, for this purpose, when its
   last node read is issued. The walk queues have no flush, so every handle
   is walked and both counters return to zero.
5. A delete unlinks its node from the head pointer or from its predecessor
   (a deleted tail is already left out by the count) and returns it to the
   free pool, and a clear returns the whole chain.
   This takes two cycles in which the walker is between walks and the walk
   set aside, if any, is of another group, because that walk may hold a
   pointer to the node. No walk starts in either cycle, so a walk that has
   popped its handle before them has also read the head before them and
   waits for them to end. A node written here is never read in the same
   cycle.
6. The edit reports its result and member count.

Each walk therefore produces exactly the members of its version, in list
order, and a node returns to the pool only when no handle can reach it. No
count read is refused and no edit waits for a gap in the traffic. An edit
that ends with FANOUT_LIMIT, POOL_EMPTY, DUPLICATE or NOT_FOUND changes
nothing and skips steps 3 to 5.

The walker never waits for the edit engine except in the commit cycle and
the two unlink cycles, in which no walk starts. These three cycles per edit
are within the 8 cycles per handle that the queue depth above allows.

The longest edit follows from the cycles in which it cannot advance. Outside
its own work, it waits only while the walker is busy, while port B serves a
booking read, and for the one booking request that may have been counted
before its commit. Its duration D in cycles is therefore at most the sum of
the terms below, for a list of 255 members, the largest FANOUT_LIMIT.

==========================================  ================================================  ===================
Term                                        Derivation                                        Cycles
==========================================  ================================================  ===================
Own work                                    Read 3, check 1, search 3 x 255, free node 3,     776
                                            commit 1, unlink and free 2, result 1
Request counted before the commit           Stage 5, booking 18, slices 3                     26
Booking reads on port B                     One per request                                   D / 15 + 1
Walker work                                 8 per handle and 1 per copy, for the 194 handles  2,904 + 8 D / 15
                                            queued at the start and D / 15 + 1 arriving, and
                                            the 1,344 copies of six frames
==========================================  ================================================  ===================

The sum gives D <= 803 + 2,904 + 9 D / 15, so D <= 9,268 cycles (103.0 us),
which is less than one 125 us frame. D runs from the cycle in which the bank
takes the command to the cycle of its result. The store runs one command at
a time for all four banks, and a command written while LISTS_STATUS.BUSY is
set is dropped, so no command waits in the store behind another. The store
can take the next command in the cycle in which a bank reports its result,
one cycle before that result reaches the register port. The register port
passes a command on only while BUSY is clear, so this cycle is seen only at
the store's own interface. Software that polls BUSY sees an edit end within
D plus its own polling time.

The frame count of the six-frame term assumes the 125 us frame of the
requirements. A MAC that sends frames closer together, down to the 450
cycles that sync accepts, puts more cutoffs into one busy period, and the
bound then does not hold.

At the pins, an edit takes effect after the last clock of the QSPI write of
LISTS_COMMAND (W) and before the 18th clock of the first LISTS_STATUS read
that returns BUSY clear (R). That read loads its answer at the 18th clock,
the last dummy clock, and the commit can follow its first clock by about
0.1 us, so the first clock does not bound the edit. A packet whose first byte
reaches the uplink pins after R is counted after the edit, since both its
reads follow R. A packet whose booking read precedes W is counted before it,
which holds when its last byte reaches the uplink pins before W - L, L being
the longest time from a packet's last byte at the uplink pins to its booking
read, 4.77 us (section 6.5). For every other packet the order is free, and
either a copy list of the version before or of the version after is correct.

After a core reset the store chains its free pools and clears its tables in
4,096 cycles, with ready low.

3.6 Port Scheduler
~~~~~~~~~~~~~~~~~~

The port scheduler tracks the frame syncs of its port, keeps the per-frame
copy lists, assembles the slot map and dispatches copies. The scheduler owns
core_time, a free-running 24-bit count of core cycles in which every
timestamp is given. Its interfaces are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
sync                        in    core     Frame number and sync_time of each SYNC
link fault                  in    core     Any fault of section 11, registered in the core
boundary prediction         out   core     Next boundary and its frame number
list entries                in    core     From the walker, no back-pressure
ONU table read              out   core     onu[7:0], fields two cycles later
close frame                 in    core     From booking
map                         out   core     32-bit map words to the link
copy descriptor             out   core     To the framer, section 4.5
flush                       out   core     Releases, FLUSH request and session to the link
key retire state            out   core     Closed, dispatch, pending and newest frames, section 8.2
==========================  ====  =======  ================================================

A port acquires sync from two SYNCs of consecutive frame numbers whose
spacing lies between min_period (450 cycles) and max_period (13,500 cycles).
Once a period has been measured, the spacing must also lie within ACQ_TOL
(90 cycles, 1 us) of it, also after a sync loss. In sync, a SYNC with the
expected number within MISS_WINDOW (180 cycles, 2 us) of its prediction is
accepted, and it updates the period when it lies within ACQ_TOL. A period
change larger than ACQ_TOL after the first acquisition is therefore never
accepted until the core is reset. Each window test compares the low nine
bits of one difference with a constant, so ACQ_TOL and MISS_WINDOW must stay
below 256 cycles.

The walker's list entry is registered beside the banks and again in the
port, reads the ONU table, and is written into the list with gem_port, vid
and pcp 4 cycles after it leaves the walker. The map of frame M starts 4
cycles after the marker of M has passed booking, once walk_empty shows no
handle of M and no entry of M is still in the ONU read. A bank shows a tag
empty from the second cycle after the last entry of that tag leaves it, and
the port sees this 2 cycles later, through the slice beside the banks and
its own input register. The entry is then in the last of the three ONU read
stages, which the map start also checks, so every entry of M is seen by one
of the two tests. The header is offered to the link
8 cycles after the start (3 for an empty map), once two entry words are
buffered behind it, and from then on the map words follow at one per cycle
while the link is ready. Frame M counts as closed when the link takes its
last map word. A map is sent for every frame while the port runs, empty or
not. Each copy request passes a register slice of one cycle on its way to
the framer. The dispatch frame does not advance while that slice holds a
copy, and the copy counts as pending for the key switch (section 8.2).

3.7 Framer and Cipher Lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer reads each packet once into a two-packet replay buffer, so the
next packet is fetched while the copies of the current one are made. For each
copy it rewrites the VLAN tag, appends a new FCS and prepends the XGEM
header. The cipher lane encrypts the payload with a round loop that
interleaves two blocks (section 5.3) and loads the first block of the next
copy in the cycle after the last block of the previous copy. The interfaces
of one lane are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
copy descriptor             in    core     From the port scheduler
read client                 out   core     Packet read {slot, len} to the buffer manager
read data                   in    core     64-bit beats
ONU table write             in    core     {valid, gem_port[15:0], vid[11:0], pcp[2:0]} per ONU
key commands                in    core     Staging, WRITE_KEY, ARM, QUERY
copy bytes                  out   core     XGEM header and encrypted payload to the link FIFO
reference release           out   core     After the last copy of the packet, or at a flush
==========================  ====  =======  ================================================

A copy starts while its packet is still being read in, so the framer does
not wait for the whole packet. The framer owns the release of every packet
whose first copy it has taken. It releases the slot after the last copy of
the packet, or at once when the port flushes. The scheduler's flush scan
releases only the handles whose first copy never reached the framer, so every
booked handle is released exactly once. A flush drops the queued copies, the
pipeline and any load not yet started, and a read already in progress is
drained and discarded. Host reads of the ONU table use the read port in a
cycle that the walk entries leave free. A long walk reads the table in every
cycle, so a host read can wait about 220 cycles, with BUSY of the ONU block
set meanwhile. The valid bit of an ONU entry is not read on the data path,
so a copy to an ONU whose entry was cleared carries the cleared fields.

The framer builds the XGEM header with key index 00, and the key index is
added to the finished header by XOR, which is correct because the HEC is
linear.

The cipher lane keeps a keystream FIFO of 16 blocks and an output register,
and holds up to 8 copies. Each key entry is 144 bits, of which 16 hold even
parity per key byte, checked when the key is loaded (key_check_error). The
key RAM is read from a registered address, so the key of a copy is ready four
cycles after its selection. A copy of length 0 takes one block.

3.8 Link
~~~~~~~~

Each link sends copies, maps and flushes on three data pairs and a forwarded
clock, and receives SYNC, CREDIT, FLUSH_ACK and STATUS on its return pair.
Ports 0 and 1 run in link_l and ports 2 and 3 in link_r. The interfaces of
one port are listed below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
copy bytes                  in    core     Through a 512 x 36-bit async FIFO, with frame tag and sequence
map, flush                  in    core     Through their own 512 x 36-bit async FIFO
linkP_lanes[11:0]           out   link     Four bits per lane per sclk to ODDRX2F, bit 0 sent first
linkP_return[3:0]           in    link     Four samples per sclk from IDDRX2F, sample 0 earliest
sync, credit, flush ack     out   core     Decoded return messages through a 16 x 52-bit async FIFO
link fault                  out   core     Fault pulse with fault_cause[5:0]
code error                  out   core     One pulse per code error on the return pair
==========================  ====  =======  ================================================

A segment starts only when all its words are committed in the copy FIFO.
The core side commits that FIFO at the 64th word of a segment, at the last
word of a copy and at a flush marker, and the link sees only committed
words. The last segment of a copy that a flush cut short therefore holds
only the words written before the flush. A map
starts once its two header words are in the map FIFO, and a flush is taken
only between maps. The serializer takes a column in two of every five link
cycles. The link forms each column two cycles before it is taken, in slots
two and three cycles apart, and no column queue lies between them. Words
left in a FIFO from a copy or map that a reset cut off are dropped. A
header or a marker inside a segment means that a flush cut the copy short
in the core. An IDLE column then ends the segment, which the MAC drops, and
no fault is raised. If the map FIFO runs dry inside a map, an IDLE column
goes out in its place, so the MAC drops the message, the rest of the map is
discarded and the link raises a fault with cause bit 5 (transmit
underrun). An underrun is not reported while the port recovers.

The serializer starts from its configuration values. A link reset comes
only from the start-up sequencer of its side, which stops the edge clock and
sclk when it asserts the reset (Clock and Reset Plan, section 4.2). The
forwarded clocks and data lanes of both ports of the side are static while
the clocks are stopped, carry the forwarded clock and IDLE for the last
128 ns of the reset, and the MAC must regain its symbol and lane alignment
once the serializer restarts. With its clock running, as in a core reset or in a
testbench that forces rst_link, the serializer runs on and sends IDLE
columns with the running disparity of each lane intact, and the MAC keeps
its alignment. A link reset holds the code registers of lanes 0 and 1 at
K28.5, because the
first disparity step after configuration would otherwise read them before
the table has loaded them. The running disparity of every lane is therefore
known from the first column.

Each port synchronizes the reset of its link side (rst_link_l or
rst_link_r) itself in three stages of its link clock and gives its transmit
and receive logic a registered copy each, and no reset net is
shared between the two ports of a side. Logic in the link domain reads the
synchronized core reset only through a registered flag, and each side of a
crossing FIFO reads its reset through a registered open flag.

The K28.1 of a SYNC reaches sync_valid in the core 10 to 12 core cycles
after it leaves the MAC. The link subtracts the fixed part of that latency,
so sync_time is the core_time of the boundary within 2 cycles.

3.9 Register Port
~~~~~~~~~~~~~~~~~

The register port is the QSPI slave, a core register bus with one access
outstanding, the counter RAM and the flash bridge. The core bus is listed
below.

==========================  ====  =======  ================================================
Port                        Dir   Domain   Meaning
==========================  ====  =======  ================================================
rb_valid                    out   core     Held until rb_ready
rb_write                    out   core     1 for a write
rb_addr[15:0]               out   core     Word address
rb_wdata[31:0]              out   core     Write data
rb_ready                    in    core     One-cycle pulse, at most 8 cycles after rb_valid
rb_rdata[31:0]              in    core     Read data with rb_ready
==========================  ====  =======  ================================================

All units answer within 8 core cycles. Long operations (list edits, key
writes and arms, flash erase) use command and status registers. The bus
address is decoded once, when the access is taken, into one select per
register word. It relies on every register outside the counter block
(0x1000 to 0x1FFF) lying below offset 0x20 of its block.

4 Data Formats
--------------

Multi-byte fields are sent most significant byte first, and byte 0 of a
frame is the first byte on the wire.

4.1 Internal Packet Stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet stream of the core is listed below.

============  =====  ========================================================
Signal        Width  Meaning
============  =====  ========================================================
valid, ready  1      Handshake
data          64     Frame bytes, byte 0 in bits 63:56
sop, eop      1      First and last beat of a packet
mty           3      Empty bytes in the eop beat, the low-order bytes are empty
len           11     Frame length without FCS (60 to 1,518), on every beat
epoch         2      Gray epoch of the packet, on every beat
uplink        1      Receiving uplink
marker        1      Cutoff marker beat, no data, sop = eop = 0, epoch is the epoch that ends
============  =====  ========================================================

Later stages add group[11:0], tagged, count[4][7:0] and slot[10:0] as they
learn them.

4.2 Booking Request
~~~~~~~~~~~~~~~~~~~

The booking request is issued once per stored packet, with markers kept in
arrival order. Its fields are listed below.

============  =====  ========================================================
Field         Width  Meaning
============  =====  ========================================================
slot          11     SRAM slot
len           11     Length without FCS
tagged        1      Input frame carries an 802.1Q tag
group         12     Group number
count         4x8    Member count per port, read again by the copy-list store
epoch         2      Gray epoch of the packet
marker        1      Cutoff marker in place of a packet
============  =====  ========================================================

4.3 Packet Handle
~~~~~~~~~~~~~~~~~

Booking pushes one handle per member port into the walk queue of the booked
frame. The handle is listed below.

============  =====  ========================================================
Field         Width  Meaning
============  =====  ========================================================
tag           3      Frame number bits 2:0 of the booked frame N, selects the queue
slot          11     SRAM slot
len           11     Length without FCS
tagged        1      Input frame carries a tag
group         12     Group, for the walk
============  =====  ========================================================

The handle carries no count. Each bank stores the handle with one more bit,
its phase at the packet's count read, in a 36-bit walk queue entry. The
walker takes the count from the table, or for a handle counted before an
edit that is still in progress, as section 3.5 lists, so each walk yields
exactly the booked number of copies.

4.4 Per-Frame List Entry
~~~~~~~~~~~~~~~~~~~~~~~~

Each walk entry becomes one list entry in the region of its frame, in
booking order. The scheduler reads the ONU table as it writes the entry, and
the map and the copy both use the values stored in the entry, so a later
write to the ONU table changes neither. The 64-bit entry is listed below.

============  =====  ========================================================
Field         Bits   Meaning
============  =====  ========================================================
onu           63:56  ONU index, selects the key
gem_port      55:40  XGEM Port-ID from the ONU table
vid           39:28  VLAN ID of the copy from the ONU table
pcp           27:25  Priority of the copy from the ONU table
first, last   24:23  First and last copy of the packet on this port
slot          22:12  SRAM slot
len           11:1   Length without FCS
tagged        0      Input frame carries a tag
============  =====  ========================================================

Each port keeps eight list regions of 256 entries, indexed by frame bits 2:0,
in eight DP16KD (32 for four ports). Eight regions are needed because, with
frame-order dispatch, a port can still send frame D while map D + 1 closes
and D + 2 to D + 5 take bookings. The port flushes (stall_flush) when the
marker of frame D + 4 passes booking while it is still dispatching frame D,
so a region is never reused while it still holds a frame. The 256 entries of a region limit the frame
budget to 256 x 72 B = 18,432 B, which is above the largest legal budget
derived in section 6.4. The position of an entry in its region is the copy's sequence number
within the frame, and the map lists the entries in the same order.

4.5 Copy Descriptor
~~~~~~~~~~~~~~~~~~~

The port scheduler hands each copy to the framer as the descriptor below.

============  =====  ========================================================
Field         Width  Meaning
============  =====  ========================================================
frame         48     Frame number N
sequence      16     Index of the copy in map N
onu           8      ONU index, selects the key
gem_port      16     XGEM Port-ID
vid, pcp      15     TCI fields of the copy
slot, len     22     Packet location and length
tagged        1      Input frame carries a tag
first, last   2      First copy fetches the packet, last copy releases the slot reference
============  =====  ========================================================

4.6 Copy Frame
~~~~~~~~~~~~~~

A copy carries one 802.1Q tag whose TCI comes from the ONU table.
The copy is DA, SA, 0x8100, TCI = {pcp, DEI = 0, vid}, then the input frame
from its EtherType (after its own tag, if tagged) to its end, then a new
Ethernet FCS. Its lengths follow from the input length len.

* out_len = len + 4 + 4 when the input is untagged, and len + 4 when tagged.
* copy_bytes = out_len + 8, counting the XGEM header.

Copies are therefore 64 to 1,522 bytes with FCS and 72 to 1,530 bytes with
their header. Booking charges count[p] x copy_bytes to port p.

4.7 SRAM Word and Slot
~~~~~~~~~~~~~~~~~~~~~~

Slot s holds word w of its packet at SRAM address {s[10:0], w[7:0]}. The SRAM
word is 72 bits: 64 data bits and 8 even-parity bits, where bit 64+i covers
data byte i and byte 0 is bits 63:56. sram_dq[35:0] go to device 0 and
sram_dq[71:36] to device 1. The parity bits are therefore all on device 1
(sram_dq[71:64]) rather than in the byte lane of the byte they cover. This
is harmless because every write stores a whole word with all sram_bw_n low.

4.8 Link Symbols and Messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three data lanes carries 8b/10b symbols with a separate running
disparity, bit a of each symbol first. Bytes are striped round robin over
lane 0, lane 1 and lane 2, so one column of three symbols takes 16.67 ns.
A message starts on lane 0 of a column, ends with K29.7, and is padded
to the end of its column with K23.7. At least one IDLE column separates two
messages. The K-codes of the forward link are listed below.

======  ==============================================
Code    Use
======  ==============================================
K28.5   IDLE, on all three lanes of a column
K27.7   Start of copy segment
K28.2   Start of map
K28.3   Start of flush
K29.7   End of message
K23.7   Pad to the end of the last column
======  ==============================================

The forward messages are listed below. The CRC-16 uses polynomial 0x1021,
initial value 0xFFFF, no final inversion, over the bytes between the start
code and the CRC, most significant bit first.

=============  ========================  ====================================================================================
Message        Size                      Symbols in order
=============  ========================  ====================================================================================
Copy segment   seg_len + 9 symbols       K27.7, flags, frame[7:0], sequence[15:8], sequence[7:0], seg_len - 1, payload, CRC-16, K29.7
Map            4 x entries + 12 symbols  K28.2, frame[47:0] (6 B), entry count (2 B), entries (4 B each), CRC-16, K29.7
Flush          5 symbols                 K28.3, session (1 B), CRC-16, K29.7
=============  ========================  ====================================================================================

The flags of a segment are bit 0 for the first segment of a copy and bit 1
for the last. A segment holds 1 to 256 copy bytes, and a copy is the XGEM
header followed by its encrypted payload. No word padding is added on the
link, because the MAC pads for the PON.

The map lists its entries in sequence order. The 32-bit slot map entry is
listed below.

============  =====  ========================================================
Field         Bits   Value
============  =====  ========================================================
gem_port      31:16  XGEM Port-ID of the copy
reserved      15:11  0
copy_len      10:0   copy_bytes, 72 to 1,530, the XGEM header included
============  =====  ========================================================

The offset b of section 6.3 is the sum of copy_len over the entries up to
and including the copy. A message that is not closed by K29.7
with a good CRC is discarded by the MAC.

A port that is in sync sends a map for each frame, with zero entries when
nothing is booked. A map waits for at most one segment. A copy of frame N is
never sent before map N - 1 and the last copy of N - 1, and can be sent
before map N, which the MAC awaits (Interface, section 3.3).

4.9 Return Messages
~~~~~~~~~~~~~~~~~~~

The MAC sends the return pair at 150 Mb/s on the forwarded clock, one 8b/10b
lane of 66.7 ns symbols, with IDLE (K28.5) between messages. The CRC-8 uses
polynomial 0x07, initial value 0, over the bytes after the start code. The
return messages are listed below.

=========  ======  ===================================================  =======
Message    Start   Fields after the start code                          Symbols
=========  ======  ===================================================  =======
IDLE       K28.5   None                                                 1
SYNC       K28.1   frame number (6 B), CRC-8                            8
CREDIT     K28.4   freed-unit count (2 B), CRC-8                        4
FLUSH_ACK  K28.6   session (1 B), absolute credit (2 B), CRC-8          5
STATUS     K27.7   status (1 B), CRC-8                                  3
=========  ======  ===================================================  =======

The boundary of frame n is the arrival of the K28.1 of its SYNC. CREDIT
carries the running count of units the MAC has freed since its last
FLUSH_ACK, modulo 65,536, and the MAC repeats it after every SYNC. The port
adds the difference from the previous count, so a CREDIT lost to a code
error is made good by the next one. FLUSH_ACK carries the session of the
FLUSH it answers and the free units of the MAC buffer after the flush.
STATUS is passed to the core, which holds its byte in MAC_STATUS of the
port's LINK STATUS register. Its bit 0 means that the MAC received a bad
forward message, and it raises a link fault, because a lost copy segment
would otherwise hold its credits for good. The other bits have no effect on
the data path. A message with a bad CRC is dropped and counted as a code
error. An invalid symbol and a symbol of the wrong running disparity are
each counted as a code error too, also while the port recovers. The symbol
at which the return pair aligns is not counted, because the running
disparity is not known before it, and no symbol is decoded while the pair
is unaligned.

4.10 XGEM Header
~~~~~~~~~~~~~~~~

Each copy starts with an 8-byte XGEM header, sent in clear, whose fields are
those of the XGEM frame header of ITU-T G.987.3. The fields are listed below
from the most significant bit.

==============  =====  ======================================================
Field           Bits   Value
==============  =====  ======================================================
PLI             14     out_len
Key index       2      01 for key slot 0, 10 for slot 1 (00 clear, 11 reserved)
XGEM Port-ID    16     gem_port of the ONU
Options         18     0
LF              1      1, a copy is one whole frame
HEC             13     BCH(63,12) check bits and one parity bit
==============  =====  ======================================================

The HEC follows ITU-T G.987.3, Annex A. The 12 check bits are the remainder
of the 51 protected bits times x^12 divided by x^12 + x^10 + x^8 + x^5 + x^4
+ x^3 + 1, and the last bit makes the parity of all 64 header bits even.

4.11 Counter Block
~~~~~~~~~~~~~~~~~~

The payload (the copy frame with its FCS, out_len bytes) is XORed with the
keystream, and the last block is truncated. Keystream block i is
AES-128(key, CB) with the 128-bit counter block below, most significant field
first.

==============  =====  ======================================================
Field           Bits   Value
==============  =====  ======================================================
frame_number    48     Frame number N of the copy
gem_port        16     XGEM Port-ID of the copy
sequence        16     Index of the copy in map N
reserved        32     0
block_index     16     i, 0 for the first 16 payload bytes
==============  =====  ======================================================

A port never sends two copies with the same frame and sequence, and a
gem_port belongs to one ONU, so a counter value never repeats under one key.

5 Rates and Sizes
-----------------

The main figures follow from the port rate of 1.0 Gb/s of copies, the 125 us
frame and the clocks. They are listed below.

=================================  ============  ==================================================
Figure                             Value         Derivation
=================================  ============  ==================================================
Copy bytes per port per frame      15,625 B      1.0 Gb/s x 125 us, XGEM headers included
Smallest copy                      72 B          64 B tagged frame plus 8 B header
Copies per port per frame          217           15,625 / 72 = 217.01
Ingress packet rate                2.976 Mpps    2 x 1 Gb/s / ((64 + 20) B x 8)
Core cycles per packet             30.2          90 MHz / 2.976 Mpps
Core data path                     5.76 Gb/s     64 bits x 90 MHz, against 4.0 Gb/s of copies
Link payload per port              1.44 Gb/s     3 pairs x 600 Mb/s x 8/10
Link column                        16.67 ns      One 10-bit symbol at 600 Mb/s per lane
Return symbol                      66.7 ns       10 bits at 150 Mb/s
Map of 217 entries                 4.90 us       880 symbols, 294 columns
Copy segment of 256 B              1.50 us       265 symbols, 89 columns, plus one IDLE column
=================================  ============  ==================================================

5.1 Fan-Out
~~~~~~~~~~~

All copies of a packet on one port leave in one frame, so they must fit one
frame budget. The cases below use the default budget of 15,625 B.

=============  ===========  =======  ====================  ====================
Input frame    Copy bytes   Limit    Copies at the limit   One copy more
=============  ===========  =======  ====================  ====================
1,522 B        1,530 B      10       15,300 B              16,830 B
1,366 B        1,374 B      11       15,114 B              16,488 B
64 B           72 B         217      15,624 B              15,696 B
=============  ===========  =======  ====================  ====================

FANOUT_LIMIT defaults to floor(15,625 / 1,530) = 10 on each port. An insert
past the limit is refused with FANOUT_LIMIT. The limit can be raised for a
group of small packets, up to 217 at the default budget by this arithmetic.
The settle time of section 6.2 does not depend on it.

5.2 SRAM Capacity and Bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM is two 512K x 36 devices, 2^19 words of 72 bits. The data bits are
2^19 x 64 = 2^25 bits (2^22 bytes), which hold 2^25 / 2 Gb/s = 16.8 ms of
full-rate ingress. The requirements state 18 ms, which counts the parity
bits as well: 2^19 x 72 = 37,748,736 bits hold 18.9 ms. The 18 ms figure is
kept as stated, and 16.8 ms is the usable data time. The 2,048 slots of 2 KB
cover the whole data space.

The bandwidth budget is listed below.

=====================================  ==========  ==========================================
Figure                                 Value       Derivation
=====================================  ==========  ==========================================
Bus rate, parity included              10.8 Gb/s   72 bits x 150 MHz
Data rate                              9.6 Gb/s    64 bits x 150 MHz
Writes                                 2.0 Gb/s    Ingress, at most the wire rate
Reads                                  4.0 Gb/s    One read per port per packet, at most its copy bytes
Demand at 70% efficiency               8.6 Gb/s    (2.0 + 4.0) / 0.7 = 8.57
Margin against the data rate           1.0 Gb/s    9.6 - 8.57, 11%
Demand at the largest budget           8.8 Gb/s    (2.0 + 4 x 1.034) / 0.7 = 8.77
=====================================  ==========  ==========================================

A port reads each packet once, and its read of 8 x ceil(len / 8) bytes is
at most the len + 12 bytes of any one of its copies, so a port's reads stay
below its copy rate.

5.3 Cipher Throughput
~~~~~~~~~~~~~~~~~~~~~

Each AES round takes two cycles, SubBytes and ShiftRows in the first and
MixColumns and AddRoundKey in the second, and the lane interleaves two blocks
with a round key register for each. A block leaves 20 cycles after its load,
and two blocks leave one cycle apart every 20 cycles, which is one 16-byte
keystream block per 10 cycles, 1.152 Gb/s at 90 MHz. The first block of a
copy is loaded in the cycle after the last block of the previous copy, into
the other of the two interleaved blocks, so copies sent back to back keep
this rate. A copy of c bytes needs ceil((c - 8) / 16) blocks, so short
payloads just past a block boundary waste the most keystream. The cases below
bound the lane rate.

==========  =======  ======  ========  ===========  =============
Copy        Payload  Blocks  Time      Copy rate    Time per byte
==========  =======  ======  ========  ===========  =============
72 B        64 B     4       0.444 us  1.296 Gb/s   6.17 ns
73 B        65 B     5       0.556 us  1.051 Gb/s   7.61 ns
1,530 B     1,522 B  96      10.67 us  1.148 Gb/s   6.97 ns
==========  =======  ======  ========  ===========  =============

The worst case over all lengths is the 73-byte copy, 7.61 ns per copy byte,
which is 1.051 Gb/s against the port rate of 1.0 Gb/s (5% margin). The link
is slower than the lane only for copies of 72 and 88 bytes, by at most 22 ns
per copy. Its worst rate is 6.62 ns per byte (a 73-byte copy in 29 columns),
which is still faster than 7.61 ns.

5.4 Classifier Load
~~~~~~~~~~~~~~~~~~~

The classifier has two tables of 2,560 entries, 5,120 in all, so 4,096
groups load it to 80%. Each group has four places, two addresses in each
table, probed as (0a, 1a) in one cycle and (0b, 1b) in the next. Four-way
cuckoo placement with one entry per place holds up to about 97% load, so the
80% load leaves a wide margin, and the 16-entry overflow store takes the
rare insert that exceeds 500 moves. The hashes and addresses are defined
below.

* K = {4'b0000, VID[11:0], DA[31:0]}, fed most significant bit first.
* c0 is CRC-32 with polynomial 0x04C11DB7 and c1 with 0x1EDC6F41, both with
  initial value 0xFFFFFFFF, not reflected and without final inversion.
* h0a = c0[15:0], h0b = c0[31:16], h1a = c1[15:0], h1b = c1[31:16].
* The address of a half h is (h x 5) >> 7, from 0 to 2,559.

Packets and the insert engine share one probe pipeline. A probe starts at
most every other cycle, and the engine takes the slot when both are ready.
A packet lookup starts at most once every 4 cycles, against at least 8
cycles between packets at the merge and 30.2 on average at full rate. A
lookup also compares the overflow store and the engine's carried entry, so a
group is found while a cuckoo move holds it. The tables, the overflow store
and the carried entry are changed only while stages 3 and 4 of the pipeline
are empty, so no probe in flight sees half a move. Each table is 2,560 x 57
bits in ten 512x36 blocks.

6 Frame Timing
--------------

6.1 Cutoff
~~~~~~~~~~

The MAC marks each frame boundary with a SYNC that carries the 48-bit frame
number. Each port scheduler predicts its next boundary from the last SYNC
and the measured period. All ports share one cutoff for frame N, CUTOFF_LEAD
core cycles (1,440, which is 16 us) before the earliest predicted boundary
of N among the ports in sync. The epoch changes on exactly that cycle. The
earliest boundary is taken six cycles before the epoch register changes, so
the timer widens the lead by those six cycles. A
cutoff that is already due when the timer starts is skipped, so no map is
promised late. At the cutoff a marker follows the packets of the old epoch
through the merge. The map of N starts when the marker has passed booking
and the walk of frame N is done (section 3.6), whether or not traffic is
flowing.

A packet is booked into the first frame N, from the first open frame F to
F + 3, in which every member port p in sync has booked[p][N] + count[p] x
copy_bytes <= FRAME_BUDGET[p]. F is the frame after the last one closed by a
marker, which is the frame that the packet's epoch names. A packet that fits none is dropped on every
port and counted as NO_FRAME, so the copies of a packet always share one
frame number. Provisioned copies fit a port when the copies of the packets
that arrive between two cutoffs fit its frame budget. A packet that fits is
booked into F, at most two frames after the frame in which it arrived.

Ports are assumed to have boundaries of one frame number within 2 us of each
other. The skew alarm is sampled at each cutoff. A port in sync raises its
own bit of the alarm when its boundary lies more than SKEW_LIMIT (180 cycles)
after the earliest boundary of the ports in sync. A port whose next frame
number lies more than two frames from the cutoff frame is left out of the
cutoff and also raises its bit. Skew only
lengthens the lead of the later ports, because the cutoff is taken from the
earliest one.

6.2 Settle Time
~~~~~~~~~~~~~~~

The map of N must reach the MAC before the boundary of N. The time from the
cutoff to the end of the map is bounded below.

==========================================  ===============================================  ========
Term                                        Derivation                                       Bound
==========================================  ===============================================  ========
Epoch into rx0 and rx1, marker back         3 rx cycles + 5 core cycles                      0.08 us
Receive store drain                         2 x 1,522 B at 8 B per core cycle, 381 cycles    4.23 us
Lookup, booking, marker and map start       18 + 10 + 5 + 1 + 18 + 2 + 4 + 8 core cycles     0.73 us
Walk of frame N left at the marker          4 + 218 + 5 + 4 core cycles                      2.57 us
Segment in progress on the link             90 columns                                       1.50 us
Map of 217 entries                          294 columns                                      4.90 us
Crossing, serialization and MAC guard       Assumed                                          1.00 us
Total                                                                                        15.01 us
==========================================  ===============================================  ========

The margin against 16 us is 0.99 us. The header of map N is offered at most
7.61 us after the cutoff (the first four rows). The map is sent cut-through,
so no term waits for the whole map to reach the link.

The third row is the classifier result of the last packet (18 cycles after
the merge selects its first beat, two of them in the merge's output slices),
the buffer manager's commit of its last word (8 cycles for
a 64-byte packet) and its booking request register and slice (2), its count
read in the copy-list store (5), the slice in front of booking (1), its
booking (at most 18 cycles), the marker (2), the map start (4) and the
header (8). The
walk term holds because booking reads member counts and never waits for a
walk. Packets reach booking at most once every 15 cycles, and a packet with
one copy walks in at most 9 cycles (8 + c of section 3.5), so the walker
outruns a stream of small packets, and frame N holds at most 217 copies on a port. A walk of a later
frame is set aside at its next node once a handle of N is queued (section
3.5), so it delays N by at most the 3 cycles of its own start and the cycle
in which the bank still sees the old map frame. The row is those 4 cycles,
the 217 copies and one skipped node at one per cycle, the 5 cycles that
start a packet behind a booking read and 4 for the list write.
It does not depend on FANOUT_LIMIT.

6.3 Latest Arrival
~~~~~~~~~~~~~~~~~~

Let b be the byte offset of a copy in map N, the sum of the copy lengths up
to and including it. The last byte of that copy reaches the MAC no later
than

    A(b) = T_N + t0 + b x 7.61 ns

where T_N is the port's boundary of N and 7.61 ns is one copy byte at the
worst lane rate (section 5.3). The MAC must not start a copy's slot before
A(b). The testbench MAC fails any copy that arrives after A(b).

The offset t0 is built up from the terms below, each relative to T_N.

==========================================  ==============================================  =========
Term                                        Derivation                                      Time
==========================================  ==============================================  =========
Cutoff                                      CUTOFF_LEAD                                     -16.00 us
Map N offered                               First four rows of the settle table             +7.61 us
First packet read from SRAM                 Four 32-word bursts ahead (128 sram cycles),    +1.00 us
                                            read path and crossing (section 3.3)
Framer pipeline and first keystream block   Framer 9 core cycles, first block 20 after      +0.32 us
                                            its load (section 5.3)
Segment store and forward                   One 256 B segment, 90 columns                   +1.50 us
Map N+1 on the link ahead of the copy       294 columns                                     +4.90 us
Crossing, serialization and MAC receive     Assumed                                         +1.00 us
Sum                                                                                         +0.33 us
t0, specified                                                                               2.00 us
==========================================  ==============================================  =========

The specified t0 of 2.00 us leaves 1.67 us for the assumed terms. For another
CUTOFF_LEAD, t0 = 18.00 us - CUTOFF_LEAD. The lane starts frame N at the
latest when map N is queued, provided it has finished frame N - 1 by then.
This holds while 1.32 us + FRAME_BUDGET x 7.61 ns <= 125 us (the first read
and the first keystream block, then the budget at the worst lane rate), which
any legal budget meets with 0.69 us to spare. The copies of N that have not
left by then follow map N on the link. That map ends 0.99 us before T_N, and
the link then needs at most 6.62 ns per byte plus one segment, which stays
inside A(b) for all b.

Credits do not add to t0. At the largest budget the MAC may hold all 448
units of frame N-1 until that frame ends, which leaves 64 units (32 copies of
72 B, 2,304 B) for frame N. Those bytes arrive early, and 2,304 x 7.61 ns =
17.5 us of slack covers the credit return after T_N (1.43 us, section 7.2)
and the link terms.

6.4 Largest Frame Budget
~~~~~~~~~~~~~~~~~~~~~~~~

The largest legal FRAME_BUDGET is the smallest of three limits, derived
below.

=====================  ========================================================  ==========
Limit                  Derivation                                                Budget
=====================  ========================================================  ==========
Latest arrival         A(budget) <= T_N + 125 us, (125 - 2.00) us / 7.61 ns      16,162 B
Settle time            Walk and map grow with floor(budget / 72) entries, the
                       total stays within 16 us up to 246 entries                17,712 B
List region            256 entries of 72 B                                       18,432 B
=====================  ========================================================  ==========

The largest legal budget is 16,162 B (1.034 Gb/s). At that value A(16,162) =
124.993 us, and the settle time with 224 entries is 15.24 us. At the default
of 15,625 B, A(15,625) = 120.91 us, 4.09 us inside the frame. A larger value
must not be programmed, because copies would then be allowed to arrive after
their frame.

6.5 Latest Count Read
~~~~~~~~~~~~~~~~~~~~~

Booking reads the member counts of a packet at most L = 4.77 us after the
packet's last byte reaches the uplink pins. The longest case is a 1,522-byte
frame whose last byte arrives together with that of a 1,522-byte frame on
the other uplink, which the merge takes first, just after a cutoff whose
marker the other uplink has not yet presented. The terms are listed below.

==========================================  ================================================  ========
Term                                        Derivation                                        Bound
==========================================  ================================================  ========
Receive domain to the crossing FIFO         Capture 2, frame end 1, tail word 2, marker 1,    0.06 us
                                            end entry and write 2, 8 rx cycles
Crossing into the core                      Two synchronizer stages, empty flag, output       0.06 us
                                            register and a cycle of phase, 5 cycles
Store commit and read start                 Descriptor 2, RAM read and skid 3                 0.06 us
Marker of the other uplink                  Epoch into rx1 and its marker back (0.08 us),     0.09 us
                                            merged marker 1 cycle
Frame of the other uplink                   190 words and a store restart                     2.12 us
Own frame                                   190 words                                         2.11 us
Merge output slices                         Two register stages, 2 cycles                     0.02 us
Lookup lag in the classifier                Key at word 4, 11 probe stages and result FIFO,   0.19 us
                                            17 cycles held for the whole packet
Booking request and count read              Manager register, slice, stage, read request      0.06 us
                                            and bank read, 5 cycles
Total                                                                                         4.77 us
==========================================  ================================================  ========

The merge takes whole packets in turn, so a packet at the head of its store
waits for the packet being merged and at most one packet of the other
uplink. An uplink delivers a 1,522-byte frame at most once per 12.3 us, and
the merge moves it in 2.1 us, so no older frame is still waiting. A 64-byte
packet whose last byte follows both frames by 0.67 us waits less, 4.3 us,
because booking serves the one request ahead of it within 21 cycles.
Booking needs at most 21 cycles per request against 30.2 cycles per packet
at full rate (section 3.4), so requests do not build up in front of it. The
SRAM write FIFO of 512 words takes both frames (380 words) without filling,
so the buffer manager never holds the merge. A table command delays a packet
lookup by at most two probe slots, which a 1,522-byte frame hides and which
leaves the 64-byte case below 4.77 us.

7 Buffers and Credits
---------------------

7.1 Slot Residency
~~~~~~~~~~~~~~~~~~

A slot is taken when a packet leaves the receive FIFO and freed after the
last member port has read it. The longest hold is for a packet that arrives
just after the cutoff of frame F - 1, is booked into F + 3 and is read just
before the end of F + 3. The bound is derived below.

=========================================  ===============================  =========
Term                                       Derivation                       Time
=========================================  ===============================  =========
Lead of cutoff F - 1 before T(F - 1)       CUTOFF_LEAD                      16 us
Frames F - 1 to F + 3                      5 x 125 us                       625 us
Later boundary of another member port      Port skew, assumed               2 us
Longest residency                                                           643 us
=========================================  ===============================  =========

At 64-byte packets each uplink delivers one packet per 672 ns, so at most
958 packets per uplink, 1,916 in all, can arrive within 643 us. The 2,048
slots cover this with 132 slots (6.4%) to spare, so with a well-behaved MAC
no packet is dropped for want of a slot. A MAC that withholds credits makes
packets wait longer. A packet that then finds no free slot is dropped whole
at ingress on every port and counted as SLOT_EXHAUSTED, and packets already
booked are not affected.

7.2 Credits and MAC Buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits count 64-byte units of the MAC buffer of each port, assumed 32 KB,
which is 512 units. A copy takes ceil(copy_bytes / 64) units before its first
segment is sent, and maps and flushes take none. The MAC frees a copy's units
when its slot has been sent. The cases below give the units of one full
frame.

============================  ==========  ================  ===============  ==============
Case                          Units each  Copies per frame  Units per frame  Left for N + 1
============================  ==========  ================  ===============  ==============
72 B copies                   2           217               434              78
129 B copies                  3           121               363              149
1,530 B copies                24          10                240              272
72 B copies, budget 16,162 B  2           224               448              64
============================  ==========  ================  ===============  ==============

The 72-byte copy uses units least efficiently, so it sets the bound. The pool
holds a whole frame plus the early copies of the next one in each case.

A credit reaches the port at most 1.43 us after the MAC frees it: 0.5 us in
the MAC (assumed), 0.53 us behind a SYNC on the return pair, 0.27 us for the
CREDIT itself and 12 core cycles (0.13 us) to cross into the core. The port's
credit counter is 16 bits wide.

8 Dispatch and Keys
-------------------

8.1 Frame-Order Dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

A port dispatches frames strictly in order. No copy of frame N + 1 is sent
until frame N is closed (its map has been queued) and every copy of N has
been sent. Within a frame, copies go in map order, and the sequence number of
a copy is its index in the map. Later copies therefore cannot hold back an
earlier frame or take the credits that an earlier frame needs.

8.2 Key Switch
~~~~~~~~~~~~~~

Each ONU of a port has two key slots and a switch state {armed, S[47:0],
current}. The rules are listed below.

=========  ==================================================================================
Step       Rule
=========  ==================================================================================
Write      WRITE_KEY commits the four staging words in one RAM write into slot ~current. It is refused with KEY_BUSY while the switch is armed.
Arm        ARM names frame S and sets armed. It is refused with ARM_LATE when S is not later than the newest frame that holds bookings on the port (a closed frame whose copies have not all left counts), and with ARM_BUSY when already armed.
Select     A copy of frame N uses slot ~current when armed and N >= S, and slot current otherwise. The key index of its XGEM header names that slot.
Retire     When both conditions below hold, current becomes ~current and armed is cleared.
=========  ==================================================================================

The switch retires when both of the following hold:

1. Frame S - 1 is closed to booking on the port, because its map was sent,
   a later frame's map was sent or the port flushed.
2. No per-frame list, walk queue, replay buffer, framer or cipher stage of the
   port holds a copy of a frame before S. With frame-order dispatch this is
   the case once the port's dispatch frame has reached S and every copy of
   an earlier frame has left the cipher, or once the port has flushed.

A port that is out of sync at S - 1 retires the switch once it has flushed
and the common closed frame (the frame whose marker last passed booking) is
at least S - 1. A test of the oldest copy in the lane alone is not enough,
because booking order is not frame order and a copy of S - 1 can still wait
in a per-frame list.

Frame numbers are compared on all 48 bits and do not wrap in service.

The lane evaluates condition 2 from the port-wide oldest pending frame. It
is the older of the scheduler's dispatch frame and the frame of the oldest
copy that the framer has taken but not yet handed to the lane. The dispatch
frame counts while the scheduler holds any copy: an entry not yet
dispatched, a handle queued or being walked, a copy read for dispatch or
waiting for credits, and a copy in the slice toward the framer (section
3.6). The dispatch frame does not advance while that slice holds a copy, so
it is never later than a copy that the scheduler holds.

The view reaches the lane through the registers listed below. Each one
delays the retire only, because a copy shows in the next holder's part of
the view no later than it leaves the previous one's.

==========================================  =======  ================================================
Register                                    Cycles   Use
==========================================  =======  ================================================
Scheduler's pending flag (pend_valid)       1        Taken with the dispatch frame of the next cycle
Port's oldest pending frame and flag        1        Scheduler and framer parts merged
Port's closed frame and its next value      2        The closed frame only grows
Port's newest booked frame                  1        Ahead of every copy by tens of cycles
Head of the lane's copy tracker             1        A sweep evaluates 3 cycles after the last push
==========================================  =======  ================================================

A copy leaves the slice and shows in the framer's part one cycle later, and
it leaves the scheduler's part two cycles later, so the parts overlap. A
copy that the lane takes from the framer is in its tracker 3 cycles later,
and no sweep evaluates in between, because the lane issues one operation at
a time. Inside the lane only the head of its
copy tracker is compared, so copies held out of frame order in the lane hold
off every retire until the tracker drains. A full retire sweep over the 256
ONUs takes at most about 768 cycles (8.5 us). Every access to the switch
state (select, write, arm, retire) is one operation through a
read-evaluate-write pipeline, and a new one issues only when the pipeline is
empty, so a retire and a selection never evaluate in the same cycle.

The first key of an ONU is installed by writing slot 1, arming and retiring,
because slot 0 is current after reset. An ARM with S = 0 is accepted when
nothing is booked on the port. A core reset clears the switch state of the
lane in 256 cycles, with ready low, but not the key RAM, so software must
rewrite every key after a core reset.

The switch rules of one lane are proved with SymbiYosys by k-induction at
depth 8 (make cipher-formal). The harness has 2 ONUs and 4-bit frame numbers
and keeps the copy tracker at its real depth of 8, and the AES core and the
key RAM contents are abstracted. The harness ties its probes with connect
-set after flattening, because yosys ignores hierarchical references without
a warning.

The lane's status codes are listed below with the value that KEYS
STATUS.RESULT shows for each in the register map, which moves every non-zero
code up by one to make room for BUSY.

=========  ====  ======
Outcome    Lane  RESULT
=========  ====  ======
OK         0     0
BUSY       None  1
KEY_BUSY   1     2
ARM_LATE   2     3
ARM_BUSY   3     4
=========  ====  ======

An ARM refused with ARM_LATE or ARM_BUSY also counts in ARM_REFUSALS of the
port.

9 Register Port
---------------

9.1 Framing
~~~~~~~~~~~

The CPU is the QSPI master, mode 0, with four lines in all phases and the
most significant nibble first. The transaction phases are listed below in
SCK clocks.

==========  =============  ============  ==========================================
Phase       Write clocks   Read clocks   Content
==========  =============  ============  ==========================================
Opcode      1 to 2         1 to 2        0x02 for a write, 0x0B for a read
Address     3 to 6         3 to 6        16-bit word address
Dummy       None           7 to 18       12 clocks, data lines not driven
Data        7 to 14        19 to 26      32 bits, from the CPU or from the image
==========  =============  ============  ==========================================

A write takes 14 clocks (280 ns) and a read 26 clocks (520 ns).

9.2 Dummy Clocks
~~~~~~~~~~~~~~~~

The last address nibble is sampled into the I/O registers at edge 6, and
the request is sent to the core at the falling edge that follows, when the
decode takes it. With D dummy clocks the CPU samples the first data nibble
at edge 7 + D. The image launches it at edge 6 + D, the edge that loads the
shift register, because its read path takes more than half an SCK period.
The path from edge 6 to the shift register is bounded below, with edge k at
(k - 6) x 20 ns.

=====================================================  ===================  ==========
Step                                                   Cycles               Time
=====================================================  ===================  ==========
Request sent at the falling edge of clock 6            Half SCK             10.0 ns
Request synchronized into core, one edge lost          3 core               33.3 ns
Request registered, rb_valid issued                    2 core               22.2 ns
Slowest unit answers                                   8 core               88.9 ns
Read data held, response toggled                       1 core               11.1 ns
Request and response routes, 6.0 ns each at most       Two crossings        12.0 ns
Core path, from edge 6                                 14 core, half SCK    177.6 ns
Response synchronized on SCK, first clean edge         edge 15 (180 ns)
Second synchronizer stage                              edge 16 (200 ns)
Shift register loaded                                  edge 17 (220 ns)
=====================================================  ===================  ==========

The data can be loaded at edge 17, so D = 11 is the minimum. D = 12 is used
to leave one SCK period for a synchronizer edge lost to metastability. The
two routes, from the toggle register of one clock to the first synchronizer
stage of the other, include the clock to output of the toggle register.
The fallback image has the same register port, so the table holds for it
too. The crossing check of each routed image, the primary and the fallback,
bounds both routes at 6.0 ns instead of the core period that bounds other
crossings. At the core period (11.1 ns) each, the core path would take
187.8 ns and miss edge 15. A read whose response has not reached the shift
register by edge 18 returns 0xDEADC0DE.

9.3 Core Reset Seen from the Port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core is in reset, a read returns 0xDEADC0DE and a write is refused
and sets REFUSED_WRITE in QSPI_STATUS (word address 0xFFFF), which the serial
side answers without the core. The crossing is a request toggle with held
request fields and a response toggle with held response data and a
performed bit. It is built into the register port rather than taken from
toggle_handshake, for three reasons. A synchronous reset of the serial side
would need qspi_sck edges while chip select is high, which never come. A
read needs its data back before edge 18. The serial side must also learn
whether the core performed a write or refused it.

Chip select clears the shift register, phase counter, opcode and output
enables asynchronously. The request and response toggles, the held request
and the sticky flags are not cleared by chip select, because they carry
state between transactions, and they take their configuration value (zero)
when the device is configured. rst_core is synchronized on qspi_sck, and a
request is sent only when that level is low and the last response has
returned.

The core loads its acknowledge from the synchronized request in its first
cycle after reset. A request pending across the reset is answered at that
moment with 0xDEADC0DE and the performed bit clear, so nothing is replayed.
A write answered with the performed bit clear, or refused because the
previous request is still outstanding, sets REFUSED_WRITE. The synchronizers
on qspi_sck advance only while the CPU clocks, so an access whose address
phase ends within 60 ns of a core release may still be answered as in reset.
The image drives the data lines from the rising edge of clock 18 until
qspi_cs_n rises.

9.4 Counters and Interrupts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64-bit counters are kept in block RAM. Only the 57 counters that the
Register Map defines have hardware, and the other indices of the counter
block read zero. Each counter has a pending register that takes its events
in the cycle they occur, and a scan writes one pending value back every
second core cycle, so every counter is visited every 2 x 57 = 114 cycles. A
counter read can therefore lag its events by up to 1.3 us. The pending
registers are sized for one scan period at the largest input of every
cycle, as listed below, so no event is lost.

==============  =====  =================================  =========
Counter kind    Count  Largest amount in 114 cycles       Pending
==============  =====  =================================  =========
Event           47     114 events                         7 bits
Byte            6      114 x 2,047 = 233,358 bytes        18 bits
SRAM bus        4      190 sram cycles, 192 with jitter   8 bits
==============  =====  =================================  =========

The four SRAM bus counters count in the sram domain. The SRAM controller
keeps an 8-bit count of each (words written, words read, words with a
parity error and wait cycles) and shows it in Gray code from a register.
The buffer synchronizes the four counts into the core with two flops per
bit and converts them to binary there. Each counter takes the change of its
count since its last take, which stays below 256 because 114 core cycles
hold at most 190 sram cycles. A wait cycle is an sram cycle without a
command while a burst is loaded or some client is eligible.

The first scan after a core reset clears the counters, and counter reads
during it (1.3 us) return zero. IRQ_STATUS (word address 0x0004, write one
to clear) and IRQ_ENABLE (0x0005) drive cpu_irq_n together with
FAULT_STATUS (0x0006) and FAULT_ENABLE (0x0007). cpu_irq_n is low while any
bit of either status register is set whose enable bit is 1. It is high from
configuration, because its register starts there and its reset needs
clk_core, and it stays high while the core is in reset.

The status outputs of the units leave them from registers. The sources of
the interrupt, fault and status bits are listed below with the register
that holds them.

==============================  ===============  ====================================  ======================
Source                          Unit             Register and bits                     Taken as
==============================  ===============  ====================================  ======================
Command ends, mailbox           Register port    IRQ_STATUS 5:0                        Pulse
Port leaves IN_SYNC             Port status      IRQ_STATUS.SYNC_LOST, per port        Fall of IN_SYNC
skew_ports                      Cutoff timer     SKEW_ALARM.PORTS, IRQ_STATUS bit 12   Pulse at a cutoff
skew_alarm                      Cutoff timer     SKEW_ALARM.LAST                       Level
Receive clock stops             Clock detector   IRQ_STATUS.RX_CLOCK_LOST              Fall of the level
parity_error of a read client   Buffer           IRQ_STATUS.PARITY_ERROR               Pulse
list_overflow                   Port scheduler   FAULT_STATUS.LIST_OVERFLOW, per port  Rise of a held level
stall_flush                     Port scheduler   FAULT_STATUS.STALL_FLUSH, per port    Pulse
ks_error                        Framer           FAULT_STATUS.KS_ERROR, per port       Rise of a held level
key_check_error                 Cipher lane      FAULT_STATUS.KEY_CHECK, per port      Pulse
Link fault with cause bit 5     Link             FAULT_STATUS.UNDERRUN, per port       Pulse
epoch_mismatch                  Booking          FAULT_STATUS.EPOCH_MISMATCH           Pulse
ev_ref_error                    Buffer manager   FAULT_STATUS.REF_ERROR                Pulse
STATUS message                  Link             LINK STATUS.MAC_STATUS, per port      Last byte received
Transmit underrun               Link             LINK STATUS.UNDERRUN, per port        Level
Bus statistics                  SRAM controller  SRAM counters                         Running counts
==============================  ===============  ====================================  ======================

A status bit is set by its source and cleared by writing 1 to it. An event
in the cycle of that write sets the bit again, so an event is never lost to
a clear. ks_error and list_overflow stay high in their units until a core
reset, so each raises its bit once per reset. An underrun found while the
port recovers raises no link fault, so it sets LINK STATUS.UNDERRUN but not
FAULT_STATUS.UNDERRUN. Every source is registered once more in the register
port before it sets its bit, so a bit reads set from the third core cycle
after its event. The copy count of a dropped packet (drop_count of booking)
has no register, because NO_FRAME and OUT_OF_SYNC count the packets, and
neither have the ready levels of the table sweeps after a core reset.

An MDIO master at word address 0x0A00 drives phy_mdc at
clk_core / 40 (2.25 MHz) and ends a read with NO_RESPONSE when the second
turnaround bit is high.

9.5 Flash
~~~~~~~~~

The configuration flash holds the primary image, the fallback image, a spare
copy of the fallback and a boot jump, assembled by ecpmulti with its golden
option. At power-up the device loads the primary image at 0x000000. When
that image fails its preamble or CRC check, the device reads the jump in the
last 256 bytes of the flash (0xFFFF00) and loads the fallback image that it
names. ecpmulti places its first input at 0x000000 and the golden image
above it, so the primary image takes the bottom slot and a field update
rewrites that slot alone. The ecpmulti in use accepts the golden option only
with two inputs, which is why the spare copy exists. The regions are listed
below.

=============  ========  ========  ==========================================  ==================
Region         Start     End       Contents                                    PROGRAM and ERASE
=============  ========  ========  ==========================================  ==================
Primary slot   0x000000  0x3FFFFF  256 bytes of 0xFF, then the primary image   Taken
Fallback       0x400000  0x7FFFFF  256 bytes of 0xFF, then the fallback image  Refused
Spare          0x800000  0xBFFFFF  Copy of the fallback area                   Refused
Unused         0xC00000  0xFEFFFF  Erased                                      Refused
Jump sector    0xFF0000  0xFFFFFF  Jump to 0x400000 at 0xFFFF00                Refused
=============  ========  ========  ==========================================  ==================

The flash holds 2^24 bytes in 256 sectors of 64 KB. ecpmulti writes every
image uncompressed, which for the LFE5U-85F is 13,294 frames of 142 bytes,
each followed by a 2-byte CRC and a dummy byte (1,927,630 bytes), with the
header and commands around them and 2,318 bytes for each block RAM that the
image initializes. A slot with no block RAM takes 1,927,977 bytes, the
fallback slot with two takes 1,932,613, and a primary image that initializes
all 208 block RAMs would take 1,927,977 + 208 x 2,318 = 2,410,121 bytes, 57%
of its 4 MB slot and 37 sectors. The slots are 4 MB apart so that every
region starts on a sector and no erase of the primary slot reaches the
fallback.

Each image also carries the address that a PROGRAMN pulse loads next. The
primary names the fallback, the fallback names the spare and the spare names
the primary, so PROGRAMN from the primary image loads the fallback, and a
power cycle always starts at the primary.

The fallback image (golden_top) is a reduced build on the same pins and
constraints. It keeps PLL C for clk_core, the register port and the flash
bridge, reads 1 in STATUS.FALLBACK, and holds every other pin at the level
that the Interface, section 6.1, lists. The SRAM is deselected and gets no
clock, which is safe because OE# is asynchronous on the device.

The bridge drives the flash clock through USRMCLK in SPI mode 0 at 22.5 MHz,
keeps chip select high for 178 ns between the steps of a command and polls
WIP after PROGRAM and ERASE. It refuses PROGRAM and ERASE at or above
0x400000, so neither image can change the fallback, the spare or the jump.
READ is taken at every address. A core reset during PROGRAM or ERASE raises
chip select at once, which can leave a page or sector of the primary slot
partly written. An update that stops part way leaves a primary image that
fails its checks at the next configuration, so the device loads the
fallback. flash_cs_n is high from configuration, before clk_core runs. Bank 8
runs at 2.5 V, so the flash must be a 2.5 V part.

10 Resets
---------

Each domain can be reset alone. The effect of each reset, and what follows
its release, is listed below.

=======  ========================================================================  ========================================================================
Domain   While in reset                                                            After release
=======  ========================================================================  ========================================================================
core     All core state is lost except the key RAM. The crossings report           The units clear their tables, the longest sweep being the copy-list
         not-ready, so the uplinks drop whole frames and the links send IDLE       store's 4,096 cycles (45.5 us). The classifier takes 2,560 cycles,
         columns only. A message cut off in the link is dropped. Reads return      the free slot pool 2,048 (22.8 us, ingress held off), the ONU tables
         0xDEADC0DE and writes are refused. The PHY resets are asserted only       and the key switch state 256 each. Table commands meanwhile follow
         after configuration, never by a later core reset.                         section 3.2, and counters read zero for 1.3 us. Every port sends
                                                                                   FLUSH with session 1 and runs section 11. The CPU must provision
                                                                                   groups, lists, ONU tables and keys again.
sram     Both sides of the SRAM crossing restart. Read requests and packet         SRAM contents are kept but not trusted. The ports run the sequence of
         beats are held off, and markers still pass. A packet cut off is           section 11 and resume within 5 frames of the release. Tables are kept.
         aborted, its slot goes back unbooked and an event is raised. An
         accepted read still delivers its full beat count, with rd_err and
         zero data. The core takes every port out of sync, so packets are
         dropped as NO_MEMBER and booked copies are flushed.
link_l   The start-up sequencer of the side holds it with eclk and sclk stopped,   The sequencer restarts the clocks, the serializer sends IDLE from its
         so the forwarded clocks and data lanes of ports 0 and 1 are static and    configuration values and the MAC must realign. Each link reports a fault
         their return pairs are not sampled. The core takes both ports out of      with cause reset, and each port sends FLUSH with its next session once
         sync and flushes their copies. Ports 2 and 3 are not affected.            its return pair is aligned, and resumes as in section 11.
link_r   Ports 2 and 3, likewise. Ports 0 and 1 are not affected.                  As for link_l.
tx       The mailbox frame being sent is cut off, so the PHY's peer sees a bad     The mailbox is empty and TX_STATUS reads BUSY = 0. Receive and
         FCS. Nothing else is affected.                                            forwarding are not affected.
rx0      Every frame of the uplink that the core-side reader has not started is    The uplink takes the first frame that starts after the release. The
         dropped. A packet already being passed to the merge is finished. The      frame in progress at the release is discarded.
         merge presents the uplink's markers itself.
rx1      As rx0, for uplink 1.                                                     As rx0.
qspi     Cleared while qspi_cs_n is high. A transaction cut short has no effect,   The next transaction starts with the next falling edge of qspi_cs_n.
         except that a read whose request has already crossed still clears an
         RC register.
=======  ========================================================================  ========================================================================

No interface accepts a transfer while the logic behind it is in reset. The
RX FIFOs refuse frames while the core is in reset, the register port answers
0xDEADC0DE, and a link in reset drives no messages.

Every unit and every port of the core takes its own registered copy of the
core reset, so no reset net spans the die. The copies enter and leave reset
together, one core cycle after the core reset synchronizer, and each port
scheduler counts its own copy of core_time from that release.

The buffer registers its copy once more beside the manager and beside each
read client, so the buffer enters and leaves reset one core cycle after the
other units, and its sweep of the free slot pool ends one cycle later. None
of its ports is ready while the copy behind that port is asserted. In the
first cycle of a core reset the buffer can still take a packet beat,
reference update or read request that a unit already in reset presents, and
its own reset discards that transfer one cycle later.

11 Sync Loss and Resynchronization
----------------------------------

A port leaves sync when no SYNC has arrived MISS_WINDOW (2 us) after its
predicted boundary, on a SYNC with the wrong number or outside the window,
and on a link fault. The link faults are listed below by their bit in
fault_cause.

===  =================  ==================================================================
Bit  Cause              Condition
===  =================  ==================================================================
0    Comma loss         32 symbols without an aligned K28.5, or 2 misaligned commas
1    Code-error burst   4 code errors within 64 symbols, a bad CRC counting as one
2    MAC error          STATUS with bit 0 set
3    FLUSH_ACK timeout  No matching FLUSH_ACK 125 us after a FLUSH
4    Reset              The link domain or the core side of its event FIFO left reset
5    Transmit underrun  The map FIFO ran dry inside a map
===  =================  ==================================================================

Causes 0, 1, 2 and 5 are not reported while the port recovers, from a fault
until the FLUSH_ACK of the new session, because the realignment and the
flush produce them. An sram reset, a link side in reset, ENABLE of LINK
CONTROL low and a write of RESYNC also take the port out of sync. The port
then runs the steps below, and the other ports are not disturbed. A stall
flush (section 4.4) also takes the port out of IN_SYNC (IRQ_STATUS.SYNC_LOST)
and runs the steps below, but is no sync loss in SYNC_LOSSES.

==  ======================================================================  ===============================
#   Step                                                                    Bound
==  ======================================================================  ===============================
1   Stop booking the port, so new packets are booked without it, and let    At once, one copy and one map
    the copy in hand and a map in progress finish
2   Flush the framer and the lane, which release every packet whose first   123.4 us: booking 0.2, walk
    copy they took. Wait for booking to go idle and the walk queues to      drain 32.2 (section 3.5),
    drain, then scan the lists from the dispatch frame and release every    scan of 2,048 entries at up to
    handle whose first copy never reached the framer                        4 cycles each 91.0
3   Send FLUSH(session + 1) once the return pair is aligned                 1.6 us, behind one segment
4   Realign the return pair by a phase search over 1,027 link cycles and    9.0 us, in parallel with step 2
    a comma hunt of up to 32 symbols
5   Wait for FLUSH_ACK with the same session, ignoring CREDIT from step 2   10.3 us (MAC turnaround 10 us,
    on, and load the credit count from its absolute value                   assumed)
6   Acquire two SYNCs of consecutive frames, spaced as section 3.6 allows   Up to 2 frames, in parallel
7   Rejoin in booking's next idle cycle once steps 5 and 6 are done, at     22 cycles
    booking's current open frame, with empty lists and no booked bytes
==  ======================================================================  ===============================

Steps 2 to 5 end within 135.3 us of the loss, the 123.4 us of step 2 with
1.6 us for step 3 and 10.3 us for step 5. After the phase search the sample
point follows drift by one step per 8 net votes, and a step across the bit
edge gives zero or two bits in the next cycle.

Let T(k) be the boundary at which frame k starts. If the loss is detected in
frame k, the flush ends before T(k + 2) + 10.3 us, after the boundary of k + 2
when the loss falls in the last 10.3 us of frame k. The return pair is
aligned within 9.0 us of the loss, so the first usable SYNC is at the latest
that of k + 2 and the second that of k + 3. The port is in sync at T(k + 3),
after the flush, and rejoins within 22 cycles. The cutoff of k + 3 lies
16 us before T(k + 3), and its marker passes booking within 4.91 us of the
cutoff (section 6.2), so the open frame at the rejoin is k + 4. The first
frame booked with the port is k + 4, which leaves 4 frames of margin
against the 8 frames (1 ms) required. A SYNC lost during acquisition moves
it to k + 5.

The scheduler repeats an unanswered FLUSH with the next session
FLUSH_RETRY = 12,600 core cycles (140.0 us) after the link took it. The
link raises fault cause 3 125 us after it sent the FLUSH, and a FLUSH leaves
the link at most 10.6 us after it was taken (the 9.0 us of step 4 and one
segment). The first FLUSH has therefore expired at the link at least 4.4 us
before its retry is taken, so at most one FLUSH is outstanding, and a late
FLUSH_ACK of the old session is ignored by the link and by the scheduler.
FLUSH_RETRY must stay above 135.6 us for this. A shorter retry would gain
nothing, because the port needs two SYNCs after each fault. If the return
pair stays unaligned for longer than 15.0 us after the FLUSH is taken, its
retries queue behind it in the link and are sent together once the pair is
aligned, and the link and the port then accept only the FLUSH_ACK of the
last session.

The fault also restarts sync acquisition. With the loss in frame k, the
first FLUSH leaves within 125.0 us of the loss (steps 2 and 3), so the fault
comes before T(k + 3) and ahead of the SYNC of k + 3, which the link
receives only after its boundary. The SYNCs of k + 3 and k + 4 bring the
port back in sync at T(k + 4). The repeated FLUSH is answered within
275.3 us of the loss (135.3 us and the retry), well before that, so the
port rejoins at T(k + 4) and the first frame booked with it is k + 5.

When n FLUSH_ACKs are lost in a row, the last fault comes at most
250.0 + 140.0 (n - 1) us after the loss, and the answer to the last FLUSH
within 135.3 + 140.0 n us. The answer always comes at least 98 us before
the port is back in sync, because sync needs two SYNCs after the last fault
and each FLUSH is answered within 11.9 us of its request. The first booked
frame for each count is listed below.

=========  ====================  ==========  ===================  ===============
Lost       Last fault before     In sync by  First booked frame   Frames to spare
=========  ====================  ==========  ===================  ===============
0          None                  T(k + 3)    k + 4                4
1          T(k + 3)              T(k + 4)    k + 5                3
2          T(k + 4) + 15.0 us    T(k + 6)    k + 7                1
3          T(k + 5) + 30.0 us    T(k + 7)    k + 8                0
4          T(k + 6) + 45.0 us    T(k + 8)    k + 9                Misses
=========  ====================  ==========  ===================  ===============

Up to three FLUSH_ACKs lost in a row still meet the 8 frames, the third
with no frame to spare.

The session number is kept per port in the core and is 8 bits wide. After a
core reset every port sends FLUSH with session 1, and each later flush or
retry adds one. A port joins only while booking holds a closed frame, that
is, once a marker has passed since the cutoff timer last started. While the
port is out of sync, each of its packets counts once in OUT_OF_SYNC of the
port, whatever its member count there, except a packet that the classifier
drops as NO_MEMBER. The common cutoff is then taken from the other ports, so
it moves by at most the port skew.

A RESYNC written while the port recovers restarts the steps at step 1 once
the link has taken the FLUSH of step 3, so the port sends FLUSH with the
next session and waits for its FLUSH_ACK. A RESYNC written before that FLUSH
is taken is served by it. A reset of the port's link side restarts the steps
in the same way. SESSION.ACKED and SYNC_STATE take only the FLUSH_ACK of the
last FLUSH sent. The scan of step 2 ends with every list region empty and
the dispatch position at the start of its region, so a restarted scan
releases nothing that the first scan or the dispatch has released.

12 Assumed External Figures
---------------------------

The figures below are not under the image's control. Each is an assumption
until the board and the MAC are characterized.

===========================  ========================  ====================================================
Figure                       Used in                   Assumed value
===========================  ========================  ====================================================
SRAM devices                 Sections 3.3, 4.7, 5.2    512K x 36 pipelined, no bus latency, 2-cycle read,
                                                       rated 200 MHz, clock to output 3.2 ns, output hold
                                                       0.5 ns, setup 1.5 ns, hold 0.5 ns. Read data is
                                                       driven after the edge that follows the command.
                                                       Clock to output on (tCLZ) taken as 0, clock to
                                                       output off (tCHZ) 3.0 ns
SRAM board traces            SRAM timing budget        1.0 ns each way
PHY receive                  RGMII timing budget       RGMII without internal clock delay, data to RXC
                                                       skew within 0.5 ns at the pins
PHY transmit                 RGMII timing budget       No internal TX delay, clock shifted 90 deg by PLL T
MAC buffer                   Section 7.2               32 KB per port, 512 units of 64 B
MAC credit release           Section 7.2               0.5 us from slot sent to CREDIT start
MAC FLUSH_ACK turnaround     Section 11                10 us
MAC receive guard            Sections 6.2, 6.3         1.0 us, with crossing and serialization
Port skew                    Sections 6.1, 7.1         2 us between boundaries of one frame number
CPU QSPI timing              Section 9                 SCK at most 50 MHz, output valid 6 ns after the
                                                       falling edge, input setup 3 ns, qspi_cs_n high at
                                                       least 50 ns between transactions, SCK low after the
                                                       last rising edge and qspi_cs_n still low 4 ns after
                                                       that falling edge
Configuration flash          Section 9.5               128 Mbit SPI NOR, 64 KB sectors, 2.5 V
Dual boot                    Section 9.5               A primary that fails its preamble or CRC check is
                                                       followed by the jump at 0xFFFF00, and PROGRAMN
                                                       loads the boot address of the running image
Oscillator                   Section 2                 125 MHz within 50 ppm
===========================  ========================  ====================================================

13 Model Checking
-----------------

Two protocols were checked with Murphi (rumur, C compiled with -O2 -mcx16)
before their RTL was written: the link messages between a port and the MAC,
and the pipeline that a copy-list bank shares between its walker and its
edit engine. make model runs both outside CI. Each run was kept under five
minutes, and what the models leave out is stated below.

13.1 Link Messages
~~~~~~~~~~~~~~~~~~

The link model (make model-link) has one port and one MAC buffer, with the
forward channel (copy, map, FLUSH) and the return channel (SYNC, CREDIT,
FLUSH_ACK, STATUS) as bounded queues. Any single message can be lost in
either direction, return-pair faults can occur in every state, and the run
starts from a link reset. Once its FLUSH has gone, the port can restart a running resync under
the next session, as a RESYNC or a link reset makes it do. Time advances only at the MAC's frame boundaries, and a boundary waits
until the return channel has drained, the port has acted on it and no
forward message is older than one boundary. The model runs at the smallest
size at which copies, maps, flushes and credit returns collide, listed below.

=========================  =====
Parameter                  Value
=========================  =====
MAC buffer                 2 credit units
Copy size                  1 or 2 units
Frame numbers              Modulo 8
Frame tag of a copy        Modulo 4
Sessions                   Modulo 3
CREDIT running count       Modulo 4
Channel depth              3 messages each way
Frames allowed to resume   8
=========================  =====

The properties checked are listed below. The run explored 3,595,575 states
and fired 17,325,969 rules in 29 s with no error, and the liveness property
(the port can always run again with its whole buffer accounted for) was
proved (runs/murphi-link-12.md). Cover points show that the MAC buffer was
full at a sync loss, that a FLUSH_ACK met a copy on the PON, that copies of
two frames were filed together, and that a stale FLUSH_ACK reached a
restarted port.

==========================================  ==========
Property                                    Kind
==========================================  ==========
MAC buffer within its size                  Invariant
Credits conserved                           Invariant
Filed copies all of one session             Invariant
Copy filed under the wrong frame            Assertion
Copy from before a FLUSH filed after it     Assertion
Map missing at its boundary                 Assertion
Port holding more credits than the buffer   Assertion
Message not expected in its state           Error
Port resumes within 8 frames of a fault     Assertion
Deadlock                                    Verifier
==========================================  ==========

make model-link also runs three variants that must fail. With CREDIT
carrying increments, credits are not conserved. With the resync of the
original plan, which had no FLUSH, the port never resumes. With a port that
takes a FLUSH_ACK of any session, the answer to a FLUSH sent before a
restart is taken and the awaited answer then arrives outside a flush.

The writer of the model had to decide the points below, which the link
follows.

* The FLUSH_ACK timeout (125 us) is longer than the MAC's turnaround (10 us,
  assumed), so without a restart at most one FLUSH is outstanding. With timeouts allowed at any
  time, sessions ran ahead of the answers and a stale FLUSH_ACK carried the
  awaited session, whatever the session width (265 states modulo 3, 9,080
  modulo 8).
* The link raises at most one fault per FLUSH, and faults of the return pair
  are not reported while a FLUSH awaits its answer.
* A frame boundary waits for every map in flight. Otherwise a map sent just
  before a sync loss could reach the MAC a frame late.
* A copy can reach the MAC one frame late or two frames early, so its tag
  must tell four frames apart. With a 1-bit tag the filing assertion fails.
  The MAC resolves an 8-bit tag t against its current frame m as m + ((t -
  m) mod 256) when that offset is below 128, and as a late copy otherwise.

The counterexamples and the directed tests of the link testbench
(tests/link/tb_link.sv) that repeat them are listed below.

===================================================  ========================================  ============
Counterexample                                       Fix                                       Test
===================================================  ========================================  ============
FLUSH_ACK lost, port waits across frames             FLUSH_ACK timeout, fault, new session     ack_lost
CREDIT lost to a code error, units never return      CREDIT carries a running count            credit_lost
Idle port clears its credits, MAC returns none       FLUSH and FLUSH_ACK with absolute count   idle_fault
===================================================  ========================================  ============

The model leaves out a reset of the core domain alone and the scheduler's
FLUSH retry of section 11. A restart waits until no message of an older
session is in flight, because the sessions of the model wrap at 3 while the
8-bit session of the image cannot wrap within the flight of one message, a
restart taking at least a FLUSH round of the link.

13.2 Copy-List Bank Pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank model (make model-bank) follows one bank cycle by cycle. One rule
firing is one core clock edge, and its parameters are the inputs of that
cycle (booking read of a group on port B, booking push or drop, edit
command, output ready and frame advance), so requests from every source can
meet in one cycle. A classifier read of every group is checked in every
cycle. The model has the block RAM latencies and read registers of the count,
head and node tables, the arbitration of port B, the walk queues, the
walker with its walk set aside, the phase counts, the edit in progress as
the walker sees it, the edit engine with its search, commit, wait and
unlink, and the booking window of section 3.5. Booking may hold a request
in its window for any number of cycles. The map frame advances only when no
walk of it is queued, in progress or set aside. Groups, nodes, ONUs and
frames are scalarsets, and the phase bit is kept relative to the bank's,
which halves the states without changing what the walker sees.

Each handle carries a ghost bit that the commit of an edit of its group
sets, and the model keeps each list as it stands and as it stood before the
last commit of its group. Every walk entry is checked against the list of
its handle's version.

The source has 2 groups, 3 nodes, 3 ONUs, 2 frames, queues of 2, a fan-out
limit of 3, 2 handles per frame and an output buffer of 1. Lists of three
are the smallest with a member between head and tail. make runs the two
cuts listed below, each with rumur's default threads.

=============  ==========================================  ========  ======
Configuration  Cut from the source                         States    Time
=============  ==========================================  ========  ======
a              1 group                                     242,038     167 s 
b              1 handle per frame, output buffer of 2      732,370     329 s 
=============  ==========================================  ========  ======

The times are those of make model-bank held to two cores of a host loaded
to about 15 of its 15, and b then passes five minutes by 29 s. The quiet-drain invariant below is checked in a only, because in b it
runs each state on for up to 120 cycles and the run passes five minutes.
There the assertion that an edit advances in every cycle in which nothing
holds it stands in for it.

The properties checked are listed below. Neither configuration found an
error.

=========================================================================  =========
Property                                                                   Kind
=========================================================================  =========
Every node is free, on the current version of one list, or held for the    Invariant
version before the edit in progress, and both versions hold their members
in order
Count table and reference lists agree                                      Invariant
Handle counts of each phase match the handles queued, walked or set aside  Invariant
Each walk emits exactly the members of its version, in list order, with    Assertion
the first-copy and last-copy flags on the right entries
The walker never reads a free node, and the edit search only its own list  Assertion
A handle never lives across two edits of its group, and no edit ends       Assertion
while a handle of the older version is left
A classifier read returns the count as of the end of its cycle             Assertion
Port B serves one user per cycle, walker and edit engine never read the    Assertion
node tables in one cycle, and no node is read in the cycle it is written
Each edit reports the status that the lists give                           Assertion
An edit advances in every cycle without walker work, booking read or       Assertion
booking window
The walker starts the lowest frame that has queued handles, and at most    Assertion
one walk is set aside
A quiet environment idles the edit engine and walks every handle within    Invariant (a)
120 cycles
=========================================================================  =========

The writer of the model had to decide the points below.

* A packet's version is fixed at its count read on port B, and the commit
  is the count write on the same port, so the two are ordered by the port.
  The handle then takes the phase of that read, and no other bit has to
  travel with the packet.
* The bank keeps one phase for all its groups, so an edit also waits for
  the older handles of other groups. A phase per group would need a count of
  queued handles per group, and the wait is bounded either way.
* The walker's first node read of a walk that passes over a deleted head
  must not carry the first-copy flag, and a walk set aside just after that
  read resumes with the flag still to give. The walker therefore keeps a
  flag for the head itself, apart from the flag that selects its start
  address, and a walk set aside keeps both.
* The wait for older handles also covers the request in the booking window,
  because its handles are stamped with the phase of a read made before the
  commit but are pushed after it.
* A deleted node is unlinked and freed only when no walk of its group is in
  progress or set aside, since a walk set aside may hold a pointer to it.

The faults seeded into the model to show that it sees each mechanism are
listed below. Each made it fail.

=========================================================  ==============================================
Seeded fault                                               Result
=========================================================  ==============================================
Handle counted before an edit walks the table count        Walk count differs from the booked count,
(the loss of the old scheme)                               319 states
Pass-over of a deleted head keyed to the start flag        First-copy flag misplaced, 116,051 states
Wait for older handles ignores the booking window          Edit ends while a handle of the older
                                                           version is left, 8,912 states
New handle does not pass over the deleted node             Walk differs from its version, 47,671 states
Classifier read without the bypass                         Classifier read returns a stale count,
                                                           2 states
Unlink ignores the walk set aside                          Walker reads a free node, 67,560 states
=========================================================  ==============================================

The counterexample and the directed tests of the lists testbench
(tests/lists/tb_lists.sv) that repeat it or check the mechanisms above are
listed below.

=====================================================  ===============================  ===========================
Counterexample or mechanism                            Fix or check                     Test
=====================================================  ===============================  ===========================
First-copy flag lost when a walk that passed over a    Flag for the head node, kept     case_head_skip_aside
deleted head is set aside at once (641,790 states)     with a walk set aside
Request counted before a commit and pushed after it    Wait covers the booking window   case_window_across_commit
Classifier read in the commit cycle                    Bypass of the written count      case_read_during_edit
Handles of several frames and of the old version       Walks of both versions checked   case_live_edit
queued during inserts and deletes of head, middle and
tail
Edit under six frames of traffic                       Ends within the bound, 1,340     case_edit_bound
                                                       of 9,260 cycles
Edit beside handles of another group                   Waits for all older handles of   case_edit_beside_queued
                                                       the bank
Delete of a group whose walk is set aside              Unlink waits for that walk       case_edit_behind_suspended
Walk of the new version popped next to the unlink of   No walk starts in the two        case_unlink_at_start
a deleted head, swept across it                        unlink cycles, and the unlink
                                                       waits for a walk popped before
=====================================================  ===============================  ===========================

Every walk entry of the testbench is also checked for contiguity within its
tag and for push order among the handles of one tag, and every classifier
read and booking count against the reference lists at the cycle of the read.

The model starts after the reset sweep. It has one bank, so the
serialization of commands across banks is not modelled. The booking stage is
reduced to the bank's read on port B, so the model lets that read follow a
push one cycle earlier than the store does. A full walk queue that refuses a
push is never reached.
