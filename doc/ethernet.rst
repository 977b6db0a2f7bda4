Ethernet paths
==============

Each receive port has its own MAC (``rgmii_rx``) and record buffer
(``record_buffer``), wrapped together as ``rx_port``. The MAC captures the
RGMII lines on the port's receive clock, checks every frame, unpacks its
records with the saturation of :doc:`formats` and writes them into the record
buffer as they arrive. The buffer makes a frame's records visible to the core
only after the whole frame has passed its checks. On the transmit side,
``update_formatter`` collects the updates that the statistics lane issues,
groups them into the update frames that steering closes and hands each
complete frame to ``rgmii_tx``, which sends it on port A. The two are wrapped as
``tx_port``. Port B transmits idle through ``rgmii_tx_idle``.

Receive MAC
-----------

Capture
~~~~~~~

RXD[3:0] and RX_CTL each enter an IDDRX1F clocked by RXC, which comes in on
a PCLK pin. The PHY is expected to add the RGMII internal delay to RXC, so
the clock edge sits in the middle of the data. The rising-edge half gives
bits 3:0 of the byte and RX_DV, the falling-edge half gives bits 7:4 and
RX_DV xor RX_ER. The parameter ``INPUT_DELAY`` places a DELAYG with that tap
value in front of each capture cell, to compensate the insertion delay of
the receive clock tree. The receive budget below sets it to 98 taps, and
the top level must pass that value. With ``OUT_OF_CONTEXT`` set, fabric
flops replace the IDDRX1F cells and no DELAYG is placed. This setting is
only for timing the unit alone, where the pins have no I/O cells.

Frame checks
~~~~~~~~~~~~

The MAC counts the bytes after the SFD and checks the frame as it arrives:
EtherType, IPv4 version and IHL, the fragment fields, the protocol, the
header checksum, the UDP destination port, the UDP length and the total
length, all as listed in :doc:`formats`. The record count N comes from the
IPv4 total length. The CRC runs over every byte including the FCS and must
end on the residue 0xDEBB20E3. Every frame ends in exactly one outcome.

================  =========================================  ====================
Outcome           Condition, first match wins                Counter
================  =========================================  ====================
FCS error         the CRC residue is wrong, or RX_ER was     FCS errors
                  signalled inside the frame
malformed         any other check of the feed frame fails,   malformed frames
                  including a preamble without 0x55 before
                  the SFD and a frame that ends in the
                  preamble
dropped full      the frame is good but one of its records   frames dropped full
                  found the record buffer full
accepted          the frame is good and fits                 frames accepted
================  =========================================  ====================

Each header check compares its byte, or the 16-bit word that the byte
ends, in the cycle the byte arrives. The result is registered and collected
into the header status one cycle later. A good frame is at least 78 bytes
long, so the status has settled long before the frame ends or hands over its
first record. The outcome is decided one rx cycle after RX_DV falls, from
registered compares of the CRC residue and of the byte count. The UDP port is
compared in the cycle of its second byte, as the feed port section below
assumes.

A false carrier (RX_DV low with RX_ER high) is not a frame and is ignored.
After a reset the MAC waits for RX_DV to be low before it looks for a
preamble, so it never starts inside a frame. A frame that is under way when
the reset ends, even one whose preamble starts in that cycle, is skipped and
not counted.

Records
~~~~~~~

The payload is shifted in a byte at a time. After the 32nd byte of a record
the MAC saturates price, volume and flow, sets ``saturated`` when any of
them changed and hands the record over as ``record_t``. ``frame_last`` is set
on record N of the frame, which is known from the header before the first
record arrives. The MAC hands over no record of a frame whose header has
already failed a check.

The clip tests run one cycle ahead, on the record as it will stand after its
last byte, so the saturation itself is only a multiplexer. ``rec_valid``
rises one cycle after the record register is loaded, in step with the frame
outcome, and the record register holds for at least 32 cycles. The last
record of a good frame reaches the record buffer four cycles before the
frame outcome. A record that ends with the frame (a frame without FCS)
arrives in the same cycle as the outcome, and the buffer does not write it.

In-band status
~~~~~~~~~~~~~~

Between frames the PHY sends its link status on RXD with RX_CTL low on both
edges. The MAC takes the nibble when two idle cycles in a row carry the same
value, and ``link_up`` is high when bit 0 (link) is set and bits 2:1 give
1000 Mb/s. The duplex bit is not used. The PHY must be set up through MDIO to
send in-band status, or the port never comes up.

