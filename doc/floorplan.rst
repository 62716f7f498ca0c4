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

The figures are those of seed 1 of commit 8dcaa3d, synthesized, placed and
routed from a fresh clone in the release run (runs/release-2.md). Seed 1
met every clock with clk_core at 94.89 MHz against 90 MHz and a worst hold
slack of +0.317 ns. The clock cell sites of section 2 and the figures of
sections 3 to 7 are printed by ``make floorplan-report SEED=1``
(flow/floorplan_report.py) from the routed netlist and nextpnr log of the
seed. The placement picture below colours
each tile by the unit with most cells in it.

.. figure:: ../runs/release-2-seed1.png

   Seed 1 of commit 8dcaa3d, one square per tile, X to the right, Y down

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
remaining 62,982 movable cells. HeAP took 160.3 s, the refinement 344.0 s
and the router 501.6 s.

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
nextpnr does not log the anchor report, so flow/floorplan_report.py runs
the anchor script again inside nextpnr on the routed block RAMs and the
device's site list and compares each RAM's site with the one it gives. All
162 block RAMs of the routed seed 1 sit on the replayed sites.

5 Units as Placed
-----------------

5.1 Ports
~~~~~~~~~

Each box below holds 90% of a unit's logic cells (the 5th to 95th
percentile of the columns and of the rows of its COMB and flip-flop cells).
A few cells of every unit lie outside it, up to the far side of the die for
the larger units. Each port lane (link, framer, cipher lane, ONU table and
status) holds 14,353 to 14,422 logic cells.

==============  ================  ================  =================  =================
Unit            Port 0            Port 1            Port 2             Port 3
==============  ================  ================  =================  =================
Link            X2..47, Y2..32    X2..43, Y25..78   X80..124, Y2..38   X68..123, Y45..72
Framer          X3..33, Y6..45    X3..45, Y49..92   X91..123, Y4..44   X84..123, Y48..92
Cipher lane     X5..31, Y5..44    X12..32, Y49..91  X94..119, Y4..43   X95..114, Y48..90
ONU table       X25..40, Y20..32  X23..42, Y28..54  X87..98, Y16..30   X85..99, Y33..49
Scheduler port  X19..51, Y7..44   X26..55, Y30..63  X80..101, Y18..44  X66..101, Y51..69
Read client     X35..75, Y13..25  X41..82, Y45..62  X76..91, Y7..27    X75..86, Y45..60
List bank       X7..46, Y54..91   X36..60, Y66..81  X82..119, Y52..93  X76..90, Y69..91
==============  ================  ================  =================  =================

Ports 0 and 2 fill the upper corners beside their links (rows Y11..20).
Ports 1 and 3 take the lower corners, so their framers and cipher lanes lie
between Y48 and Y92, below their links (rows Y35..44) and beside the SRAM
data pins. The link unit of port 1 stretches up to its pins, but that of
port 3 lies almost wholly below them (Y45..72). The read clients of ports 0
and 2 sit about row Y22 beside their RAMs, and those of ports 1 and 3 just
below row Y46 (Y45..62). The list banks sit in row Y70 on the side
of their ports, but bank 1 lies between X36 and X60, inward of bank 0.

5.2 Shared Units
~~~~~~~~~~~~~~~~

The shared units are listed below in the same way, with their centre of
mass.

============================  ===========  ====  ==============  ==============  ========
Unit                          Logic cells  RAMs  Columns         Rows            Centre
============================  ===========  ====  ==============  ==============  ========
Uplink 0                      2,462        3     X50..66         Y3..23          X57, Y12
Uplink 1                      2,481        3     X62..78         Y2..23          X70, Y11
Merge                         622          0     X58..76         Y15..25         X69, Y19
Classifier                    4,998        20    X32..71         Y75..93         X52, Y84
Buffer manager                895          3     X59..81         Y43..93         X68, Y77
Buffer write FIFO             211          3     X74..77         Y89..93         X76, Y91
SRAM controller               2,742        0     X36..92         Y19..84         X72, Y52
Cutoff and epoch              2,340        0     X56..85         Y30..48         X69, Y39
Booking                       1,489        0     X19..102        Y42..87         X65, Y70
Copy-list store, shared part  227          0     X40..87         Y74..90         X65, Y80
Register port                 5,996        2     X26..97         Y20..65         X60, Y41
============================  ===========  ====  ==============  ==============  ========

