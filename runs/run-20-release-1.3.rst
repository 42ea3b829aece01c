Run 20: release 1.3 from a clean checkout
=========================================

A fresh clone of commit ``e935fd5``, with the locked limits beside it, an empty build folder and ``HOME`` set, ran
``make signoff``: synthesis and the layout flow to GDS with its views, every own check, and the sign-off. Commit
``e935fd5`` differs from run 19's ``1b32267`` in documents only. The rebuilt hand-off views (LEF, Liberty at both
corners, SDC in both modes) equal the committed ones, which run 19's layout wrote, and the clock, skew, slice,
routing and utilization figures of the own checks equal run 19's. The final DEF's MD5 sum is
``08ae30e4557bae927a068353bf0c731a``, so that a later rebuild can be compared with it.

``make signoff`` took 40 minutes 44 seconds on 15 cores. Every own check passed: reset from an unknown state
(24 runs), the scan shift simulation, the clock report (8 runs, both corners and modes, on the tree stage and
the final layout), no TopMetal2 shape, utilization at the start and the end, clock gating (97.3% of 9,006
flip-flops), March C- over the six memories at 7.692 ns, the global route check, the slice figure after
placement and after routing (100.0% of 2,139 slice registers), the pins against release 1.2 and the lockstep
simulation against release 1.2's RTL in its six scenarios. The sign-off then ended::

    PASS  drc          3 of 3 items passed, 1714 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       22 of 22 items passed, 182 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37620 ... power_mw=19.746
      period_ns=7.692 setup_slack_ns=0.46477 hold_slack_ns=0.10362 timed_endpoints=55107 exceptions=8
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Release run
-----------

``signoff run signoff/maitland_gpe.toml --release`` on the same build, with its own output folder, took 22
minutes 17 seconds and passed. It leaves out the kit's extra DRC rules, which ``make signoff`` ran, and draws
24 planted faults where the sign-off drew 22::

    PASS  drc          3 of 3 items passed, 729 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       24 of 24 items passed, 601 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

The figures were written to ``runs/signoff.csv`` with ``--record`` in run 19; the sign-off cannot record in a
release run, and the ``record`` check of both runs found this run's figures equal to the record. Both runs note
that 530 of 28,346 compare points of the equivalence check rest on 20,000 random cycles rather than a proof.

Before and after
----------------

Release 1.2 at 120 MHz is run 17, release 1.2's RTL and flow at 130 MHz is run 18 (the first landing), and
release 1.3 is this run, whose figures equal run 19's. Power is at the typical corner on the workload, and the
units' figures come from ``make power-table`` on each sign-off (``runs/power-1.2/``, ``runs/power-1.2-130mhz/``
and ``runs/power-1.3/``), with each unit's clock leaves in its figure and the trunk apart. The groups' slack is
from ``make group-slack`` on the hand-off parasitics at the slow corner; the clock, skew, routing and utilization
figures come from the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 120 MHz
     - Release 1.2, 130 MHz
     - Release 1.3, 130 MHz
   * - power (mW)
     - 18.711
     - 19.749
     - 19.746
   * - clock tree, registers, logic, memories (mW)
     - 4.325, 10.265, 3.335, 0.786
     - 4.831, 10.601, 3.446, 0.871
     - 4.827, 10.556, 3.491, 0.871
   * - TCG, three lanes (mW)
     - 2.496
     - 2.682
     - 2.675
   * - Hilbert (mW)
     - 7.134
     - 7.331
     - 7.321
   * - envelope (mW)
     - 2.893
     - 3.000
     - 2.981
   * - gate unit and divider (mW)
     - 2.664
     - 2.876
     - 2.889
   * - input stage, output stage, other lane logic (mW)
     - 0.579, 0.389, 0.051
     - 0.646, 0.414, 0.047
     - 0.595, 0.405, 0.046
   * - packer, ring station, core bridge, crossing FIFOs, other (mW)
     - 0.249, 0.108, 0.080, 0.209, 0.026
     - 0.285, 0.108, 0.080, 0.272, 0.028
     - 0.281, 0.106, 0.083, 0.244, 0.028
   * - clock trunk (mW)
     - 1.829
     - 1.976
     - 2.090
   * - flip-flops; in the every-cycle set (mW with leaf share)
     - 9,006; 2,425 (11.26)
     - 9,006; 2,425 (11.59)
     - 9,006; 2,425 (11.58)
   * - clock gates, clock buffers
     - 146, 1,728
     - 146, 1,868
     - 146, 1,881
   * - cells after synthesis, placed
     - 37,008, 47,667
     - 37,632, 49,146
     - 37,620, 50,526
   * - setup, hold, sign-off (ns)
     - +0.343, +0.100
     - +0.095, +0.093
     - +0.465, +0.104
   * - gate-unit clock-gate enables (ns)
     - +0.300
     - +0.118
     - +0.412
   * - beamformer inputs to the TCG memory address (ns)
     - +0.700
     - +0.092, with 1.72 ns of hold cells
     - +0.508 (worst address pin +0.627, with 1.14 ns)
   * - TCG memory reads, gate memory reads (ns)
     - +0.627, +1.213
     - +0.213, +0.580
     - +0.558, +0.457
   * - latest clock arrival, slow corner (ns)
     - 1.90
     - 2.035
     - 2.196
   * - port skew, functional and shift mode, slow corner (ns)
     - 0.141, 0.213
     - 0.161, 0.241
     - 0.313, 0.335
   * - global route margin at the gate memories' west ends (tracks); die edges within one track
     - 2, 1, 4; 26
     - 2, 2, 4; 15, and one Metal2 edge over in the router's table
     - 1, 1, 3; 31, none over
   * - utilization at the start, final
     - 52.89%, 57.81%
     - 53.12%, 58.24%
     - 53.13%, 58.76%
   * - static drop, worst rail
     - 0.065%
     - 0.081%
     - 0.054%

The power at 130 MHz lies 1.04 mW above release 1.2's at 120 MHz and 0.52 mW below the 20.27 mW that scaling
release 1.2 by the clock alone gives (design review V3). The cause of that difference was not analysed.

.. image:: ../doc/layout_routed.png
