.. ============================================================================
.. interface.rst : behaviour at the pins and registers
.. ============================================================================

==================================
Multicast Replicator Interface
==================================

1 Pins
------

The image is seen through the pin groups below and the register port behind
QSPI. All user banks run at 2.5 V, bank 8 included. The 168 top-level ports
use 188 balls, because each of the 20 LVDS ports takes a pair. The groups are
listed below, and the ball of each pin is given in the constraints file of
the pin and bank plan.

===================  =====  =======  ========  ==================================================
Group                Pins   Banks    Standard  Signals
===================  =====  =======  ========  ==================================================
Oscillator           1      0        LVCMOS25  osc_125
Uplink 0             12     0        LVCMOS25  rgmii0_rxc, rgmii0_rx_ctl, rgmii0_rxd[3:0], rgmii0_txc, rgmii0_tx_ctl, rgmii0_txd[3:0]
Uplink 1             12     1        LVCMOS25  rgmii1_* as uplink 0
PHY resets           2      0        LVCMOS25  phy_rst_n[1:0]
PHY management       4      0, 1     LVCMOS25  phy_mdc[u] and phy_mdio[u] in the bank of uplink u
Register port        7      0        LVCMOS25  qspi_sck, qspi_cs_n, qspi_io[3:0], cpu_irq_n
MAC links            40     7, 2     LVDS      link_clk_p[3:0] and link_data_p[11:0] out, link_ret_p[3:0] in, as pairs
SRAM                 105    6, 4, 3  LVCMOS25  sram_clk[1:0], sram_addr[18:0], sram_dq[71:0], sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_bw_n[7:0]
Configuration flash  5      8        LVCMOS25  flash_cs_n, flash_io[3:0], with CCLK through USRMCLK
===================  =====  =======  ========  ==================================================

Port p of the MAC links uses link_clk_p[p], link_ret_p[p] and
link_data_p[3p + i] for lane i. Ports 0 and 1 are in bank 7 (left) and ports
2 and 3 in bank 2 (right). The eight output pairs of a bank fill its eight
true-LVDS A/B pairs, so the two return pairs are placed on PIO C/D pairs,
which have LVDS inputs. The configuration pins PROGRAMN, INITN and DONE keep
their dedicated functions. cpu_irq_n is active low. It is high from
configuration and while the core is in reset, and flash_cs_n is high from
configuration, because neither can be reset before clk_core runs.

2 Uplinks
---------

2.1 Receive
~~~~~~~~~~~

Each uplink is an RGMII receiver at 1 Gb/s only, with rgmiiN_rxc on a
clock-capable pin. Data and RX_CTL are sampled on both edges of rxc. RX_CTL
carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.
The PHY must run without its internal receive clock delay, so rxc edges
line up with the data edges at the pins within 0.5 ns (assumed). The
sampling point is set by the clock insertion delay of the FPGA, as the
RGMII receive budget of the Clock and Reset Plan derives.

A frame is accepted when it starts with preamble and SFD, has no RX_ER, has
a good FCS and is 64 to 1,518 bytes untagged or 64 to 1,522 bytes with a
tag (0x8100 at bytes 12 and 13). The number of preamble bytes before the SFD
is not checked. Any other frame is dropped and counted. A
frame with RX_ER counts as an FCS error, a length error is counted ahead of
an FCS error, and a frame without preamble and SFD is ignored and not
counted.
Frames back to back at line rate, with the minimum gap of 12 bytes, are all
received. Only
IPv4 frames (EtherType 0x0800 after the tag, if any, version 4) can match a
group.

2.2 Transmit
~~~~~~~~~~~~

Transmit carries only frames that the CPU writes into the mailbox, such as
IGMP reports. The image sends preamble, SFD, the mailbox bytes and an FCS,
and keeps at least 12 bytes of gap. rgmiiN_txc comes from the 90-degree
output of PLL T, so data and TX_CTL change 2 ns before each txc edge. The
PHY's own transmit delay must therefore be off. At the pins data is valid at
least 1.2 ns before and after each txc edge.

3 MAC Links
-----------

3.1 Forward Pairs
~~~~~~~~~~~~~~~~~

