r07-signoff: second sign-off, and the own checks on the same layout
=========================  ==========  ===========  ========
core_clk at SS             r04, LVT    r06, SLVT    limit
=========================  ==========  ===========  ========
insertion, registers       384.2 ps    310.8 ps     --
insertion, all sinks       395.6 ps    396.3 ps     350 ps
skew, registers            --          15.7 ps      --
skew, all sinks            79.5 ps     203.5 ps     80 ps
=========================  ==========  ===========  ========

The SLVT buffers took 73 ps off the registers, but the macro clock buffers,
each fed from the nearest leaf, put the macro pins a buffer and a wire after
the registers. Each macro buffer now takes the net that feeds that leaf's
driver, so it stands in for a leaf buffer.
