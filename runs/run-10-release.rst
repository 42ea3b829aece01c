Run 10: release run from a clean checkout of ``e9ae2d6``
========================================================

A fresh clone of commit ``e9ae2d6``, with the locked limits beside it and an empty build folder, ran ``make
signoff``: synthesis, the layout flow to GDS with the ECO stage, the hand-off views, the placed DEF for the
floorplan check, every own check and the full sign-off command. It took 42 minutes 14 seconds on 8 threads.

That run was started with ``HOME`` unset. The layout extractor of the LVS check then crashed at start-up (exit
-11, after reading the system's start-up file), and the sign-off command ended in SIGNOFF FAIL with every other
check passing:

::

    ERROR lvs          5 of 6 items passed, 386 s
            error run: magic exited with -11: Switching to BOX tool.; see build/signoff/maitland_gpe/lvs/extract.log
    PASS  drc          3 of 3 items passed, 1961 s
    PASS  faults       13 of 13 items passed, 113 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL maitland_gpe (not signed off): 31 passed; failed: lvs; not applicable: frozen, levels

The same command, ``signoff run signoff/maitland_gpe.toml``, was run again on the same build with ``HOME`` set:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  lvs          11 of 11 items passed, 672 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 117 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=360.01 bench_latency_cycles=16 synth_cells=37295 die_area_um2=2.641e+06
             power_mw=22.254 setup_slack_ns=0.16876 hold_slack_ns=0.10083
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Every check was judged: ``lock`` against the locked limits, ``goals`` on the die area, throughput and latency,
``faults`` on the 13 planted faults that the own checks must catch, and ``record`` against ``runs/signoff.csv`` of
run 09, which the clean build met on all 17 figures. The own checks passed first, in the ``make signoff`` run:
reset from X on the RTL and both netlists (24 simulations), the scan shift through all eight chains, the clock
report at the clock tree stage and on the final layout in both modes, no TopMetal2 shape, utilization 53.81% at the
start and 59.62% at the end, 97.4% of the flip-flops behind a clock gate, the March C- over the six memories with
no mismatch, and no gcell edge over capacity after the last global route. The global route database and the final
DEF equal those of run 09.

Release run
-----------

``signoff run signoff/maitland_gpe.toml --release`` then ran on the same build. It holds the same bars with
nothing open, and plants the two faults marked for it as well, a bit stuck at 1 and a coupling between two words
in the memory models, which the memory march must find.

It ended in SIGNOFF PASS:

::

    PASS  drc          3 of 3 items passed, 688 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       15 of 15 items passed, 546 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

The release run left the kit's extra DRC rules out by its own rule for blocks of over 10,000 cells; the ``make
signoff`` run above ran them on the same GDS with no marker. Density rules were checked in neither run. Commit
``e9ae2d6`` is release 1.0.
