r31-levers: power and area recovery, each change on its own
============================================================

Run r30-baseline showed where the 176.44 mW and the 14,460.97 um2 of release
1.0.1 go. The macros' clock pins drew 67.9 mW, and 9,080 of the 10,494 hold
buffers sat on scan hops in shift within one tree. The ECO stage had added
1,439 of them for two ends under its margin. Each change below was built on its
own from synthesis to the ECO stage (``make eco NUM_CORES=4`` in a worktree of
its own, about 7 minutes), on the RTL and flow of commit 6fdb977 with only that
change, and judged on the routed layout before the next one was added. Power
needs the routed netlist, so it comes from the sign-off's power check on the
variants that changed it.

Variants
--------

=======  ===========================================================  ============================
Variant  Change against the flow of r29-release                       Commit that keeps it
=======  ===========================================================  ============================
v1       ECO hold repair only at the ends under its margin             d731ce5
v2       v1, and hold repair to 8 ps before routing in place of 18     d272e6c
v3a      v1, and the repairs may use the hold cells and fractional     c3da2f4
         sizes (margin 18 ps)
v5       v2 and v3a together                                           --
v4       v1, and the macro clock gates (margin 18 ps, no hold cells)   9b183ec
v6       v5 and v4 together, the flow of commit 9b183ec                --
v7       v6, and ``repair_timing -recover_power 100 -setup_margin 15``  not kept
         after the tree's repair
v8       v6, and the ECO's recovery pass (``-recover``)                not kept
scan     v6, and the scan chains stitched again by leaf after the      4ab678a
         trees
=======  ===========================================================  ============================

Results
-------

Hold buffers added at each stage (from the stage DEFs, by the repair's names),
standard-cell area without fill, decap and tap cells, and the worst setup slack
at SS after the ECO stage on its own extraction:

=========  ======  ======  =====  ======  ==========  ============  ===========
Variant    cts     route   ECO    total   hold um2    area um2      setup SS ps
=========  ======  ======  =====  ======  ==========  ============  ===========
r29        6,921   2,134   1,439  10,494  782.86      14,460.97     +26.85
v1         6,921   2,134   2      9,057   677.46      14,355.31     +26.85
v2         2,257   1,421   25     3,703   280.15      13,940.00     +17.56
v3a        6,269   2,598   0      8,867   525.24      13,896.02     +17.66
v5         1,825   1,771   29     3,625   214.75      13,558.29     +18.84
v4         6,865   2,086   0      8,951   672.88      14,410.54     +20.24
v6         1,908   1,794   20     3,722   223.06      13,698.19     +22.65
v7         1,908   1,780   20     3,708   222.26      13,659.20     +16.17
v8         1,908   1,794   20     3,722   223.06      13,698.19     +22.65
scan       693     1,752   3      2,448   147.62      13,533.14     +15.48
=========  ======  ======  =====  ======  ==========  ============  ===========

Up to the final stage v1 is byte for byte r29's layout. Its ECO found the same
two FF shift ends under 8 ps and padded them with two buffers. Every variant
routed with 0 violations of the router, and every ECO stage ended with no end
under its margins and no electrical violation.

The sign-off's power check (``signoff run --only power``) on v4 read
156.75 mW against 176.44 mW, with the macros at 86.97 mW in place of 106.14 mW.
The whole sign-off on v6 gave SIGNOFF PASS with 27 checks, the lock and record
checks not applicable outside the checkout, at 153.85 mW, 13,698 um2, setup
+30.9 ps at SS and hold +6.9 ps at FF (at a spectra macro input, where the ECO
had read +8.15 ps). Two own scripts failed on v6 and were mended before the
release run: the hold report took the hold cells for strange masters, and the
Liberty view check counted the clock pin of the output regfile's read gate as
the earliest fec_clk sink (12.3 ps before the view's table).

Diagnosis by change
-------------------

* ECO (v1). Without ``-hold_missed_only`` the routed repair also raised ends
  that already met the margin, 1,379 of them on scan hops.
* Hold margin (v2). The 18 ps before routing carried 9.9 ps for the routed
  extraction (run r10) and 7.3 ps for sign-off's reading of macro inputs (run
  r12-correlation). The ECO stage now repairs the first on the extracted layout,
  where it is known; 8 ps keeps the second. The trees' repair then found 850
  ends under its margin in place of 6,337 (its log, RSZ-0046).
* Hold cells (v3a). HB1xp67 is 0.058 um2 against 0.073 um2 for BUFx2 and slower,
  so fewer and smaller cells reach the same margin. The router reached their
  pins with no violation, and sign-off's DRC and LVS passed on v6.
* Macro clock gates (v4). The views charge each clock pin's energy on every
  edge whatever the enable; a gated pin takes only the edges of its accesses.
  The macros' fixed figures of the limits (35.5 mW) stay, whatever the gating.
* Recovery (v7, v8). After the tree the flow's worst setup at SS was +7.84 ps,
  under the 15 ps guard, so ``-recover_power`` changed no cell at that stage,
  and the ECO's recovery pass resized none either. v7's 39 um2 less area comes
  from a different repair after global routing, not from recovery. The
  standard cells leak 0.113 mW in all (r30-baseline), so a swap to higher
  threshold voltages has under 0.1 mW to gain. Neither change is kept.
* Scan order (scan). Consecutive flops now share a leaf net on 16,272 of the
  17,257 hops, against 7,350 before, and the trees' repair pads 693 ends in
  place of 1,908. The repair after global routing still pads about as many as
  before (1,752). Of the 1,112 same-leaf hops that it padded, 985 are launched
  by an LVT flop, whose clock-to-QN leaves 11 to 17 ps at FF against the 10 ps
  hold uncertainty and 7 to 9 ps of hold time. No order of the chain changes
  that.

Idle registers
--------------

Clock gates on registers were not added. In the workload of r29-release 1,580
of the 17,273 scan flops toggle their output less than once in 100 ns, and they
draw 1.90 mW together (1,150 of them, 1.39 mW, in the configuration unit). The
other 15,693 toggle more often (the sign-off's activity of r29-release, output
toggles of each scan flop). Gating the idle ones could save at most about 1.9 mW,
against a gated branch in a tree held to 80 ps of skew.

Not checked
-----------

The variants v1 to v5, v7, v8 and scan were not run through the sign-off; only
v4 had its power check and v6 the whole sign-off. The cause of the lower setup
slack of the scan variant (+15.48 ps against +22.65 ps in the flow's timer) was
not traced.
