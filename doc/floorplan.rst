.. ============================================================================
.. floorplan.rst : floorplan of the committed seed as placed
.. ============================================================================

======================================
Floorplan
======================================

1 Design
--------

The image is placed by nextpnr-ecp5 with the HeAP placer on seed 1, the
committed seed. The only placement constraints are the pins of the LPF and
the 162 block RAMs, which flow/anchor.py locks to sites before placement.
Each port's block RAMs are locked to the half row beside its link, the
uplinks' to the top middle and the shared units' to the lower rows, so the
placer pulls each unit's logic toward its RAMs. Every logic cell is then
free, so the floorplan below is the one found on seed 1 and not a rule
that holds on other seeds.

The figures are those of commit 311c277, synthesized, placed and routed
from a fresh clone. Seed 1 met every clock with clk_core at 99.96 MHz
against 90 MHz and a worst hold slack of +0.317 ns. The placement picture
below colours each tile by the unit with most cells in it.

.. figure:: ../runs/release-1-seed1.png

   Seed 1 of commit 311c277, one square per tile, X to the right, Y down

2 Die and Edges
---------------

The LFE5U-85F is a grid of tiles from X0 to X126 and Y0 to Y95, in
nextpnr's coordinates, with Y0 at the top. The I/O cells line the four
edges and the logic fills X2..124 and Y2..93. The 208 block RAM sites lie
in four rows (Y22, Y46, Y70 and Y82), each with 52 sites between X4 and
X120. The four PLLs sit in the corners.

The banks of the pin plan lie on the edges as listed below.

====  ===========  ==============  ==================================================
Bank  Side         Sites           Use
====  ===========  ==============  ==================================================
0     Top          X11..65, Y0     Oscillator, uplink 0, QSPI register port, PHY management
1     Top          X71..85, Y0     Uplink 1
7     Left         X0, Y11..44     Links of ports 0 (Y11..20) and 1 (Y35..44)
2     Right        X126, Y11..44   Links of ports 2 (Y11..20) and 3 (Y35..44)
6     Left         X0, Y47..92     SRAM device 0 data and clock, part of control
3     Right        X126, Y47..92   SRAM device 1 data and clock, rest of control
4     Bottom       X107..121, Y95  SRAM address bits 13 to 0
8     Bottom       X9..13, Y95     Configuration flash
====  ===========  ==============  ==================================================

The clock cells were placed as follows. PLL C (core and SRAM) is at the
lower left (X2, Y94), PLL T at the lower right, and PLLs L and R at the
upper left and upper right. The ECLKSYNCB and CLKDIVF of each link side sit
at the middle of its edge (Y46), in banks 7 and 2.

3 Flow Settings
---------------

Synthesis runs ``synth_ecp5 -nowidelut`` on the whole image. Placement and
routing use the settings below, which ``make pnr`` and ``make pnr-seeds``
apply to every seed.

=====================  ==============================================================
Setting                Value
=====================  ==============================================================
Device                 ``--85k --package CABGA554 --speed 8``
Placer                 ``--placer heap``, followed by nextpnr's own annealing refinement
Anchors                ``--pre-place flow/anchor.py``, 162 block RAMs locked
Router                 router1, the default
Seeds                  1 to 4, committed seed 1
=====================  ==============================================================

On seed 1 the placer locked 491 cells from constraints and placed the
remaining 62,601 movable cells. HeAP took 373.7 s, the refinement 532.9 s
and the router 805.4 s.

The static placer is not used, because its strict legaliser stalls for over
an hour on this netlist with or without anchors. Region constraints were
tried as well. flow/floorplan.py confines cells to rectangles by the prefix
of their names, but neither the tight regions of the architecture nor a
loose split of the die into port halves legalised with this nextpnr, as the
run record pnr-2 shows (README, section 4, item 2). The anchors are the only
placement control that has reached routing.

4 Block RAM Anchors
-------------------

The anchor script takes the block RAMs of each group in name order and
gives them the free sites of one row in a fill order. A port fills its half
row from the edge inwards, so the link's RAMs are nearest the pins and the
read client's nearest the middle. The groups are placed in the order of
the table, and each takes the next free sites of its row.

