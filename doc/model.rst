Reference model
===============

The reference model is a Python package, ``lsws_model`` in ``model/``, that
computes what the design must produce for a given input: every update and
update frame byte for byte, the snapshots, the counters and each event's
latency ``L``. It follows :doc:`formats`, :doc:`statistics`, :doc:`arbiter`
and :doc:`lane`, uses integer arithmetic only and needs nothing beyond the
Python 3.11 standard library. Revision 1 of the model, the four-lane design
that came before, divides through a reciprocal table in ``recip.py``;
revision 2, which the RTL follows, needs none.

Running the model
-----------------

Run the model from the repository root with ``model`` on the module path.

.. code-block:: sh

   PYTHONPATH=model python3 -m lsws_model run scenario.json -o result.json
   PYTHONPATH=model python3 -m lsws_model recip --rom rtl/lane/recip_rom.hex
   PYTHONPATH=model python3 -m lsws_model place entries.json
   PYTHONPATH=model python3 -m lsws_model selfcheck
   PYTHONPATH=model python3 -m lsws_model drift --events 1000000

=============  ===============================================================
Command        What it does
=============  ===============================================================
``run``        runs a scenario (below) and writes the result JSON, or prints
               it when ``-o`` is not given. It exits with 1 when a map entry
               could not be placed.
``recip``      writes the reciprocal ROM for ``$readmemh``
``place``      places a JSON list of ``{"id", "index", "horizon"}`` entries
               and prints the map writes. IDs that cannot be placed are
               listed on stderr and the exit status is 1.
``selfcheck``  checks a few hand-worked values and ends with
               ``N passed, N failed``
``drift``      measures how far the fixed-point mean and M2 move from exact
               arithmetic over a long random run
``drift-``     revision 2: checks M2 against exact arithmetic after every
``bound``      event on the worst patterns, against the bound ``n / 16``
=============  ===============================================================

A missing file, malformed JSON or a scenario that breaks the schema below
makes ``run`` and ``place`` print the error and exit with 2.

Scenario
--------

A scenario is one JSON object. Every key is optional, and an unknown key is an
error. Times are core cycles. Numbers may be JSON integers or strings such as
``"0x1F"``.

==============  ==============================================================
Key             Contents
==============  ==============================================================
``map``         list of ``{"id", "index", "horizon"}``. The model places the
                entries in order with the host procedure before any traffic
                and reports the map writes in the result.
``writes``      list of ``{"time", "address", "value"}`` register writes.
                ``address`` is a byte address or a register name of
                :doc:`interface` (for example ``"HORIZON2"``).
``ports``       ``{"a": [...], "b": [...]}``, the frames of each port in the
                order they arrive. An arrival is ``{"time", "records"}`` or
                ``{"time", "frame"}``.
``liveness``    list of ``{"time", "port", "event"}``
``snapshots``   list of ``{"time", "index"}``
``reads``       list of ``{"time", "address"}`` register reads
==============  ==============================================================

The ``time`` of an arrival is the cycle in which the frame's records become
visible to the arbiter, after the frame has passed its FCS and crossed into
the core clock. ``records`` is a list of ``{"id", "seq", "volume", "flow",
"price", "ts"}`` with the field values of the wire, which may lie outside the
saturation ranges. The model builds the frame to the UDP port in force
(``FEED_UDP_PORT``) and gives its bytes in the result. With
``"fcs_error": true`` the last FCS byte is inverted. With ``frame`` you give
the frame yourself as hex, from the destination MAC to the FCS without
preamble, for example a malformed one.

A register write has the effect that :doc:`interface` gives it, in the cycle
of its ``time``. ``CONTROL`` bit 0 or 1 runs a core reset, which clears the
statistics, the arbiter, the counters, the map results, the update slot and
the IP identification, flushes both record buffers and discards an open
update frame. Bit 2 restarts the IP identification at 0, bits 3 and 4 flush
the record buffer of port A or B, bit 5 has no effect on the model, and bits
8 and 9 force a port down until they are written 0. A map command acts on
the map as in :doc:`arbiter`, so you can also write the map through the
registers.

