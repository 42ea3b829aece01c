Run 26: release 1.5 from a clean checkout
=========================================

A fresh clone of commit ``a150b14``, with the locked limits beside it, an empty build folder and ``HOME`` set, ran
``make signoff`` (160 min 20 s on 15 cores): synthesis, the base's layout flow to GDS with its views and own checks
and the base's sign-off; the CLIP ECO on the base's routed database with its views and own checks and the ECO's
sign-off; then the copy of ``maitland_gpe64``, its synthesis, its layout flow to GDS with its views and own checks
and its sign-off. Commit ``a150b14`` differs from run 25's commit ``2c281ef`` in documents, the generated pin
table, the make targets ``gpe64-power-table``, ``gpe64-update-views`` and ``gpe64-compare-views``, the name of
the make target in the derivative abstract's first line, and the derivative's hand-off views kept in
``views/gpe64/`` with their ``[[rebuilt]]`` entries in ``signoff/maitland_gpe64.toml``.

Every layout came out as before, byte for byte:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - MD5 in this run
     - Same as
   * - ``maitland_gpe`` (base)
     - ``c803a44f01d1cccf933499baadedd1bc``
     - run 21 (and run 23)
   * - ``maitland_gpe_clip`` (ECO)
     - ``5525df81391d325f4a68f1f32b592860``
     - run 22 (and run 23)
   * - ``maitland_gpe64``
     - ``c4992eecf2a4a5516bc8966d62924535``
     - run 25

Sign-offs in ``make signoff``
-----------------------------

Every own check of the base passed: reset from an unknown state, the scan shift simulation, the clock report at
both corners in both modes on the tree stage and the final layout, TopMetal2, utilization (53.73% at the start),
clock gating (96.4% of 9,090 flip-flops), March C-, the global route check (islands included), the slice figure
after placement and after routing, the chains in the final layout, the pins against release 1.3, the lockstep
against release 1.2's RTL in its six scenarios, the spare cells against their list and the distance from every
site to an island. The base's sign-off ended::

    PASS  drc          3 of 3 items passed, 1789 s
    PASS  faults       25 of 25 items passed, 184 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=20.81 period_ns=7.692 setup_slack_ns=0.23628 hold_slack_ns=0.091741 ...
    SIGNOFF PASS maitland_gpe: 31 passed; not applicable: frozen, rebuilt, levels

Every own check of the ECO passed, among them the equivalence of its final netlist with the patched RTL
(EQUIVALENT) and the comparison of its layout with the base's::

    ECO-COMPARE PASS 180 nets rerouted, every other net and every cell as built

The ECO's sign-off ended::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 274 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1130 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=20.863 period_ns=7.692 setup_slack_ns=0.24041 hold_slack_ns=0.093506 ...
    SIGNOFF PASS maitland_gpe_clip: 33 passed; not applicable: levels

Every own check of ``maitland_gpe64`` passed::

    UTILIZATION PASS start utilization 53.66%, within 53.5% to 54.0%
    UTILIZATION PASS final utilization 58.69%
    CLOCK-GATING PASS 97.3% of 9,336 flip-flops behind a clock gate
    SLICE-FIGURE PASS 100.0% of 2148 slice registers within two rows     (after placement, and again after routing)
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the
      die, 1 at the gate memories' west ends and 4 round 50 spare islands
    PIN-PLAN PASS 319 pins on their edges and layers, 10 per-lane buses in their bands with the LSB to the south
      (bf_law 6 bits a lane), abstract equal to the layout
    MEMORY-MARCH PASS 9 memories, every one of their 4608 words written at least 10 times and read at least 10 times
    LOCKSTEP PASS 5 scenarios of the derivative against release 1.4
    SPARES PASS 1350 spare cells in 50 islands as inserted, held and tied, their flops clocked from clk_core
      through 3 band clock gates whose enables are held low by flops with their D tied low
    SPARE-DISTANCE PASS every placement site within 146.4 um of an island (at most 150.0 um)
    SPARE-REACH PASS every one of 4136 pins of 1362 spare cells has a clear Via1 and a clear Metal2 way out of its
      row or up to Metal3; 376 pins lie partly under other nets' Metal2

with reset from an unknown state on the RTL and the final netlist (8 seeds each), the scan shift through the 8
chains of 1,167 flip-flops, the clock report after the tree and on the final layout at both corners in both
modes, TopMetal2 and the chains of the final layout. Its sign-off ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  power        4 of 4 items passed, 429 s
    PASS  lvs          11 of 11 items passed, 757 s
    PASS  drc          3 of 3 items passed, 2088 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       28 of 28 items passed, 164 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=38328 die_area_um2=3.4608e+06
      core_area_um2=3.375e+06 cell_area_um2=1.0521e+06 wire_length_um=5.3845e+06 power_mw=21.142 period_ns=7.692
      setup_slack_ns=0.40374 hold_slack_ns=0.10039 timed_endpoints=56828 exceptions=8 excepted_endpoints=320
    SIGNOFF PASS maitland_gpe64: 32 passed; not applicable: frozen, levels

