Interface
=========

This page specifies everything that you can see at the design's balls and
registers: the top-level ports, the host command protocol, the register map
and the outcome of requests that meet on one address or resource.

Top-level ports
---------------

Every port has its ball, bank and I/O standard in ``constraints/lsws.lpf``,
and the table below gives the same data with the direction and the clock that
launches or samples the port. ``make doc-check`` compares the two. Banks 0
to 4 run at 3.3 V, and banks 6 and 7 at 2.5 V. Outputs with a
forwarded clock (``a_txc``, ``b_txc``, ``sram_clk``) are launched by the
clock named, and the RGMII data pins carry one nibble on each edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 8 20 14

   * - Port
     - Dir
     - Balls, bit 0 first
     - Bank
     - I/O
     - Clock
   * - ``osc_25m``
     - in
     - A2
     - 0
     - LVCMOS33
     - reference of the PLL
   * - ``reset_button_n``
     - in
     - B4
     - 0
     - LVCMOS33, pull-up
     - asynchronous
   * - ``trigger_in``
     - in
     - A4
     - 0
     - LVCMOS33
     - asynchronous, synchronized in core
   * - ``trigger_out``
     - out
     - D5
     - 0
     - LVCMOS33, 8 mA, fast
     - core
   * - ``led[7:0]``
     - out
     - C5 E6 D6 C6 B6 A5 A6 A8
     - 0
     - LVCMOS33, 4 mA, slow
     - core
   * - ``a_rxc``
     - in
     - N6
     - 7
     - LVCMOS25
     - is rx_a
   * - ``a_rx_ctl``
     - in
     - N5
     - 7
     - LVCMOS25
     - rx_a, both edges
   * - ``a_rxd[3:0]``
     - in
     - M6 M4 K4 L4
     - 7
     - LVCMOS25
     - rx_a, both edges
   * - ``a_txc``
     - out
     - K5
     - 7
     - LVCMOS25, 8 mA, fast
     - tx90, forwarded
   * - ``a_tx_ctl``
     - out
     - J4
     - 7
     - LVCMOS25, 8 mA, fast
     - tx, both edges
   * - ``a_txd[3:0]``
     - out
     - J6 K6 H4 L5
     - 7
     - LVCMOS25, 8 mA, fast
     - tx, both edges
   * - ``b_rxc``
     - in
     - H2
     - 6
     - LVCMOS25
     - is rx_b
   * - ``b_rx_ctl``
     - in
     - H1
     - 6
     - LVCMOS25
     - rx_b, both edges
   * - ``b_rxd[3:0]``
     - in
     - H3 J3 K2 J1
     - 6
     - LVCMOS25
     - rx_b, both edges
   * - ``b_txc``
     - out
     - K3
     - 6
     - LVCMOS25, 8 mA, fast
     - tx90, forwarded
   * - ``b_tx_ctl``
     - out
     - L3
     - 6
     - LVCMOS25, 8 mA, fast
     - tx, both edges
   * - ``b_txd[3:0]``
     - out
     - L2 M1 K1 L1
     - 6
     - LVCMOS25, 8 mA, fast
     - tx, both edges
   * - ``mdc``
     - out
     - F5
     - 7
     - LVCMOS25, 8 mA, fast
     - core
   * - ``mdio``
     - inout
     - F4
     - 7
     - LVCMOS25, 8 mA, fast
     - core
   * - ``phy_a_reset_n``
     - out
     - H6
     - 7
     - LVCMOS25, 8 mA, fast
     - core
   * - ``phy_b_reset_n``
     - out
     - N1
     - 6
     - LVCMOS25, 8 mA, fast
     - core
   * - ``sram_clk``
     - out
     - V23
     - 3
     - LVCMOS33, 8 mA, fast
     - sram, forwarded
   * - ``sram_addr[19:0]``
     - out
     - U26 T26 V24 W26 W25 W24 AA22 AA23 AB24 AA24 AB25 AA25 AE25
       AD25 AF25 AE26 AD26 AC26 AB26 AA26
     - 3, 4
     - LVCMOS33, 8 mA, fast
     - sram
   * - ``sram_we_n``
     - out
     - U22
     - 3
     - LVCMOS33, 8 mA, fast
     - sram
   * - ``sram_ce_n``
     - out
     - C22
     - 1
     - LVCMOS33, 8 mA, fast
     - sram
   * - ``sram_dq[71:0]``
     - inout
     - C25 C26 C23 C24 D23 D24 B26 B24 D25 E26 E24 D26 F25 F26 E23
       F24 F22 F23 H22 H21 J21 K21 H23 L22 K22 J23 M21 M23 K23 L23
       N21 N22 H24 J24 H25 H26 K25 J26 K24 L24 L25 M26 K26 L26 N26
       N25 N24 M24 P23 P22 P21 N23 R23 T22 R21 T23 U21 U23 W23 V21
       W22 W21 T24 U24 R24 P24 P25 P26 T25 R26 V26 U25
     - 2, 3
     - LVCMOS33, 8 mA, fast
     - sram
   * - ``usb_clkout``
     - in
     - A12
     - 0
     - LVCMOS33
     - is host
   * - ``usb_d[7:0]``
     - inout
     - E8 D8 D9 C9 E10 D10 C10 B10
     - 0
     - LVCMOS33, 8 mA, fast
     - host
   * - ``usb_rxf_n``
     - in
     - A10
     - 0
     - LVCMOS33
     - host
   * - ``usb_txe_n``
     - in
     - A11
     - 0
     - LVCMOS33
     - host
   * - ``usb_rd_n``
     - out
     - C11
     - 0
     - LVCMOS33, 8 mA, fast
     - host
   * - ``usb_wr_n``
     - out
     - B11
     - 0
     - LVCMOS33, 8 mA, fast
     - host
   * - ``usb_oe_n``
     - out
     - E11
     - 0
     - LVCMOS33, 8 mA, fast
     - host
   * - ``usb_siwu``
     - out
     - D11
     - 0
     - LVCMOS33, 8 mA, fast
     - host