=========================  =====  ==========  =====  ==============================================
Group                      Row    Fill        RAMs   Columns
=========================  =====  ==========  =====  ==============================================
Port 0 link                Y22    left        2      X4, 6
Port 0 framer              Y22    left        2      X8, 10
Port 0 cipher lane         Y22    left        6      X13..24
Port 0 ONU table           Y22    left        1      X26
Scheduler port 0           Y22    left        8      X28..44
Read client 0              Y22    left        2      X46, 49
Port 2 link                Y22    right       2      X118, 120
Port 2 framer              Y22    right       2      X114, 116
Port 2 cipher lane         Y22    right       6      X100..111
Port 2 ONU table           Y22    right       1      X98
Scheduler port 2           Y22    right       8      X80..96
Read client 2              Y22    right       2      X75, 78
Ports 1 and 3              Y46    as above    42     The columns of ports 0 and 2
Uplink 0                   Y22    mid, left   3      X55, 58, 60
Uplink 1                   Y22    mid, right  3      X62, 64, 69
Register port              Y46    mid, left   2      X58, 60
List banks 0 and 1         Y70    left        22     X4..26 (bank 0), X28..51 (bank 1)
List banks 2 and 3         Y70    right       22     X98..120 (bank 2), X73..96 (bank 3)
Classifier                 Y82    mid, left   20     X17..60
Buffer manager and FIFOs   Y82    mid, right  6      X62..75
=========================  =====  ==========  =====  ==============================================

Every block RAM of the image is anchored. Row Y22 holds 2 x 21 port RAMs
and 6 uplink RAMs, 48 of its 52 sites, and row Y46 holds 44. The list banks
take 44 sites of row Y70 and the classifier and buffer 26 of row Y82.
nextpnr does not log the anchor report, so the sites were checked by
replaying the script on the device's site list. All 162 block RAMs of the
routed seed 1 sit on the replayed sites.

5 Units as Placed
-----------------

5.1 Ports
~~~~~~~~~

Each box below holds 90% of a unit's logic cells (the 5th to 95th
percentile of its columns and of its rows). A few cells of every unit lie
outside it, up to the far side of the die for the larger units. Each port
lane (link, framer, cipher lane, ONU table and status) holds 14,419 to
14,447 logic cells.

==============  ================  ================  =================  =================
Unit            Port 0            Port 1            Port 2             Port 3
==============  ================  ================  =================  =================
Link            X2..48, Y3..29    X2..53, Y23..78   X79..123, Y3..41   X69..124, Y50..72
Framer          X3..35, Y3..45    X4..46, Y49..92   X89..123, Y9..45   X85..123, Y49..92
Cipher lane     X6..31, Y5..43    X13..32, Y49..90  X94..120, Y4..39   X95..113, Y48..91
ONU table       X25..56, Y21..28  X24..51, Y28..50  X60..98, Y18..29   X62..100, Y30..50
Scheduler port  X19..56, Y12..47  X27..58, Y28..67  X69..105, Y23..45  X66..100, Y38..69
Read client     X39..72, Y8..49   X40..71, Y45..69  X75..90, Y4..49    X75..85, Y45..65
List bank       X8..49, Y54..85   X39..54, Y62..81  X78..116, Y54..91  X75..90, Y71..91
==============  ================  ================  =================  =================

Ports 0 and 2 fill the upper corners beside their links (rows Y11..20).
Ports 1 and 3 take the lower corners, so their framers and cipher lanes lie
between Y48 and Y92, below their links (rows Y35..44) and beside the SRAM
data pins. Their link units stretch up to the pins. The list banks sit in
row Y70 on the side of their ports, but bank 1 lies between X39 and X54,
inward of bank 0.

5.2 Shared Units
~~~~~~~~~~~~~~~~

The shared units are listed below in the same way, with their centre of
mass.

============================  ===========  ====  ==============  ==============  ========
Unit                          Logic cells  RAMs  Columns         Rows            Centre
============================  ===========  ====  ==============  ==============  ========
Uplink 0                      2,510        3     X48..69         Y2..20          X60, Y9
Uplink 1                      2,517        3     X64..86         Y2..21          X76, Y10
Merge                         623          0     X68..76         Y13..24         X72, Y19
Classifier                    5,049        20    X33..73         Y74..93         X54, Y84
Buffer manager                901          3     X62..80         Y49..93         X68, Y75
Buffer write FIFO             191          3     X72..78         Y90..93         X74, Y92
SRAM controller               2,750        0     X38..95         Y23..88         X70, Y57
Cutoff and epoch              2,364        0     X43..65         Y25..39         X55, Y31
Booking                       1,502        0     X21..103        Y41..79         X65, Y65
Copy-list store, shared part  229          0     X42..86         Y65..85         X67, Y75
Register port                 6,008        2     X24..98         Y20..74         X63, Y43
============================  ===========  ====  ==============  ==============  ========

