# Update divider: out-of-context runs

These runs decided the structure of `rtl/lane/update_divider.sv`. Each is
`make lane-divider-ooc` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11.1 `--out-of-context --threads 1 --freq 67`, LFE5U-85F speed grade 7) on
a machine shared with other jobs. Both versions pass the testbench of
`make lane-divider-test` with the same 12,588 cases.

## First version

Each quotient digit of 4 bits compared the partial remainder with all 15
multiples of the divisor in one step, the mean divided by the normalized
count and so needed a shifter for its numerator, and `G` came from two
carry-save steps and one adder. It routed at 113.66 MHz, well above the
target, but took 3,208 LUT sites against an estimate of about 1,200 for the
dividers and the M2 path together:

    Info: 	          MULT18X18D:       6/    156     3%
    Info: 	          TRELLIS_FF:     953/  83640     1%
    Info: 	        TRELLIS_COMB:    3208/  83640     3%
    Info: Max frequency for clock 'clk': 113.66 MHz (PASS at 67.00 MHz)

## Fix

Each digit now takes two radix-4 steps in series, with three subtractors
each, so a slot keeps only the divisor and three times the divisor instead
of fifteen multiples. The mean divides by `n` itself, because its quotient
has a fixed length of 32 bits whatever `n` is, and the numerator shifter
goes. `G` comes from three adders, of which the two first skip the low bits
where their terms do not overlap. The normalizer keeps 42 bits after its
byte shift instead of 48, and one incrementer serves both quotient lengths.

| Figure | First version | Final |
|---|---|---|
| TRELLIS_COMB | 3,208 | 1,817 |
| TRELLIS_FF | 953 | 823 |
| MULT18X18D | 6 | 6 |
| maximum frequency, seed 1 | 113.66 MHz | 106.04 MHz |
| maximum frequency, seeds 2, 3, 4 | not run | 105.03, 103.80, 104.94 MHz |

A normalizer of three steps (16, 4 and 1 bits) instead of two (bytes, then
bits) was tried on the final version and dropped: 1,869 LUT sites and
75.37 MHz on seed 1, because the second step waits for the zero test of the
first step's output.

The longest path of the final version runs from a slot's divisor through
both radix-4 steps to its M2 remainder, 3.45 ns of logic and 5.98 ns of
routing. Hold time was not checked, and the divider has not been placed
inside the lane.