``led[7:0]`` shows the state of the design. A bit is high while its
condition holds.

===  =====================================================================
LED  Condition
===  =====================================================================
0    PLL locked
1    core in reset
2    port A live
3    port B live
4    link A up
5    link B up
6    lane sweeping its state (``sweep_busy``)
7    heartbeat, toggling every 2^25 core cycles (0.67 s)
===  =====================================================================

Host command protocol
---------------------

The host talks to the design through the USB FIFO bridge in synchronous 245
FIFO mode. Every command is a byte sequence from the host, and every command
gets exactly one reply. Multi-byte fields are big-endian.

==========  ===========================  =====================================
Command     Host sends                   Design replies
==========  ===========================  =====================================
write       0x57, address (2), data (4)  0x77, status
read        0x52, address (2)            0x72, status, data (4)
burst read  0x42, address (2), N (1)     0x62, status, N words of 4 bytes,
                                         from address, address + 4, ...
==========  ===========================  =====================================

Status is 0x00 when the access was made and 0x01 when the core refused it as
busy. A refused write has no effect, and a refused read returns zero data.
In a burst, one busy word makes the status 0x01 and its data zero. N is 0 to
255. N = 0 gives the reply 0x62 and status 0x00, with no words. An unknown
command byte is answered with 0xEE and dropped.

The core is busy while it is in reset (a core or sram soft reset, or the
power-on reset), while the lane sweeps its state after a reset, and during
a horizon apply. Which accesses are refused then depends on the range.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Core in reset
     - Sweep or apply
   * - ``ID``, ``VERSION``, ``CONTROL``, ``STATUS``
     - served
     - served
   * - trace registers and window (0x0400 to 0x07FF), reads and writes
     - served
     - served
   * - reads of ``SNAPSHOT_STATUS`` and of the snapshot words (0x0200 to
       0x02FC)
     - refused
     - served
   * - every other access, ``SNAPSHOT_COMMAND`` writes included
     - refused
     - refused

The always-served registers let you watch a core held in reset and reset it
again. The trace capture runs on the power-on reset only, so its registers
and buffer stay readable through every soft reset. A snapshot word is read
from the lane three cycles after the request, and it is refused when the
core is in reset in any of the four core cycles from the request to the
acknowledge, because the reset clears the lane's holding registers.

Registers
---------

Registers are 32 bits at byte addresses. Configuration registers keep their
value through every soft reset and are set only at power-on. A write-only
register reads as zero. Bits outside a register's fields read as zero,
except in ``HORIZON0`` to ``HORIZON3`` and ``MAP_VALUE``, which keep the
whole word written.

=======  =====================  ======  ==========  ============================
Address  Name                   Access  Power-on    Fields
=======  =====================  ======  ==========  ============================
0x0000   ``ID``                 RO      0x4C535753  "LSWS"
0x0004   ``VERSION``            RO      0x00010000
0x0008   ``CONTROL``            RW      0           [0] core, [1] sram, [2] tx,
                                                    [3] rx_a, [4] rx_b, [5] host
                                                    soft reset (write 1, reads
                                                    0); [8] force port A down,
                                                    [9] force port B down