Feed port
~~~~~~~~~

``FEED_UDP_PORT`` is a core-domain register that the receive domain reads
without a handshake. ``mac_config_sync`` passes it through two flops and
takes a new value only when two samples in a row agree. A write caught while
it changes can give a torn sample for one receive cycle, and that sample
never repeats, so it is never used. A new port value applies to every frame
whose port bytes arrive more than eight receive cycles after the write.

Record buffer
-------------

Storage and commit
~~~~~~~~~~~~~~~~~~

The buffer holds 512 records. Each record is stored as two rows of 108 bits
(216 bits for the 210 of ``record_t``), so the RAM is 1,024 rows and takes
six EBRs at 1,024 x 18. The write side keeps three pointers, counted in
records with one wrap bit, 10 bits in all. The depth is a power of two, so
the Gray code of a pointer changes one bit at the wrap too.

==================  ============================================================
Pointer             Meaning
==================  ============================================================
``write_ptr``       next record to write, moves with every record of the frame
``commit_ptr``      end of the last frame that passed every check and fitted
``publish_ptr``     what the core may see, steps by one record per rx cycle up
                    to ``commit_ptr``
==================  ============================================================

When a frame ends good and every one of its records fitted, ``commit_ptr``
takes ``write_ptr``. Any other frame rewinds ``write_ptr`` to ``commit_ptr``,
so its records vanish. The published pointer is turned into Gray code in a
register, and because it steps one record per cycle the Gray value changes
by exactly one bit at a time. A frame of 44 records is published in 44 rx
cycles, well before the next frame (at least 84 byte times later) can
commit. Writes pass through a register stage, and every row is written at
least four rx cycles before the published Gray pointer covers it.

The full check compares ``write_ptr`` with the synchronized read pointer,
which lags the true one, so the buffer can only look fuller than it is. It
compares the two in Gray code, from registers two rx cycles behind the
write pointer, which never moves in the two cycles before a record.

Receive path timing
~~~~~~~~~~~~~~~~~~~

The counts below start at the rising RXC edge at which the IDDRX1F samples
the low nibble of the last FCS byte. They follow from the register stages,
with the IDDRX1F presenting both halves of a byte at the next rising edge,
and include the rx cycle that the registered frame checks add.

===============================================  =========
Step                                             rx cycles
===============================================  =========
frame outcome reaches the record buffer          5
``commit_ptr`` takes the frame                   6
published Gray pointer covers record ``j``       8 + j
===============================================  =========

A temporary probe in ``tb_rgmii_rx`` (``make mac-test-rx``, seed 1, the
first six good frames) measured 6 cycles to the commit and 8 to the first
step of the Gray pointer. On the receive side of ``0e207df``, before the
frame checks were registered, it measured 5 and 7.

Core side
~~~~~~~~~

The core side synchronizes the published Gray pointer with two flops and
reads the two rows of each new record into a queue of three records held in
registers. ``head`` is queue entry 0 and ``next_seq`` comes from entry 1. A
pop shifts the queue at the next clock edge, so ``head`` and ``next_seq``
are valid in the cycle after a pop, as :doc:`units` requires. A record
counts as read, and its rows as free, when it enters the queue. The read
pointer in Gray code goes back to the write side through two flops.

Depth and backlog
~~~~~~~~~~~~~~~~~

The depth leaves room for one frame in progress beside the backlog. With
512 records and at most 44 in the frame being received, 468 records
committed ahead of it can wait for the core. At the full line one record
arrives every 268 ns, so the backlog lasts 468 x 268 ns = 125 us. The queue
of three records on the core side adds to this and is not counted.
:doc:`budget` derives the depth from the longest delay between a record
becoming visible and its acceptance.

Counters
~~~~~~~~

The four frame outcomes are counted on the write side in 3-bit Gray
counters. The core side synchronizes them and outputs, every core cycle, how
far each one moved. The number of records is taken from the steps of the
published pointer in the same way. The register file adds these increments
to counters 0 to 9 of :doc:`interface`.

==========================  =====  ======================================
Output                      Bits   Meaning
==========================  =====  ======================================
``count_accepted``          2      frames accepted this core cycle
``count_fcs_error``         2      frames with an FCS error
``count_malformed``         2      malformed frames
``count_dropped_full``      2      good frames dropped because full
``count_records``           3      records made visible this cycle
==========================  =====  ======================================

Receive clock monitor
~~~~~~~~~~~~~~~~~~~~~

