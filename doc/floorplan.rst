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

Only the pins are constrained. nextpnr 0.11.1 places everything else with
the static placer, and no region constraint is given yet. The design fills
94% of the LUT sites in its first full-size run (see the run record of that
date in ``runs/``), which leaves the placer little room to honour regions.
Regions for the lanes are the first constraints to add once the lanes have
shrunk towards their budget: they keep each lane's state columns together
and stop the placer from spreading one lane's multipliers across the die.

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