Each port drives a 150 MHz clock on link_clk_p[p] and three data pairs at
600 Mb/s. The clock and data pairs of one port come from ODDRX2F cells on one
edge clock, so their edges leave the pins together and the MAC places its
own sample point. Each data pair carries 8b/10b symbols, bit a first, and
the messages of the Specification, section 4.8. A map can be cut off by a
transmit underrun. An IDLE column then appears inside the map, and the MAC
must discard it like any message that does not end with K29.7 and a good
CRC.

After the link domain leaves reset, the port sends IDLE columns (K28.5 on
all three lanes), and its first message is a FLUSH, sent once the return
pair is aligned. A port that is not in sync still sends IDLE columns, so the
MAC keeps its alignment.

3.2 Return Pair
~~~~~~~~~~~~~~~

The MAC drives link_ret_p[p] at 150 Mb/s, one bit per cycle of the
forwarded clock, with a fixed phase that the image does not know. The image
samples it four times per bit with IDDRX2F, picks the sample phase farthest
from the observed transitions over 1,024 bits, and then hunts for K28.5.
From then on the sample point follows drift, one step per 8 net votes of the
transitions. The return messages and their CRC-8 are those of the
Specification, section 4.9. The MAC must send at least one IDLE between
messages.

3.3 Obligations of the MAC
~~~~~~~~~~~~~~~~~~~~~~~~~~

The image relies on the MAC for the rules below, which the testbench MAC
checks or follows.

* A SYNC is sent for each frame, its K28.1 at the frame boundary.
* A copy's slot is not started before its latest arrival time A(b) of the
  Specification, section 6.3, and each mapped copy is sent within its frame.
* Units are freed only when a copy's slot has been sent. CREDIT reports the
  running count of units freed since the last FLUSH_ACK, modulo 65,536, and
  is repeated after every SYNC.
* STATUS bit 0 is set when the MAC has received a bad forward message. The
  port treats it as a link fault and resynchronizes.
* A FLUSH discards all copies and maps filed before it and is answered with
  FLUSH_ACK carrying its session and the free units.
* A message that does not end with K29.7 and a good CRC is discarded.
* Copies of frame N are filed by their frame tag and sequence, and a copy
  that arrives before its map is held until the map arrives. A tag t is
  resolved against the MAC's current frame m as m + ((t - m) mod 256) when
  that offset is below 128, and as a late copy otherwise.

4 SRAM
------

The SRAM is two 512K x 36 pipelined devices without bus latency, sharing
address and control, with one clock each (sram_clk[1:0]). sram_dq[35:0]
belong to device 0 and sram_dq[71:36] to device 1. The cycles at the device
pins are listed below, with t the device clock edge that samples the
command.

=========  ===============================================  ==========================================================
Command    At edge t                                        Data
=========  ===============================================  ==========================================================
Read       ce_n = 0, we_n = 1, adv_ld_n = 0, address        Driven by the devices after edge t + 1, valid at edge t + 2
Write      ce_n = 0, we_n = 0, adv_ld_n = 0, bw_n = 0,       Driven by the image at edge t + 2
           address
Deselect   ce_n = 1                                         None, bus released tCHZ after edge t + 1
=========  ===============================================  ==========================================================

Each command loads a new address, so adv_ld_n is low in all active cycles
and bursts are not used. Each write stores a whole 72-bit word, so all
sram_bw_n are low. sram_oe_n is held low, and the devices drive the bus only
in read data cycles. One deselect cycle separates every change of bus
direction, a write after a read as well as a read after a write, because
without it the FPGA's drivers and the devices' outputs overlap at the balls
(by 1.63 ns from read to write and 4.59 ns from write to read). With it the
two are apart by at least 5.03 and 2.07 ns. Read data is in the input
registers 3 sram cycles after the address is at the balls. The device
clocks are forwarded from clk_sram90, the output of PLL C that lags clk_sram
by 3.056 ns (165 degrees), and read data is captured without an input
delay, both set by the SRAM timing budget of the Clock and Reset Plan,
section 6.2. The device figures are assumed, as listed in the
Specification, section 12.

5 Register Port
---------------

5.1 Pins and Timing
~~~~~~~~~~~~~~~~~~~

