Run 29: release 1.6 from a clean checkout
=========================================

A clean clone of commit ``9f8ea0c``, with the locked folder beside it, an empty build folder and ``HOME`` set, ran
``make signoff`` (94 min 26 s). It built ``maitland_gpe`` from synthesis to its views, ran every own check and its
sign-off, then did the same for ``maitland_gpe64`` from its copy. Both ended in SIGNOFF PASS with every own check
passing. Then ``signoff run --release`` ran on each configuration, each in a run and output folder of its own.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized netlist MD5
     - Final DEF MD5
     - Equal to
   * - ``maitland_gpe``
     - ``8ffdcc7f48ce87c4a6da081d6db4f4ec``
     - ``e516a620015a5f5bb82093b0fd216276``
     - run 28 in the working checkout
   * - ``maitland_gpe64``
     - ``c33abf8b31106f876443987c717cfb9f``
     - ``c4992eecf2a4a5516bc8966d62924535``
     - runs 25 and 26

Sign-off of maitland_gpe
------------------------

Every own check passed::

    UTILIZATION PASS start utilization 53.79%, within 53.5% to 54.5%
    UTILIZATION PASS final utilization 58.94%
    CLOCK-GATING PASS 97.3% of 9,096 flip-flops behind a clock gate
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the
      die, 2 at the gate memories' west ends and 5 round 42 spare islands
    SLICE-FIGURE PASS 100.0% of 2139 slice registers within two rows     (after placement, and again after routing)
    PIN-POSITIONS PASS 318 pins and the outline equal to release 1.4 (29d5c77)
    LOCKSTEP PASS clip: 251368 clk_core cycles and 48338 ring_clk cycles in lockstep     (and six other scenarios)
    SPARES PASS 1134 spare cells in 42 islands as inserted, held and tied, their flops clocked from clk_core
      through 3 band clock gates whose enables are held low by flops with their D tied low
    SPARE-DISTANCE PASS every placement site within 144.8 um of an island (at most 150.0 um)
    SPARE-REACH PASS every one of 3480 pins of 1146 spare cells has a clear Via1 and a clear Metal2 way out of its
      row or up to Metal3; 329 pins lie partly under other nets' Metal2
    MUTANT-TEST PASS survivor 15 caught
    MUTANT-TEST PASS survivor 26 caught
    MUTANT-PROOF PASS sideband_gate record_interp
    MUTANT-PROOF PASS every planted fault found

with reset from an unknown state, the scan shift through 8 chains of 1,137 flip-flops, the clock report after
the tree and on the final layout at both corners in both modes, TopMetal2, the chains of the final layout, March
C- over the six memories, and the meeting case on the RTL and on the final netlist
(``clip_meeting: 88247 checks, 0 errors``). Its sign-off ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 457 s
    PASS  lvs          11 of 11 items passed, 627 s
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       40 of 40 items passed, 209 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37755 die_area_um2=2.641e+06
      core_area_um2=2.5661e+06 cell_area_um2=9.938e+05 wire_length_um=3.9997e+06 power_mw=20.041 period_ns=7.692
      setup_slack_ns=0.42846 hold_slack_ns=0.10038 timed_endpoints=55305 exceptions=8 excepted_endpoints=318
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Sign-off of maitland_gpe64
--------------------------

Every own check of the derivative passed, among them::

    UTILIZATION PASS final utilization 58.69%
    CLOCK-GATING PASS 97.3% of 9,336 flip-flops behind a clock gate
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

Its sign-off ended::

    PASS  drc          3 of 3 items passed, 1936 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       28 of 28 items passed, 190 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=38328 die_area_um2=3.4608e+06
      core_area_um2=3.375e+06 cell_area_um2=1.0521e+06 wire_length_um=5.3845e+06 power_mw=21.142 period_ns=7.692
      setup_slack_ns=0.40374 hold_slack_ns=0.10039 timed_endpoints=56828 exceptions=8 excepted_endpoints=320
    SIGNOFF PASS maitland_gpe64: 32 passed; not applicable: frozen, levels

Its figures equal those of runs 25 and 26.

Release runs
------------

``signoff run --release`` on the same build after ``make signoff``, each configuration in a run of its own with its
own output folder (``build/signoff-release/NAME``). They leave out the kit's extra DRC rules, which ``make
signoff`` ran.

``maitland_gpe`` (19 min 47 s)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 602 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       42 of 42 items passed, 580 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

``maitland_gpe64`` (27 min 10 s)::

    PASS  drc          3 of 3 items passed, 661 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       30 of 30 items passed, 962 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe64: 32 passed; not applicable: frozen, levels

Notes that stay open: 527 of 28,355 compare points of ``maitland_gpe``'s ``rtl`` check rest on 20,000 random
cycles rather than a proof; density rules are not checked; the memories are black boxes to DRC and LVS; the
``mutants`` check names survivors 24 and 104, which the proofs of ``tests/mutants/`` show to change no port; the
release runs leave out the kit's extra DRC rules, which ``make signoff`` ran.
