Budgets
=======

The design is sized for one feed at the full gigabit line rate in full-size
frames. Every rate, depth and margin on this page is derived from that line
rate, from the formats in :doc:`formats` and from the device. Other documents
quote these figures rather than derive them again.

Line rate
---------

A full feed frame carries 44 records and occupies 1,474 byte times on the
wire, at 8 ns per byte time.

=========================  ==========
Part                       Byte times
=========================  ==========
preamble and SFD           8
Ethernet header            14
IPv4 header                20
UDP header                 8
44 records of 32 bytes     1,408
FCS                        4
inter-frame gap            12
total                      1,474
=========================  ==========

One frame therefore takes 11.792 us, so a saturated link carries 84,803
frames a second and 3,731,343 records a second (3.73 M). One record arrives
every 268 ns on average, which is 13.4 cycles of the 50 MHz core clock.

Lane load and SRAM bandwidth
----------------------------

An event makes one ring write and, in the mean, at most four reads. Every
entry is written once and is read at most once per horizon, as a refill of
the horizon's eviction cache or as a walk read, and an event that empties a
window at once reads nothing. A lane owns one 10 ns slot in every four of the
100 MHz wheel, which is one access every two core cycles.

=====================================  ============  =========================
Figure                                 Value         Derivation
=====================================  ============  =========================
accesses per event, mean, at most      5             one write, four reads
SRAM accesses at the full line         18.7 M/s      5 x 3.73 M/s
SRAM capacity                          70 M/s        the specification's 70%
                                                     of 100 MHz
SRAM load at the full line             27%           18.7 / 70
slots of one lane                      25 M/s        100 MHz / 4
one lane carrying the whole feed       75% of its    18.7 / 25
                                       slots
mean cycles per event, slot limit      10            5 slots x 2 core cycles
events per lane, slot limit            5.0 M/s       50 MHz / 10, 1.34 times
                                                     the line rate
longest walk                           511 removals  doubling rule, see
                                                     :doc:`statistics`
time of the longest walk               40.9 us       511 x 4 core cycles, the
                                                     Welford op rate
=====================================  ============  =========================

The 70% figure is kept as the capacity because it is the one the
specification gives. The wheel has no turnaround slot, and :doc:`ring` shows
that a write followed by a read in the next slot drives the data lines
against the SRAMs at the assumed timing figures. The wheel that removes the
overlap, with a deselect after each write, and its budget are given in
:doc:`lane_schedule` ("Wheel" and "Budget").

The slot limit is not the binding one. Each horizon's Welford unit takes one
op every four cycles, so a walk advances at four cycles per entry, and a lane
accepts an event only when the previous event's refills and walk checks have
come back. :doc:`lane` gives the cycles per event that result when one
instrument carries the whole feed. At the power-on horizons they stay below
13.4, but with horizons of 100 to 8,000 ticks they reach up to 15.3, so one
instrument cannot carry the full line there (finding R1 in
:doc:`design_review`).

Record buffer
-------------

Each port's record buffer holds 256 records, a power of two so that the Gray
pointer changes one bit at the wrap. One frame of up to 44 records can be in
progress, which leaves 212 records of backlog, 56.8 us at the full line or
2,840 core cycles. The backlog must absorb every stall of the arbiter and
the lanes at once.

==================================  ==========  ========  ====================
Stall                               Core        Records   Note
                                    cycles
==================================  ==========  ========  ====================
backlog                             2,840       212
sweep after a horizon change        512         38        one lane state word
                                                          per cycle
gap time at power-on                1,000       75        ``GAP_TIME``
longest walk                        2,044       153       511 Welford ops
==================================  ==========  ========  ====================

The arbiter waits for a late copy for at most the gap time, so a
``GAP_TIME`` above 2,840 cycles lets the leading copy overflow at the full
line while the arbiter waits. The skew between the copies that the design
tolerates is the backlog less any stall in progress. The longest walk alone
takes more than two thirds of the backlog, and two such walks in a row on
one lane overflow it (finding S1 in :doc:`design_review`).

Update slots
------------

Steering gives each event one of 256 update slots, and the formatter keeps
the update in its payload RAM at that slot until the transmit MAC has sent
it. A slot must not be given out again before its update has been sent. The
slots in use are the events between steering and the end of their update
frame. Without stalls these are the open frame, the frame in transmission
and the few events inside the lanes, under 100 slots. During a walk the
other lanes go on taking events as long as none of them is for the walking
lane, so the longest walk can add the 153 records that arrive meanwhile and
bring the total close to 256. Steering therefore stalls while its next slot
has not been released by the formatter (see :doc:`ethernet`), and the record
buffers take the rest of the stall.