The CPU is the QSPI master in mode 0 at up to 50 MHz, and qspi_sck runs only
during a transaction. The image samples qspi_io on the rising edge of
qspi_sck in input registers of the I/O cells and decodes each nibble at the
falling edge that follows. A write therefore takes effect at the falling
edge of its last data clock (clock 14), so the CPU must return qspi_sck low
after its last rising edge before it raises qspi_cs_n, as mode 0 does. In a
read the image launches each data nibble on the rising edge before the one
at which the CPU samples it, so the nibble sampled at the rising edge of
clock k changes after the rising edge of clock k - 1 and holds past the
rising edge of clock k. The pin timing is listed below at the image's
balls, with the CPU's figures assumed.

=========================================  ===========  ===========================================
Parameter                                  Value        Note
=========================================  ===========  ===========================================
qspi_sck period                            20 ns min    CPU, assumed
CPU data valid after falling qspi_sck      6 ns max     CPU, assumed, gives 4 ns setup at the image
qspi_io setup before rising qspi_sck       -1.5 ns min  Image, CPU data may arrive after the edge
qspi_io hold after rising qspi_sck         3.4 ns min   Image, CPU data
qspi_cs_n low after last falling qspi_sck  4 ns min     CPU, required, the image needs 3.5 ns
qspi_io valid after rising qspi_sck        8.5 ns max   Image, read data for the next rising edge
qspi_io held after rising qspi_sck         5.9 ns min   Image, read data of that rising edge
qspi_cs_n high between transactions        50 ns min    CPU, assumed
qspi_io released after qspi_cs_n high      10 ns max    Image, asynchronous
=========================================  ===========  ===========================================

The image drives qspi_io only in a read, from the rising edge of the last
dummy clock (clock 18) to the rise of qspi_cs_n. The CPU stops driving after
the last address clock, and the dummy clocks before clock 18 are a
turnaround in which neither side drives. The Clock and Reset Plan, section
6.5, derives the setup and hold at the CPU.

5.2 Transactions
~~~~~~~~~~~~~~~~

A transaction is qspi_cs_n low, an opcode in 2 clocks, a 16-bit word address
in 4 clocks and then either 32 bits of write data in 8 clocks, or 12 dummy
clocks and 32 bits of read data in 8 clocks. The phases and the derivation of
the 12 dummy clocks are in the Specification, section 9. A transaction with
any other opcode, or one that ends before its last data clock, has no
effect. The qspi logic is cleared while qspi_cs_n is high, so each
transaction starts afresh.

5.3 Access Rules
~~~~~~~~~~~~~~~~

The rules below apply to all registers of the Register Map.

* A register is 32 bits at a 16-bit word address, and one transaction
  reads or writes one register.
* The core answers each access within 8 core cycles, so a read returns
  data within its 12 dummy clocks.
* A read whose answer is not ready in time, and any read while the core is
  in reset, returns 0xDEADC0DE. A write while the core is in reset, or while
  the previous request is still outstanding, is refused and sets
  REFUSED_WRITE in QSPI_STATUS (word address 0xFFFF), which the serial side
  answers itself.
* A read of an RC register restarts it even if the transaction is cut short
  after its address phase.
* A 64-bit counter is read low word first. The low-word read latches the
  high word. A counter can lag its events by up to 1.3 us.
* Long operations use a command register and a status register. A command
  sets BUSY until it ends and then leaves its RESULT. A command written while
  BUSY is set is dropped and sets DROPPED. Software polls BUSY before the
  next command.

5.4 Status and Interrupts
~~~~~~~~~~~~~~~~~~~~~~~~~

cpu_irq_n is low while a bit of IRQ_STATUS (0x0004) is set whose bit in
IRQ_ENABLE (0x0005) is 1, or a bit of FAULT_STATUS (0x0006) whose bit in
FAULT_ENABLE (0x0007) is 1. SKEW_ALARM (0x0506) holds one bit per port and
sets IRQ_STATUS.SKEW_ALARM with each of them. The rules below apply to all
three sticky registers.

* A bit is set by its event and stays set until a write of 1 to it. Writing
  0 leaves a bit as it is.
* An event in the cycle of the clearing write sets the bit again, so no
  event is lost to a clear.
