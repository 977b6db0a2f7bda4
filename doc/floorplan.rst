Floorplan
=========

The pins fix the two ends of the design. The PHYs enter on the left edge
(bank 7 for port A in the upper half, bank 6 for port B in the lower half),
the ring SRAMs leave on the right edge (banks 2 and 3, with bank 4 at the
bottom right corner), and the host bridge and the oscillator sit on the top
edge at the left (bank 0). Everything else lies between them in the order
that an event travels.

========================================  ==========================================
Region                                    Units
========================================  ==========================================
left edge, upper and lower half           receive MAC and record buffer of each
                                          port, next to its PHY bank
left of centre                            A/B arbiter, instrument map (12 EBR),
                                          steering, update formatter and transmit
                                          MAC of port A
top left                                  host bridge, register crossing, register
                                          file
centre, four horizontal bands             one statistics lane per band, with its
                                          state EBR columns and its 24 multipliers
right edge                                ring controller, its I/O registers in
                                          the SRAM pins and its request and
                                          response registers
========================================  ==========================================

A lane needs about 40 EBRs and 24 MULT18 blocks, so its band must span several EBR
and DSP rows. Only the slot requests and the read data travel from a band to
the right edge. They pass through the ring controller's request register
(``held_req``) and response register (``sram_rsp_data``), which are core
registers with a full 20 ns core cycle on either side, so a lane anywhere in
its band reaches them. The sram side of the controller must sit within the
10 ns crossing window of those registers, which places it next to the SRAM
banks.

The PLL takes the oscillator on its dedicated input in the upper left
corner. Its outputs reach the whole die on global clock lines, so the PLL
position does not constrain the rest.

Constraints in force
--------------------

The pins are constrained in ``constraints/lsws.lpf``. Every place-and-route
run also loads ``flow/regions.py`` before placement (``--pre-place``), which
fixes the block RAMs and multipliers of each lane, of each of its horizon
units and of the instrument map to sites inside a rectangle of tiles. The
logic is then placed freely and gathers around its blocks. The EBR rows of
the LFE5U-85F lie at tile rows 22, 46, 70 and 82 and the multiplier rows at
10, 34 and 58, and a lane needs 42 EBRs and 24 multipliers, so the lanes
take the die as follows (columns and rows of tiles, inclusive).

==========  ======================  ==========================================
Lane        Lane rectangle          Horizon units 0 to 3
==========  ======================  ==========================================
0           columns 2-124,          columns 2-33, 34-64, 65-95 and 96-124,
            rows 2-27               EBR row 22, multiplier row 10
1           columns 2-124,          columns 2-40, 41-68, 69-96 and 97-124,
            rows 28-51              EBR row 46, multiplier row 34
2           columns 2-63,           columns 2-17, 18-33, 34-48 and 49-63,
            rows 52-93              EBR rows 70 and 82, multiplier row 58
3           columns 64-124,         columns 64-78, 79-94, 95-108 and
            rows 52-93              109-124, the same rows
==========  ======================  ==========================================

The PHY pins of both ports lie on rows 38 to 53 of the left edge, next to
EBR row 46. The record buffers take their 3 EBRs each in columns 2-16 and the
formatter its 2 payload EBRs in columns 2-24 of that row, and the host
bridge its EBR in columns 40-64 of row 22, under the host pins. The
instrument map takes its 12 EBRs from what lane 2 leaves in columns 2-48 of
rows 70 and 82. The ring controller and the trace capture place their
blocks freely.

Each horizon unit keeps its 9 EBRs and 4 multipliers in its own rectangle.
The script fixes the blocks to the sites nearest the centre of their
rectangle in this order: the units beside the pins, the horizon units, the
map, and then the lane's own EBRs and 8 multipliers.

Synthesis merges equal logic across the four units of a lane (for example
the copies of ``ev_same``), so a block can be named after one unit and feed
another. The script therefore treats a carry chain, a LUT RAM or a
LUT with the flip-flop that it feeds as one cluster, and a block in a
cluster that holds cells of two units goes to the lane's rectangle.

``REGION_LEVEL=unit`` also constrains every cell of a unit to its rectangle
and ``REGION_LEVEL=lane`` every cell of a lane to the lane's rectangle. Both
were tried and route worse than fixing the blocks alone (see the run records
in ``runs/``), because the walls crowd the logic that the placer would
otherwise spread. Without any of these constraints the static placer
scatters each unit's RAMs along the whole width of the die (the window RAMs
of one unit were found 110 columns apart), and most of the routing overuse
sits on nets inside the units.

With ``RECEIVE_REGION=1`` in the environment the script also keeps the
logic of both receive MACs, with every cluster that holds some of it, in
columns 2 to 22 and rows 32 to 60 beside the PHY pins. Left free, the placer
spread that logic up to column 80 in an earlier run. On the design with
every unit the static placer's strict legalisation then ran for 10 to 25
minutes without finishing in each of nine runs (four seeds on each of two
netlists with the receive cells pinned one by one, and one seed with their
clusters pinned whole) and was stopped. Without the region it finished on
all four seeds, so the region is off by default and
the receive clocks rely on the pipelined header checks instead.

``make pnr`` routes with router1. Router2 brings the overuse down faster but
has not converged on this design on any seed or region level: it reaches
about 6,000 overused wires after 18 iterations and then rises again. You
can set ``FLOW_ROUTER=router2`` and ``FLOW_REGIONS=unit`` or ``lane`` on
the make command line to repeat those runs.

Checking the placement
----------------------

Every place-and-route run writes its placement as an SVG and the placed
design as JSON. ``make floorplan`` turns them with ``flow/placement_png.py``
into two small pictures: the density of placed cells, and each tile coloured
by the unit that uses it most (lanes 0 to 3 red, orange, green and blue, ring
controller black, port A purple, port B pink, arbiter, map and steering
cyan, formatter and transmit MAC brown, host side grey). The left edge of a
picture is the PHY side and the top edge is bank 0. Compare them with the
table above: the ring controller's cells must sit at the right edge, and
each lane should form one compact band.