The uplinks and the merge sit in the top middle under their pins, and the
cutoff and epoch logic below them. The classifier and the buffer
manager take the bottom middle beside their RAMs in row Y82. The register
port, the booking step and the SRAM controller are spread over the middle
of the die, between the four port corners.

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
crossing from clk_core into clk_link_l or clk_link_r takes 4.74 ns against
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
of its flip-flops.

=========================  ==================================  ======================  ==========
Slice                      Path                                Placed at               Flip-flops
=========================  ==================================  ======================  ==========
Merge near slice           Merge to classifier                 X70, Y18                171
Merge far slice            Merge to classifier                 X71, Y19                167
Request slice              Requests and markers into booking   X69, Y79                141
List slice                 Booking handles to the four banks   X67, Y73                260
Map slice, per port        List entries into the port          Beside the port         69 each
Copy slice, per port       Copy requests to the framer         Beside the port         129 each
Release slice, per port    Slot releases into the manager      Medians X58..80         24 each
=========================  ==================================  ======================  ==========

The per-port slices are placed as follows.

======  ==============  ==============  ==============
Port    Map slice       Copy slice      Release slice
======  ==============  ==============  ==============
0       X29, Y38        X28, Y28        X58, Y59
1       X38, Y56        X29, Y57        X62, Y65
2       X95, Y37        X99, Y28        X80, Y64
3       X94, Y57        X97, Y60        X78, Y67
======  ==============  ==============  ==============

The SRAM data registers are listed below by register, with the number of
their flip-flops within 20 columns of X0 or X126 (at an edge). The write
data passes three stages (wr_data_0 to wr_data_2) before the edge register
(sram_dq_out), and the read data the capture register (cap_data) and the
hop register (hop_data) before the parity check.

=========================  ==========  ==========  ==========  ==========
Register                   Flip-flops  Median      Columns     At an edge
=========================  ==========  ==========  ==========  ==========
Write data, stage 0        72          X64, Y80    X42..91     0
Write data, stage 1        72          X47, Y80    X3..123     43
Write data, stage 2        72          X42, Y79    X3..124     57
Write data, edge           72          X29, Y79    X2..124     71
Read capture               72          X46, Y72    X35..98     0
Read hop                   72          X46, Y63    X35..98     0
=========================  ==========  ==========  ==========  ==========

Three of these depart from the intent of the design documents. Both merge
slices sit beside the merge at the top, so the path from the far slice to
the classifier at the bottom spans about 65 rows in one cycle. The read
capture registers, which the Clock and Reset Plan, section 6.2, places at
each edge, all lie between X35 and X98 with none at an edge, so the path
from the I/O cells to them spans up to 98 columns. Stages 1 and 2 of the
write data were pulled toward the edges with the edge register (43 and 57
of their 72 flip-flops at an edge), so of the registers that the
Specification, section 3.3, keeps in the middle of the die only stage 0
(X42..91) stays there, and the hop across the half die falls between stage
0 and stage 1. These paths met their clocks on seed 1 (clk_core at 94.89 MHz,
clk_sram at 161.32 MHz against 150.01 MHz), but no constraint holds them
there, so another seed or netlist can place them worse.

7 Utilization
-------------

The pack and placement figures of seed 1 are listed below, from the
nextpnr log.

========================  ==========  =========  =====
Resource                  Used        Available  Share
========================  ==========  =========  =====
LUT4, logic               47,282      83,640     56%
LUT4, carry               10,276      83,640     12%
LUT4, distributed RAM     3,468       10,455     33%
LUT4, RAM write ports     1,734       20,910     8%
LUT4, total               62,760      83,640     75%
Flip-flops                43,667      83,640     52%
Logic cells (COMB)        65,904      83,640     78%
Distributed RAM cells     867         10,455     8%
DP16KD block RAMs         162         208        77%
I/O pads                  168         365        46%
IOLOGIC and SIOLOGIC      111 and 40  224, 141   49%, 28%
PLLs                      4           4          100%
Global clock buffers      11          56         19%
========================  ==========  =========  =====

The LUT4 rows are nextpnr's count before packing, which also gives 43,918
flip-flops, 251 more than were placed in the fabric. The logic cells
include 3,132 carry cells that nextpnr creates and names itself, which
belong to no unit of section 5.

8 Other Seeds
-------------

Seeds 2 to 4 of the same run place the same anchors but find their own
placement of every logic cell, so their units lie elsewhere than in
section 5. They also met every clock, with clk_core at 90.50, 94.66 and
95.55 MHz and a worst hold slack of +0.317 ns. Their floorplans are not
given here. A floorplan of another seed or commit must be taken again from
its own routed netlist with ``make floorplan-report SEED=N``.