==================  ==========================================================
Liveness event      Effect
==================  ==========================================================
``link_down``       the port is not live until ``link_up``
``link_up``         the in-band link is up again
``clock_stop``      the receive clock stops, the port is not live
``clock_start``     the clock returns, the port's record buffer is flushed
``reset``           a reset of the port's receive domain, which flushes its
                    record buffer
==================  ==========================================================

Items with the same time are taken in this order: register writes in list
order, liveness events, arrivals (port A first), the arbiter's decisions, and
then snapshots and reads.

Result
------

The result is one JSON object.

===================  ==========================================================
Key                  Contents
===================  ==========================================================
``feed_frames``      per port, every arrival with ``time``, ``hex``,
                     ``status`` (``ok``, ``fcs`` or ``malformed``),
                     ``records`` and for a dropped frame its ``reason``
``map_writes``       the map writes of the placement in issue order, each with
                     ``hash``, ``set``, ``way``, ``valid``, ``id``, ``index``,
                     ``horizon`` and the three ``registers`` writes
                     (``MAP_ID``, ``MAP_VALUE``, ``MAP_COMMAND``) that make it
``map_unplaced``     IDs that could not be placed
``events``           every record that the arbiter delivered, in order
``drops``            every record removed without delivery, with ``time``,
                     ``port``, ``seq`` and ``reason``
``update_frames``    every update frame, with ``time`` of its close,
                     ``ident``, ``count``, ``first_seq``, ``last_seq`` and
                     ``hex`` from the destination MAC to the FCS
``open_updates``     updates still waiting for a close at the end
``snapshots``        the requested snapshots
``reads``            ``time``, ``address`` and ``value`` of each read
``counters``         the 24 counters of :doc:`interface` by name, in register
                     order
``notes``            remarks on the run, such as a discarded open frame
===================  ==========================================================

An event holds ``time``, ``port``, ``seq``, ``id``, ``gap``, ``frame_last``
and ``mapped``. A mapped event adds ``index``, ``lane``, ``horizon``,
``slot`` (the update slot, counting modulo 256 from 0 after a core reset),
``update`` (the 16-byte update as hex), ``latency`` and ``work``, which
gives what the lane did per horizon: ``n_before``, ``evict_all``,
``removals`` (Welford removals by the eviction), ``forced`` (the forced-out
entry left this horizon) and ``n_after``, and for the event ``clamped`` and
``overflow``.

The drop reasons are ``duplicate``, ``stray``, ``not_live`` (discarded from a
port that is not live), ``flushed`` (by a reset, or while the host forces the
port down) and ``undelivered`` (still queued at the end of the scenario).

A snapshot holds ``last_seq``, ``last_ts``, ``head``, ``forced_out`` and, for
each of the four horizons, ``n``, ``sum_volume``, ``sum_flow``, ``mean`` (the
s24.10 value ``M``) and ``m2`` (``Q``, M2 times 256) as the lane stores them.
The register layout of a snapshot read is given in :doc:`interface`
("Snapshot").

Python interface
----------------

You can use the modules directly when a scenario is not the right shape.

=================================  ============================================
Module                             Main names
=================================  ============================================
``lsws_model.feed``                ``Record``, ``saturate``,
                                   ``build_feed_frame``, ``parse_feed_frame``,
                                   ``parse_wire_frame`` (with preamble and
                                   SFD), ``udp_frame``
``lsws_model.arbiter``             ``Arbiter`` with ``push``, ``settle``,
                                   ``flush`` and ``deadline``
``lsws_model.instrument_map``      ``set_of``, ``InstrumentMap`` with
                                   ``lookup`` and ``place``, ``place_all``,
                                   ``colliding_ids``
``lsws_model.stats``               ``insert_step``, ``remove_step``,
                                   ``Window``, ``Instrument``, ``Statistics``,
                                   ``valid_horizons``
``lsws_model.update``              ``round_mean``, ``m2_binary32``,
                                   ``update_bytes``, ``wide_update_bytes``,
                                   ``update_frame``
``lsws_model.latency``             ``cycles``, the latency of one event's
                                   ``Work``
``lsws_model.scenario``            ``run``, ``Device``
``lsws_model.wheel``               ``plan`` of one event, ``wheels_allowed``
                                   and ``next_credit`` (revision 2)