``rx_clock_monitor`` divides the receive clock by 16 in a counter without
reset and samples the top bit in the core domain. Each change of the sampled
bit is an edge, nominally one every 64 ns. When 16 core cycles (320 ns) pass
without an edge, ``clock_active`` falls and ``rx_clock_lost`` rises.
``clock_active`` returns after 64 edges in a row, each within 320 ns of the
last, which takes 4.1 us. The monitor is reset by the core power-on reset
only, so no soft reset and no forced-down port reports the clock lost.

The reset controller must hold the rx reset of the port while
``rx_clock_lost`` is high. The reset is asserted at once, without the
stopped clock, and released on the receive clock after the monitor has seen
the clock again. A receive clock that stops and returns therefore always
takes its domain through a reset before the port is live again.

Ports
~~~~~

``rx_port`` has the "Record buffer to arbiter" interface of :doc:`units` and
these signals besides.

======================  ===  ======  ===========================================
Signal                  Dir  Clock   Meaning
======================  ===  ======  ===========================================
``rx_clk``              in   rx      receive clock, from RXC
``rx_rst``              in   rx      rx reset, released on the receive clock
``rx_request``          in   core    the reset block's rx reset request, which
                                     resets the read side at once
``rgmii_rxd``           in   pin     RXD[3:0]
``rgmii_rx_ctl``        in   pin     RX_CTL
``feed_udp_port``       in   core    ``FEED_UDP_PORT``
``rx_clock_lost``       out  core    the receive clock has stopped, hold the rx
                                     reset
``count_*``             out  core    counter increments, see above
======================  ===  ======  ===========================================

Update formatter
----------------

Issue and merge
~~~~~~~~~~~~~~~

The lane writes its updates into an issue FIFO of 16 entries (9-bit slot
and 128 bits, in distributed RAM). An update is issued in the cycle the
lane raises ``upd_valid``, and the formatter never pushes back. The merge
takes the update at the head of the FIFO in one cycle and stores it in the
next, the store phase, writing the high row at its slot and setting the
slot's flag, which means written and not yet released. The low row follows
one cycle later. The merge takes at most one update every two cycles. Its
cadence starts when an update is there to take, so an update issued while
the FIFO is empty reaches its store phase exactly two cycles after its
issue, whatever the cycle. The lane issues updates at least six cycles
apart, so the FIFO holds more than one update only under a fault, and then
up to 16.

The payload RAM holds 256 slots (512 rows), addressed by bits 7:0 of the
slot, and is written in the core domain and read in the tx domain.
``payload_ram`` instantiates two PDPW16KD blocks of 512 x 36 with their
output register on (``REGMODE`` set to ``OUTREG``). Yosys infers this RAM
without the output register, and the block's 5 ns clock-to-out then leaves
too little of the 6 ns tx period for routing. Read data appear two tx
cycles after the address, as with the inferred RAM and its fabric register.
``tb/models/ecp5_pdpw16kd.sv`` models the block for simulation, because the
Yosys cell library has only a blackbox for it.

Frames
~~~~~~

Closes from steering wait in a FIFO of 32. The formatter takes them in order
and walks the slots of the oldest open frame one per core cycle, passing a
slot once its flag is set. When the walk has passed the frame's last slot,
the frame is complete. It is handed to the transmit side as a descriptor
(first slot and count) through a descriptor FIFO of eight with Gray-coded
pointers, or it is dropped. The transmit side returns each descriptor with a
sent or not-sent status once the frame is on the wire or discarded, and only
then are the frame's slots released and their flags cleared. The release
walk clears one flag in every cycle that is not a store phase.

``slot_release`` gives the release pointer as a 9-bit slot, bit 8 being the
lap, counted from 0 after a core reset as steering counts its slots. Slot
``n`` is free for steering while ``(n - slot_release) mod 512`` is below 256,
and steering stalls while its next slot is not free.

Late updates
~~~~~~~~~~~~

The formatter stores an update of slot ``n`` only while
``(n - slot_release) mod 512`` is below 256. An update whose slot the release
pointer has already passed is discarded and counted as dropped. Such an
update belongs to a frame that was dropped while the update was still
inside the lane. The walk passes the slots of a dropped frame without
waiting, so the release pointer can pass them before all their updates are
issued. Without the lap the update would be taken for the slot's next lap,
and the real update of that lap would find the flag set and be lost. An
update could only be taken for a later lap if steering gave out 256 more
slots while it was still inside the lane, which the lane's short input
queue prevents.