* A bit reads set from the third core cycle after its event, and cpu_irq_n
  follows one core cycle after the bit.
* LIST_OVERFLOW and KS_ERROR of FAULT_STATUS are raised once per core reset,
  because their units hold the condition until then.
* A core reset clears every bit and every enable. A condition still held
  when the reset ends raises its bit again.

The per-port status of each link is read from LINK STATUS (0x0804 + p).
MAC_STATUS is the byte of the last STATUS message of the port and is kept
until a core reset. UNDERRUN is set by a transmit underrun, also one found
while the port recovers, and is kept until a reset of the link domain of
the port.

6 Configuration Flash
---------------------

The flash is a standard SPI NOR device of 128 Mbit with 64 KB sectors
(assumed). After configuration the flash bridge drives it in single-line SPI
mode 0, with flash_io[0] as data to the flash, flash_io[1] as data from it,
and flash_io[2] and flash_io[3] held high. Its clock is CCLK through
USRMCLK at 22.5 MHz (clk_core / 4), and flash_cs_n is high for at least
178 ns between steps. The flash must be a 2.5 V part, because bank 8 runs at
2.5 V. The bridge uses the commands READ
(0x03), PAGE PROGRAM (0x02), SECTOR ERASE (0xD8), READ STATUS (0x05), WRITE
ENABLE (0x06) and READ ID (0x9F). The layout of the flash is given in the
Specification, section 9.5. PROGRAM and ERASE at or above byte address
0x400000 end at once with PROTECTED and never select the flash, so the
fallback image, its spare copy and the boot jump stay intact.

6.1 Fallback Image
~~~~~~~~~~~~~~~~~~

The fallback image serves the register port and the Flash block only, and
STATUS.FALLBACK reads 1 while it runs. Its pins are held as listed below.

=================================================  ========================================
Pins                                               Level in the fallback image
=================================================  ========================================
phy_rst_n[1:0]                                     Low, both PHYs held in reset
phy_mdc[1:0], phy_mdio[1:0]                        MDC low, MDIO not driven
rgmiiN_txc, rgmiiN_tx_ctl, rgmiiN_txd              Low
link_clk_p, link_data_p                            Low, no forwarded clock
sram_ce_n, sram_we_n, sram_oe_n, sram_bw_n         High
sram_clk, sram_addr, sram_adv_ld_n                 Low
sram_dq                                            Not driven
qspi_*, cpu_irq_n, flash_cs_n, flash_io            As in the primary image
=================================================  ========================================

The MAC therefore sees every port down. The other register blocks decode
as in the primary image but have no unit behind them, so their status reads
zero and their commands stay BUSY. The PHY management block runs its frames
without reaching the pins, so a read ends with NO_RESPONSE. Software uses
only the Global and Flash blocks in this image.

6.2 Field Update
~~~~~~~~~~~~~~~~

A field update rewrites the primary slot (0x000000 to 0x3FFFFF) through the
Flash block, from either image. The file to write is the primary slot of the
assembled flash image, which ``make flash-image`` writes as
primary_update.bin, its byte n going to flash address n. A bitstream straight
from the packer must not be written, because the assembler sets the
multiboot flag and the boot address in its copy. The steps are listed
below.

==  ===========================================================================
#   Step
==  ===========================================================================
1   Read ID (0x0000) and STATUS (0x0002). FALLBACK tells which image runs.
2   Erase each 64 KB sector that the file spans, starting at 0x000000. For
    each, write ADDRESS (0x0901), then COMMAND (0x0900) with ERASE, then poll
    STATUS (0x0903) until BUSY is clear. RESULT must be OK.
3   Program the file one word at a time in rising address order, leaving out
    0x000100 to 0x0001FF. For each word write ADDRESS, then DATA (0x0902)
    with the byte at ADDRESS in bits 31:24, then COMMAND with PROGRAM, and
    poll STATUS as above. A word of 0xFFFFFFFF can be skipped.
4   Program the words from 0x000100 to 0x0001FF the same way. They hold the
    header and preamble of the image, so an update that stops before this
    step leaves no image the device can load.