``lsws_model.line``                ``simulate``, the record buffer and the
                                   wheel at the full line (revision 2)
``lsws_model.slots``               ``PayloadSlots``, update slots with and
                                   without the lap bit
=================================  ============================================

``colliding_ids(s0, s1, k)`` returns ``k`` IDs with ``h0 = s0`` and
``h1 = s1``, which you need for adversarial map loads. ``wide_update_bytes``
builds the 24-byte update with two horizon blocks. The scenario runner does
not use it yet.

The M2 rounding is computed on the integer ``Q``. Converting ``Q / 256``
through a Python float first rounds twice and can be wrong when ``Q`` has
more than 53 significant bits: ``Q = 2^63 + 2^39 + 1`` gives ``0x5B000001``,
while ``struct.pack(">f", Q / 256)`` gives ``0x5B000000``. The RTL must round
once as well.

Simplifications
---------------

The model applies the seven decisions of :doc:`arbiter` in their order,
including the choice of the best held head and its confirmation before a
resynchronization by the gap time. It takes every decision at the cycle of
the item that caused it, with no spacing between pops and no stall from the map, the steering or
the lanes. Only the wait counter of :doc:`arbiter` measures time: rule 7
applies ``GAP_TIME`` cycles after the last cycle in which the counter was
cleared. The outcome equals the hardware's as long as no decision depends on
which of two things happens first within the hardware's processing delay.
To keep it so, give your scenarios these margins.

* A record that ends a wait for the other port arrives well inside the gap
  time, or not at all, and a gap or resynchronization by the gap time is
  driven with no other arrival near its expiry. The hardware starts the
  wait only when the arbiter reaches the head, which can be later than the
  arrival by the time that the lanes need for the backlog ahead of it.
* Register writes that change the statistics or the map (horizon apply,
  map writes, soft resets) and snapshots are placed while no traffic is in
  flight, because the hardware applies them at an event boundary that
  depends on how far the lanes have come.
* After a core reset the hardware reports the receive clocks lost for
  4.1 us (205 core cycles) and discards what arrives meanwhile, while the
  model keeps every arrival after the reset cycle. Start traffic well after
  that time.

The model leaves out these effects, so their counters stay 0 and their
results are not predicted: record buffer overflow (frames dropped full),
update FIFO overflow and transmit resets (updates dropped), host resets,
the trace buffer, preamble and in-band status on the RGMII ports, and the
pin-to-pin latency. The model also carries out every register access,
while the hardware refuses an access as busy during a core reset, a sweep
or a horizon apply, so keep your accesses clear of those.

The port counters count frames and records at arrival, before the arbiter,
a rule that :doc:`interface` leaves open.

Latency
-------

The model computes ``L`` as the Latency section of :doc:`lane` gives it. It
runs the lane's slots and Welford ops cycle by cycle from the event's own
work: ``n_before``, ``removals``, ``forced`` and ``evict_all`` of each
horizon. The walk is simulated only for a horizon with two or more removals
and at least three entries, which gives the direct formula
``L = 15 + max(2h + 4 R_h)`` otherwise. The version followed has these
constants, so a change to any of them in :doc:`lane` means the model must
follow.

=======================================  =====
Constant                                 Value
=======================================  =====
decision cycle of horizon ``h``          1 + 2h
first slot, slot spacing                 2, 2
read return after its slot (SRAM_RT)     6
walk check after the read returns        1
removal op ready after its check         1
cycles between ops of one horizon        4
update issue after the last insertion    13
=======================================  =====

Each mapped event also carries ``schedule``: the insertion cycles ``I_h``,
the number of ring reads and the slot of the ring write. The ring write
never changes ``L``, because it takes only a slot that no read wants.

Revision 2
----------

``Statistics``, ``Device``, ``scenario.run`` and ``run --revision`` take a
revision. Revision 1, the default, is the design as built, which the
top-level cases compare with the RTL. Revision 2 is the bounded-work
schedule of :doc:`lane_schedule`, which the RTL does not follow yet. It
changes the result as follows.

