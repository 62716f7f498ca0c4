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

The figures are those of seed 1 of commit 33847eb, synthesized, placed and
routed from a fresh clone in the release run (runs/release-3.md). Seed 1
met every clock with clk_core at 97.27 MHz against 90 MHz and a worst hold
slack of +0.317 ns. The clock cell sites of section 2 and the figures of
sections 3 to 7 are printed by ``make floorplan-report SEED=1``
(flow/floorplan_report.py) from the routed netlist and nextpnr log of the
seed. The one exception is the distance of the SRAM read capture registers
from their I/O cells in section 6, which was traced in the same routed
netlist. The placement picture below colours each tile by the unit with
most cells in it.

.. figure:: ../runs/release-3-seed1.png

   Seed 1 of commit 33847eb, one square per tile, X to the right, Y down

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
remaining 62,964 movable cells. HeAP took 158.4 s, the refinement 350.7 s
and the router 491.7 s.

The static placer is not used, because its strict legaliser stalls for over
an hour on this netlist with or without anchors. Region constraints were
tried as well. flow/floorplan.py confines cells to rectangles by the prefix
of their names, but neither the tight regions of the architecture nor a
loose split of the die into port halves legalised with this nextpnr, as the
run record pnr-2 shows (README, section 4, item 3). The anchors are the only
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

Each box below spans the 5th to 95th percentile of the columns and of the
rows of a unit's logic cells (its COMB and flip-flop cells). Some cells of
every unit lie outside it, up to the far side of the die for the larger
units. Each port lane (link, framer, cipher lane, ONU table and status)
holds 14,317 to 14,357 logic cells.

==============  ================  ================  =================  =================
Unit            Port 0            Port 1            Port 2             Port 3
==============  ================  ================  =================  =================
Link            X2..47, Y2..31    X2..49, Y21..75   X79..124, Y3..35   X66..124, Y50..72
Framer          X3..37, Y6..42    X3..45, Y48..92   X91..122, Y3..45   X85..123, Y50..92
Cipher lane     X7..29, Y5..42    X12..32, Y49..91  X94..119, Y5..43   X95..114, Y49..90
ONU table       X26..55, Y21..29  X23..48, Y29..54  X66..97, Y19..28   X66..99, Y27..52
Scheduler port  X22..56, Y5..47   X25..56, Y31..66  X73..102, Y23..44  X65..100, Y37..69
Read client     X39..64, Y9..49   X42..70, Y45..68  X76..92, Y4..49    X75..84, Y45..64
List bank       X7..51, Y53..87   X34..51, Y65..84  X81..119, Y54..92  X76..90, Y71..91
==============  ================  ================  =================  =================

Ports 0 and 2 fill the upper corners beside their links (rows Y11..20).
Ports 1 and 3 take the lower corners, so their framers and cipher lanes lie
between Y48 and Y92, below their links (rows Y35..44) and beside the SRAM
data pins. The link unit of port 1 spans its pins (Y21..75), but that of
port 3 lies almost wholly below them (Y50..72). The read clients of ports 0
and 2 reach from near the top of the die, across their RAMs in row Y22, to
just below row Y46 (Y9..49 and Y4..49), and those of ports 1 and 3 lie just
below row Y46 (Y45..68). The list banks sit in row Y70 on the side of their
ports, and bank 1 lies between X34 and X51, at the inner end of bank 0
(X7..51).

5.2 Shared Units
~~~~~~~~~~~~~~~~

The shared units are listed below in the same way, with their centre of
mass.

============================  ===========  ====  ==============  ==============  ========
Unit                          Logic cells  RAMs  Columns         Rows            Centre
============================  ===========  ====  ==============  ==============  ========
Uplink 0                      2,465        3     X45..69         Y2..20          X59, Y10
Uplink 1                      2,483        3     X63..86         Y2..23          X74, Y10
Merge                         614          0     X67..76         Y15..25         X71, Y20
Classifier                    5,001        20    X32..71         Y74..92         X53, Y84
Buffer manager                895          3     X60..76         Y45..92         X67, Y77
Buffer write FIFO             210          3     X72..77         Y89..93         X75, Y91
SRAM controller               2,722        0     X34..93         Y25..85         X70, Y56
Cutoff and epoch              2,334        0     X43..71         Y26..43         X55, Y31
Booking                       1,494        0     X22..101        Y47..80         X68, Y66
Copy-list store, shared part  229          0     X40..84         Y73..85         X68, Y78
Register port                 6,011        2     X29..96         Y20..72         X65, Y42
============================  ===========  ====  ==============  ==============  ========