0x000C   ``STATUS``             RO                  [0] core busy, [1] PLL
                                                    lock, [2] port A live, [3]
                                                    port B live, [4] rx_a clock
                                                    active, [5] rx_b clock
                                                    active, [6] link A up, [7]
                                                    link B up
0x0010   ``FEED_UDP_PORT``      RW      30001       [15:0]
0x0014   ``GAP_TIME``           RW      1000        [23:0] core cycles
0x0018   ``SCRATCH``            RW      0           [31:0]
0x0020   ``HORIZON0`` .. 3      RW      shadow      [21:0] ticks, at 0x20, 0x24,
                                                    0x28, 0x2C
0x0030   ``HORIZON_APPLY``      WO                  write any value: validate
                                                    and apply the shadow set
0x0034   ``HORIZON_STATUS``     RO      0           [0] last apply refused
0x0040   ``TX_DST_MAC_HI``      RW      0           [15:0] bytes 0-1
0x0044   ``TX_DST_MAC_LO``      RW      0           [31:0] bytes 2-5
0x0048   ``TX_SRC_MAC_HI``      RW      0           [15:0]
0x004C   ``TX_SRC_MAC_LO``      RW      0           [31:0]
0x0050   ``TX_SRC_IP``          RW      0
0x0054   ``TX_DST_IP``          RW      0
0x0058   ``TX_PORTS``           RW      0           [31:16] source, [15:0]
                                                    destination UDP port
0x0060   ``MDIO_COMMAND``       RW      0           [15:0] data, [20:16]
                                                    register, [28:24] PHY,
                                                    [31:30] op code, see "PHY
                                                    management"
0x0064   ``MDIO_STATUS``        RO      0           [15:0] read data, [16]
                                                    busy, [17] done, [18]
                                                    refused, [19] no answer
0x0068   ``PHY_CONTROL``        RW      0x00000303  [0] hold PHY A in reset,
                                                    [1] hold PHY B in reset,
                                                    [8] and [9] reset pin of
                                                    A and B low (RO)
0x0080   ``MAP_ID``             RW      0           instrument ID
0x0084   ``MAP_VALUE``          RW      0           [10:0] index, [13:12]
                                                    horizon, [16] valid
0x0088   ``MAP_COMMAND``        WO                  [1:0] 1 write, 2 read, 3
                                                    look up; [4] hash 0 or 1;
                                                    [9:8] way
0x008C   ``MAP_RESULT_ID``      RO      0           ID of the entry read
0x0090   ``MAP_RESULT_VALUE``   RO      0           value read, [17] found
0x0100   counters               RO      0           see below
0x0200   ``SNAPSHOT_COMMAND``   WO                  [10:0] instrument index,
                                                    write to start a snapshot
0x0204   ``SNAPSHOT_STATUS``    RO      0           [0] done, [26:16] index of
                                                    the last command
0x0220   snapshot words         RO      0           40 words to 0x02BC, see
                                                    "Snapshot"
0x0400   ``TRACE_CONTROL``      WO                  [0] arm, [1] host trigger
                                                    (write 1, reads 0)
0x0404   ``TRACE_CONFIG``       RW      0x02FD0400  [10:0] pre-trigger
                                                    entries, [25:16] kinds
                                                    enabled
0x0408   ``TRACE_TRIGGER``      RW      0x08        [4:0] sources enabled
0x040C   ``TRACE_MATCH_INDEX``  RW      0           [10:0] instrument index
0x0410   ``TRACE_MATCH_SEQ``    RW      0           [31:0] sequence bits 31:0
0x0414   ``TRACE_ERROR_MASK``   RW      0           [24:0] counter k
0x0418   ``TRACE_STATUS``       RO      0           [1:0] state, [4] stamp FIFO
                                                    error, [12:8] sources
0x041C   ``TRACE_ENTRIES``      RO      0           [11:0] entries held
0x0420   ``TRACE_POSITION``     RO      0           [11:0] position of the
                                                    trigger entry
0x0424   ``TRACE_DROPPED``      RO      0           [31:0] entries dropped
0x0428   ``TRACE_PAGE``         RW      0           [5:0] window page
0x0600   trace window           RO                  32 entries of four words,
                                                    see :doc:`trace`
=======  =====================  ======  ==========  ============================