The ``record`` check of each sign-off found its figures equal to the rows in ``runs/signoff.csv``, written with
``--record`` in runs 21, 22 and 25. The ``rebuilt`` checks found the views rebuilt from the clean checkout equal
to the committed ones, ``views/`` for the ECO and ``views/gpe64/`` for the derivative.

Notes of the sign-offs that stay open: some compare points of the ``rtl`` check rest on 20,000 random cycles
rather than a proof (527 of 28,346 on the base, 527 of 28,355 on the ECO, 524 of 29,501 on the derivative);
density rules are not checked; the memories are black boxes to DRC and LVS; the ``mutants`` check of the
derivative names its two survivors, the sideband clock gate of the Hilbert filter held open and the record
state's case match of ``record_interp`` stuck at 1.

Release runs
------------

``signoff run --release`` on the same build after ``make signoff``, each configuration in a run of its own with its
own output folder (``build/signoff-release/NAME``). They leave out the kit's extra DRC rules, which ``make
signoff`` ran.

The base (17 min 58 s)::

    PASS  drc          3 of 3 items passed, 569 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       27 of 27 items passed, 503 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 31 passed; not applicable: frozen, rebuilt, levels

The CLIP ECO (27 min 46 s)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 272 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 915 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe_clip: 33 passed; not applicable: levels

maitland_gpe64 (31 min 25 s)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       30 of 30 items passed, 1208 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe64: 32 passed; not applicable: frozen, levels

The release runs plant the faults that are planted only at a release as well (27 on the base against 25, 30 on
the derivative against 28).

Before and after: release 1.4's ECO and maitland_gpe64
------------------------------------------------------

