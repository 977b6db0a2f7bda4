Statistics
==========

For each instrument and each horizon ``h`` the window holds the ring entries
whose timestamp lies in ``(t - H_h, t]``, where ``t`` is the timestamp of the
latest event of that instrument, apart from the due entries that the
bounded-work schedule has not yet retired (the window's lag). For every
window the lane keeps the count and the sums of volume, flow, price and price
squared, all as exact integers. The mean and M2 of price are formed from them
only for the update, which rounds each of them once. The reference model
(``model/lsws_model``, revision 2) and the RTL share every rule on this page
bit for bit.

State
-----

=================  ========================  ====================================
Name               Width                     Meaning
=================  ========================  ====================================
``n``              unsigned 10               count, 0 to 512
``sum_volume``     unsigned 21               sum of volume over the window
``sum_flow``       signed 21                 sum of flow over the window
``S``              signed 34                 sum of price over the window
``T``              unsigned 56               sum of price squared over the window
=================  ========================  ====================================

Prices are signed 24-bit values, so ``|S| <= 512 x 2^23 = 2^32`` and
``T <= 512 x 2^46 = 2^55``. ``T`` reaches its largest value, 2^55, in a full
window at the lowest price.

Per instrument the lane also keeps the ring head (9 bits), the last timestamp
(64 bits), the sequence number of the last applied event (64 bits) and the
forced-out count (16 bits, saturating). The tail of horizon ``h`` is
``head - n_h`` modulo 512, so the windows are nested suffixes of one ring and
``n_3`` is the ring occupancy. Each window also keeps bits 30:24 of the
timestamp of its oldest entry, which extend the 24 timestamp bits of the ring
to the 31-bit ages of the due test.

Welford steps
-------------

Write ``G = n M2``. It is the integer ``G = n T - S^2``, which is also the sum
of ``(x_i - x_j)^2`` over all pairs of entries, so ``G >= 0``. For the price
``x`` of an entry, with ``V = n x - S`` and ``n`` and ``S`` taken before the
step, Welford's recurrence reads:

* insertion into ``n >= 1`` entries: ``G' = G + (G + V^2) / n``, and
  ``G' = 0`` into an empty window,
* removal from ``n >= 2`` entries: ``G' = G - (G + V^2) / n``, and ``G' = 0``
  when one entry or none is left.

Both divisions are exact, because ``G + V^2 = n (T + n x^2 - 2 x S)``, and
the quotient is exactly the change of ``n T - S^2`` that ``S' = S +- x`` and
``T' = T +- x^2`` give. The lane therefore carries out each step as these
two additions, with ``n`` changed by one. No step rounds or divides, so the
state of a window is exact after every event, however long the window lives,
and M2 never drifts. The model runs the recurrence on ``G`` with its exact
divisions and checks after every step that ``G`` equals ``n T - S^2``.

Each step needs ``x^2``. A Welford unit forms it from ``|x|`` split into
12-bit halves in three MULT18X18D, and has two such squarers so that it can
take two removal ops in one cycle.

Count and sums of volume and flow change exactly: ``n`` by one,
``sum_volume`` and ``sum_flow`` by the entry's volume and flow.

Event sequence
--------------

For an event with timestamp ``t``, price ``x``, volume ``v`` and flow ``f`` on
an instrument whose last timestamp is ``L`` (0 after a reset):

1. Clamp. If ``t < L`` (unsigned 64), ``t`` becomes ``L`` and the update is
   flagged clamped.
2. Evict, for each horizon ``h`` independently.

   * If ``n_h > 0`` and ``t - L >= H_h`` (unsigned 64), every entry leaves
     the window at once: ``n_h``, all sums and ``T`` become 0. No Welford step
     is made and no SRAM read is needed.
   * Otherwise an entry is due when ``(t - ts) mod 2^31 >= H_h``, with ``ts``
     its timestamp extended to 31 bits. Due entries form a prefix of the
     window, and they leave oldest first by Welford removal steps, as many as
     the schedule of :doc:`lane_schedule` retires in this event. The due
     entries that stay are the window's lag.

3. Force out. If ``n_3 = 512``, the oldest ring entry is removed by a Welford
   removal step from every horizon whose ``n_h = 512``, the forced-out count
   is incremented and the update is flagged overflow.
4. Insert. The entry is written at the head, the head advances, and every
   horizon makes a Welford insertion step.
5. ``L`` becomes ``t`` and the last sequence becomes the event's.

Every entry of a window is less than ``511 H_h < 2^31`` ticks older than the
instrument's last timestamp, because consecutive entries of a window are less
than ``H_h`` apart, so the 31-bit age is exact even for an entry that stays
in its window past ``H_3`` while the window lags. Step 2 handles
``t - L >= H_h`` without comparing ages.

Horizons
--------

The four horizons ``H_0`` to ``H_3`` are in ticks of 8 ns. A set is valid
when ``1 <= H_0``, ``2 H_h <= H_(h+1)`` and ``H_3 <= 2^22 - 1``. The host
writes a shadow set and then applies it. A valid set takes effect at one event
boundary, and every window and ring of every instrument is cleared by the same
sweep that a core reset runs, with the map and all other configuration kept.
Events wait in the record buffers meanwhile. An invalid set is refused,
flagged in ``HORIZON_STATUS``, and the horizons in force stay as they were.

Update rounding
---------------

The horizon block of an update carries the mean and M2 of the chosen
horizon's window, each rounded once from the exact state:

=========  ======================================================  ================
Field      Value                                                   Empty window
=========  ======================================================  ================
mean       ``floor((512 S + n) / (2 n))``, which is ``S / n`` in   0 for ``n = 0``
           s24.8 rounded half up
M2         IEEE 754 binary32 nearest to ``G / n``, ties to even,   0 for ``n <= 1``
           without its sign bit
=========  ======================================================  ================

The mean always fits its 32 bits, because ``-2^23 <= S / n < 2^23``. A
window that holds two different prices has ``G >= n - 1``, so a nonzero
``G / n`` is at least 1/2, and it is below ``2^55``. M2 is therefore always a
normal binary32 number and never overflows. Its sign bit is always 0, and
the update carries the lag flag in that bit instead (see :doc:`formats`).
For example, the window of the prices 0 and 1 has ``n = 2``, ``S = 1``,
``T = 1`` and ``G = 1``, so its mean field is 128 (0.5) and its M2 field is
0x3F000000 (0.5). The insertions of 0, 0 and 1 followed by the removal of
the 1 give a mean and an M2 of 0.

Update divider
--------------

The update divider (``rtl/lane/update_divider.sv``) forms both fields from
``n``, ``S`` and ``T`` of one window. The lane starts it 12 cycles before the
update is issued, when ``S`` and ``T`` of the last insertion are final.

==============  =========  ====================================================
Port            Direction  Function
==============  =========  ====================================================
``clk``         in         core clock
``rst``         in         core reset, drops the divisions in flight
``start``       in         takes ``n``, ``sum`` and ``square_sum`` in this cycle
``n``           in         count, 0 to 512
``sum``         in         ``S``, signed 34
``square_sum``  in         ``T``, unsigned 56
``done``        out        high for one cycle, 12 cycles after ``start``
``mean``        out        mean field, valid with ``done``
``m2``          out        M2 field without the sign bit, valid with ``done``
==============  =========  ====================================================

``done`` is high exactly 12 cycles after each ``start``, and ``mean`` and
``m2`` keep their values until the next ``done``. Starts must come at least
6 cycles apart, and a start must come at least 14 cycles after the start
before the previous one. The lane issues its updates so spaced (see
:doc:`lane_schedule`, "Arithmetic"), and the RTL asserts both spacings in
simulation. The inputs must be the state of a real window, that is, ``S``
and ``T`` of ``n`` prices in the signed 24-bit range. Other inputs give
undefined results, and the RTL asserts in simulation that ``n <= 512``,
``G >= 0``, ``T <= n 2^46`` and ``-n 2^23 <= S <= n (2^23 - 1)``.

A reset clears ``done`` and both results, and a division in flight when it
comes never gives a ``done``. The divider takes a start in the first cycle
after a reset.

The divider has a shared pipeline and two slots that take the starts in
turn. Each slot holds one mean division and one M2 division, and each of
them produces four quotient bits per cycle in two radix-4 steps, with three
subtractors per step. A slot holds a division from cycle 2 to cycle 11 of
its start, so it could take a new start 9 cycles after the last one, against
the 14 cycles that the spacing rule leaves it.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      ``start``: the inputs are registered.
1      ``S^2`` and ``n T`` are formed in six MULT18X18D. ``S`` is split into a
       signed upper half of 18 bits and an unsigned lower half of 16 bits,
       which takes three products. ``T`` is split into three pieces of 18 bits,
       each times ``n``, and its two top bits add ``n`` or ``2 n`` in logic.
       The mean numerator ``N = 256 S + 2^31 n + floor(n / 2)`` is formed, and
       ``n`` is shifted left by ``j`` bits to ``n_j`` between 512 and 1,023.
2      ``G = n T - S^2`` is formed modulo 2^64, which holds it exactly because
       ``G < 2^64`` for every window. The slot takes ``n``, ``3 n``, ``n_j``,
       ``3 n_j`` and ``N``.
3      ``G`` is shifted left by whole bytes. The mean division starts.
4      ``G`` is shifted left by the remaining bits, to its leading one, and
       its top 35 bits enter the slot. Any one bit below them sets the sticky
       bit.
5-10   The M2 division takes four quotient bits per cycle.
10     The mean division ends after eight steps.
11     The M2 division takes its last two bits, rounds and packs the binary32
       value. Both results are registered with ``done``.
=====  ==========================================================================

The mean division gives ``q = floor(N / n) = mean + 2^31``, which lies
between 0 and 2^32 for every window, so it runs unsigned, and the mean field
is ``q`` with bit 31 inverted. ``N`` is below ``n 2^32``, so its top ten bits
start the division as a remainder below ``n``.

The M2 division divides the top field ``F`` of ``G`` (35 bits, leading one
at bit 34) by ``n_j``, which gives ``G / n`` up to a power of two. Its
quotient ``q = floor(F / n_j)`` lies in ``[2^24, 2^26)``. A quotient of 26
bits keeps bits 25:2 as the significand and rounds at bit 1, one of 25 bits
keeps bits 24:1 and rounds at bit 0. The sticky bit collects the quotient
bit below the rounding bit, a nonzero remainder and any bit of ``G`` below
``F``, which is exact because a remainder below ``n_j`` cannot carry into
the kept bits. With ``z`` leading zeros in the 64 bits of ``G``, the biased
exponent is ``181 + j - z`` for a 26-bit quotient and one less for a 25-bit
quotient. A rounding carry out of the significand increments the exponent.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``make lane-divider-ooc`` synthesizes the divider alone (Yosys 0.69,
``synth_ecp5 -nowidelut``) and places and routes it out of context for the
LFE5U-85F, speed grade 7 (nextpnr-ecp5 0.11.1, ``--threads 1``, ``--freq
67``). ``DIVIDER_SEED`` selects the seed.

=============================  ========================
Figure                         Value
=============================  ========================
LUT sites (``TRELLIS_COMB``)   1,817
FFs (``TRELLIS_FF``)           823
MULT18X18D                     6
maximum frequency, seeds 1-4   106.04, 105.03, 103.80
                               and 104.94 MHz
=============================  ========================

The longest path runs through the two radix-4 steps of one quotient digit,
from a slot's divisor to its M2 remainder (9.43 ns on seed 1). The divider
uses one MULT18X18D fewer than the seven of :doc:`lane_schedule`, because
``T`` has only two bits above the three 18-bit pieces.

Verification
~~~~~~~~~~~~

``make lane-divider-test`` writes the cases with ``tb/lane/divider_cases.py``
and runs ``tb/lane/tb_update_divider.sv`` in Verilator. The generator takes
each expected result from the model (``exact_mean8``, ``m2_binary32_ratio``,
and for the sliding windows the horizon block of ``update_bytes2``). The
testbench compares both fields bit for bit, checks that ``done`` comes
exactly 12 cycles after each start and at no other time, and starts the
cases at the closest spacings allowed (6 and 8 cycles in turn, or 7 and 7),
with some larger gaps. Every 3,000 cases it resets the divider for three
cycles while at least two divisions are in flight, expects no ``done`` for
them, and starts them again from the first cycle after the reset. It
reports its progress every 2,000 cases and ends with the count of passed and
failed cases.

==============  ======  =======================================================
Kind            Cases   Content
==============  ======  =======================================================
empty, single   48      ``n`` of 0 and 1, prices at both ends of the range
range-ends      42      ``n`` of 1 to 512 at both price limits, ``S`` at
                        both ends, ``T`` at 2^55, the largest ``G``
g-zero          35      equal prices
small           24      the smallest ``G / n``, such as 511/512
mean-half       10      mean halves of both signs
tie-even        150     exact ties whose lower neighbour is even
tie-odd         150     exact ties whose lower neighbour is odd
near-tie        48      ``G / n`` just above a tie, inexact only 12 or more
                        bits below the rounding bit
binade          81      values that round up to a power of two, from 2^27 to
                        2^54
random          6,000   random windows of 2 to 512 entries, spreads of 3 to
                        2^24 ticks
walk            6,000   a sliding window run through the model's insertions
                        and removals
==============  ======  =======================================================

All 12,588 cases pass. ``make lane-divider-netlist`` runs the same cases on
the synthesized netlist with the project's cell models, and all pass too.
Three more runs with seeds 2 to 4 and 40,000 random and 40,000 walk cases
each (about 80,600 cases per run) passed as well.

``make lane-divider-plant`` builds three faulty copies of the divider and
fails unless the testbench rejects each. Rounding half down fails 175 cases
(all 150 odd ties among them), a sticky bit without the bits of ``G`` below
the divided field fails 27 cases, 26 of them near ties, and a pipeline that
holds its starts through a reset gives a ``done`` that no start explains.
The two assertions were seen to stop a run by hand, the spacing assertion
with starts 6 and 7 cycles apart in turn, the input assertion with ``n = 0``
and ``S = 1``.

Not done here: the divider in the lane, which the lane's testbench and the
top-level testbench will cover, and a place and route of the divider inside
the lane.