An update that comes after the walk has passed its slot, while the release
pointer has not yet, is discarded too, because its frame has already been
decided.

Drops
~~~~~

An update is lost when the issue FIFO is full, or when its slot still
holds an update of the same lap (an update issued twice). A close is
lost when the close FIFO is full. After a loss the formatter drops, whole,
every frame that has not yet been handed to the transmit side and whose first
slot lies at or before the furthest lost slot. The walk passes the slots of
these frames without waiting, and an update of such a frame that arrives
later is discarded. A frame is also dropped when the descriptor FIFO is full
when it completes. Frames after the lost slots go on normally.

The formatter outputs ``count_updates_dropped``, the number of issued
updates that will never be sent, every core cycle, and ``count_frame_sent``
for each frame sent. An update is counted as dropped once: when it is lost,
when it arrives late or for a dropped frame, when its frame is dropped after
it was stored, or when its frame comes back not sent. The register file adds
``count_updates_dropped`` to counter 19 (updates dropped).

Two-horizon format
~~~~~~~~~~~~~~~~~~

The 24-byte update keeps two rows per slot and widens them from 64 to 96
bits, so the slot addressing, the merge's two writes per update, the frame
walk, the drop rule and the descriptors stay as they are. The payload RAM
becomes 512 rows of 96 bits in three EBRs instead of two, and the transmit
MAC loads a row every 12 bytes instead of 8. The issue FIFO entries grow by
64 bits, which adds 16 distributed-RAM cells. The growth was estimated at
about 7 % of the transmit side of four lanes. The transmit side of one lane
is 38 % smaller while the growth of the payload path and the transmit MAC
stays, so the share against the tenth that the specification allows has to
be estimated again.

Transmit MAC
------------

``rgmii_tx`` takes a descriptor when it is idle and sends the update frame of
:doc:`formats`: seven bytes 0x55 and the SFD, the Ethernet, IPv4 and UDP
headers (42 bytes), the N updates read from the payload RAM, zeros up to the
60-byte minimum (only for N = 1) and the FCS, followed by at least 12 idle
byte times. The IPv4 header checksum is computed during the preamble. The
identification field counts frames from 0 after each tx or core reset.

Addresses and ports
~~~~~~~~~~~~~~~~~~~

The six ``TX_*`` values (24 bytes) cross from the core domain one byte at a
time. A one-hot selector in the tx domain picks a byte of the register
outputs, two flops sample it, and the byte is taken when two samples after
the selector moved agree. Taken bytes go to a 16 x 8 distributed RAM (MAC
addresses and ports) and to eight byte registers (IP addresses, which the
checksum needs all at once). The loader moves on after each byte, so one
pass over the 24 bytes takes 120 tx cycles. It writes nothing while a
preamble or a header is being sent.

The header is built three cycles ahead of the line. A position counter picks,
for each of the 42 header bytes, the RAM, an IP register, a constant or
one of the frame fields (total length, identification, checksum, UDP
length), which are registered when the descriptor is taken. This replaces
the 336-bit header shift register and the 192-bit synchronizer of the first
version.

A frame starts only on a complete set of values. When the loader finds a
byte that differs from the stored one, it withdraws the set until one whole
pass finds every byte unchanged, and no frame starts in the cycle in which
it writes that byte. A frame therefore never mixes values from
before and after a register write, and the write applies to every frame
that starts more than 410 tx cycles (3.3 us) after it: up to three passes
and one header in progress. A frame that becomes ready while the set is
withdrawn waits. After a tx or core reset the first frame waits for two
passes, 240 tx cycles. Note that a value held in two registers (a MAC
address) is still written in two steps, and a frame between the two writes
carries the first one only.

TXD and TX_CTL leave through ODDRX1F cells on the tx clock, with TX_EN in the
first half of the cycle and TX_EN xor TX_ER in the second. TXC is forwarded
from the tx90 clock through an ODDRX1F that sends 1 then 0, so its edges sit
2 ns after the data changes, in the middle of each half.

Port B drives TX_CTL and TXD low and keeps TXC running.

Clock crossings
---------------

The bound is the largest routed skew or delay that each structure tolerates.

=====================  ============  ================================  ==================
Signal                 Direction     Structure                         Bound
=====================  ============  ================================  ==================
published pointer      rx to core    9-bit Gray, one bit per rx        skew between bits
                                     cycle, two flops                  below 8 ns
read pointer           core to rx    9-bit Gray, one record per core   skew below 20 ns
                                     cycle at most, two flops