The shadow horizons power on at 1,000, 10,000, 100,000 and 1,000,000 ticks,
and these are also in force at power-on.

Set ``GAP_TIME`` above the largest skew between the two copies of the feed,
or a gap can be skipped before the lagging copy has shown the records that
the leading copy lost (see :doc:`formal`). The skew is the largest
difference between the cycles at which the two ports make the same record
visible, which includes the reception of a whole frame when the copies frame
the records differently. A record becomes visible only once its frame has
passed its FCS, so a port that is in step can show nothing for a whole frame
time (about 590 core cycles for 44 records). Keep ``GAP_TIME`` below the
backlog of the record buffers, 2,840 core cycles at the full line (see
:doc:`budget`), or the leading copy overflows while the arbiter waits.

A map write places ``MAP_ID`` and ``MAP_VALUE`` in the given way of the set
that the given hash selects. A read returns that way's entry. A look-up
searches both sets as the event path does and returns the value with [17]
set when the ID is found.

Counters
~~~~~~~~

Each of the 25 counters is 32 bits at ``0x0100 + 4 k``, wraps, and is
cleared by a core reset. The words from 0x0164 to 0x01FC read as zero.

==  ==========================  ==  ==========================
k   Counter                     k   Counter
==  ==========================  ==  ==========================
0   port A frames accepted      10  records delivered
1   port A FCS errors           11  duplicates dropped
2   port A malformed frames     12  gaps
3   port A records              13  sequence numbers skipped
4   port A frames dropped full  14  stray heads discarded
5   port B frames accepted      15  resynchronizations
6   port B FCS errors           16  unmapped records
7   port B malformed frames     17  updates issued
8   port B records              18  update frames sent
9   port B frames dropped full  19  updates dropped
20  saturated records           21  clamped timestamps
22  forced-out entries          23  horizon sets refused
24  lagging updates
==  ==========================  ==  ==========================

Counter 24 (0x0160) counts the issued updates whose horizon block carries
the lag flag (bit 31, see :doc:`formats`), each in the cycle of its issue.
An update counts in counter 17 and in each of counters 20, 21, 22 and 24
whose flag it carries.

Snapshot
~~~~~~~~

A snapshot copies the state of one instrument, as the lane keeps it (see
:doc:`lane`), into a holding register from which you read it word by word.
Write the instrument index to ``SNAPSHOT_COMMAND``, read ``SNAPSHOT_STATUS``
until bit 0 is set, and then read the words below, for example with one
burst read of 40 words from 0x0220. The words keep their values until the
next ``SNAPSHOT_COMMAND`` write or core reset, so you can read them in any
order and more than once.

Every word describes the same event boundary: the state after each event on
the instrument that the lane accepted before the snapshot began, and after
no later event. ``SNAP_SEQ`` is the sequence number of the last of these
events. The count ``n`` of horizon 3 is zero exactly when the instrument has
had no event since the last core reset or horizon change, and every word is
then zero.

A value wider than 32 bits takes two words. For the value ``v`` that the
reference model's snapshot gives, the ``LO`` word is ``v mod 2^32`` and the
``HI`` word is ``floor(v / 2^32) mod 2^32``, which for a signed value is its
two's complement sign-extended to 64 bits. A one-word signed value is
sign-extended to 32 bits. The other unused bits read as zero, and so do the
words marked reserved.

==============  ================  ==============================  ==============
Address         Name              Contents                        Model key
==============  ================  ==============================  ==============
0x0220          ``SNAP_SEQ_LO``   last sequence number, 31:0      ``last_seq``
0x0224          ``SNAP_SEQ_HI``   last sequence number, 63:32     ``last_seq``
0x0228          ``SNAP_TS_LO``    clamped last timestamp, 31:0    ``last_ts``
0x022C          ``SNAP_TS_HI``    clamped last timestamp, 63:32   ``last_ts``
0x0230          ``SNAP_HEAD``     [8:0] ring position of the      ``head``
                                  next entry
0x0234          ``SNAP_FORCED``   [15:0] forced-out count,        ``forced_out``
                                  saturating
0x0238, 0x023C                    reserved
0x0240 + 32 h   ``SNAP_N``        [9:0] ``n`` of horizon ``h``    ``n``
0x0244 + 32 h   ``SNAP_VOLUME``   [20:0] ``sum_volume``           ``sum_volume``
0x0248 + 32 h   ``SNAP_FLOW``     ``sum_flow``, signed            ``sum_flow``
0x024C + 32 h   ``SNAP_SUM_LO``   ``S``, price sum, 31:0          ``sum_price``
0x0250 + 32 h   ``SNAP_SUM_HI``   ``S``, 63:32, sign-extended     ``sum_price``
0x0254 + 32 h   ``SNAP_SQ_LO``    ``T``, sum of squared prices,   ``sum_square``
                                  31:0
