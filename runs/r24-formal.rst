r24-formal: the rate group closes the output FIFO's flow proof
==============================================================

In r22-release the FIFO proofs ended 49 of 51. The induction step of
``outbuf_flow`` failed on a state with 30 beats in the FIFO and 7 credits at
the fec half, which no run reaches. Nothing related the writes of the flow
model to the credited reads. The planted fault ``bad_ratio`` found no trace in
300 s.

We stated that relation as a group of assertions, the rate group. It ties the
write-pointer copies to the core edges since each copy was taken. It also
bounds the fill plus the unused write tokens at 12 while a credit waits at the
fec half, and ties every grant to the credit copy behind its room flag. The
group is proved in two runs (``outbuf_rate``, then ``outbuf_rate_grant``), each
with the earlier groups as assumptions, and ``outbuf_flow`` comes after them.
Under the two clock rules written before, the step still failed. In that state
the core half's read copy took two reads in one core cycle. A third rule from
the same clock ratio removes it: one or two core edges fall after each fec
edge. It drops only traces in which a fec edge shares a step with a core edge.
``bad_ratio`` now steers the core to ask and write whenever it may, so the
search chooses only fec edges and credits.

``FORMAL_BUILD_DIR=... FORMAL_JOBS=3 bash tests/formal/run.sh``: 597 s, 56
passed, 0 failed.

========================  ================  ========================================
Check                     r22-release       r24-formal
========================  ================  ========================================
outbuf_flow               undecided         proved, 2 s
outbuf_rate               --                proved, 62 s
outbuf_rate_grant         --                proved, 86 s
outbuf_reach_held         --                reached at step 77, 38 s
outbuf_bad_ratio          no trace, 300 s   fails on a_no_full at step 86, 34 s
outbuf_second_credit      --                fails on h_rate_held at step 74, 29 s
outbuf_room_ahead         --                fails on h_rate_flags at step 22, 4 s
all checks                49 of 51          56 of 56
========================  ================  ========================================

The release run r29-release ran the same 56 checks inside ``make signoff`` at
six jobs, and all of them passed.

Not covered
-----------

* The flow proof holds only under the third clock rule.
* ``bad_ratio`` finds its trace only with the core's inputs steered. A search
  with the clock-ratio rules kept found no trace to depth 100 in 288 s, as
  expected.
* ``outbuf_room_ahead`` plants the same edit as ``outbuf_room_over``, in the
  rate group. A fault that held the read copy one read behind timed out at
  900 s and was dropped.
* ``reach_held`` reaches a credit waiting beside 4 beats. No trace reaches the
  load bound of 12.
