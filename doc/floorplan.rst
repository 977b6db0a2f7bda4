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
centre, four horizontal bands             one horizon unit of the statistics lane
                                          per band, with the EBR row of its macros
                                          and its multipliers
right edge                                ring controller, its I/O registers in
                                          the SRAM pins and its request and
                                          response registers
========================================  ==========================================

The one lane holds 160 EBRs in four banks of 13 macros, and each horizon
unit's window, sum and square macros (36 EBRs) fill most of one EBR row, so
each unit takes the band around one row. The lane top, its pointer macro and
the update divider sit between the bands. Only the slot requests and the
read data travel from the lane to the right edge. They pass through the ring controller's request register
(``held_req``) and response register (``sram_rsp_data``), which are core
registers with a full 20 ns core cycle on either side, so the lane reaches
them from anywhere on the die. The sram side of the controller must sit within the
10 ns crossing window of those registers, which places it next to the SRAM
banks.

The PLL takes the oscillator on its dedicated input in the upper left
corner. Its outputs reach the whole die on global clock lines, so the PLL
position does not constrain the rest.

Constraints in force
--------------------

The pins are constrained in ``constraints/lsws.lpf``. Every place-and-route
run also loads ``flow/regions.py`` before placement (``--pre-place``), which
fixes the block RAMs and multipliers of each horizon unit and its macros,
of the instrument map and of the units beside the pins to sites inside a
rectangle of tiles. The logic is then placed freely and gathers around its
blocks. The EBR rows of the LFE5U-85F lie at tile rows 22, 46, 70 and 82 and
the multiplier rows at 10, 34 and 58 (columns and rows of tiles, inclusive).

==============================  ==============  ==============================
Blocks                          Rectangle       Rows it holds
==============================  ==============  ==============================
horizon unit 0 and its macros   columns 2-124,  EBR row 22, multiplier row 10
                                rows 2-27
horizon unit 1 and its macros   rows 28-51      EBR row 46, multiplier row 34
horizon unit 2 and its macros   rows 52-75      EBR row 70, multiplier row 58
horizon unit 3 and its macros   rows 76-93,     EBR row 82; its multipliers in
                                multipliers in  row 58, because its band has
                                rows 52-75      no multiplier row
lane top, pointer macro,        columns 2-124,  nearest the centre
update divider                  rows 2-93
==============================  ==============  ==============================

The PHY pins of both ports lie on rows 38 to 53 of the left edge, next to
EBR row 46. The record buffers take their 6 EBRs each in columns 2-30 and
2-34 and the formatter its 2 payload EBRs in columns 2-38 of that row, and
the host bridge its EBR in columns 40-64 of row 22, under the host pins. The
instrument map takes its 12 EBRs in columns 2-48 of rows 70 and 82. The ring
controller and the trace capture place their blocks freely.

The script fixes the blocks to the sites nearest the centre of their
rectangle in this order: the units beside the pins, the horizon units and
their macros, the map, and then the lane's own blocks.

Synthesis can merge equal logic across units, so a block can be named after
one unit and feed another. The script therefore treats a carry chain, a LUT
RAM or a LUT with the flip-flop that it feeds as one cluster, and a block in
a cluster that holds cells of two units goes to the lane's rectangle.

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
by the unit that uses it most (horizon units 0 to 3 with their macros red,
orange, green and blue, the lane top pink, ring
controller black, port A purple, port B pink, arbiter, map and steering
cyan, formatter and transmit MAC brown, host side grey). The left edge of a
picture is the PHY side and the top edge is bank 0. Compare them with the
table above: the ring controller's cells must sit at the right edge, and
each horizon unit should form one band (``runs/2026-12-22-pnr-fifth-units.png``).