0x0258 + 32 h   ``SNAP_SQ_HI``    ``T``, 55:32, zero-extended     ``sum_square``
0x025C + 32 h                     reserved
0x02C0-0x02FC                     reserved
==============  ================  ==============================  ==============

``h`` is the horizon, 0 to 3, and the model keys of the horizon words are
those of ``horizons[h]``. You get the mean of a window as ``S / n`` and its
M2 as ``T - S^2 / n``, both exactly. ``SNAPSHOT_STATUS`` bits [26:16] hold
the index of the last command (0 after power-on), and bit 0 says whether
that command's snapshot is done. The snapshot words read as zero while bit 0
is clear. ``STATUS`` bit 0 (core busy) is set while the core is in reset or
the lane sweeps.

The lane begins the snapshot in the first core cycle after its request in
which it can accept no event (its queue is empty, or an event runs and the
cycle is not the last of a wheel from the second on) and no sweep is pending
or running. When neither the running event nor the event before it, while
that event still writes its state, is on the instrument, the lane's done
flag rises two cycles after that. Otherwise it rises once that event has
written its state, ``4w + 8`` cycles after that event was accepted, ``w``
being its wheels (see :doc:`lane`). Bit 0 follows the done flag through the
register file. A snapshot reads the lane state only in cycles in which no
event can be accepted, and it never delays or changes an event.

A second ``SNAPSHOT_COMMAND`` write abandons the snapshot in progress and
clears bit 0. A ``SNAPSHOT_COMMAND`` write is refused while the core is
busy, and a read of the snapshot range only while the core is in reset (see
`Host command protocol`_).

Across a core reset the snapshot behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Read
     - Result
   * - ``SNAPSHOT_STATUS`` or a word, requested while the core is in reset
     - status 0x01, data zero
   * - a word requested before the reset, with the reset starting within
       the four cycles up to its acknowledge
     - status 0x01, data zero
   * - ``SNAPSHOT_STATUS`` after the reset, during or after the sweep
     - status 0x00, the index of the last command with bit 0 clear
   * - a word after the reset, before a new snapshot is done
     - status 0x00, data zero

The bridge reads the next command only after it has sent the reply of the
``CONTROL`` write, so a command that you queue behind that write reaches the
register file (``reg_req``) at core edge 25 at the earliest, with edges
counted as in "Soft reset timing" of :doc:`clocks`. A snapshot read queued
there meets the sweep of a core request and not its reset, and is served as
in the last two rows (``SNAPSHOT_STATUS`` with the index and bit 0 clear, a
word as zero). After an sram request the core is in reset to core edge 38,
so the same read is refused.

The reset abandons a snapshot in progress, including one commanded just
before it, so poll bit 0 again and command the snapshot anew when it stays
clear. A word read with status 0x00 is the word of the snapshot that is done
at the time of the read, or zero when none is (after a reset or a new
command). To be sure
that no reset or new command came between your reads, read
``SNAPSHOT_STATUS`` after the words as well: bit 0 still set with the same
index means that every word belongs to that snapshot.

A snapshot commanded before a ``HORIZON_APPLY`` write is done before the
sweep starts, because the sweep waits until every accepted event has been
issued. Its words, which show the state under the old horizons, stay
readable during the apply and its sweep and after the change. A snapshot
taken after the change shows the cleared state, until new events arrive.

PHY management
~~~~~~~~~~~~~~

The MDIO master (``mdio_master``, inside the register file) runs IEEE 802.3
clause 22 management frames on the bus that both PHYs share, and drives
their reset pins. The PHYs are told apart by their PHY address. The board is
assumed to strap PHY A to address 1 and PHY B to address 2. Avoid address
0, which many PHYs also answer as a broadcast address, so that both could
drive one read.

