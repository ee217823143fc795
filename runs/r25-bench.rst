r25-bench: the bad-packet event in the model, and the bench folded into twelve runs
===================================================================================

The reference model raised the bad-packet event at the start of the bad
packet's slot, while the interface specification (section Status message) and
the RTL place it at S + 8. The two differ only for a status packet exactly five
slots before the bad packet, whose message is cut at S + 4. We moved the
model's event to S + 8 and gave the model's flag case such a status packet
(slot 10, bad packet in slot 15), so that the golden run now compares that
message with the model bit for bit. The RTL agrees with the corrected model.
The open point on the event cycle is gone from the bench notes. A new model test
checks a status packet five and four slots before a bad packet.

On a scratch copy with the model put back to the old cycle, the generator's own
assertion on the flag bits stopped ``make_cases.py``, and two model tests
failed. With that assertion removed there, the regenerated flag case made the
golden run fail on three beats: the early status message, the bad packet's
message and the next one::

    ERROR golden: output beat 304 is 342030000, model gives 343030000
    ERROR golden: output beat 330 is 39d040000, model gives 39c040000
    ERROR golden: output beat 332 is 345050000, model gives 344050000
    BENCH FAIL golden: 3 errors

Folding the runs
----------------

The runs ``smallstep`` and ``testmode`` catch the two mutants that survived
the twelve sign-off runs (r23-bench), but the sign-off takes at most twelve. We
folded the three replays of the model's cases (``golden``, ``golden_step``,
``golden_flags``) into one run, because they differ only in their vector files.
The run takes ``+case=golden,step,flags`` and replays the cases in turn. Every
case after the first starts after all three resets (random order of release),
since the model's slot and packet counts start at a core reset. Each case must
deliver exactly its own expected beats before the next one starts, and the
scoreboard runs throughout. The test-mode run needs the functional clocks
stopped from the start, and ``smallstep`` keeps its own seed and probe draw, so
both stay separate runs.

``tb/run.sh`` now reads its runs from the bench list of ``design.json``, so
``make bench``, CI and the sign-off run the same twelve. The random-start run in
the other simulator stays outside that list, as before. With ``testmode``
listed, the sign-off measures 10.0 ns on ``scan_clk``, so ``design.json`` now
gives that clock the specification's period of 10.0 ns instead of null.

Runs
----

Times are the wall times printed by ``make bench`` (Verilator, after the build).
The sign-off reported 1.602 s of RTL simulation for the twelve, against its
limit of 40 s.

===========  ============================================  ========
Run          Plusargs                                      Time (s)
===========  ============================================  ========
workload     +test=workload +seed=1                        0.11
golden       +test=golden +case=golden,step,flags +seed=2  0.04
packets      +test=packets +seed=5                         0.17
tapstep      +test=tapstep +seed=6                         0.04
credits      +test=credits +seed=7                         0.11
resets_fe    +test=resets_fe +seed=8                       0.40
resets_core  +test=resets_core +seed=9                     0.50
resets_fec   +test=resets_fec +seed=10                     0.28
linkup       +test=linkup +seed=11                         0.09
malformed    +test=malformed +seed=12                      0.09
smallstep    +test=smallstep +seed=13                      0.12
testmode     +test=testmode +seed=14                       0.03
===========  ============================================  ========

The random-start run took 0.76 s in the same ``make bench``.

Sign-off
--------

``signoff run signoff/fde_engine.toml --only bench,mutants,coverage -j 4``
(6 min 32 s)::

    PASS  bench        18 of 18 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 391 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The step-code mutant (``tok[107]`` stuck at 0) was caught by ``smallstep`` and
the inverted test clock at the fe root mux by ``testmode``. Coverage reached
832 of 832 lines and 308 of 309 branches (the ``else`` at ``fde_cfg.sv`` line
182 is not reached). ``--only design,lock -j 4`` in a folder of its own gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s

===========================  ======================  ======================
Item                         Before                  After
===========================  ======================  ======================
bench runs in the sign-off   12 of 14                12 of 12
mutants caught               28 of 30 (r22-release)  30 of 30
control mutants caught       20 of 20                20 of 20
branches covered             99.35% (r22-release)    99.68%
``scan_clk`` period_ns       null                    10.0
===========================  ======================  ======================

Unchecked
---------

* The whole sign-off was not run, so the gate-level runs (gatesim) have not
  seen the folded golden run or the two runs that are new to the list.
* ``.ci/run`` was not run from a clean clone.
* The model clears a bad packet's event when a status packet four slots earlier
  reports it, so the bad packet's own message then has bit 24 clear. No bench
  run compares that message with the model. The flag case has no such packet,
  and in the packets run the scoreboard's window for the event spans the
  earlier message's cut, so it counts the flag as open (read from the
  scoreboard, not seen in a log).
* The mid-run resets of the golden run were seen to pass with seeds 2 to 5 and
  17 only.