record rows            rx to core    RAM, each row written four rx     none beyond the
                                     cycles or more before its         pointer
                                     pointer step
frame outcomes         rx to core    four 3-bit Gray counters, two     skew below 8 ns
                                     flops
link status            rx to core    one bit, two flops                none
clock monitor          rx to core    divided clock bit, three flops    none
feed port              core to rx    16 bits, two flops and the        skew below 8 ns
                                     agreement filter
transmit addresses     core to tx    one byte at a time through a      skew below 8 ns
                                     tx-side selector, two flops,
                                     two agreeing samples, and a
                                     whole unchanged pass before use
descriptor pointer     core to tx    4-bit Gray, two flops and a       skew below 8 ns,
                                     registered compare; the           descriptor data
                                     descriptor registers are          below 20 ns
                                     written a core cycle before
                                     the pointer moves
returned pointer and   tx to core    4-bit Gray and eight status       skew below 8 ns
status                               bits, two flops; a status bit
                                     settles a tx cycle before the
                                     pointer moves
payload rows           core to tx    RAM, written before the frame's   none beyond the
                                     descriptor                        pointer
resets                 both ways     ``mac_reset_sync``, asserted and  none
                                     released after two edges
=====================  ============  ================================  ==================

Resets
------

===============  ===================================================  ===============================================
Reset            Receive path                                         Transmit path
===============  ===================================================  ===============================================
rx of one port   frame in progress dropped; buffer flushed on both    not affected
                 sides; ``in_reset`` stays high until both sides are
                 out of reset
core             frame in progress dropped; every record buffer       formatter emptied; the frame on the line ends
                 flushed on both sides; the rx domains run on         with an error byte; for 256 core cycles the
                                                                      slot flags are cleared and updates wait in the
                                                                      issue FIFOs
tx               not affected                                         the frame on the line ends with an error byte
                                                                      (TX_EN and TX_ER high); while the reset lasts
                                                                      every queued descriptor comes back not sent,
                                                                      one per tx cycle, so the updates issued
                                                                      meanwhile are counted dropped
===============  ===================================================  ===============================================

A core reset reaches the write side of the record buffer through a reset
synchronizer. An rx reset comes released on the receive clock already, so
it resets the write side directly. The read side is reset by the rx
request in the core domain, before the write side clears its pointer, and
stays in reset until a synchronizer has seen the rx reset fall. The write
side's pointer registers reset asynchronously, so the flush happens even
while the receive clock is stopped. The exact edges are in the reset table
of :doc:`clocks`.

RGMII timing budgets
--------------------

Receive
~~~~~~~

The PHY delays RXC by a quarter period, so each half cycle of 4.0 ns has its
clock edge in the middle. Figures marked assumed must be confirmed for the
chosen PHY, board and placed design.

===========================================================  ==========  =========
Item                                                         Setup (ns)  Hold (ns)
===========================================================  ==========  =========
data valid around RXC at the PHY pins (RGMII v2.0, assumed)  1.2         1.2
board skew between RXC and data (assumed)                    -0.1        -0.1
IDDRX1F setup and hold (assumed)                             -0.2        -0.2
insertion delay and DELAYG tap error (assumed)               -0.3        -0.3
margin                                                       0.6         0.6
===========================================================  ==========  =========

RXC reaches the IDDRX1F through its PCLK pin, a DCCA and the primary clock
tree, while the data come from the neighbouring pad, so the capture edge is
late by the clock insertion delay less the data path. The data must be
delayed by the same amount to keep the edge in the middle of the window.

==============================================  ========  ======================
Figure                                          Value     Source
==============================================  ========  ======================
clock insertion delay, PCLK pin to I/O logic    2.50 ns   assumed
data path, pad to I/O logic                     0.05 ns   nextpnr, routed
DELAYG tap                                      25 ps     assumed
``INPUT_DELAY``                                 98 taps   (2.50 - 0.05) / 0.025
==============================================  ========  ======================

The nextpnr timing model leaves global clock routing at zero, so the
routed design cannot give the insertion delay, and nextpnr writes only the
tap count to the bitstream, whatever ``DEL_MODE`` says. The figure must be
confirmed from the device data sheet for speed grade 7 or measured on the
board. If it turns out different, set ``INPUT_DELAY`` to the insertion
delay less 0.05 ns, divided by 25 ps. The budget allows 0.3 ns of error in
that figure and keeps 0.6 ns of margin beyond it. With ``INPUT_DELAY``
at 0, the capture edge would sit 2.45 ns after the middle of the window,
beyond its 1.2 ns.