You start an access with one write of ``MDIO_COMMAND`` and read
``MDIO_STATUS`` until bit 16 (busy) is clear and bit 17 (done) is set. After
a read, bits 15:0 hold the PHY register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Meaning
   * - ``MDIO_COMMAND``
     - 15:0
     - data to write, kept but not sent by a read
   * -
     - 20:16
     - register address
   * -
     - 28:24
     - PHY address
   * -
     - 31:30
     - op code, 01 write, 10 read
   * - ``MDIO_STATUS``
     - 15:0
     - data of the last completed read
   * -
     - 16
     - busy, an access is running
   * -
     - 17
     - done, the last accepted access has ended
   * -
     - 18
     - refused, the last write of a known op code came while an access was
       running and was dropped
   * -
     - 19
     - no answer, the last completed read found MDIO high in bit 47
   * - ``PHY_CONTROL``
     - 0
     - hold PHY A in reset
   * -
     - 1
     - hold PHY B in reset
   * -
     - 8
     - ``phy_a_reset_n`` is driven low, read only
   * -
     - 9
     - ``phy_b_reset_n`` is driven low, read only

A write of ``MDIO_COMMAND`` with op code 01 or 10 is accepted when no access
runs. It clears done, refused and no answer, sets busy and starts the frame.
A write with op code 00 or 11 is ignored and changes no bit, also while an
access runs. A read of ``MDIO_COMMAND`` returns the fields of the last
accepted command, and zero in the other bits. ``MDIO_STATUS`` bits 15:0
keep the data of the last completed read, and a write access leaves them
unchanged.

Frame
^^^^^

MDC is a register output of the core clock, never a clock inside the
FPGA. Every bit of a frame lasts 24 core cycles (480 ns, MDC at 2.083 MHz).
MDC is low for the first 12 cycles of a bit and high for the last 12. The
master changes MDIO only at the start of a bit, together with the falling
edge of MDC, so what it drives is stable for 240 ns before and after each
rising edge. While no frame runs, MDC is low and MDIO is released to the
board pull-up.

======  ==========================  ==========================================
Bits    Field                       MDIO driven by
======  ==========================  ==========================================
0-31    preamble, 32 ones           master
32-33   start, 01                   master
34-35   op code, 10 or 01           master
36-40   PHY address, MSB first      master
41-45   register address, MSB       master
        first
46      turnaround                  write: master, 1. Read: nobody
47      turnaround                  write: master, 0. Read: the PHY, 0
48-63   data, bit 15 first          write: master. Read: the PHY
64      idle, MDC stays low         nobody
======  ==========================  ==========================================

Counted from the core cycle ``t`` of the write's request (``reg_req``), bit
``k`` takes cycles ``t + 2 + 24 k`` to ``t + 25 + 24 k``, with MDC high in
the last 12 of them. The master drives MDIO from cycle ``t + 2`` and
releases it at ``t + 1106`` (the start of bit 46) for a read and at
``t + 1538`` (bit 64) for a write. Busy is set from cycle ``t + 2``. In cycle
``t + 1562`` busy is clear and done is set, and after a read the data and
the no-answer bit change in that same cycle. An access thus takes 1,560 core
cycles (31.2 us) from the start of its preamble. An access that you send
after the write's reply reaches the core after cycle ``t + 2``, so a status
read never misses the access and sees either busy or done.

The master reads MDIO through a two-flop synchronizer. For each bit that
the PHY drives (47 to 63) it takes the level that the line had two core
cycles before the edge that raises MDC, 440 ns after the previous rising
edge. The PHY must drive 0 in bit 47. When the line is high there, no PHY
answered, because none has that address or it is held in reset, and bit 19
is set. The data is then what the pull-up gives, 0xFFFF. The bus budget is
in :doc:`pins`.

PHY resets
^^^^^^^^^^

``phy_a_reset_n`` and ``phy_b_reset_n`` follow the hold bits of
``PHY_CONTROL``. Both bits are set at power-on, so both PHYs stay in reset
until you release them. Setting a bit drives its pin low from cycle
``t + 2`` of the write. Clearing it releases the pin 500,002 core cycles
(10.0 ms) after the request, so every reset pulse lasts at least 10 ms, even
when you set and clear the bit in quick succession. The 10 ms is an assumed
minimum, typical of gigabit PHY datasheets. Bits 8 and 9 show when a pin
has risen. Allow the PHY's own recovery time after that before its first
access. The board is assumed to pull both reset lines low while the FPGA is
being configured and does not drive them yet.

``mdio_master`` takes the bit time and the release wait as parameters
(``HALF_PERIOD`` 12 and ``RELEASE_CYCLES`` 500,000), so that a unit
testbench can shorten them. The design uses the values above.

The MDIO master, its three registers and the reset pins are reset by the
core power-on reset alone. What a soft reset or another request does while
an access runs is given in "MDIO accesses and PHY resets" below.

Requests that meet
------------------