5   Read every word back with READ and compare it with the file.
6   Restart the device, by a power cycle or with PROGRAMN as in the next
    table, and read STATUS. FALLBACK at 0 means the new image runs.
==  ===========================================================================

A slot of 2.3 MB takes about 36 erases and 580,000 program commands, so the
time of an update is set by the flash's own erase and program times. A
command written while BUSY is set is dropped and sets DROPPED, and a
PROGRAM or ERASE that meets a core reset can leave its page or sector partly
written. In both cases the update is restarted at step 2.

A power cycle always starts with the primary slot. A PROGRAMN pulse instead
loads the image named by the running one, as listed below. The fallback and
its spare copy are the same image, so software cannot tell them apart and
pulses PROGRAMN until FALLBACK reads 0, at most three times.

===========================  ====================================================
Running image                Image after a PROGRAMN pulse
===========================  ====================================================
Primary                      Fallback
Fallback                     Spare copy of the fallback
Spare copy                   Primary, or the fallback if the primary fails
===========================  ====================================================

If FALLBACK still reads 1 after the third pulse, the primary slot holds no
loadable image and the update is repeated from step 2. An update that is cut
off at any step, by a lost card or a lost supply, leaves the fallback in
place, and the device loads it at the next restart.

7 Clock and Resets
------------------

osc_125 must run before configuration ends. The image has no reset pin. Each
domain is reset from its PLL lock or clock-activity detector, and a full
restart is a reconfiguration through PROGRAMN, which the card drives.

phy_rst_n[1:0] are low from configuration until 2^20 core cycles (11.65 ms)
after the first release of rst_core, which covers the assumed PHY reset
time of 10 ms. They are never asserted again, so a later core reset leaves
the PHYs running. The PHYs are managed over phy_mdc and phy_mdio, with MDC
at clk_core / 40 (2.25 MHz).

8 Resets Seen at the Interfaces
-------------------------------

The Specification, section 10, gives the effect of each domain's reset. The
table below gives what happens to an access that arrives in the first cycle
after each reset ends.

=======  ================================================================================
Domain   First access after the release
=======  ================================================================================
core     A register access whose address phase ends within 60 ns of the release may
         still be answered as in reset. A later access is served. During the
         clearing sweeps (45.5 us at most) a classifier command ends at once with
         RESULT 1 (BUSY) and has no effect. A list, key or ONU table command stays
         BUSY until its sweep ends and then runs. A request pending across the
         reset is answered 0xDEADC0DE, not replayed. Counters read zero for
         1.3 us. Keys must be written again, because the switch state is cleared
         while the key RAM is not. The PHYs are not reset.
sram     Packets are dropped as NO_MEMBER until the ports rejoin, within 5 frames.
link     The first column sent is IDLE and the first message is FLUSH, sent once the
         return pair is aligned. Return messages are taken only from then on.
tx       A mailbox START written in the first cycle is sent in full.
rx0/rx1  A frame whose preamble starts after the release is received. A frame already
         in progress at the release is discarded.
qspi     The first qspi_sck edge after qspi_cs_n falls is the first opcode clock.
=======  ================================================================================

9 Concurrent Requests
---------------------

Where two requests can meet on one address or resource, the outcome is
listed below. Where the order is free, either order is correct and
verification must accept both.

=====================================  =======================================================================================
Requests                               Outcome
=====================================  =======================================================================================
List edit against a walk of the same   An edit commits and unlinks only between walks, in cycles in which no walk starts. A
bank                                   walk counted before the commit walks the list before the edit, and a walk counted after
                                       it walks the new list, so each walk produces exactly the booked count of copies.
                                       Handles and walks of other groups delay the end of the edit but not its commit.
Edit against a booked but unwalked     The packet gets the list as it stood at its booking read. The edit ends once every
packet of its group                    handle counted before its commit has been walked, within 9,268 core cycles (103.0 us)
                                       of the command, whatever the traffic.
Count read against an edit of the      Never refused. A classifier read in the commit cycle returns the new count. A packet
same group                             counted before the commit gets the old list and one counted after it the new list. A
                                       packet that the classifier finds without members is dropped as NO_MEMBER even if an
                                       insert commits before its booking read. A packet whose members are all deleted after
                                       its classifier read is dropped at booking with its slot freed and is counted in
                                       INGRESS_NO_MEMBER as well.
