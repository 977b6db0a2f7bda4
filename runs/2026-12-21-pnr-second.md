# Second full-size place and route

After the lane was cut from 17,013 to 10,737 LUT sites, the whole design was
synthesized again (`make synth`, 5 minutes) and placed on four seeds side by
side (`make pnr-seeds`: nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed
7 --lpf constraints/lsws.lpf --placer static --router router2 --threads 1`).
The design now fits with room: 66% of the LUT sites against 134% and 94% in
the first run. Every seed placed in about 18 minutes, but router2 did not
converge on any of them. Its overused wires fell from about 120,000 to
30,000-45,000 in the first four iterations and then stayed there for another
five to nine. Two more seeds were started with router1 for comparison
(`--router router1`, seeds 1 and 2, run by hand with the same
options). They placed like the others and began routing 257,564 arcs, but
after 22 minutes of routing 166,000 and 175,000 arcs were still queued and
the runs were stopped. No routed timing, hold figure or bitstream exists yet.

## Utilization after packing (seed 1)

```
Info:     Total LUT4s:     52350/83640    62%
Info:      Total DFFs:     44997/83640    53%
Info: 	          TRELLIS_IO:     149/    365    40%
Info: 	              DP16KD:     185/    208    88%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	        TRELLIS_COMB:   55272/  83640    66%
Info: 	        TRELLIS_RAMW:     813/  10455     7%
```

| Figure | First run | This run |
|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 112,287 (134%), then 78,937 (94%) | 55,272 (66%) |
| FF | 61,841 | 44,925 |
| EBR | 193 | 185 |
| MULT18 | 96 | 96 |
| I/O | 149 | 149 |

## Clocks after placement

nextpnr's estimates after placement, in MHz. They are not routed figures.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50 | 37.6 | 35.1 | 39.0 | 37.3 |
| sram | 100 | 128.7 | 113.1 | 116.9 | 70.6 |
| tx | 125 | 120.0 | 123.2 | 127.6 | 117.1 |
| rx_a | 125 | 132.5 | 71.4 | 133.7 | 123.2 |
| rx_b | 125 | 122.3 | 128.3 | 95.0 | 129.0 |
| host | 60 | 86.8 | 80.9 | 106.5 | 84.2 |

The estimated crossing delays stay inside their windows. Seed 3, for
example:

```
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$clk_sram: 3.29 ns
Info: Max delay posedge $glbnet$clk_core -> negedge $glbnet$clk_sram: 1.95 ns
Info: Max delay posedge $glbnet$clk_sram -> posedge $glbnet$clk_core: 1.81 ns
```

## Routing

```
seed 1: Info:     iter=9 wires=1335452 overused=40174 overuse=41223
seed 2: Info:     iter=7 wires=1323446 overused=43502 overuse=44939
seed 3: Info:     iter=13 wires=1358704 overused=37648 overuse=38527
seed 4: Info:     iter=8 wires=1321350 overused=38226 overuse=39301
```

Router1, after 1,344 and 1,319 s of routing (iteration, arcs with and
without rip-up, remaining arcs, seconds):

```
r1 seed 1: Info:     179000 |    42110     136883 |  320   679 |    166180|      12.15    1343.84|
r1 seed 2: Info:     155000 |    32564     122432 |  219   781 |    175141|      16.02    1319.14|
```

The static placer spreads the cells over the whole die (the picture
`2026-12-21-pnr-second-density.png`, seed 3, made by
`flow/placement_png.py` from nextpnr's placement SVG), so units that talk
over wide buses sit far apart. The widest are the event bus from steering
to the four lanes (about 200 bits), the four 128-bit update buses into the
formatter, and the four request and response buses of about 93 and 72 bits
into the ring controller at the right edge.

## Cause and next steps

The core clock is estimated at 35 to 39 MHz although every core unit alone
reaches 77 MHz or more, so the loss is in the paths between units across the
die, which the routing congestion makes worse. The critical paths are only
reported after routing, so they are not yet attributed. The next steps are:

- placement regions for each lane, the MACs and the ring controller as in
  the floorplan document, so that wide buses stay short;
- registers on the buses from steering to the lanes and from the lanes to
  the formatter, which lie outside the accept-to-issue path and so leave
  the latency L unchanged (a register on the ring requests would change the
  round trip that the lane schedule relies on);
- the heap placer, and router1 once the design is regioned.

Not run: a finished routing, hold analysis, the routed crossing check
(`make check-crossings`) and the bitstream.