Update link
-----------

An update frame follows each feed frame and is always shorter on the wire
(see :doc:`formats`), so the transmit link keeps up with one feed at any
frame size.

=========================  ===============  ==================  ============
Feed frame                 Feed byte times  16-byte updates     24-byte
                                                                updates
=========================  ===============  ==================  ============
1 record                   98               84 (86%)            90 (92%)
44 records                 1,474            770 (52%)           1,122 (76%)
=========================  ===============  ==================  ============

The percentages are the share of the transmit link that the update frame
takes. The worst case is the one-record frame, because the minimum frame
size pads a single 16-byte update.

Device resources
----------------

The device has 83,640 LUTs, 208 EBRs of 18 kbit and 156 MULT18X18D
multipliers. The LUT figures are the estimates given with the requirements,
which synthesis replaces. The EBR and multiplier figures are derived below.

===================================  =====  ======  =====  ======
Unit                                 Count  LUTs    EBRs   MULT18
                                            each    each   each
===================================  =====  ======  =====  ======
RGMII MAC and unpacker               2      2,400   3      0
A/B arbiter, map and steering        1      3,000   12     0
statistics lane                      4      8,000   40     24
ring SRAM controller                 1      2,200   4      0
update formatter and transmit MAC    1      1,500   2      0
trace capture                        1      1,800   8      0
host bridge, registers and resets    1      1,600   1      0
total                                       46,900  193    96
device                                      83,640  208    156
share of the device                         56%     93%    62%
===================================  =====  ======  =====  ======

Block RAM
~~~~~~~~~

=====================  ===================================  =======  ========
Unit                   Content                              Minimum  Budget
=====================  ===================================  =======  ========
record buffer          256 records of 210 bits, two rows    3        3
                       of 108 bits per record at 512 x 36
instrument map         four ways of 1,024 x 46 at           12       12
                       1,024 x 18, true dual port
lane state             13 macros of 512 words, 1,329 bits   37       40
                       per instrument (:doc:`lane`)
formatter              256 updates of 128 bits, two rows    2        2
                       of 72 bits per update
trace                  2,048 entries of 72 bits             8        8
ring controller        registers only, see :doc:`ring`      0        4
host bridge            burst buffer of 256 words            1        1
=====================  ===================================  =======  ========

The ring controller keeps the requirements' estimate of four EBRs as a
reserve, although its design uses registers only. A record buffer in two rows reads a record in two
cycles, which matches the arbiter's one decision every two cycles. One row
per record would take six EBRs. The requirements estimate four EBRs per
MAC, and :doc:`ethernet` needs three.

The lane state would fit 37 EBRs if its bits were packed at 36 bits a row.
It takes 40 because each horizon keeps its window, mean and M2 in separate
macros that are written in different cycles of an event.

Multipliers
~~~~~~~~~~~

A horizon unit multiplies the 35-bit difference by the 17-bit reciprocal
(two MULT18X18D) and two 35-bit differences for M2 (four MULT18X18D), so a
lane takes 24 and the design 96.

The requirements estimate 28 EBRs and 22 multipliers per lane (148 EBRs and
88 multipliers in all). At 512 x 36, 28 EBRs give 1,008 bits per instrument,
less than the 1,329 that the state needs, and 22 multipliers give 5.5 per
horizon against the 6 that the products need. The budget therefore uses the
derived figures, which also fit the device.

Two-horizon update
~~~~~~~~~~~~~~~~~~

The 24-byte update may grow the formatter and the ring controller by a tenth
at most of their size in the first release, measured by the same tool. The
formatter addresses each slot as four rows of 64 bits, so its payload RAM
doubles to 1,024 rows and four EBRs (:doc:`ethernet`), and the design then
needs 195 EBRs.

Measured so far
~~~~~~~~~~~~~~~

The units that have been placed and routed alone compare with the estimates
as follows. The figures are nextpnr's logic cells (TRELLIS_COMB, which
include carry and distributed-RAM cells) or Yosys LUT4 counts, as each unit
document states.

=================================  ========  ========  =====================
Unit                               Estimate  Result    Source
=================================  ========  ========  =====================
receive MAC and record buffer      2,400     1,403     :doc:`ethernet`
update formatter and transmit MAC  1,500     3,812     :doc:`ethernet`
ring SRAM controller               2,200     411       :doc:`ring`
=================================  ========  ========  =====================

The formatter and transmit MAC take more than twice their estimate, mostly in
the issue FIFOs and the header register. At that size the tenth allowed for
the two-horizon update is about 380 cells.
