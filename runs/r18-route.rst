r18-route and r19-route: the reset change, the shift scenes, and synthesis effort
=================================================================================

r18-route is the first layout of the RTL after the reset change (commit 61df6a5),
with the shift scenes made before the shift constraints and the repair margins
of run r12-correlation (commit 22e06fb), from synthesis on. r19-route is the
same tree with synthesis at high effort (commit 1ebc94a). Both ran with 6
threads on a shared machine; each was judged by ``signoff run --only
slack,electrical`` (r18 also ``crossings``) and ``make own-checks``.

==========================================  ===========  ===========  ===========
Figure                                      r17-route    r18-route    r19-route
==========================================  ===========  ===========  ===========
cells at synthesis                          80,155       80,456       78,130
cell area at synthesis (um2)                14,946.0     14,982.9     14,764.5
starting utilization (own, limit 56 +-0.5)  56.19%       **56.60%**   55.67%
setup at SS, func (sign-off)                +10.0 ps     +26.6 ps     +33.5 ps
hold at FF, func / shift (sign-off)         +3.6 /       +11.4 /      +9.9 /
                                            +3.6 ps      +8.1 ps      +6.7 ps
hold at TT, func / shift (own)              +18.4 /      +23.5 /      +22.7 /
                                            +18.4 ps     +26.4 ps     +12.7 ps
core_clk insertion / skew, every sink       311.0 /      314.6 /      323.2 /
                                            35.2 ps      16.8 ps      22.3 ps
fe_clk insertion / skew                     166.9 /      152.4 /      156.1 /
                                            17.3 ps      7.9 ps       8.5 ps
fec_clk insertion / skew                    249.2 /      278.5 /      252.4 /
                                            23.4 ps      16.6 ps      13.3 ps
hold-buffer area                            5.48%        4.67%        4.72%
SLVT cells                                  9.40%        7.96%        9.98%
standard-cell area, routed (um2)            14,605       14,529       14,355
crossings (sign-off)                        --           pass (5)     --
==========================================  ===========  ===========  ===========

The shift scenes moved setup most. Before them the global-route repair padded
the data inputs with hold buffers against a shift-mode hold miss that did not
exist, and the worst setup path of the engine ran through those buffers (run
r12-correlation). In r18 the worst setup path is inside the tap update, at
+26.6 ps, and the 18 ps hold margin left +11.4 ps at FF in sign-off.

The reset change drew the netlist of synthesis anew: the mapping moved between
gates of equal function and the area rose by 37 um2 at synthesis and 118 um2
after the scan swap, so starting utilization reached 56.60% of the fixed
outline, over the own check's 56.5%. The outline stays as frozen. Synthesis at
high effort builds twice and keeps the better result, and took the area 1.5%
below medium on the same RTL (a build with ``-goal area`` gave only 0.1%).
The RTL-to-netlist proof of r19's netlist passed in 46 s, and every own check
of r19 passed. The crossing check of r18 passed with the new reset
synchronizers named.

Neither layout went through DRC, LVS, IR or the bench on the netlist; that is
the whole sign-off of the release run.
