.. ============================================================================
.. clocking.rst : clock and reset plan, crossings and I/O timing
.. ============================================================================

======================================
Clock and Reset Plan
======================================

1 Design
--------

A 125 MHz board oscillator (osc_125, ball A12) feeds all four PLLs over the
primary clock network. PLL C makes the core and SRAM clocks from one VCO,
PLL T the RGMII transmit clocks, and PLLs L and R the 300 MHz edge clocks of
the two link sides. Each edge clock passes through an ECLKSYNCB and is divided
by two in a CLKDIVF to give the 150 MHz link clock of its side. The PHY
receive clocks and the QSPI serial clock enter on PCLK balls and run their
own domains.

Every domain has its own active-high reset, asserted asynchronously and
released by three flip-flops on its own clock. A reset is held while the PLL
that makes the clock is unlocked, or while a receive clock is absent. No
false-path or multicycle constraint is used anywhere.

2 Clock Domains
---------------

The table lists every clock of the device and the reset that goes with it.

=========  ========================  =======  =============================  ==========================================
Domain     Clock net                 Rate     Source                         Reset held while
=========  ========================  =======  =============================  ==========================================
core       clk_core                  90 MHz   PLL C CLKOP                    PLL C unlocked
sram       clk_sram                  150 MHz  PLL C CLKOS                    PLL C unlocked
sram       clk_sram90 (165 degrees)  150 MHz  PLL C CLKOS2                   No logic, drives the SRAM clock balls only
link_l     clk_link_l, eclk_link_l   150 MHz  PLL L, ECLKSYNCB, CLKDIVF      PLL L unlocked or start-up not finished
link_r     clk_link_r, eclk_link_r   150 MHz  PLL R, ECLKSYNCB, CLKDIVF      PLL R unlocked or start-up not finished
tx         clk_tx, clk_tx90          125 MHz  PLL T CLKOP and CLKOS          PLL T unlocked
rx0        clk_rx0 (rgmii0_rxc)      125 MHz  Uplink 0 PHY                   rx0 clock absent or PLL C unlocked
rx1        clk_rx1 (rgmii1_rxc)      125 MHz  Uplink 1 PHY                   rx1 clock absent or PLL C unlocked
qspi       qspi_sck                  50 MHz   Line-card CPU                  Cleared by qspi_cs_n high, inside the core
osc        osc_125                   125 MHz  Board oscillator               No reset, link start-up sequencers only
=========  ========================  =======  =============================  ==========================================

Every clock has a FREQUENCY line in the LPF, the edge clocks at 300 MHz.
The net clk_sram90 keeps its name from an earlier phase of 90 degrees. It
lags clk_sram by 165 degrees (section 6.2).

3 PLL Settings
--------------

The dividers below give each output exactly, from the 125 MHz input. All
four PLLs use external feedback from CLKOP. The VCO must lie between 400 and
800 MHz and the phase detector must run at 3.125 MHz or more, the limits that
the ecppll calculator applies.

=====  =========  ========  =========  =======  =======  ==================================================
PLL    Site       CLKI_DIV  CLKFB_DIV  PFD      VCO      Outputs (divider, CPHASE, FPHASE)
=====  =========  ========  =========  =======  =======  ==================================================
C      EHXPLL_LL  25        18         5 MHz    450 MHz  CLKOP 90 MHz (5, 2, 0), CLKOS 150 MHz (3, 2, 0), CLKOS2 150 MHz at 165 degrees (3, 3, 3)
T      EHXPLL_LR  1         1          125 MHz  625 MHz  CLKOP 125 MHz (5, 2, 0), CLKOS 125 MHz at 90 degrees (5, 3, 2)
L      EHXPLL_UL  5         12         25 MHz   600 MHz  CLKOP 300 MHz (2, 1, 0)
R      EHXPLL_UR  5         12         25 MHz   600 MHz  CLKOP 300 MHz (2, 1, 0)
=====  =========  ========  =========  =======  =======  ==================================================

The VCO is the PFD times CLKFB_DIV times the CLKOP divider, for PLL C
5 MHz x 18 x 5 = 450 MHz. The gcd of 125 and 90 MHz is 5 MHz, so PLL C
cannot run its phase detector any faster.

CPHASE delays an output by whole VCO periods and FPHASE by eighths of one.
The settings follow the convention of the Project Trellis PLL calculator
(ecppll, function generate_secondary_output), which gives an unshifted
secondary output the CPHASE of CLKOP and adds the shift to it, whole VCO
periods to CPHASE and the remaining eighths to FPHASE. nextpnr writes both
values into the bitstream unchanged (ecp5/bitstream.cc, seven CPHASE bits
and three FPHASE bits per output). Two outputs of one PLL with the same
divider are therefore apart by the difference of their CPHASE + FPHASE / 8
in VCO periods, whatever the absolute reference. clk_tx90 is 1.25 VCO
periods (2.0 ns, 90 degrees) after clk_tx, and clk_sram90 is 1.375 VCO
periods (3.056 ns, 165 degrees) after clk_sram. The simulation model of
EHXPLLL (tests/sim) starts each output that many VCO periods after CLKOP,
and gives clk_sram90 3.056 ns after clk_sram.

Although clk_core and clk_sram share a VCO, their edges are up to 2.2 ns
apart, so the core treats them as unrelated clocks.

4 Resets
--------

4.1 Release
~~~~~~~~~~~

The table gives the asynchronous source of each reset synchronizer in the
top level. Each synchronizer is a reset_sync of three stages, so a reset is
released on the third rising edge of its clock after the source goes low.

==========  ===================  ====================================================
Reset       Synchronizer         Asynchronous source
==========  ===================  ====================================================
rst_core    u_resets.u_core      PLL C lock low
rst_sram    u_resets.u_sram      PLL C lock low
rst_tx      u_resets.u_tx        PLL T lock low
rst_link_l  u_resets.u_link_l    link_rst_l, the end of the left start-up sequence
rst_link_r  u_resets.u_link_r    link_rst_r, the end of the right start-up sequence
rst_rx0     u_resets.u_rx0       rx0 activity detector low, or PLL C lock low
rst_rx1     u_resets.u_rx1       rx1 activity detector low, or PLL C lock low
==========  ===================  ====================================================

