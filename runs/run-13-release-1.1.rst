Run 13: release 1.1 from a clean checkout
=========================================

A fresh clone of commit ``56d3d3d``, with the locked limits beside it, an empty build folder and ``HOME`` set, ran
``make signoff``: synthesis and the layout flow of release 1.0 to GDS with its views and own checks and its
sign-off, then the synthesis of the patched copy, the first-peak ECO on release 1.0's final layout, its views, every
own check on its layout and its sign-off. While release 1.0's sign-off ran, the clone was fast-forwarded to commit
``228252c``, which only makes the ECO's sign-off target build the synthesized patched RTL that its equivalence
reads. Runs 11 and 12 had built that netlist by ``make first-peak``, and a clean checkout of ``56d3d3d`` would have
reached the ECO's sign-off without it. Release 1.0's rules and scripts are the same in both commits.

Release 1.0
-----------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  lvs          11 of 11 items passed, 815 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 128 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=37295 power_mw=22.254 setup_slack_ns=0.16876 hold_slack_ns=0.10083
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Release 1.0's final DEF is byte-identical to that of runs 09 and 10, and its figures equal run 10's on all 17
recorded figures. Every own check of release 1.0 passed before its sign-off.

First-peak ECO
--------------

The ECO's final DEF, netlist, placed DEF and chain list, and the synthesized patched RTL, are byte-identical to
those of run 12. Every own check passed on its layout before its sign-off: reset from X on the patched RTL and the
ECO's netlist, the scan shift through its eight chains, the clock reports, TopMetal2, utilization, 97.4% of 9,537
flip-flops behind a clock gate, the March C- on the patched RTL, no gcell edge over the reserve and 100.0% of the
slice registers within two rows at the ECO's placement and after routing. The whole ``make signoff`` took 97
minutes 35 seconds on 8 threads and ended with exit status 0. Its sign-off of the ECO judged ``lock``, ``frozen``,
``goals``, ``rebuilt``, ``faults`` and ``record`` against run 12's figures.

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  frozen       7 of 7 items passed, 377 s
    PASS  lvs          11 of 11 items passed, 850 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 31 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=37743 power_mw=22.457 setup_slack_ns=0.15304 hold_slack_ns=0.072121
    SIGNOFF PASS maitland_gpe_first_peak: 33 passed; not applicable: levels

Release run
-----------

``signoff run signoff/maitland_gpe_first_peak.toml --release`` then ran on the same build (21 minutes 55 seconds).
It holds the same bars with nothing open, and plants the two memory faults marked for a release as well, which the
March C- on the patched RTL must find:

::

    PASS  drc          3 of 3 items passed, 785 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 522 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe_first_peak: 33 passed; not applicable: levels

The release run left the kit's extra DRC rules out by its own rule for blocks of over 10,000 cells; the ``make
signoff`` run above ran them on the same GDS with no marker. Density rules were checked in neither run. Commit
``228252c`` is release 1.1.