The uplinks and the merge sit in the top middle under the uplinks' receive
pins, and the cutoff and epoch logic below them. The classifier and the
buffer manager take the bottom middle beside their RAMs in row Y82. The
register port, the booking step and the SRAM controller are spread over the
middle of the die, between the four port corners.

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
crossing from clk_core into clk_link_l or clk_link_r takes 5.06 ns against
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
Merge near slice           Merge to classifier                 X71, Y18                171
Merge far slice            Merge to classifier                 X72, Y21                167
Request slice              Requests and markers into booking   X76, Y79                141
List slice                 Booking handles to the four banks   X74, Y74                260
Map slice, per port        List entries into the port          Beside the port         69 each
Copy slice, per port       Copy requests to the framer         Beside the port         129 each
Release slice, per port    Slot releases into the manager      Medians X59..73         24 each
=========================  ==================================  ======================  ==========

The per-port slices are placed as follows.

======  ==============  ==============  ==============
Port    Map slice       Copy slice      Release slice
======  ==============  ==============  ==============
0       X32, Y40        X31, Y31        X59, Y64
1       X40, Y55        X32, Y59        X60, Y66
2       X97, Y36        X100, Y29       X73, Y65
3       X88, Y57        X94, Y61        X70, Y64
======  ==============  ==============  ==============

The SRAM data registers are listed below by register, with the number of
their flip-flops within 20 columns of X0 or X126 (at an edge). The write
data passes three stages (wr_data_0 to wr_data_2) before the edge register
(sram_dq_out), and the read data the capture register (cap_data) and the
hop register (hop_data) before the parity check.

=========================  ==========  ==========  ==========  ==========
Register                   Flip-flops  Median      Columns     At an edge
=========================  ==========  ==========  ==========  ==========
Write data, stage 0        72          X40, Y81    X33..93     0
Write data, stage 1        72          X36, Y80    X2..123     54
Write data, stage 2        72          X35, Y79    X2..124     63
Write data, edge           72          X15, Y83    X2..124     70
Read capture               72          X44, Y62    X29..98     0
Read hop                   72          X48, Y59    X33..97     0
=========================  ==========  ==========  ==========  ==========

Three of these depart from the intent of the design documents. Both merge
slices sit beside the merge at the top, so the path from the far slice to
the classifier at the bottom spans about 63 rows in one cycle. The read
capture registers, which the Clock and Reset Plan, section 6.2, places at
each edge, all lie between X29 and X98 with none at an edge. Each of them
lies 28 to 47 columns from the I/O cell whose input register feeds it.
Stages 1 and 2 of the write data were pulled toward the edges with the
edge register (54 and 63 of their 72 flip-flops at an edge), so of the
registers that the Specification, section 3.3, keeps in the middle of the
die only stage 0 (X33..93) stays there, and the hop across the half die
falls between stage 0 and stage 1. These paths met their clocks on seed 1
(clk_core at 97.27 MHz, clk_sram at 168.18 MHz against 150.01 MHz), but no
constraint holds them there, so another seed or netlist can place them
worse.

7 Utilization
-------------

The pack and placement figures of seed 1 are listed below, from the
nextpnr log.

========================  ==========  =========  =====
Resource                  Used        Available  Share
========================  ==========  =========  =====
LUT4, logic               47,264      83,640     56%
LUT4, carry               10,276      83,640     12%
LUT4, distributed RAM     3,468       10,455     33%
LUT4, RAM write ports     1,734       20,910     8%
LUT4, total               62,742      83,640     75%
Flip-flops                43,667      83,640     52%
Logic cells (COMB)        65,886      83,640     78%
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
section 5. They also met every clock, with clk_core at 93.72, 97.58 and
96.74 MHz and worst hold slacks of +0.317, +0.359 and +0.317 ns. Their
floorplans are not given here. A floorplan of another seed or commit must
be taken again from its own routed netlist with
``make floorplan-report SEED=N``.