The host bridge sends one register access at a time and waits for its
acknowledge before it sends the next, so two host accesses never meet and
their effects follow the command order. The rows below give the outcome
where a host access meets traffic, a reset or another request on one
address or resource. Where the outcome is free, the row says which results
are allowed, and the testbench must accept each of them.

Statistics and map
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a snapshot and an event on one instrument
     - The snapshot holds the instrument's state after a whole number of its
       events, all four horizons from the same event boundary, with the
       sequence number of the last event it includes. Whether an event that
       the lane works on at the time is included is free, and the sequence
       number tells which. A snapshot never shows part of an event and never
       delays an event.
   * - a map write and a look-up of the same ID
     - A record that enters the map in the same cycle as the write, or later,
       sees the new entry. A record that entered earlier sees the old one.
       Every record that reaches the map after the ``MAP_COMMAND`` write has
       been acknowledged therefore sees the new entry (see :doc:`arbiter`).
   * - a relocation and traffic
     - An ID that the host moves to its other set stays mapped to the same
       index and horizon in every cycle, because the host writes the new way
       before it overwrites the old one.
   * - a horizon change and traffic
     - Every update is computed with one whole horizon set. In sequence
       order the updates switch from the old set to the new one exactly once,
       and the first event under the new set finds every window empty. The
       switch lies after every event issued before the ``HORIZON_APPLY``
       write reached the core and before every event that the arbiter
       delivers after its reply. Which event in between is the first is
       free. Accesses are refused as busy until the new set is in force and
       the windows are clear (see :doc:`host`).
   * - a write of ``FEED_UDP_PORT`` and a feed frame
     - A frame is checked against the value in force when its UDP port
       bytes arrive. The new value applies to every frame whose port bytes
       arrive more than eight receive cycles after the write, and a frame
       within those eight cycles is checked against either value, never a
       mix (see :doc:`ethernet`).
   * - a write of a ``TX_*`` register and an update frame
     - A frame uses one set of values throughout. The new value applies to
       every frame that starts more than 410 tx cycles (3.3 us) after the
       write (see :doc:`ethernet`).
   * - a write of ``GAP_TIME`` while the arbiter waits
     - The wait counter is compared with the new value from the cycle after
       the write, so a shorter gap time can end a wait at once.
   * - forcing a port down while it delivers
     - The port is not live from the arbiter's next decision. A record
       already delivered stays delivered.

Ring SRAMs
~~~~~~~~~~

The lane is the only client of the ring. It makes up to two requests in a
core cycle, which meet on the SRAM bus as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two requests in one core cycle ``k``
     - Slot 0 goes to the SRAMs in SRAM cycle ``2 k`` and slot 1 in
       ``2 k + 1``. Their data return in that order in core cycle
       ``k + 6`` (``SRAM_RT``).
   * - a write and a second request in one core cycle
     - Never made. The lane puts its write in slot 0 of wheel cycle 1 with
       slot 1 idle, and the SRAM cycle after the write is a deselect, so the
       SRAMs never drive the bus right after a write. The ring controller
       checks this in simulation.
   * - an SRAM cycle without a request
     - A deselect, with ``sram_ce_n`` and ``sram_we_n`` high.
   * - ring traffic and an sram reset or configuration
     - ``sram_ce_n`` and ``sram_we_n`` stay high until the reset ends. A
       write already issued still finishes its data phase (see
       :doc:`clocks`).

Resets
~~~~~~

No port takes a transfer while the logic behind it is in reset. The bridge
reads no command byte from the USB FIFO while the host domain is in reset.
It starts to read in the first cycle after the reset ends, and the first
byte moves on the third host edge. The outcome of each reset at the Ethernet and SRAM ports, with the cycles at
which it starts and ends, is in the reset table of :doc:`clocks`. The rows
below give what a host access sees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset during a host access
     - Outcome
   * - power-on, the reset button or the PLL out of lock
     - Every domain is in reset, the host bridge too (see :doc:`clocks`), so
       the bridge reads no command byte. Commands wait in the device FIFO
       and are served after the reset, with status 0x01 while the core
       sweep still runs.
   * - host soft reset
     - Command bytes received so far are dropped. An access already sent to
       the core is made there exactly once, and its reply is never sent.
       After the reset the bridge sends no new request until the
       acknowledge equals the request, so the next access waits for the old
       one to finish and is then made once. Purge the device FIFO
       after a host reset, and read a register again if you need to know
       whether a write whose reply was lost took effect (see :doc:`host`).
       The ``CONTROL`` write that requests the host reset itself is made
       and never answered.
   * - core soft reset, sram soft reset or the clearing sweep
     - Accesses are refused as busy until the sweep ends, except those that
       the table of `Host command protocol`_ serves: the always-served
       registers and the trace range throughout, and snapshot reads once
       the reset itself has ended. An access whose request comes in the
       first cycle after the sweep is served. The ``CONTROL`` write that
       starts the reset is answered with status 0x00 before the reset
       begins. A core or sram reset clears the counters and the snapshot
       and keeps the configuration registers, the map and the trace
       capture. ``MAP_RESULT_ID`` and ``MAP_RESULT_VALUE`` read zero after
       it.
   * - tx soft reset
     - Register accesses complete as usual. The transmit configuration
       applies from the first frame after the reset.
   * - rx_a or rx_b soft reset
     - Register accesses complete as usual. The port is not live until its
       reset has ended and its clock and link are up.