``tb_rgmii_rx`` delays the receive clock by 2.45 ns against the pins, as
the clock tree does, and runs ``rgmii_rx`` with 98 taps through the DELAYG
model. With 0 taps the same testbench captures the wrong nibbles and fails. The
top-level testbench delays both receive clocks by the same 2.45 ns between
the PHY models and the pins, and the top level passes 98 taps to both
receive MACs. With the top level's delay set to 0, the short case received
no frame and failed every counter check (run once by hand on ``e20252f``).

Transmit
~~~~~~~~

TXD and TX_CTL change on the rising tx edge, and TXC follows 2.0 ns later
from the tx90 clock. The PHY's own transmit delay must be off.

====================================================  ==========  =========
Item                                                  Setup (ns)  Hold (ns)
====================================================  ==========  =========
TXC edge after a data change and before the next one  2.0         2.0
skew between ODDRX1F outputs in one bank (assumed)    -0.2        -0.2
phase error of tx90 against tx (assumed)              -0.1        -0.1
board skew between TXC and data (assumed)             -0.1        -0.1
PHY input setup and hold (RGMII v2.0, assumed)        -1.0        -1.0
margin                                                0.6         0.6
====================================================  ==========  =========

Out-of-context timing
---------------------

Both paths are timed alone with nextpnr, a third above their clocks: 167 MHz
for rx, tx and tx90 and 67 MHz for the core side. Synthesis uses
``-nowidelut``, as the full flow does. Run ``make mac-timing`` (seed with
``MAC_SEED``). The reports are in ``build/mac/timing``.

The figures below are Fmax in MHz from ``make mac-timing MAC_SEED=1``, ``2``
and ``3`` on the record buffer of 512 records and the formatter of one lane
described here, with nextpnr run on one thread.

========  ==========  ======  ======  ======  ========
Path      Clock       Seed 1  Seed 2  Seed 3  Target
========  ==========  ======  ======  ======  ========
rx_port   rx_clk      186.5   186.9   200.5   167
rx_port   clk         121.7   130.8   118.1   67
tx_port   tx_clk      188.6   176.4   193.0   167
tx_port   tx90        1009    1009    1009    167
tx_port   clk         103.1   108.3   107.4   67
========  ==========  ======  ======  ======  ========

========  ===========  ==========  =========  =====
Path      Logic cells  Flip-flops  RAM cells  EBR
========  ===========  ==========  =========  =====
rx_port   1,290        1,674       0          6
tx_port   2,095        1,039       68         2
========  ===========  ==========  =========  =====

Logic cells are nextpnr's TRELLIS_COMB, which include carry and
distributed-RAM cells. The receive port fits its estimate of 2,400 LUTs,
but its record buffer of 512 records takes six EBRs against the four of the
estimate.

The table compares both paths on seed 1 before and after the record buffer
of 512 records and the formatter of one lane, both run with the same tools.

========================  ============  ===========  ============  ===========
Figure                    rx_port       rx_port      tx_port       tx_port
                          before        after        before        after
========================  ============  ===========  ============  ===========
logic cells               1,270         1,290        3,389         2,095
flip-flops                1,660         1,674        1,113         1,039
distributed-RAM cells     0             0            169           68
EBR                       3             6            2             2
core clock Fmax           124.5 MHz     121.7 MHz    78.8 MHz      103.1 MHz
rx or tx clock Fmax       202.3 MHz     186.5 MHz    199.3 MHz     188.6 MHz
========================  ============  ===========  ============  ===========

The receive port gains three EBRs and the 10-bit pointers. The transmit side
loses three of its four issue FIFOs, their 4:1 read multiplexer of 136
bits and the hold of the release pointer at the FIFO heads, so it falls by
1,294 logic cells (38 %).

The transmit side of the first version missed 167 MHz on every seed
(162.3 to 163.3 MHz) on the read of the payload RAM, which started with the
EBR's clock-to-out of 5.05 ns. With the output register of the block in use,
the tx clock meets 167 MHz on all three seeds. The paths that then came up
were in the new header logic (the selector of the stored byte, the frame
length adder and the byte multiplexer), each cut by a register stage ahead
of the header, and the descriptor handshake. The transmit side of the
formatter now registers whether a descriptor waits and whether one is
queued behind the frame on the line, so the take and the end of a frame no
longer follow the pointer compare. The compare works on the synchronized
write pointer as a third stage, so a frame starts one tx cycle (8 ns) later
after its descriptor is written than in the first version. The delay is
fixed and adds nothing to the synchronizer uncertainty.