* ``work`` adds ``due`` (entries due at the event, per horizon), ``lag``
  (due entries still in the window after it) and ``credit`` (the balance
  before the event).
* ``schedule`` gives ``wheels``, ``removed``, ``lag``, ``insert``, ``reads``
  and ``latency`` from ``wheel.plan``, and ``latency`` is that ``L``.
* ``update`` carries the exact mean and the lag flag, and an event adds
  ``lap``, the lap bit of its slot.
* ``counters`` adds ``lagging_updates`` (counter 24).
* A snapshot shows ``sum_price`` (``S``) and ``sum_square`` (``T``), from
  which M2 is ``T - S^2 / n`` exactly. The window also keeps ``g``
  (``n M2``), which it updates by Welford's recurrence with exact
  divisions and checks against ``n T - S^2`` after every step.

Revision 2 keeps one credit balance for the whole wheel, reset by a core
reset and by a horizon change. The model retires due entries from its own
ring with full timestamps, which the lane does with 31-bit ages.

``make model-drift-long`` runs ``drift-bound`` for ten million events on each
of five price patterns, three at a time (``DRIFT_JOBS``), and takes about
26 minutes. The patterns are slow walks near the middle and both
ends of the price range, bid-ask pairs with a fixed spread and prices at
both ends of the range at once. A pattern fails when ``|M2 - exact|``
exceeds ``n / 16`` anywhere.

M2 drift
--------

The ``drift`` command runs random events through the statistics and
compares every window after every event with exact rational arithmetic
(``fractions.Fraction``) of the same entries. It reports the difference of
M2 (``Q / 256``, in ticks squared) and of the mean (``M / 1024``, in ticks)
from the exact values. The figures below come from this command, which
takes about three minutes:

.. code-block:: sh

   PYTHONPATH=model python3 -m lsws_model drift --events 1000000 --instruments 4 --seed 1

The run uses the power-on horizons (1,000 to 1,000,000 ticks) and gives
each instrument its own profile, with about 250,000 events each and every
horizon sampled after every event.

==========================  ============================  ====================
Profile                     Gap between events (ticks)    Price
==========================  ============================  ====================
0 full ring, slow walk      exponential, mean 2,000       walk, steps -3 to 3
1 wide prices               exponential, mean 50          uniform over the
                                                          24-bit range
2 small prices              exponential, mean 500         uniform, 0 to 3
3 bursts and long gaps      0 to 3, but one gap in ten    walk, steps -3 to 3
                            exponential, mean 20,000
==========================  ============================  ====================

============  ==========  ==========  ===========  ==========  ===========
Profile       M2 max      M2 median   M2 max rel.  mean max    mean median
============  ==========  ==========  ===========  ==========  ===========
0             2.07e5      7.8         152          0.32        0.014
1             1.28e11     1.48e10     1.8e-3       1,619       2.8
2             31          0.34        7.3          1.29        0.0039
3             1.21e5      0.26        349          1.69        0.0012
============  ==========  ==========  ===========  ==========  ===========

The relative column divides by the exact M2 and is largest where the exact
M2 is small. Over all samples the median M2 difference is 12 and the median
mean difference 0.037.

The difference is not bounded by the rounding of a few steps. Every Welford
step leaves a small error in the mean, from the rounding of ``Delta`` and
from the reciprocal's relative error of up to 2^-17. A window that never
empties keeps these errors, so they wander like a random walk. M2 follows,
because a removal subtracts a product formed with the mean of that moment,
not the one its insertion used. The largest M2 difference of profile 0 in
each block of 100,000 events of the run shows the growth:

=============  ======  ======  ======  ======  ======  ======  ======
Block ends at  100k    200k    300k    500k    600k    800k    1M
=============  ======  ======  ======  ======  ======  ======  ======
M2 max         9.5e3   5.1e4   1.0e5   2.1e5   1.9e5   9.3e4   7.8e4
=============  ======  ======  ======  ======  ======  ======  ======

With prices spread over the whole 24-bit range (profile 1) the reciprocal
is the larger source, because its relative error applies to differences of
up to 2^24 ticks and moves the mean by hundreds of ticks. The
error of a window is cleared only when the window empties, by evict-all or
by removal to ``n = 0``.