The uplinks and the merge sit in the top middle under their pins. The
classifier and the buffer manager take the bottom middle beside their RAMs
in row Y82. The register port, the booking step and the SRAM controller
are spread over the middle of the die, between the four port corners.

6 Long Paths
------------

The requirements name the long paths of this design: the cipher lanes'
key reads, the list walker's pointer loop, and the two link domains at
opposite edges with the core between them. The design documents answer
them in three ways, and the placement of seed 1 shows each as follows.

**Ports beside their links.** The per-port units are placed toward the
edge of their link (Specification, section 1). The anchors put every RAM of
a port in the half row of its link's bank, so the link crossings and the
cipher lane's key store stay on one side of the die. On seed 1 the worst
crossing from clk_core into clk_link_l or clk_link_r takes 3.52 ns against
6.67 ns.

**Shared units in the middle.** The shared units sit in the middle of the
die above the SRAM pins (Specification, section 1). The anchors put the
classifier, the buffer and the list banks in the two lower rows, and on
seed 1 the booking step and the SRAM controller settled between the four
port corners. The member counts are registered beside the classifier
rather than beside the banks (Specification, section 3.2), because the
banks of ports 2 and 3 lie at the right of row Y70 (Design Review, row
R39).

**Register slices on the die-crossing paths.** The Specification (sections
3.2 to 3.6) and the Clock and Reset Plan (sections 4.1 and 6.2) put a
register slice or a register copy on every path between the ports and the
shared units. The slices landed as listed below, each at the median tile
of its flip-flops or, for the SRAM registers, by how many lie in the
columns named. An edge means within 20 columns of X0 or X126.

=========================  ==================================  ================  ==========
Slice                      Path                                Placed at         Flip-flops
=========================  ==================================  ================  ==========
Merge near and far slices  Merge to classifier                 X72, Y18 and Y20  338
Request slice              Requests and markers into booking   X71, Y75          141
List slice                 Booking handles to the four banks   X70, Y73          260
Map slice, per port        List entries into the port          Beside the port   69 each
Copy slice, per port       Copy requests to the framer         Beside the port   129 each
Release slice, per port    Slot releases into the manager      Medians X60..81   24 each
SRAM write, middle         Arbiter to the edge registers       32 in X40..90     72
SRAM write, edge           Last register before the I/O cells  70 at an edge     72
SRAM read capture          I/O cells to the parity check       72 in X29..95     72
=========================  ==================================  ================  ==========

Two of these depart from the intent of the design documents. Both merge
slices sit beside the merge at the top, so the path from the far slice to
the classifier at the bottom spans about 60 rows in one cycle. The read
capture registers, which the Clock and Reset Plan, section 6.2, places at
each edge, all sit between X29 and X95, so the path from the I/O cells to
them spans up to 95 columns. Both paths met their clocks on seed 1, but no
constraint holds them there, so another seed or netlist can place them
worse.

7 Utilization
-------------

The pack and placement figures of seed 1 are listed below, from the
nextpnr log.

========================  ==========  =========  =====
Resource                  Used        Available  Share
========================  ==========  =========  =====
LUT4, logic               47,093      83,640     56%
LUT4, carry               10,276      83,640     12%
LUT4, distributed RAM     3,468       10,455     33%
LUT4, RAM write ports     1,734       20,910     8%
LUT4, total               62,571      83,640     74%
Flip-flops                43,539      83,640     52%
Logic cells (COMB)        65,715      83,640     78%
Distributed RAM cells     867         10,455     8%
DP16KD block RAMs         162         208        77%
I/O pads                  168         365        46%
IOLOGIC and SIOLOGIC      111 and 40  224, 141   49%, 28%
PLLs                      4           4          100%
Global clock buffers      11          56         19%
========================  ==========  =========  =====

The LUT4 rows are nextpnr's count before packing, which also gives 43,790
flip-flops, 251 more than were placed in the fabric. The logic cells
include 3,132 carry cells that nextpnr creates and names itself, which
belong to no unit of section 5.

8 Other Seeds
-------------

Seeds 2 to 4 of the same run place the same anchors but find their own
placement of every logic cell, so their units lie elsewhere than in
section 5. They also met every clock, with clk_core at 100.12, 102.39 and
95.08 MHz. Their floorplans were not measured. A floorplan of another
seed or commit must be taken again from its own routed netlist.
