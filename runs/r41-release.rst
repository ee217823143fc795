r41-release: release 1.3.1, make signoff from a clean clone of commit 9b0f7b4
=============================================================================

``make signoff NUM_CORES=4`` ran as one command on a fresh clone of commit
9b0f7b4, build/ empty and HOME empty, with the clone placed beside the locked
copy of the limits, so that the lock check applies. It built the base of
release 1.3 from commit 4355d64 (``make base``), synthesized the new RTL,
applied the metal-only patch (``make metal``), wrote the views, ran ``signoff
run --record -j 8``, then the own checks, the capture check's self-test, the
equivalence of the signed-off netlist, the FIFO proofs, the view checks, the
spare-cell check and the mask report side by side. Wall time 62 min 0 s (3,720
s). Exit code 0, and the last line of the target::

    make signoff: sign-off command and own scripts passed

The base, checked by digest against the signed-off DEF and netlist of
r39-release::

    cd build/base-1.3/build/fde_engine/eco && sha256sum --check flow/base-1.3.sha256
    fde_engine.def: OK
    fde_engine.v: OK

The metal-only stage::

    patch: 35 pins moved, 19 nets changed
    hold_nets: 97371 nets held as special wires (1490887 shapes), 19 left to route
    metal_splice: wiring of 19 nets taken from build/fde_engine/metal/routed.def
    patched slow            setup worst    22.31 ps,     0 under 0 ps  hold worst    36.25 ps,     0 under 0 ps
    patched fast            setup worst   195.77 ps,     0 under 0 ps  hold worst     9.01 ps,     0 under 0 ps
    patched electrical: 0 slew, 0 capacitance, 0 fanout violations
    router DRC: 0 violations

Its DEF and netlist are byte for byte those of the trial build of run
r40-patch. The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78537
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=13813 wire_length_um=4.245e+05
      power_mw=153.59 period_ns=1 setup_slack_ns=0.02894 hold_slack_ns=0.008616
      timed_endpoints=1.066e+05 exceptions=20 excepted_endpoints=134 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written again by this run.

=======================  ===========================================================
Sign-off check           Items
=======================  ===========================================================
lock                     2 of 2
frozen                   9 of 9 against the DEF of release 1.3: base layers,
                         placement, clock tree, ports, pins, pin order, outline,
                         M1 (19 nets excepted) 0 changes; cells added, removed,
                         resized, moved 0; nets rerouted 19
goals                    6 of 6: power_mw 153.59 (at most 170), cell_area_um2 13,813
                         (at most 14,000), throughput 48, loop 252, die area
bench                    18 of 18, the golden run now with the keep case
coverage                 lines 832 of 832 (100%), branches 308 of 309 (99.68%)
mutants                  30 of 30 caught (100%), control mutants 20 of 20
gatesim                  24 of 24
equiv                    6 of 6 against the netlist of synthesis of the new RTL:
                         17,524 of 17,524 registers' next states
rtl                      7 of 7: 14,146 registers proved, the rest on 64 random runs
                         with 0 differences
slack                    69 of 69 in func, shift and capture: setup +28.9 ps (func,
                         SS), hold +8.6 ps (FF)
electrical, clocks       19 of 19, 18 of 18
drc, lvs                 3 of 3, 7 of 7 (0 of 97,718 nets open)
ir                       2 of 2: VDD 1.17%, VSS 1.20% (8.42 mV)
=======================  ===========================================================

Own scripts, all passed:

=======================  ===========================================================
Script                   Result
=======================  ===========================================================
timing, SS/TT/FF         trees core_clk 331.4 / 28.2 ps, fe_clk 183.4 / 6.5 ps,
                         fec_clk 274.8 / 10.7 ps (latest sink / skew at SS); Gray
                         bus 120.6 ps; TT hold +21.23 / +16.47 / +17.25 ps in func,
                         shift and capture, 0 ends within 10 ps
hold report              2,602 hold buffers, 156.82 um2 (1.14%), none added by the
                         metal-only change; self-test passed
scan, capture            16 chains shifted; capture 17,273 of 17,273 chain bits and
                         63,718 other bits equal, the 3 spare flops in use among
                         them; self-test passed
equivalence              RTL to synthesis exit 0 (44 s); synthesis to the layout's
                         netlist exit 0 (109 s)
FIFO proofs              56 of 56
view checks              LEF, Liberty (3 of 3 corners within 6 ps), names 9 of 9 and
                         3 of 3 sessions, pin table equal
spare cells              PASS; 2,006 spares at place, ties and clocks; the 35 rows of
                         the patch on the layout; self-test 8 of 8
mask report              12 of 37 layers changed (V1 to V6, M2 to M7), M1 other
                         shapes and the same mask; self-test 8 of 8
=======================  ===========================================================

After the run, on the same build: ``make breakdown`` gives power and area by
class that add up to the sign-off's figures (spares 0.369 mW and 287.63 um2,
the 10 in use included; clock tree 9.362 mW), and ``make capture-paths`` gives
262 endpoints in 5 classes with the worst hold +9.3 ps at FF (a port under the
tester budget). ``make abutment`` on the release GDS: 24,706 markers stacked and
apart, 0 new in the stack; its self-test, the middle copy moved 2.5 um north,
saw 4 new markers. The changed nets lie inside the core, away from the seams.

After this run, ``make signoff`` of release 1.3 on a clean clone of commit
4355d64 gave the figures of r39-release again (run r42-release13).

CI (``.ci/run`` in ``env -i`` with PATH, HOME empty and TERM=dumb, on a clean
clone of commit 78ef03c, which differs from 9b0f7b4 in documents, records and
pictures only) passed 10 of 10 suites in 9 min 41 s on 15 cores, with the
abutment run's three DRC threads beside it::

    PASS model 5 s          PASS bench 179 s        PASS formal 576 s
    PASS control 44 s       PASS signoff 332 s      PASS equivalence-place 30 s
    PASS synthesis 51 s     PASS flow 493 s
    PASS unit 51 s          PASS equivalence-synth 33 s
    10 passed, 0 failed
