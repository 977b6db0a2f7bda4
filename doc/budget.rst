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

SRAM load
---------

One lane serves every instrument, and its wheel of four core cycles
(:doc:`ring`) belongs to one event at a time. Each wheel has six read slots
and one write slot, and an event takes two wheels and more only while a
horizon still walks and the credit allows (:doc:`lane_schedule`).

=====================================  ============  =========================
Figure                                 Value         Derivation
=====================================  ============  =========================
accesses per event, mean, at most      5             one write, four reads
SRAM accesses at the full line         18.7 M/s      5 x 3.73 M/s
SRAM capacity                          70 M/s        the specification's 70%
                                                     of 100 MHz
SRAM load at the full line             27%           18.7 / 70
read slots while a wheel runs          75 M/s        6 per 80 ns
events a second, at most               6.25 M        two wheels each, 1.68
                                                     times the line rate
core cycles per event at the line      13.4          the credit of one event
longest walk                           511 removals  doubling rule, see
                                                     :doc:`statistics`
wheels of the longest walk             88            6 reads a wheel
=====================================  ============  =========================

The 70% figure is kept as the capacity because it is the one the
specification gives. Every SRAM cycle without an access is a deselect, and
the cycle after each write is one, so the FPGA never drives the data lines
into a read (:doc:`ring`).

The credit bounds the wheel time. Each mapped event adds 13 core cycles, each
wheel spends 4, and the balance is capped at 1,600 cycles, so over any run
of events the wheels take at most 13 cycles an event plus 1,600. A walk that
the credit cuts leaves lag, which later events of the instrument retire.

Record buffer
-------------

Each port's record buffer holds 512 records, a power of two so that the Gray
pointer changes one bit at the wrap. :doc:`lane_schedule` ("Budget") bounds
the delay from a record becoming visible to its acceptance at 2,199 core
cycles plus the stalls in between, for every event sequence at the full
line.

==================================  ==========  ==========================
Term                                Core        Note
                                    cycles
==================================  ==========  ==========================
path to the lane queue              10          arbiter, map, steering
drain, gap decision, second row     30
credit burst                        1,600
credit of 43 records of a frame     559         13 x 43
gap time, largest                   2,840       ``GAP_TIME``
sweep after a horizon change        512         four banks per cycle
total                               5,551
==================================  ==========  ==========================

Records that became visible in the last 5,551 cycles belong to at most ten
frames (589.6 cycles each), 440 records, and the frame being received adds
44, so a buffer holds at most 484 of its 512 records. ``GAP_TIME`` keeps its
limit of 2,840 cycles.

Update slots
------------

Steering gives each event one of 256 update slots, numbered modulo 512 so
that bit 8 is the slot's lap, and the formatter keeps the update in its
payload RAM at that slot until the transmit MAC has sent it. A slot must not
be given out again before its update has been sent. Steering stalls while
its next slot has not been released by the formatter (see :doc:`ethernet`),
and the record buffers take the rest of the stall. An update that arrives
for a slot that the release pointer has passed, the late update of a frame
that a transmit reset dropped, is discarded and counted, so the slot's next
lap finds it free.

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
RGMII MAC and unpacker               2      2,400   6      0
A/B arbiter, map and steering        1      3,000   12     0
statistics lane                      1      32,000  160    30
ring SRAM controller                 1      2,200   0      0
update formatter and transmit MAC    1      1,500   2      0
trace capture                        1      1,800   8      0
host bridge, registers and resets    1      1,600   1      0
total                                       46,900  195    30
device                                      83,640  208    156
share of the device                         56%     94%    19%
===================================  =====  ======  =====  ======

The lane's LUT figure is the requirements' estimate for four lanes, which
one lane replaces (:doc:`lane_schedule`, "One lane").

Block RAM
~~~~~~~~~

=====================  ===================================  =======  ========
Unit                   Content                              Minimum  Budget
=====================  ===================================  =======  ========
record buffer          512 records of 210 bits, two rows    6        6
                       of 108 bits a record, 1,024 x 18
instrument map         four ways of 1,024 x 46 at           12       12
                       1,024 x 18, true dual port
lane state             pointer, window, sum and square      160      160
                       macros in four banks of 512 words
formatter              256 updates of 128 bits, two rows    2        2
                       of 72 bits per update
trace                  2,048 entries of 72 bits             8        8
ring controller        registers only, see :doc:`ring`      0        0
host bridge            burst buffer of 256 words            1        1
=====================  ===================================  =======  ========

The record buffer reads a record in two rows in two cycles, which matches
the arbiter's one decision every two cycles. The lane's macros keep one
macro per horizon for its window, its price sum and its sum of squares,
which are written in different cycles of an event, and one pointer macro,
each in four banks selected by index bits 1:0 (:doc:`lane`).

Multipliers
~~~~~~~~~~~

Each horizon unit squares two prices a cycle in three MULT18X18D each, and
the update divider forms ``n T - S^2`` in six (:doc:`statistics`), so the
lane takes 30 and the design 30.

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
receive MAC and record buffer      2,400     1,290     :doc:`ethernet`
update formatter and transmit MAC  1,500     2,095     :doc:`ethernet`
ring SRAM controller               2,200     92        :doc:`ring`
statistics lane, one for four      32,000    29,250    :doc:`lane`
update divider, in the lane                  1,817     :doc:`statistics`
trace capture                      1,800     1,202     :doc:`trace`
register file                                2,922     :doc:`host`
=================================  ========  ========  =====================

The formatter and transmit MAC take more than their estimate, mostly in the
issue FIFO and the header register. At that size the tenth allowed for the
two-horizon update is about 210 cells.
