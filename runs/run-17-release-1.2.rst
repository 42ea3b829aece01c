Run 17: release 1.2 from a clean checkout
=========================================

A fresh clone of commit ``0622258``, with the locked limits beside it, an empty build folder and ``HOME`` set, ran
``make signoff``: synthesis and the layout flow to GDS with its views, every own check, and the sign-off. The
final DEF is byte-identical to run 16's. ``signoff run signoff/maitland_gpe.toml --release`` then ran on the same
build.

``make signoff`` took 46 minutes 13 seconds on 8 threads and ended with exit status 0. Every own check passed
before the sign-off: reset from X on the RTL, the synthesized and the final netlist (24 simulations), the scan
shift through 8 chains of 1,125 and 1,126 flip-flops, 8 clock reports (tree stage and final layout, both modes,
both corners), TopMetal2, utilization (52.89% at the start, 57.81% final), 97.3% of 9,006 flip-flops gated,
March C- over the six memories, the global route margin (1 track at the gate memories' west ends, none over on
the die), slices 100.0% after placement and after routing, the chain rule on the routed layout, the pins and
outline equal to release 1.1's abstract, and the lockstep against release 1.1 in six scenarios.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 214 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  lvs          11 of 11 items passed, 689 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       20 of 20 items passed, 258 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=37008 power_mw=18.711 setup_slack_ns=0.34326 hold_slack_ns=0.099515
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Release run
-----------

The first ``signoff run signoff/maitland_gpe.toml --release`` on this build (17 minutes 46 seconds) passed every
check but ``faults``, where the two memory faults that only a release plants could not be planted::

    ERROR faults       20 of 22 items passed, 354 s
            error memory_coupling_between_words: patch exited with 1: 1 out of 1 hunk FAILED
            error memory_bit_stuck_at_one: patch exited with 1: 1 out of 1 hunk FAILED

Their patches added a block to the testbench before its test-select block, which release 1.1's testbench no
longer has after its includes. Commit ``ab254f5`` places both blocks after the includes; it changes nothing that
the build reads. The clone was fast-forwarded to it and the release run repeated (21 minutes 28 seconds)::

    PASS  drc          3 of 3 items passed, 644 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       22 of 22 items passed, 637 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

The release run leaves out the kit's extra DRC rules; ``make signoff`` ran them on the same GDS with no marker.
Density rules are checked in neither run.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from its sign-off (runs 12 and 13) and its own checks, release 1.2's from runs 16 and
17. Power is at the typical corner on the workload; the units' figures come from ``make power-table`` on each
sign-off (``runs/power-1.1/`` and ``runs/power-1.2/``), with each unit's clock leaves in its figure and the trunk
apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power (mW)
     - 22.457
     - 18.711
   * - clock tree, registers, logic, memories (mW)
     - 5.708, 12.326, 3.636, 0.787
     - 4.325, 10.265, 3.335, 0.786
   * - TCG, three lanes (mW)
     - 2.603
     - 2.496
   * - Hilbert (mW)
     - 8.177
     - 7.134
   * - envelope (mW)
     - 3.849
     - 2.893
   * - gate unit and divider (mW)
     - 2.628
     - 2.664
   * - input stage, output stage, other lane logic (mW)
     - 0.605, 1.232, 0.159
     - 0.579, 0.389, 0.051
   * - packer, ring station, core bridge, crossing FIFOs, other (mW)
     - 0.260, 0.115, 0.083, 0.248, 0.027
     - 0.249, 0.108, 0.080, 0.209, 0.026
   * - clock trunk (mW)
     - 2.467
     - 1.829
   * - flip-flops; in the every-cycle set
     - 9,537; 3,097
     - 9,006; 2,425
   * - clock gates, clock buffers
     - 143, 1,832
     - 146, 1,728
   * - cells after synthesis, placed
     - 37,743, 50,498
     - 37,008, 47,667
   * - setup, hold (ns)
     - +0.153, +0.072
     - +0.343, +0.100
   * - worst peak clock-gate enable, hand-off parasitics (ns)
     - +0.057
     - +0.300
   * - latest clock arrival, slow corner (ns)
     - 2.51
     - 1.90
   * - port skew, functional and shift mode, slow corner (ns)
     - 0.156, 0.443
     - 0.141, 0.213
   * - worst clock tree pin, slow corner (ns)
     - 0.420 (an ECO leaf buffer's input)
     - 0.179
   * - least global route margin at the gate memories' west ends (tracks)
     - 0, at capacity
     - 1 (lane 1; 2 and 4 in lanes 0 and 2)
   * - utilization at the start, final
     - 54.06% (release 1.0's netlist), 60.2%
     - 53.09%, 57.8%
   * - static drop, worst rail
     - 0.088%
     - 0.065%

Release 1.1's worst clock pin and its latest arrival come from the own clock report of the ECO's final layout,
which read register, memory and clock gate pins only; its trunk buffer inputs, read at release 1.0, reached
268 ps. Its final utilization is its cell area and the memories over the core, as the own check counts it.

.. image:: ../doc/layout_routed.png