Uplink packet against a list edit,     Let W be the last qspi_sck clock of the LISTS_COMMAND write and R the 18th clock of the
seen at the pins                       first LISTS_STATUS read that shows BUSY clear. A packet whose last byte reaches the uplink
                                       pins more than 4.77 us before W gets the old list, and one whose first byte reaches them
                                       after R gets the new list. For every other packet the order is free (Specification,
                                       sections 3.5 and 6.5).
Edit against edit                      Commands are taken one at a time for all four ports. A second command written while BUSY
                                       is dropped and sets DROPPED, and the next accepted command clears it. An insert written
                                       after the BUSY of a delete has cleared finds the deleted node back in the free pool,
                                       also when the delete freed its only node.
Insert against a lookup of the         The order is free. A packet that meets the insert finds either no group or the new group,
same group                             never another. A packet whose lookup starts after BUSY of the insert has cleared finds it.
Lookup against a cuckoo move           A group in the move register is compared too, so a placed group is found during
                                       the move.
Insert of a key already present        Refused with DUPLICATE, and the group of the key is unchanged.
Two uplinks into one group             The merge takes whole packets, round robin when both are ready. Which packet is booked
                                       first, and so which one spills when a frame fills, is free. Each packet keeps its own
                                       epoch, and the marker of an epoch follows the packets of both uplinks.
Key write against a lane's read        WRITE_KEY only writes slot ~current and is refused while armed, when no copy can select
                                       ~current. The write is one RAM write, so the order is free and has no effect on copies.
Key arm against a lane's select        The order is free. S is later than all frames holding bookings, so a copy selected
                                       in that cycle is of a frame before S and uses slot current either way.
Retire against a lane's select         Retire waits until no copy of a frame before S remains. Copies of S and later select the
                                       same slot before and after the swap, so the order is free.
ONU table write against a copy         The walker reads the ONU entry when it writes the copy's list entry. The map and the copy
                                       use those values, and a later write affects later walks only. VALID does not gate copies.
ONU table read against the walker      A host read uses the read port in a cycle that the walk entries leave free, and can wait
                                       about 220 cycles behind a long walk, with BUSY set. A read in the cycle of a write to the
                                       same entry returns the old entry.
Flush against copies in flight         Each booked handle releases its slot reference exactly once. The framer releases every
                                       packet whose first copy it took, after its last copy or at the flush, and the
                                       scheduler's scan releases the others. A copy cut off in the cipher or on the link is
                                       not closed by K29.7 and is discarded by the MAC. CREDIT messages are ignored from the
                                       flush until FLUSH_ACK of the new session.
RESYNC against a running resync        Once the link has taken the FLUSH of the running sequence, the sequence restarts at its
                                       first step with the next session number, and only the FLUSH_ACK of that session is
                                       taken. A RESYNC written before that FLUSH is taken is served by it. The restarted scan
                                       finds the lists empty and releases no slot.
Release of one slot by several ports   Decrements are taken one per cycle and the slot is freed exactly once, at zero.
in one cycle
Release against the set of its slot    A release that arrives before booking has set the count is held and never frees the
                                       slot early. It raises ev_ref_error, as does a second set, and sets FAULT_STATUS.REF_ERROR.
Booking against the cutoff marker      The marker is in the packet stream, so each packet is either before it or after it.
                                       Packets before it are booked from the old epoch.
Register access during a core reset    A read returns 0xDEADC0DE and a write is refused and flagged. A write whose request crossed
                                       just before the reset may or may not take effect, but the reset clears its result anyway.
FRAME_BUDGET or FANOUT_LIMIT write     The new value applies from the next booking decision or insert. Bookings and members
against booking or an insert           already accepted stay, even if they exceed the new value.
CUTOFF_LEAD write against a cutoff     The new value applies to every cutoff that has not fired by the third core cycle after the
                                       register takes the write. A cutoff that is then already due fires at once.
Counter read against an increment      The order is free. The low-word read latches a consistent 64-bit value.
W1C write against an event of the      The event wins. The bit stays set and cpu_irq_n stays low if the bit is enabled.
same status bit
=====================================  =======================================================================================
