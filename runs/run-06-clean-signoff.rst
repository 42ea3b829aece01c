Run 06: sign-off from a clean checkout
======================================

A fresh clone of commit ``f02ce4b`` with an empty build folder ran ``make signoff``: synthesis, the layout flow to
GDS with the ECO stage, the hand-off views, the own checks and the full sign-off command. It took about 45 minutes
on 8 threads, 38 of them in the sign-off command.

::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS maitland_gpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks passed as in run 05: reset from X on the RTL and both netlists (24 simulations), the scan shift
through all eight chains with no mismatch, the clock report, no TopMetal2 shape, and utilization 53.81% at the
start and 59.06% at the end. The ``record`` check found the main figures within 2% of ``runs/signoff.csv``, which
run 05 wrote, so the build repeats.

The lock check was not applicable in the clone, because the locked files are compared only beside the project's
own checkout. It passes there (runs 04 and 05).