Each link port takes its own copy of its side's reset, a reset_sync of three
stages in the same clock (u_core.g_port[p].u_link.u_link_reset, p = 0 to 3,
from rst_link_l for ports 0 and 1 and rst_link_r for ports 2 and 3). It
asserts at once and releases three sclk edges after the side's reset, and
the transmit and receive logic of the port each register it once more, so
no reset net is shared between the two ports of a side.

The SRAM pins sit on both edges of the die, so the SRAM side copies its
resets once more for each edge and again for each byte lane, and no reset
net of the pins crosses the die. The copies are listed below, with the
instance path under the top level. Each copy is kept as its own hierarchy,
because synthesis would otherwise merge copies with equal inputs into one
register.

=========================================  ==============  ======  ==========================================
Copy                                       Source          Stages  Drives
=========================================  ==============  ======  ==========================================
u_sram_io.g_edge_rst[e].u_rst, e = 0, 1    rst_sram        2       Lane copies of the left (0) or right (1) edge
u_sram_io.g_lane_rst[l].u_rst, l = 0..7    copy of edge    2       I/O cells of byte lane l, sram_dq[9l+8:9l]
u_sram_io.g_lane_rst[8].u_rst              copy of edge 0  2       I/O cells of sram_ce_n and sram_we_n
u_core.u_buffer.u_sram_ctrl.u_rst_main     pair reset      1       Arbiter, command and read return registers
u_core.u_buffer.u_sram_ctrl.u_rst_left     pair reset      1       Edge registers of sram_ce_n, sram_we_n, lanes 0 to 3
u_core.u_buffer.u_sram_ctrl.u_rst_right    pair reset      1       Edge registers of lanes 4 to 7
u_core.u_buffer.g_port[p].u_sram_rst       rst_sram        2       sram side of port p's request and data FIFOs
=========================================  ==============  ======  ==========================================