Trace and counters
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a trigger while the trace is armed but the pre-trigger part is not
       yet full
     - The trigger is taken, and the capture holds fewer pre-trigger
       entries than the share set by register.
   * - a trigger during the post-trigger capture, or while the trace is
       not armed
     - The trigger is ignored. Only the first trigger after arming starts a
       capture.
   * - triggers from several sources in one cycle
     - One trigger is taken, and the capture records every source that
       fired in that cycle.
   * - arming and a trigger in the same cycle
     - The trigger is ignored. A trigger is taken from the cycle after the
       arming write.
   * - a host read of the trace buffer while traffic runs
     - The buffer is frozen from the end of a capture until the next arming
       write, so a read never sees an entry change. A read while a capture
       runs returns entries that may be overwritten.
   * - a counter read while the counter counts
     - The read returns the count of every event before the cycle of the
       request in the core, never a mix of two values. An event in that
       same cycle shows in the next read. Events of the rx and tx clocks
       are counted in the core after their crossing. Two reads in order
       never go backwards except by wrapping.
   * - a burst read across several counters
     - Each word is read in its own core cycle, so the words of a burst do
       not form one consistent snapshot.

MDIO accesses and PHY resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - an ``MDIO_COMMAND`` write while an access runs
     - The write is dropped whole and bit 18 (refused) is set. The running
       access, the read-back of ``MDIO_COMMAND`` and the other status bits
       do not change. Bit 18 stays set after the running access ends, until
       the next accepted command clears it.
   * - an ``MDIO_COMMAND`` write as an access ends
     - The write reaches the master one core cycle after its request and is
       accepted when busy is clear in that cycle. Whether a write sent just
       as the access ends is accepted is free, and bit 18 tells which.
   * - a write with op code 00 or 11
     - Ignored, also while an access runs. No bit changes.
   * - a ``PHY_CONTROL`` write during an access
     - The pins follow the hold bits as in "PHY resets", and the frame runs
       on. A PHY put into reset during a read stops driving, so the bits
       that follow read as ones from the pull-up.
   * - a ``PHY_CONTROL`` write that sets a hold bit again while its pin
       waits to rise
     - The pin stays low, and the 500,002-cycle wait starts again from the
       next write that clears the bit.
   * - a read of a PHY that is held in reset or not fitted
     - The frame is sent, because the other PHY shares the bus. Bit 19 (no
       answer) is set and the data is 0xFFFF.
   * - a core or sram soft reset, a clearing sweep or a horizon apply during
       an access
     - The access runs to its end, and its status and data are kept. The
       three MDIO registers are refused as busy (status 0x01), as every
       register outside ``ID``, ``VERSION``, ``CONTROL`` and ``STATUS`` is,
       until the sweep ends, so a command written then is not made. The
       reset pins do not change.
   * - a host soft reset during an access
     - The access runs on. An ``MDIO_COMMAND`` or ``PHY_CONTROL`` write that
       has reached the core is made once, even when its reply is lost. Read
       ``MDIO_COMMAND`` and ``MDIO_STATUS`` to learn whether the command
       was accepted.
   * - a tx, rx_a or rx_b soft reset
     - No effect on the master or the pins. A receive reset does not reset
       the PHY.
   * - power-on, the reset button or the PLL out of lock
     - The frame is cut at once. MDC goes low, MDIO is released and both
       reset pins go low as soon as the core power-on reset is asserted,
       also while the core clock is stopped. The three registers return to
       their power-on values, so the PHYs stay in reset until you clear the
       hold bits again. A PHY that saw part of a frame waits for the next
       preamble. A reset that comes while MDC is high cuts that high phase
       short.
