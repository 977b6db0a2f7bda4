Data formats
============

Every multi-byte field on the wire is in network byte order (most significant
byte first), except the Ethernet FCS, which is sent least significant byte
first as IEEE 802.3 specifies. Bit numbers count from the least significant bit of the field.

Feed frame
----------

A feed frame is an Ethernet II frame carrying IPv4 and UDP. The receive MAC
accepts a frame only when every check below holds. Any other frame is dropped
whole and counted in the counter of its class (see the register map).

===========================  ==================================================
Check                        Rule
===========================  ==================================================
Preamble and SFD             seven 0x55 bytes and 0xD5 (a shorter preamble of
                             at least one 0x55 is accepted)
FCS                          CRC-32 of the frame from the destination MAC to
                             the end of the payload equals the last four bytes
EtherType                    0x0800
IPv4 header                  version 4, IHL 5, no fragment (MF clear, offset
                             0), protocol 17, header checksum valid
IPv4 total length            28 + 32 N
UDP destination port         equals ``FEED_UDP_PORT``
UDP length                   8 + 32 N
Records                      N from 1 to 44
Frame length                 14 + 28 + 32 N + 4 bytes, nothing after the
                             payload but the FCS
===========================  ==================================================

The destination MAC and IP address are not checked, so a multicast or a
unicast feed is accepted alike. The UDP checksum is not checked.

Feed record
-----------

Each record is 32 bytes.

=====  ==================  =========================================
Bytes  Field               Type
=====  ==================  =========================================
0-3    instrument ID       unsigned 32
4-11   sequence number     unsigned 64, one per record, rising by one
12-15  volume              unsigned 32
16-19  flow                signed 32
20-23  price in ticks      signed 32
24-31  timestamp           unsigned 64, 8 ns ticks of the site time base
=====  ==================  =========================================

Saturation
~~~~~~~~~~

The unpacker saturates price, volume and flow to the widths that the ring and
the statistics keep, and marks the record as saturated when any of the three
was changed. The statistics only ever see the saturated values, so the ring
and the window sums always agree.

========  ===================  =====================
Field     Kept as              Range
========  ===================  =====================
price     signed 24            -8,388,608 to 8,388,607
volume    unsigned 12          0 to 4,095
flow      signed 12            -2,048 to 2,047
========  ===================  =====================

Ring entry
----------

One ring entry is one 72-bit SRAM word at one address.

=======  =================================
Bits     Field
=======  =================================
71:48    timestamp bits 23:0
47:24    price, signed 24
23:12    volume, unsigned 12
11:0     flow, signed 12
=======  =================================

The ring address of position ``p`` (0 to 511) of instrument index ``i``
(0 to 2,047) is ``{i[10:0], p[8:0]}``, so the 2,048 rings fill the 1M-word
address space exactly.

Update
------

An update is issued for every event that the lane accepts. The 16-byte update
is an 8-byte header followed by one 8-byte horizon block. The 24-byte update
adds a second horizon block, and its header already has the fields for it.

Header, as one 64-bit big-endian word:

=======  =========================================================
Bits     Field
=======  =========================================================
63       format: 0 for one horizon block, 1 for two
62       gap: the arbiter's ``E`` jumped before this event, by a skipped
         gap or a resynchronization (see :doc:`arbiter`)
61       overflow: the ring was full and its oldest entry was forced out
60       clamped: the timestamp was older than the instrument's last one
59       saturated: price, volume or flow was saturated
58:48    instrument index
47:46    horizon number of block A
45:36    count of block A (0 to 512)
35:34    horizon number of block B (0 in the 16-byte format)
33:24    count of block B (0 in the 16-byte format)
23:0     sequence number bits 23:0
=======  =========================================================

The header carries 24 bits of the sequence number because the two-horizon
format needs its second horizon number and count in the same eight bytes. At
the full line rate the field wraps every 4.5 s, and the host extends it from
the running sequence.

Horizon block, as one 64-bit big-endian word:

=======  =================================================================
Bits     Field
=======  =================================================================
63:32    mean of price, signed fixed point with 8 fraction bits (s24.8)
31       lag: the horizon's window still holds an entry that is due
30:0     M2 of price, IEEE 754 binary32 without its sign bit
=======  =================================================================

The lane keeps the exact sum ``S`` of the prices in the window and the exact
sum ``T`` of their squares (see :doc:`statistics`), so the mean and M2 carry
no error until the update rounds each of them once. With ``n`` entries in
the window:

* Mean: ``floor((512 S + n) / (2 n))``, which is ``S / n`` rounded half up to
  8 fraction bits, and 0 for ``n = 0``. The result always fits in 32 bits,
  because the mean lies in the range of a saturated price.
* M2: the binary32 value nearest to ``G / n``, ties to even, where
  ``G = n T - S^2``, and +0.0 for ``n <= 1``. M2 is never negative, so its
  sign bit is always 0 and is left out, and bit 31 carries the lag flag. M2
  stays below 2^57 (512 entries, each below 2^48), so it is always finite.

The lag flag is set when the wheel's credit cut the event's walk short and
the window of the horizon still holds entries older than the horizon. Later
events of the instrument remove them. Counter 24 counts the issued updates
whose block A has the flag set (see :doc:`interface`).

Update frame
------------

Port A transmits one UDP frame per feed frame that produced at least one
update. The frame holds the updates of exactly the events of that feed frame,
in sequence order, so which updates share a frame never depends on timing.

=============================  ==============================================
Field                          Value
=============================  ==============================================
destination and source MAC     ``TX_DST_MAC``, ``TX_SRC_MAC``
EtherType                      0x0800
IPv4                           version 4, IHL 5, DSCP 0, total length
                               28 + 16 N (or 24 N), identification counting
                               frames from 0, DF set, TTL 64, protocol 17,
                               header checksum, ``TX_SRC_IP``, ``TX_DST_IP``
UDP                            ``TX_SRC_PORT``, ``TX_DST_PORT``, length
                               8 + 16 N, checksum 0
payload                        N updates, 1 to 44, padded with zeros to the
                               64-byte minimum frame
=============================  ==============================================

A feed frame's update frame is closed by the last record of the feed frame
that the arbiter delivers or drops as unmapped. It is also closed early
before an event that follows a gap and after its 44th event, so a feed frame
whose records reach the arbiter from both copies across a gap can give two
update frames. Both rules depend on the event sequence only. A frame of N updates occupies
66 + 16 N byte times on the wire against 66 + 32 N for its feed frame (at
least 84 for N = 1, the minimum frame), so the transmit side always keeps up
with one feed at full line, in either update format.