Receive logic levels
~~~~~~~~~~~~~~~~~~~~

The first routed runs of the whole design missed 125 MHz on one receive
clock per seed, on paths of 11 to 15 LUT levels through the header checks
(``receive_a.status`` to ``receive_a.header_bad``, see the third
place-and-route record in ``runs/``). Alone, the same receive port had at
most 6 levels. In the synthesized netlist of the whole design of
``0e207df`` the header check took 12 levels on port A and 10 on port B. Yosys maps the whole design
in one ABC9 run, and the likely cause is that ABC9 trades depth for area
wherever the longest path of the design, in the core, leaves room.
Registers bound the depth whatever the mapper does, so the receive side now
works as follows:

* every header check is registered, and the header status collects the
  results a cycle later,
* the frame outcome is decided one rx cycle after RX_DV falls, from
  registered compares of the CRC residue and the byte count,
* the header positions are decoded into one flag per field, a byte ahead,
* the clip tests of the saturation run a cycle ahead of the hand-over,
* every bit of the CRC step is a single XOR tree over the byte and the old
  CRC instead of eight chained steps,
* the record buffer's full check compares Gray values from registers, so
  the decode chain of the read pointer (8 levels in the whole design) is
  gone.

``make mac-levels`` counts the LUT levels in front of every flip-flop on
the receive clocks in ``build/flow/lsws_top.json``, where the entry into a
carry chain counts as one level and the ripple along it as none. It prints
the deepest paths and fails above 6 levels (``MAC_LEVELS_LIMIT``). On the
netlist of ``0e207df`` it failed with 12 and 10 levels.

The table compares the receive side of ``0e207df`` (before) with the one
described here (after). The whole-design figures come from ``make synth``
and ``make mac-levels`` on the design with the trace capture and the
snapshot, the others from ``make mac-timing-rx`` on seeds 1 to 3.

====================================  =====================  =====================
rx_port                               Before                 After
====================================  =====================  =====================
logic cells                           1,384                  1,271
flip-flops                            1,606                  1,660
rx_clk Fmax, seeds 1, 2, 3            170.5, 180.5, 189.1    199.5, 209.4, 221.4
worst rx path, seed 1                 5.87 ns, 6 LUTs        5.01 ns, a 20-bit
                                      (port compare to       carry chain and one
                                      ``header_bad``)        LUT (checksum adder)
worst rx path, seeds 2 and 3          6 LUTs, 4 LUTs and a   the checksum adder
                                      carry chain            on both
deepest path of the whole design      12 and 10 levels       5 and 5 levels
                                      (rx_a, rx_b)           (rx_a, rx_b)
====================================  =====================  =====================

The three short top-level cases (``make sim-short sim-arbiter sim-resets``)
pass before and after with the same counts, and their dumps show the same
update frames byte for byte and the same L for every update. The records
reach the core 8 ns later, and the issue cycles of 202 of the 1,103 updates
move: 180 by one wheel slot (2 core cycles) later, 10 by two slots later
and 12 of the reset case by one slot earlier. The cause of the earlier
ones was not traced.

The receive side was not placed and routed at full size after this change,
so the routed receive clocks of the whole design are not yet known.

The next table records an earlier change of the transmit side of four
lanes, all on seed 1. The first column is the first version as it was
reported, synthesized without ``-nowidelut``, the second is the same design
synthesized with it, and the third is the transmit side of four lanes after
the change.

=======================  ===========  ================  ==========
tx_port                  First run    First version,    After the
                                      same settings     change
=======================  ===========  ================  ==========
logic cells              3,835        3,552             3,370
flip-flops               2,502        2,502             1,113
distributed-RAM cells    185          185               169
EBR                      2            2                 2
tx_clk Fmax, seed 1      163.3 MHz    163.6 MHz         191.8 MHz
=======================  ===========  ================  ==========

The address loader and the header built byte by byte remove about 1,400
flip-flops (the 336-bit header register and the 192-bit synchronizer with
its five stages), but not logic cells: the byte selector over the 24
configuration bytes costs about as many LUTs as the header shift register
saved. The logic cells fall by 182 (5 %) through the slot flags, now kept
four to a word of distributed RAM (20 blocks fewer), and through the loss
selection, which turns only the furthest lost slot back into a lap instead
of all six. With four lanes the transmit side stayed at more than twice the
1,500 LUTs of the estimate, its floor set by the four issue FIFOs and their
read multiplexer. With one lane it takes 2,095 logic cells, still above the
estimate. The transmit MAC takes about 900 of them, mostly in the CRC and
the header.