The I/O copies are reset_sync instances, so they assert at once with
rst_sram, and the lane copies release four clk_sram edges after it. The pair
reset is the joint reset of the SRAM crossing (u_buffer.u_pair_sram, three
stages from the manager's copy of rst_core or from rst_sram), and the
controller's copies are plain registers of it, one cycle behind, so they
release with the lanes. A command needs at least three more cycles to be
decided and two to reach the I/O cells, so the cells are out of reset before
the first command arrives.

The core side of the buffer copies its unit copy of rst_core
(u_core.u_rst_buffer) once more beside its loads, because that copy is
placed near the core reset synchronizer, far from the buffer. The copies
are buf_copy registers, listed below, and release one clk_core edge after
the other units.

=========================================  ==============  ======  ==========================================
Copy                                       Source          Stages  Drives
=========================================  ==============  ======  ==========================================
u_core.u_buffer.u_rst_manager              u_rst_buffer    1       Manager, booking slice, write FIFO core side, pair reset
u_core.u_buffer.g_port[p].u_core_rst       u_rst_buffer    1       Read client p, core side of its request and data FIFOs
=========================================  ==============  ======  ==========================================

4.2 Link start-up
~~~~~~~~~~~~~~~~~

The X2 gearing cells need sclk and eclk in a fixed phase, and every cell of
a side must start its 4:1 gearing on the same eclk edge, or a lane or
forwarded clock moves 2 UI against the rest of its port. The divider
(CLKDIVF) and the gearing cells (ODDRX2F of the forwarded clocks and lanes,
IDDRX2F of the return pairs) therefore leave reset while ECLKSYNCB STOP holds
the edge clock, and the edge clock starts only after both. A sequencer on
osc_125 (top_gear_start) takes each side through the five states below once
its PLL has locked. Each state but READY lasts 16 oscillator cycles
(128 ns, about 38 eclk periods), and every output is a register on osc_125.

=====  =========  =======  ========  ========  ===========================================
State  eclk_stop  div_rst  gear_rst  link_rst  Meaning
=====  =========  =======  ========  ========  ===========================================
HOLD   1          1        1         1         PLL unlocked, or first 128 ns after lock
DIV    1          0        1         1         Divider leaves reset, eclk stopped
GEAR   1          0        0         1         Gearing cells leave reset, eclk stopped
ECLK   0          0        0         1         Edge clock runs, sclk follows
READY  0          0        0         0         Link domain released
=====  =========  =======  ========  ========  ===========================================

Each reset line falls on its own oscillator edge, 16 cycles after the
previous step, and no eclk or sclk edge comes near it. ECLKSYNCB
synchronizes STOP to the edge clock itself, so eclk starts with a whole
period, and the divider and every gearing cell of the side take that first
edge together.

A loss of PLL L or PLL R lock, seen through the two-flop synchronizer of
the sequencer, returns that side to HOLD at once, which stops its edge clock
and asserts all four lines on one oscillator edge. When the lock returns,
the side goes through DIV, GEAR, ECLK and READY again in the same order, so
a restart after a lock loss starts the gearing exactly as configuration
does. A side's link reset (rst_link_l or rst_link_r) comes from link_rst
alone, so it is asserted in every state but READY. In HOLD, DIV and GEAR
the edge clock and sclk are stopped, so the forwarded clocks and data lanes
of the side are static. In ECLK the forwarded clocks run, and the
serializer, which runs on through a link reset, sends IDLE on every lane.
The link logic leaves reset seven sclk edges after READY (three in the
side's synchronizer, three in the port's and one register), and the MAC
must then regain its symbol and lane alignment. The serializer keeps its running
disparity only through a reset with its clock running, which the image
never applies to the link domain.

``make top-smoke`` runs a second sequencer alone and requires each step to
last 16 oscillator cycles, the divider and gearing resets to fall only
while eclk_stop is high, and link_rst to fall only after eclk_stop, after
configuration and again after a lock loss. The simulation models of the
gearing cells have no gearing phase, so no simulation shows the 2 UI shift
itself.

4.3 Receive clock detectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each PHY receive clock is divided by eight in its own domain and the top bit
is synchronized into clk_core. The detector reports the clock absent after 63
core cycles (0.70 us) without a change of that bit, and present again after 8
changes (about 0.26 us at 125 MHz). Neither side of the detector has a reset,
so it keeps working through a reset of rx or core. The result also reaches
the core as rx_clock_ok[1:0] in the core domain.

5 Crossings
-----------

5.1 Crossings in the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every clock-domain crossing in the top level. Units add their
own rows when they are integrated.

========================================  ==========  ==============  ============================================================
Instance                                  From        To              Kind
========================================  ==========  ==============  ============================================================
u_resets.u_rx0_activity.u_marker_sync     rx0         core            Two-flop synchronizer on a level
u_resets.u_rx1_activity.u_marker_sync     rx1         core            Two-flop synchronizer on a level
u_resets.u_rx0, u_resets.u_rx1            core        rx0, rx1        Reset synchronizer of the detector output
u_resets.u_core, u_sram, u_tx             PLL lock    core, sram, tx  Reset synchronizer
u_clocks.u_link_l.u_start.u_lock_sync     PLL L lock  osc             Two-flop synchronizer on a level
u_clocks.u_link_r.u_start.u_lock_sync     PLL R lock  osc             Two-flop synchronizer on a level
u_resets.u_link_l, u_resets.u_link_r      osc         link_l, link_r  Reset synchronizer of link_rst
Gearing RST, CLKDIVF RST, ECLKSYNCB STOP  osc         link_l, link_r  Static level, resets fall only while STOP holds eclk
========================================  ==========  ==============  ============================================================

The data inputs of the clk_sram90 and clk_tx90 output cells are constants,
so those clocks have no crossing.

5.2 Crossings in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every clock-domain crossing inside replicator_core, with the
instance path below u_core. The index u is the uplink (0 or 1) and p the
port (0 to 3). Ports 0 and 1 cross into link_l and ports 2 and 3 into link_r.

=================================================  ===============  ===============  ================================================================
Instance                                           From             To               Kind
=================================================  ===============  ===============  ================================================================
u_link_l_down, u_link_r_down                       link_l, link_r   core             Reset synchronizer, a link side in reset takes its ports out of sync
u_sram_down                                        sram             core             Reset synchronizer, an sram reset takes every port out of sync
g_uplink[u].u_rx.u_core_down                       core             rx<u>            Reset synchronizer, frames are dropped while the core is in reset
g_uplink[u].u_rx.u_rx_down                         rx<u>            core             Reset synchronizer, the merge presents the uplink's markers itself
g_uplink[u].u_rx.u_cross                           rx<u>            core             Gray-pointer FIFO, 16 x 67 bits of frame entries
g_uplink[u].u_rx.u_mac.u_epoch_sync                core             rx<u>            Two-flop synchronizer on the 2-bit Gray cutoff epoch
g_uplink[u].u_tx.u_send                            core             tx               Toggle handshake on the held frame length
g_uplink[u].u_tx.frame_ram                         core             tx               Mailbox RAM written in core, read in tx only while u_send holds it
g_uplink[u].u_tx.u_sent_sync                       tx               core             Two-flop synchronizer on the sent toggle
g_uplink[u].u_tx.u_tx_down                         tx               core             Reset synchronizer
u_buffer.u_pair_core, u_buffer.u_pair_sram         core or sram     core, sram       Reset synchronizers of the joint reset of the SRAM crossing
u_buffer.u_sram_down                               sram             core             Two-flop synchronizer on the sram side's reset
u_buffer.u_write_fifo                              core             sram             Gray-pointer FIFO, 512 x 84 bits of packet words
u_buffer.g_port[p].u_request_fifo                  core             sram             Gray-pointer FIFO, 4 x 35 bits of read requests
u_buffer.g_port[p].u_data_fifo                     sram             core             Gray-pointer FIFO of read data, 65 bits
u_buffer.u_stat_sync                               sram             core             Two-flop synchronizers on four 8-bit Gray counts of the SRAM
                                                                                     statistics, each moving one step per sram cycle at most
g_port[p].u_link.u_copy_fifo                       core             link_l, link_r   Gray-pointer FIFO, 512 x 36 bits of copy words
g_port[p].u_link.u_map_fifo                        core             link_l, link_r   Gray-pointer FIFO, 512 x 36 bits of map and flush words
g_port[p].u_link.u_event_fifo                      link_l, link_r   core             Gray-pointer FIFO, 16 x 52 bits of return events
g_port[p].u_link.u_core_rst_sync                   core             link_l, link_r   Two-flop synchronizer on rst_core, the link sends no messages
g_port[p].u_link.u_link_reset                      link_l, link_r   link_l, link_r   Reset synchronizer of rst_link_l or rst_link_r, a copy per port
                                                                                     in the same clock, so no path of it is a crossing
g_port[p].u_link.u_level_sync                      link_l, link_r   core             Two-flop synchronizer on the sync mark toggle, alignment,
                                                                                     underrun and sample phase
g_port[p].u_link.u_error_sync                      link_l, link_r   core             Two-flop synchronizer on the 4-bit Gray count of return code
                                                                                     errors, moving one step per symbol (five link cycles) at most
u_regs.u_qspi.u_request_sync                       qspi             core             Toggle handshake, the request fields are held until the response
u_regs.u_qspi.u_response_sync                      core             qspi             Toggle handshake, the response word is held until the next request
u_regs.u_qspi.u_core_reset_sync                    core             qspi             Two-flop synchronizer on rst_core for the 0xDEADC0DE answer
u_regs.u_status_sync                               several          core             Two-flop synchronizer on the reset and lock levels of STATUS
=================================================  ===============  ===============  ================================================================

The sync time of a frame boundary is not a crossing of its own. The link
domain toggles the sync mark at the K28.1, and the core takes core_time when
the synchronized toggle changes, so the stamp lags the boundary by two to
three core cycles. The STATUS lock bits are taken from the domain resets in
the core, because the top level passes no PLL lock to it.

5.3 Hold and Crossing Check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr checks setup within each clock only. For every seed, ``make pnr``
therefore runs ``flow/check_hold.py`` on the routed SDF and netlist, which
checks hold within each clock and bounds every crossing, and writes every
crossing endpoint with its delay and launching cell to crossings.txt in the
folder of the seed. ``flow/check_report.py`` checks the Fmax of each clock
against its FREQUENCY line. A seed passes only when nextpnr and both checks
pass. The rules of the check are listed below.

* Hold uses one corner, the minimum delays of nextpnr on the data path and
  the maximum hold requirement of the capture cell, with no margin added.
* clk_core and clk_sram come from one PLL but are checked as separate
  clocks. No hold check is made between them, and every path between them
  is bounded as a crossing.
* A crossing passes when its longest routed data path plus the setup time
  of its capture register is less than one period of the faster of its two
  clocks. The crossings between qspi_sck and clk_core, in both directions,
  are bounded at 6.0 ns instead (``--pair-limit``), which the QSPI read
  response of the Specification, section 9.2, relies on.

The check does not see the effects below, which must be covered elsewhere.

* Global clock skew is zero in the nextpnr model, and ECLKSYNCB and the
  edge clock buffers pass their clock with zero delay.
* Pad delays are not included. The pins are covered by the budgets of
  section 6, whose device figures are assumed.
* The I/O register figures are the fixed ones of nextpnr.
* The write-to-read path of a distributed RAM is not a timing arc.
* Only one corner is checked.

The release run (runs/release-3.md, commit 33847eb) placed and
routed four seeds, and every seed passed nextpnr and both checks. Each seed
has 104,725 hold endpoints on nine clocks and 725 crossing endpoints, with
no failure. The worst figures of each seed are listed below, in ns, with
each crossing delay given against its bound.

====  =================  =====================================================  ========================
Seed  Worst hold slack   Crossing nearest its bound                             qspi_sck and clk_core
====  =================  =====================================================  ========================
1     0.317 on clk_core  5.677 of 6.667, clk_sram to clk_core                   2.411 of 6.0
2     0.317 on clk_core  4.196 of 6.667, clk_core to clk_link_l and clk_link_r  2.587 of 6.0
3     0.359 on 6 clocks  6.503 of 6.667, clk_sram to clk_core                   2.603 of 6.0
4     0.317 on clk_core  5.108 of 6.667, clk_core to clk_link_r                 3.188 of 6.0
====  =================  =====================================================  ========================

The longest crossing between qspi_sck and clk_core runs from clk_core to
qspi_sck on every seed.

The fallback image is held to the same bounds. ``make golden-image`` places
and routes it (static placer, seed 1), runs check_hold.py with the pair
bounds of the release flow (FLOW_PAIR_LIMITS, one definition used by both
flows) and then requires its crossing table to list every one of those
pairs with its own bound, so a check run without the bounds fails.
``make golden-image-negative`` runs the check on the same routed image
without the bounds and requires that failure. Built by CI at the release
commit 33847eb, the fallback has 2,628 hold endpoints on clk_core and
qspi_sck with a worst slack of 0.359 ns, and 85 crossing endpoints, the
longest 2.264 of 6.0 ns from clk_core to qspi_sck and 1.325 of 6.0 ns from
qspi_sck to clk_core.

6 Interface Timing
------------------

nextpnr does not time the pins, so the budgets below are the only check of
them. The device figures are taken from the speed grade 8 timing database of
Project Trellis (ECP5/timing/speed_8/cells.json, cited by its key) and from
the routed SDF of the release run (runs/release-3.md, seed 1 of commit
33847eb). ``make io-budget SEED=n`` runs scripts/io_budget.py on
the routed SDF of that seed (build/flow/seed<n>/replicator.sdf, or the file
named by IO_SDF) and takes the SRAM clock phase from the PLL C instance of
the RTL. It prints every figure and slack of this section and fails when
the SDF, a database key or an arc is missing, or when any slack is
negative. ``make io-budget-negative`` removes the input arc of
rgmii0_rxd[0] from the same SDF and requires the script to stop on it.
Figures marked (A) are assumed, and every external figure is that of the
Specification, section 12, unless stated.

6.1 Device Figures
~~~~~~~~~~~~~~~~~~

The table lists the device figures used by every budget, in ns. Where the
database gives a range, the first value is the minimum.

=====================================  =============  =================================================
Figure                                 Value          Source
=====================================  =============  =================================================
LVCMOS25 input buffer                  0.826 - 0.876  PIO:IOTYPE=LVCMOS25, PAD to PADDI
LVCMOS25 output buffer                 1.736 - 1.766  PIO:IOTYPE=LVCMOS25, PADDO to PAD
LVCMOS25 output enable                 1.747 - 1.940  PIO:IOTYPE=LVCMOS25, PADDT to PAD
LVDS output buffer                     0.957 - 0.959  PIO:IOTYPE=LVDS, PADDO to PAD
OREG clock to output                   1.018          IOLOGIC:MODE=OREG, CLK to IOLDO
ODDRX1F clock to output                0.739 - 0.743  IOLOGIC:MODE=ODDRX1F, CLK to IOLDO
ODDRX2F clock to output                0.973 - 0.977  IOLOGIC:MODE=ODDRX2F, ECLK to IOLDO
IREG setup and hold                    0.317, 0.258   IOLOGIC:MODE=IREG, DI
IDDRX1F setup and hold                 0.305, 0.197   IOLOGIC:MODE=IDDRX1F, DI
IDDRX2F setup and hold                 0.284, 0.098   IOLOGIC:MODE=IDDRX2F, DI
Slice register clock to Q              0.329 - 0.395  SLOGICB, CLK to Q0
Slice register setup and hold (M)      0, 0.231       SLOGICB, M0
Input buffer to IOLOGIC                0.050          Routed SDF, PADDI arc of each input cell
IOLOGIC to output buffer               0.100          Routed SDF, IOLDO arc of each output cell
PCLK ball to DCC (rgmii<u>_rxc)        0.250          Routed SDF, $gbuf$rgmii0_rxc CLKI
Ball to DCC (qspi_sck)                 0.667 - 0.803  Routed SDF, $gbuf$qspi_sck CLKI
DCC and primary clock tree (A)         1.324 - 2.274  Assumed
=====================================  =============  =================================================

nextpnr gives the DCC and every primary clock net zero delay, and times the
I/O logic with fixed figures of its own (0.5 ns clock to output, 0.1 ns
setup), so the database figures are used for the I/O logic instead.
interconnect.json holds fabric wires only, and neither source gives the
primary tree, the edge clock tree, a DELAYG or the USRMCLK path. The tree
figure is therefore assumed, and it is chosen so that the RXC insertion
delay keeps its earlier assumed value of 2.4 to 3.4 ns. The tree is common
to clock pins and data pins that share a clock, so it cancels there, and
skew between two trees is assumed separately in each budget. The buffer
figures do not depend on SLEWRATE in the database. Clock jitter is not
included in any budget.

6.2 SRAM
~~~~~~~~

The SRAM clocks come from clk_sram90, so each device samples address,
control and write data p = 3.056 ns after the I/O registers launch them on
clk_sram. A read command taken at device edge t is answered with data that
the devices drive tCO after edge t + 1, so it is valid at edge t + 2, the
edge at which they take the write data of a command at t. The input
registers take that data straight from the balls, without a DELAYG, on the
second clk_sram edge after the one that launched edge t + 1. The figures of
the budget are listed below, in ns.

===================================================  =============  ======================================
Figure                                               Value          Source
===================================================  =============  ======================================
Period T                                             6.667          PLL C
Clock phase p                                        3.056          PLL C, CLKOS2 CPHASE 3, FPHASE 3
Address and data, clk_sram to ball (OREG)            2.854 - 2.884  Section 6.1
Data drive enable, clk_sram to ball (OREG, PADDT)    2.865 - 3.058  Section 6.1
SRAM clock, clk_sram90 to ball (ODDRX1F)             2.575 - 2.609  Section 6.1
Ball to input register                               0.876 - 0.926  Section 6.1
Input register setup and hold                        0.317, 0.258   Section 6.1
Skew of clk_sram against clk_sram90 trees (A)        0.4            Assumed
Board trace, each way (A)                            1.0            Specification, section 12
Board trace mismatch (A)                             0.1            Assumed
SRAM clock to output tCO (A)                         3.2 maximum    Specification, section 12
SRAM output hold tDOH (A)                            0.5 minimum    Specification, section 12
SRAM clock to output on tCLZ (A)                     0 minimum      Specification, section 12
SRAM clock to output off tCHZ (A)                    3.0 maximum    Specification, section 12
SRAM input setup and hold (A)                        1.5, 0.5       Specification, section 12
===================================================  =============  ======================================

At the SRAM the address has setup slack p + 2.575 - 2.884 - 0.4 - 0.1 -
1.5 = 0.75 ns and hold slack T - p + 2.854 - 2.609 - 0.4 - 0.1 - 0.5 =
2.86 ns. Write data is launched two cycles after its command and sampled at
t + 2, so it has the same slacks.

For reads, let L be the clk_sram edge whose clk_sram90 edge becomes device
edge t + 1. The data reaches the input register no later than
p + 2.609 + 1.0 + 3.2 + 1.0 + 0.926 + 0.4 = 12.19 ns after L and does not
change before T + p + 2.575 + 1.0 + 0.5 + 1.0 + 0.876 - 0.4 = 15.27 ns after
L. The capture edge L + 2T = 13.33 ns therefore has 0.83 ns of setup slack
and 1.68 ns of hold slack. An input delay would take from the setup side,
the smaller of the two, so none is used.

The phase sets the balance between the write setup at the devices, which
grows with p, and the read setup at the input registers, which shrinks with
it. The two are equal at p = 3.10 ns, and 3.056 ns is the nearest FPHASE
step. The table gives the four slacks at that phase and at the steps on
either side of it. The phase moves neither the capture edge nor
READ_LATENCY.

=====================  ============  ========================  ============
Slack (ns)             p = 2.778     p = 3.056 (in the RTL)    p = 3.333
=====================  ============  ========================  ============
Write setup at SRAM    0.47          0.75                      1.02
Write hold at SRAM     3.13          2.86                      2.58
Read setup             1.10          0.83                      0.55
Read hold              1.40          1.68                      1.96
=====================  ============  ========================  ============

Counted at the core's SRAM signals, the address reaches the balls one cycle
after sram_addr, edge t + 1 is launched one cycle later and the capture
follows two cycles after that. Read data therefore appears on sram_dq_in
four clk_sram cycles after its address is on sram_addr, which is the
READ_LATENCY of buf_top in the core. Write data must be on sram_dq_out with
its lane enables sram_dq_oe[7:0] two cycles after its address.

The devices release the bus tCHZ after the edge at which a deselect or a
write reaches their outputs, one edge after it is taken. After a read at t,
a deselect at t + 1 and a write at t + 2, let E be the clk_sram edge that
launches edge t + 2. The devices release no later than p + 2.609 + 1.0 +
3.0 = 9.67 ns after E at their balls and 10.77 ns after E at the FPGA's
balls, with the trace and its mismatch. The write data of edge t + 4 is
enabled from E + 2T, and it reaches the FPGA's balls no earlier than 2T +
2.865 - 0.4 = 15.80 ns after E, 5.03 ns after the release, and the devices'
balls 7.03 ns after it. After a write at t, a deselect at t + 1 and a read
at t + 2, let E be the clk_sram edge that launches edge t + 3. The FPGA's
drive ends no later than 3.058 + 0.4 = 3.46 ns after E at its balls and
4.56 ns after E at the devices' balls, and the devices turn on no earlier
than p + 2.575 + 1.0 = 6.63 ns after E, with tCLZ taken as 0. That leaves
2.07 ns at the devices' balls and 4.07 ns at the FPGA's. Without the
deselect cycle the same sums give -1.63 ns from read to write and
-4.59 ns from write to read, so the controller keeps one deselect cycle at
every change of direction, and the bus efficiency of the Specification,
section 3.3, stands.

Every SRAM register sits in the I/O logic of its pin. Address, control and
byte writes use the output register, each data pin its output, tristate and
input registers, and each clock an ODDRX1F. ``make buffer-io`` checks this
on the netlist that nextpnr writes after packing the SRAM harness
(tests/buffer/buf_pins_harness.v, the buffer and the SRAM I/O cells with the
pin list of the image). For every SRAM port bit it finds the pad cell on the
port net, takes the I/O logic at the pad's site, and requires the register
modes above, the pad taking its data and tristate from that I/O logic, and
clk_sram or clk_sram90 on its clock. A flip-flop that still carries the I/O
register request also fails. ``make buffer-io-negative`` removes the request
from the input register of sram_dq[5] and shows that pin failing, and
``make buffer-io-full`` runs the same check on the packed whole image.

Behind the I/O cells the controller keeps its own registers at each edge of
the die, because the data pins are 126 columns apart. A command leaves the
arbiter through a register in the middle of the die and then the register at
the edge of its pin, so it reaches sram_addr two cycles after the arbiter
decides it. Write data takes the same two steps, two cycles behind its
command. The drive enable takes one step more, a register per edge feeding a
register per byte lane, so it starts one cycle earlier, and each lane
register drives only the nine pins of its lane. The flop of each edge also
enables that edge's data registers, and a second flop per edge enables its
capture registers, so every edge register has most of its nets at its pins.
Read data is taken from the I/O cells into capture registers at the edge,
where each nibble's parity is formed, and reaches the middle through one
more register. There each byte is checked against its parity bit, because
the parity bits, all on the right edge, protect bytes of both edges, and the
checked word is registered. It then passes two plain registers of its port,
a copy per port with no enable from the middle, on the way to the data FIFO
of its port, which flow/anchor.py places beside the port. The FIFO's level
returns through two registers. No SRAM data then has to cross the whole die
in one cycle, and none of these data registers has a reset.

The placer is not constrained to put these registers at the edges, and the
enables only pull them towards their pins. On seed 1 of the release run the
72 capture registers lie between columns 29 and 98, none of them at an edge
(Floorplan, section 6), and clk_sram still reaches 168.18 MHz.

A read decided in cycle c therefore reaches sram_addr in cycle c + 2,
sram_dq_in in cycle c + 2 + 4 = c + 6 and the write port of its data FIFO in
cycle c + 6 + 5 = c + 11, where it would take c + 7 without the edge
registers. The bus timing does not depend on them: READ_LATENCY is 4 from
sram_addr, a change of direction costs one deselect cycle and a burst
issues one word per cycle, so the rate table of the Specification,
section 5.2, holds. The four extra cycles only keep four more words of a
read in flight, and the
room test of each data FIFO counts every granted word until it is written.
The level and the words owed are both taken two cycles late, so the test
sees one consistent cycle. Each client's eligibility is formed beside its
own state and copied once more beside the arbiter, and a client is masked
for the five cycles that a grant needs to reach that copy.

The I/O cell models used in simulation take their delays from the budget.
The table lists them for the default slow corner and for the fast corner
that IO_FAST_CORNER selects, in ns.

==========  =====  =====  ===================================================
Model       Slow   Fast   Delay
==========  =====  =====  ===================================================
OFS1P3DX    2.884  2.854  clk_sram to ball through OREG
OFS1P3BX    3.058  2.854  The same, with the data drive enable through PADDT
ODDRX1F     2.609  2.575  Clock to ball through ODDRX1F
IFS1P3DX    1.643  0.218  Ball sampled this long before the clk_sram edge
==========  =====  =====  ===================================================

The models have no clock trees, so the input register carries the whole
read window of the budget. Its slow offset is the input delay, setup and
tree skew (0.926 + 0.317 + 0.4) and its fast offset the input delay less
hold and skew (0.876 - 0.258 - 0.4). The testbench's SRAM model adds the
device and board figures from its clock ball to the FPGA's balls: data
5.2 ns after the edge that follows a read, 2.5 ns of hold, turn-on from
2.0 ns and release 5.0 ns after the edge at which a deselect or write
reaches the outputs. The read setup of the slow corner and the read hold
of the fast corner are therefore those of the budget, 0.83 and 1.68 ns.
The model fails a case when a byte lane is driven by both ends, counting a
board trace each way, when a write lane is not driven, or when a word is
read that was never written. It checks no setup or hold time, so the write
slacks are shown by the budget alone. ``make buffer-sram-bus`` runs the
SRAM I/O cells of the top level with the model at both corners, and
``make buffer-sram-bus-negative`` requires a capture at 5 cycles, a change
of direction without a deselect cycle and a read of an unwritten word each
to fail. The smoke, line-rate, SRAM reset and error cases of the top-level
testbench pass at both corners with a READ_LATENCY of 4. The read window
limits found with the earlier model and a READ_LATENCY of 5 (a failure at
the slow corner from CPHASE 3, FPHASE 6, 3.889 ns, and at the fast corner
from CPHASE 2, FPHASE 4, 1.111 ns) have not been measured again.

6.3 RGMII Receive
~~~~~~~~~~~~~~~~~

The PHY runs without its own receive clock delay, so RXC edges line up with
the data edges at its pins. The FPGA samples late by the insertion delay of
RXC through the primary network, less the delay of the data to its IDDRX1F.
The figures are listed below, in ns.

===================================  =============  =============================================
Figure                               Value          Source
===================================  =============  =============================================
Bit time (half period)               4.0            RGMII at 125 MHz, 50% RXC duty cycle (A)
PHY data to clock skew (A)           0.5            Specification, section 12
Board trace mismatch (A)             0.1            Assumed
RXC ball to IDDRX1F clock            2.400 - 3.400  0.826 - 0.876 + 0.250 + tree (A), section 6.1
Data ball to IDDRX1F                 0.876 - 0.926  0.826 - 0.876 + 0.050, section 6.1
IDDRX1F setup and hold               0.305, 0.197   Section 6.1
===================================  =============  =============================================

The data at the balls is stable from 0.6 to 3.4 ns after the clock edge, and
the sample falls 2.400 - 0.926 = 1.474 to 3.400 - 0.876 = 2.524 ns after it.
The sample is close to the start of the bit, so setup is the nearer side.
The setup slack is 1.474 - 0.6 - 0.305 = 0.57 ns and the hold slack
3.4 - 2.524 - 0.197 = 0.68 ns. The window holds for any RXC insertion delay
from 0.6 + 0.305 + 0.926 = 1.83 ns to 3.4 - 0.197 + 0.876 = 4.08 ns, which
is the range that the primary tree must be shown to lie in. A duty cycle
away from 50% takes the same amount from the hold side of one of the two
bits of a clock.

A DELAYG with a DEL_VALUE on the data pins would not centre the window
better. The two slacks differ by 0.11 ns, so the centre lies 0.055 ns later
in the bit than the sample, and a data delay moves the sample the other
way, toward the start of the bit. Every DEL_VALUE, 0 included, therefore
lowers the setup slack by its own delay, and neither nextpnr nor the
database gives that delay. A DELAYG becomes worth adding only if the
insertion delay, once known, is above about 3.0 ns, the centre of the
range above, and it then needs a value taken from the ECP5 data sheet.

6.4 RGMII Transmit
~~~~~~~~~~~~~~~~~~

TXC is driven from clk_tx90 through an ODDRX1F, as are the data from
clk_tx, so TXC follows the data by 2.0 ns. The figures are listed below, in
ns.

==========================================  ============  ==========================
Figure                                      Value         Source
==========================================  ============  ==========================
TXC delay after data                        2.0           PLL T, 1.25 VCO periods
ODDRX1F and output buffer spread            0.034         Section 6.1
Skew of clk_tx against clk_tx90 trees (A)   0.5           Assumed
Board trace mismatch (A)                    0.1           Assumed
PHY input setup and hold (A)                1.0, 1.0      Specification, section 12
==========================================  ============  ==========================

Both slacks are 2.0 - 0.034 - 0.5 - 0.1 - 1.0 = 0.37 ns. The PHY transmit
clock delay must be off.

6.5 QSPI
~~~~~~~~

The data lines are sampled on the rising edge of qspi_sck by input registers
in their I/O cells (IREG), and the rest of the QSPI logic runs in slice
registers on qspi_sck. The decode takes each nibble from the input registers
at the following falling edge. This half-period path lies inside the image,
so nextpnr times it against the 50 MHz clock, and in the release run the
longest such path takes 6.40 ns of its 10 ns. Each read nibble is launched
by the rising edge before the one at which the CPU samples it, and the
drivers turn on with the first nibble at the rising edge of clock 18, the
last dummy clock. The register-to-pad delays of the read path are traced
through the routed SDF, across every LUT on the way. The figures are listed
below, in ns.

========================================  =============  ============================================
Figure                                    Value          Source
========================================  =============  ============================================
Half period at 50 MHz (A)                 10.0           Specification, section 12, 50% duty cycle
CPU output valid after falling edge (A)   6.0            Specification, section 12
CPU input setup (A)                       3.0            Specification, section 12
CPU output and input hold (A)             0              Assumed
CPU qspi_cs_n low after last fall (A)     4.0            Interface, section 5.1
Board trace, each way (A)                 1.0            Assumed as for the SRAM
Board trace mismatch (A)                  0.1            Assumed
qspi_sck ball to registers                2.817 - 3.953  0.826 - 0.876 + 0.667 - 0.803 + tree (A)
qspi_io ball to input register            0.876 - 0.926  0.826 - 0.876 + 0.050 to IOLOGIC
Register to qspi_io ball, data            4.996 - 6.749  Clock to Q + routed 2.931 - 4.588 + buffer
Register to qspi_io ball, enable          5.305 - 6.558  Clock to Q + routed 3.229 - 4.223 + PADDT
========================================  =============  ============================================

For writes and the command, the input setup slack is
10.0 - 6.0 - 0.1 - 0.926 - 0.317 + 2.817 = 5.47 ns and the hold slack
10.0 - 0.1 + 0.876 - 3.953 - 0.258 = 6.57 ns. The only routed figure on
this path is the fixed wire from the input buffer to the I/O logic, so both
slacks hold on every placement. At the balls the image needs no setup
(0.926 + 0.317 - 2.817 = -1.57 ns) and 3.953 + 0.258 - 0.876 = 3.34 ns of
hold. When the data lines went through LUTs to slice registers, the setup
slack was 0.79 ns on seed 1 of commit d6755a4 and -1.91 ns on another
routed image, whose worst route from pad to register took 7.755 ns.

A write is taken at the falling edge of clock 14 by request registers that
chip select does not clear, from decode registers that it does. The clear
must not reach their inputs before their hold ends. Counting only the input
buffer on the clear path, qspi_cs_n must therefore rise at least
3.953 + 0.231 + 0.1 - 0.826 = 3.46 ns after the last falling edge at the
balls, which leaves 0.54 ns of the CPU's 4.0 ns.

For reads, the data path is the longer of the two on this placement. A
nibble reaches the CPU no later than
1.0 + 3.953 + 0.395 + 4.588 + 1.766 + 1.0 = 12.70 ns after the rising edge
that launches it, at the CPU, while the enable path that turns the drivers
on for the first nibble takes at most
1.0 + 3.953 + 0.395 + 4.223 + 1.940 + 1.0 = 12.51 ns. The CPU samples the
nibble one period later, so the output setup slack is
20.0 - 3.0 - 12.70 = 4.30 ns. The next nibble leaves on the sampling edge
and reaches the CPU no earlier than
1.0 + 2.817 + 0.329 + 2.931 + 1.736 + 1.0 = 9.81 ns after it, which is the
hold slack against the CPU's hold of zero. Neither slack depends on the
duty cycle of qspi_sck. The CPU must release qspi_io within 9.81 ns of the
rising edge of clock 18, and it stops driving after clock 6, eleven clocks
earlier.

The register-to-ball figures are those of the rising-edge registers that
have launched read data since commit 968c173, as placed in the release run.

6.6 Configuration Flash
~~~~~~~~~~~~~~~~~~~~~~~

The flash bridge runs SPI mode 0 at clk_core / 4 from slice registers. The
clock leaves through USRMCLK two core cycles after the data changes and
falls two cycles before the next change, and flash_io[1] is sampled three
core cycles after the falling edge that makes the flash drive it. The
Specification, section 12, gives no flash timing, and the USRMCLK path from
its input to the CCLK ball is in neither source. The budget is therefore
given as the room left for those figures, with 1.0 ns (A) of board trace
each way. The routed figures are 3.213 - 3.562 ns from the flash_clk
register to USRMCLK, 3.749 - 6.255 ns from the flash_io[0] registers to its
output buffer, across the LUT that selects the instruction or payload bit,
and 2.903 - 3.224 ns from the flash_io[1] input buffer to its register.

========================================  =========  ==============================================
Check                                     Slack      Left for
========================================  =========  ==============================================
Flash input setup                         17.35 ns   Flash tSU, less the USRMCLK delay
Flash input hold                          24.08 ns   Flash tH and the USRMCLK delay
Read setup at the register                23.28 ns   Flash tV and the USRMCLK delay
Read hold at the register                 20.15 ns   Plus the flash tHO and the USRMCLK delay
========================================  =========  ==============================================

Any SPI NOR flash fits these bounds.

6.7 MAC Links
~~~~~~~~~~~~~

The forwarded clock and the three lanes of a port leave through ODDRX2F
cells on one edge clock, with the clock rising at the first bit of each
nibble, so the clock is edge-aligned with the data at the pins. The cells
and LVDS buffers differ by 0.006 ns at most (section 6.1), and skew of the
edge clock within the bank is not in either source. A bit lasts 1.667 ns,
so the MAC sees a window of 1.667 - 0.006 - 0.1 (A, trace mismatch) =
1.56 ns less the edge clock skew, and centres it itself. The Specification
gives no MAC input figures, so no slack is computed at the MAC.

The return pair is sampled four times per bit by an IDDRX2F, 1.667 ns apart,
and its phase is chosen from the transitions at startup. One sample lies
inside the setup and hold aperture of 0.284 + 0.098 ns whenever the eye at
the IDDRX2F is at least 1.667 + 0.382 = 2.05 ns wide, so 6.667 - 2.05 =
4.62 ns of the 6.667 ns bit is left for the MAC's output skew, jitter and
any drift after startup, none of which is given.

6.8 Fallback Image
~~~~~~~~~~~~~~~~~~

The fallback image has the register port and flash bridge of the primary
and holds every other pin at a constant level, so only the budgets of
sections 6.5 and 6.6 apply to it, and it is held to both. ``make
golden-image`` runs scripts/io_budget.py with ``--image fallback`` on the
routed SDF of the fallback (build/golden/golden.sdf), which takes the input
wire of qspi_io[0] in place of rgmii0_rxd[0] and budgets the QSPI and flash
pins alone. It fails on the conditions of section 6, and ``make
golden-image-negative`` removes the input arc of qspi_io[0] from the same
SDF and requires the script to stop on it. Both steps run in CI, and ``make
golden-io-budget`` runs the budget alone. The routed figures of the
fallback built by CI at the release commit 33847eb are listed below, in ns.

========================================  =============  ==================================
Figure                                    Value          Source
========================================  =============  ==================================
Register to qspi_io ball, data            4.144 - 5.048  Clock to Q + routed 2.079 - 2.887 + buffer
Register to qspi_io ball, enable          4.614 - 5.477  Clock to Q + routed 2.538 - 3.142 + PADDT
flash_clk register to USRMCLK             4.004 - 4.527  Routed SDF
flash_io[0] registers to output buffer    3.834 - 5.945  Routed SDF, across the bit select LUT
flash_io[1] input buffer to register      3.427 - 3.809  Routed SDF
========================================  =============  ==================================

The slacks of the fallback are listed below, in ns, and every one is met.

===================  =========  =========  =========================================
Interface            Setup      Hold       Note
===================  =========  =========  =========================================
QSPI input           5.47       6.57       I/O registers, as in the primary
QSPI chip select     n/a        0.54       Of the CPU's 4.0 ns after the last falling edge
QSPI output          5.57       8.96       Routes of the fallback's rising-edge registers
Flash write          18.45      23.20      Room for flash and USRMCLK figures
Flash read           21.73      21.47      Bound on tV, and tHO, with USRMCLK
===================  =========  =========  =========================================

6.9 Summary
~~~~~~~~~~~

The slacks at the pins are listed below, in ns, with the figures of the
routed SDF named above.

===================  =========  =========  =========================================
Interface            Setup      Hold       Note
===================  =========  =========  =========================================
SRAM write           0.75       2.86       CLKOS2 phase of 3.056 ns
SRAM read            0.83       1.68       Captured 4 cycles after sram_addr
SRAM turnaround      5.03       2.07       Read to write and write to read, one deselect cycle
RGMII receive        0.57       0.68       Needs RXC insertion from 1.83 to 4.08 ns
RGMII transmit       0.37       0.37
QSPI input           5.47       6.57       I/O registers, any placement
QSPI chip select     n/a        0.54       Of the CPU's 4.0 ns after the last falling edge
QSPI output          4.30       9.81       Routes of the rising-edge registers
Flash                17.35      20.15      Room for flash and USRMCLK figures
MAC link lanes       n/a        n/a        1.56 ns window, before MAC figures
MAC link return      n/a        n/a        4.62 ns of eye margin, before MAC figures
===================  =========  =========  =========================================

7 Core Ports
------------

The top level connects the core (replicator_core) through the ports below.
Each signal belongs to the domain named, and every I/O cell register sits in
the top level.

==================================  =====  ===  ========  ==========================================================
Port                                Width  Dir  Domain    Meaning
==================================  =====  ===  ========  ==========================================================
clk_<domain>, rst_<domain>          1      in   own       Clocks and resets of core, sram, link_l, link_r, tx, rx0, rx1
rx<u>_data_rise, rx<u>_data_fall    4      in   rx<u>     RXD sampled on the rising and the following falling edge
rx<u>_ctl_rise, rx<u>_ctl_fall      1      in   rx<u>     RX_CTL likewise (RX_DV, then RX_DV xor RX_ER)
tx<u>_data_rise, tx<u>_data_fall    4      out  tx        TXD for the high and the low half of a clk_tx cycle
tx<u>_ctl_rise, tx<u>_ctl_fall      1      out  tx        TX_CTL likewise
rx_clock_ok                         2      in   core      Receive clock present, bit u for uplink u
phy_rst_n                           2      out  core      PHY reset balls, low holds the PHY in reset
phy_mdc, phy_mdio_out, phy_mdio_oe  2      out  core      MDIO clock, data out and drive enable, bit u for PHY u
phy_mdio_in                         2      in   core      MDIO data in, synchronized inside the core
cpu_irq_n                           1      out  core      Interrupt to the CPU, active low
link<p>_lanes                       12     out  link      Lane l nibble at [4l+3:4l], bit 4l sent first
link<p>_return                      4      in   link      Return pair samples of one sclk, bit 0 earliest
sram_addr                           19     out  sram      Address
sram_ce_n, sram_we_n                1      out  sram      Chip enable and write enable
sram_adv_ld_n, sram_oe_n            1      out  sram      Advance or load, output enable
sram_bw_n                           8      out  sram      Byte writes, bit 4d+b for lane b of device d
sram_dq_out, sram_dq_oe             72, 8  out  sram      Write data, and the drive enable of lane l (sram_dq[9l+8:9l]) on bit l
sram_dq_in                          72     in   sram      Read data
qspi_sck, qspi_cs_n, qspi_io_in     1,1,4  in   qspi      QSPI clock, chip select and data in
qspi_io_out, qspi_io_oe             4      out  qspi      QSPI data out and drive enable
flash_clk, flash_cs_n               1      out  core      Flash clock (to USRMCLK) and chip select
flash_io_out, flash_io_oe           4      out  core      Flash data out and drive enable
flash_io_in                         4      in   core      Flash data in, unregistered
==================================  =====  ===  ========  ==========================================================

Ports 0 and 1 (link0, link1) are in link_l, ports 2 and 3 in link_r.
phy_rst_n is held low for 2^20 core cycles (11.65 ms) after the first
release of rst_core and is never asserted again. Its counter has no reset
and starts from its configuration value, so a later core reset leaves the
PHYs running. cpu_irq_n and flash_cs_n start high at configuration, because
their reset needs clk_core, which runs only once PLL C has locked.