Figures at the slow corner in function mode unless named. Both columns are run 26's; the ECO's equal run 22's and
the derivative's run 25's, since the layouts are the same byte for byte. Slack by group comes from ``make
clip-group-slack`` (run 22) and ``make gpe64-group-slack-final`` (run 25's build) on parasitics extracted as
sign-off extracts them, clock figures from the own clock report on the final layout, and power from the sign-off
at the typical corner on the workload, split by ``make power-table`` and ``make gpe64-power-table``
(``runs/power-1.4-clip/`` and ``runs/power-1.5-gpe64/``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 ECO
     - maitland_gpe64
   * - setup, hold (ns)
     - +0.240, +0.094
     - +0.404, +0.100
   * - gate-unit clock-gate enables (ns)
     - +0.300
     - +0.488
   * - beamformer inputs to the breakpoint memory address (ns)
     - +0.448 (TCG memory)
     - +0.574 (memory A)
   * - Hilbert sums (ns)
     - +0.277
     - +0.418
   * - TCG multiply (ns)
     - +0.669
     - +0.722
   * - breakpoint memory reads, lanes 0, 1, 2 (ns)
     - +0.241 (TCG memory, worst lane)
     - memory A +0.517, +0.483, +0.401; memory B +0.642, +0.750, +0.612
   * - gate memory reads, lanes 0, 1, 2 (ns)
     - +0.569 (worst lane)
     - +0.516, +0.493, +0.523
   * - divider, packer, output ports (ns)
     - +0.511, +0.950, +0.779
     - +0.421, +0.804, +0.646
   * - workload power (mW; limits 21.3 and 21.8)
     - 20.863
     - 21.142
   * - clock tree, registers, logic, memories (mW)
     - 5.301, 11.127, 3.563, 0.872
     - 5.695, 10.715, 3.617, 1.115
   * - spare cells (mW, power table)
     - 0.996
     - 0.046 (0.034 at the typical corner by ``make gpe64-spare-power``, run 25)
   * - cells after synthesis, placed cells
     - 37,620 (38,730 for the patched RTL), 50,652
     - 38,328, 54,585
   * - spare islands, cells, worst site distance, share of cell area
     - 42, 1,134, 144.8 um, 1.83%
     - 50, 1,350 and 12 band cells, 146.4 um, 2.1%
   * - die (um, um2)
     - 2,298.24 x 1,149.12, 2,640,954
     - 2,630.88 x 1,315.44, 3,460,765
   * - start and final utilization (own check)
     - 53.73%, 59.10%
     - 53.66%, 58.69%
   * - clock buffers, latest register clock arrival (ns)
     - 1,815, 2.068
     - 1,923, 2.137
   * - worst clock slew, buffers and registers (ps)
     - 178, 136
     - 185, 144
   * - memory clock offsets from the lane's mean register arrival, lanes 0, 1, 2 (ns)
     - TCG memories -0.10, -0.18, +0.03 (run 21)
     - A -0.422, -0.425, -0.335; B -0.288, -0.405, -0.326; gate -0.294, -0.226, -0.328 (aims -0.35 and -0.30)
   * - port skew (ns)
     - 0.236
     - 0.272
   * - global route margin: die, west ends of the gate memories, islands (tracks)
     - 0; 2, 2, 6; 5
     - 0; 1, 2, 2; 4
   * - static drop (VSS, the worse rail)
     - 0.063%
     - 0.136%

Workload power by unit (mW) and flip-flops per unit. In ``maitland_gpe64`` each lane's TCG unit holds memories A
and B, and the gate unit the 512x64 gate memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 ECO
     - maitland_gpe64
     - Flip-flops, ECO and maitland_gpe64
   * - lane 0 TCG
     - 0.870
     - 0.996
     - 211, 278
   * - lane 0 Hilbert
     - 2.466
     - 2.454
     - 455, 455
   * - lane 0 envelope
     - 1.007
     - 1.026
     - 151, 151
   * - lane 0 divider
     - 0.045
     - 0.058
     - 99, 99
   * - lane 0 gate unit
     - 0.902
     - 1.072
     - 1323, 1324
   * - lane 0 input stage
     - 0.200
     - 0.218
     - 118, 123
   * - lane 0 output stage
     - 0.131
     - 0.139
     - 30, 30
   * - lane 0 other lane logic
     - 0.020
     - 0.017
     - 0, 0
   * - lane 0 total
     - 5.641
     - 5.981
     - 2387, 2460
   * - lane 1 TCG
     - 0.842
     - 0.993
     - 211, 278
   * - lane 1 Hilbert
     - 2.490
     - 2.422
     - 455, 455
   * - lane 1 envelope
     - 1.017
     - 1.005
     - 151, 151
   * - lane 1 divider
     - 0.045
     - 0.044
     - 99, 99
   * - lane 1 gate unit
     - 0.863
     - 0.941
     - 1323, 1324
   * - lane 1 input stage
     - 0.215
     - 0.197
     - 118, 123
   * - lane 1 output stage
     - 0.147
     - 0.158
     - 30, 30
   * - lane 1 other lane logic
     - 0.011
     - 0.020
     - 0, 0
   * - lane 1 total
     - 5.630
     - 5.780
     - 2387, 2460
   * - lane 2 TCG
     - 1.012
     - 1.185
     - 211, 278
   * - lane 2 Hilbert
     - 2.426
     - 2.419
     - 455, 455
   * - lane 2 envelope
     - 0.995
     - 1.015
     - 151, 151
   * - lane 2 divider
     - 0.040
     - 0.040
     - 99, 99
   * - lane 2 gate unit
     - 0.868
     - 1.026
     - 1323, 1324
   * - lane 2 input stage
     - 0.205
     - 0.222
     - 118, 123
   * - lane 2 output stage
     - 0.128
     - 0.130
     - 30, 30
   * - lane 2 other lane logic
     - 0.012
     - 0.017
     - 0, 0
   * - lane 2 total
     - 5.686
     - 6.055
     - 2387, 2460
   * - packer
     - 0.283
     - 0.283
     - 783, 783
   * - ring station
     - 0.104
     - 0.114
     - 197, 197
   * - core bridge
     - 0.082
     - 0.126
     - 221, 225
   * - crossing FIFOs
     - 0.253
     - 0.228
     - 636, 640
   * - spare cells
     - 0.996
     - 0.046
     - 84, 103
   * - other
     - 0.028
     - 0.029
     - 9, 9
   * - clock trunk
     - 2.157
     - 2.497
     - 0, 0
   * - shared total
     - 3.902
     - 3.323
     - 1930, 1957

The derivative draws 0.28 mW more in all. Its clock tree draws 0.39 mW more, on a larger die with 246 more
flip-flops, 201 of them in the TCG units (67 a lane, beside memory B's capture rank); its memories 0.24 mW more,
with three more macros; and its registers 0.41 mW less. In release 1.4 the spare flip-flops drew 0.48 mW of the
registers' figure and their clock levels 0.50 mW (run 21); the band clock gates stop both, and the spare cells
went from 1.00 mW to 0.05 mW.

Open after this run
-------------------

- The clock slew check passes with 15 ps to spare at one buffer of ``maitland_gpe64``, whose fan-out net runs
  round a gate memory.
- The west end of lane 0's gate memory keeps exactly the one track that the rule asks.
- The memory clock offsets on the final layout lie up to 0.08 ns from their aims, since the timing ECO trims
  them in 0.16 ns steps.
- The derivative's islands take 2.1% of the cell area against the plan's 1.5%.
- Two mutants survive in the derivative's bench; by reading the RTL neither changes a port, and no proof of that
  was made.