Tests
-----

``make mac-test`` runs both testbenches. ``make mac-plant`` runs them on
copies with a planted fault and fails unless each testbench fails.

=====================  ==========================================================
Testbench              What it drives and checks
=====================  ==========================================================
``tb_rgmii_rx``        frames of 1 to 44 records with saturating fields, every
                       malformed class and FCS error each followed by a good
                       frame (among them a frame without FCS, whose last record
                       ends with the frame), back-to-back frames with core
                       stalls, a buffer filled to its 512 records and the
                       queue of three, a frame one record too long for the
                       room left and one that fits it exactly,
                       a port change, ``FEED_UDP_PORT`` written on every rx
                       cycle and at four phases around the port bytes (frames
                       to the old, the new and a mixed port), rx and core
                       resets in mid-frame with a pop in the first cycle
                       after, frames whose first byte is sampled from two
                       edges before to one after the edge that releases an
                       rx reset, the link through a 700 ns rx reset with a
                       frame on the release edge, frames on the last edge
                       that samples a core reset high and on the first edge
                       16 ns after it falls, the clock monitor
                       through a core reset, a drifting receive clock
                       (up to 300 ppm), a stopped clock and link changes;
                       every record, every counter, and that the published
                       Gray pointer moves at most one bit per rx cycle
``tb_update_tx``       updates at random intervals and in consecutive cycles,
                       frames of 1 to 44 updates, a late update that holds
                       back 190 later slots, a flooded issue FIFO, nine short
                       frames completing while a long one is sent (the
                       descriptor FIFO takes seven, two are dropped), new
                       addresses written while frames wait, a tx reset in
                       mid-frame, a tx reset with five frames queued, a core
                       reset in mid-frame with an update in the first cycle
                       after, 33 frames closed while the flags are cleared
                       after a core reset (the close FIFO loses the last close
                       and all 33 frames are dropped), and the case of review
                       row T5 on the slots of ``tests/cases/slot-lap.json``:
                       frame 10 to 19 dropped with the updates of 10 to 14
                       in, the release pointer at 30, the update of 15
                       issued then, and slot 271, the next lap of 15, in a
                       frame that is sent; every frame byte against frames
                       built by ``tb/fmt/update_cases.py`` with its own IPv4
                       checksum and CRC, the counters, the gap, the release
                       pointer and the number of late updates discarded in
                       the T5 case, and that every update issued while the
                       issue FIFO is empty reaches its store phase two
                       cycles later, and every address changed at each tx
                       cycle from 0.5 us before the end of a 44-update frame
                       to the start of the 1-update frame queued behind it,
                       and around that start behind frames of 40 to 43
                       updates
=====================  ==========================================================

The descriptor and close FIFO cases are timed with wide margins, so their
outcome does not depend on cycle timing that the frame reference leaves
out. The long frame takes 308 core cycles on the line and the short frames
complete within 40, and the 33 closes arrive within the 256 cycles of the
flag clearing. Frames sent around an address change may carry either the
old or the new addresses, and the testbench accepts either, but never a
mix. In the sweep of the change over the end of a long frame, every byte
of the two sets differs, so the first byte that the loader writes after the
change is always a changed one. The loader writes a byte every five tx
cycles from the end of a header, so the length of the long frame sets the
loader's step when the queued frame is taken, and the five lengths of the
sweep give each step once. The run fails unless both sets are seen in the
frames behind the change.

``make mac-plant`` builds these faulty copies and expects the named
failure from each.

==========================================  ================  =======================================
Fault                                       Testbench         Failure
==========================================  ================  =======================================
Gray pointer jumps to the committed count   ``tb_rgmii_rx``   Gray pointer moved by more than one bit
header checksum without the protocol byte   ``tb_update_tx``  frame differs at byte 24 or 25
receive data delay left at 0 taps           ``tb_rgmii_rx``   no good frame accepted
update placed by its 8-bit slot             ``tb_update_tx``  no late update discarded, a frame lost
frame pushed into a full descriptor FIFO    ``tb_update_tx``  a frame differs or is missing
addresses kept while the loader rewrites    ``tb_update_tx``  a frame differs
==========================================  ================  =======================================
