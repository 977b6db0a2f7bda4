Interface
=========

Host command protocol
---------------------

The host talks to the design through the USB FIFO bridge in synchronous 245
FIFO mode. Every command is a byte sequence from the host, and every command
gets exactly one reply. Multi-byte fields are big-endian.

==========  ==========================  ======================================
Command     Host sends                  Design replies
==========  ==========================  ======================================
write       0x57, address (2), data (4)  0x77, status
read        0x52, address (2)            0x72, status, data (4)
burst read  0x42, address (2), N (1)     0x62, status, N words of 4 bytes,
                                         from address, address + 4, ...
==========  ==========================  ======================================

Status is 0x00 when the access was made and 0x01 when the core refused it as
busy (a core reset or a clearing sweep is running). A refused write has no
effect, and a refused read returns zero data. In a burst, one busy word makes
the status 0x01 and its data zero. An unknown command byte is answered with
0xEE and dropped.

Registers
---------

Registers are 32 bits at byte addresses. Configuration registers keep their
value through every soft reset and are set only at power-on.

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
0x000C   ``STATUS``             RO                  [0] sweep busy, [1] PLL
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
0x0080   ``MAP_ID``             RW      0           instrument ID
0x0084   ``MAP_VALUE``          RW      0           [10:0] index, [13:12]
                                                    horizon, [16] valid
0x0088   ``MAP_COMMAND``        WO                  [1:0] 1 write, 2 read, 3
                                                    look up; [4] hash 0 or 1;
                                                    [9:8] way
0x008C   ``MAP_RESULT_ID``      RO      0           ID of the entry read
0x0090   ``MAP_RESULT_VALUE``   RO      0           value read, [17] found
0x0100   counters               RO      0           see below
=======  =====================  ======  ==========  ============================

The shadow horizons power on at 1,000, 10,000, 100,000 and 1,000,000 ticks,
and these are also in force at power-on.

A map write places ``MAP_ID`` and ``MAP_VALUE`` in the given way of the set
that the given hash selects. A read returns that way's entry. A look-up
searches both sets as the event path does and returns the value with [17]
set when the ID is found.

Counters
~~~~~~~~

Each counter is 32 bits at ``0x0100 + 4 k``, wraps, and is cleared by a
core reset.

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
==  ==========================  ==  ==========================
