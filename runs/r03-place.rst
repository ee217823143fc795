r03-place: first placement at 1.0 GHz
=====================================

The synthesized engine was floorplanned at 56% (core 243.0 x 121.5 um),
scan-swapped (17,282 flops in 16 chains of 1,080 and 1,081), globally placed
and repaired. Placed timing at SS with the scan flops, the error-path clock
gate, 5% OCV and the specification's uncertainties:

    setup core_clk worst      0.3 ps
    setup fe_clk   worst    228.7 ps
    setup fec_clk  worst    329.6 ps
    setup all      tns        0.0 ps
    cells 83685, cell area 13639.8 um2, macros 3125.7 um2, core 29524.5 um2, utilization 56.79%

The worst core path runs through a twiddle bit of the error FFT's stage 4 into
the partial product of its complex multiplier: 77 ps of clock to output, about
143 ps spreading the twiddle bit to its 17 loads, and about 720 ps of partial
product and carry-propagate add. The next endpoints are the same structure in
the per-bin stage and the IFFT. The fe path is the 600 ps input budget of
``in_valid`` and its buffer tree; the fec path runs from the output read pointer
to the credit count.

The target for this stage (worst setup slack no worse than -50, -60 and -75 ps)
is met on all three clocks, with no margin on core_clk. Global routing left 1
track of overflow on 1 edge after its congestion iterations, at the south end of
the west macro column.
