Run 31: release 1.7 from a clean checkout
=========================================

A clean clone of commit ``a83472f``, with the locked folder beside it, an empty build folder and ``HOME`` set, ran
``make signoff`` (119 min 4 s). It built ``maitland_gpe`` from synthesis to its views, ran every own check and its
sign-off, then did the same for ``maitland_gpe64`` from its copy. Both ended in SIGNOFF PASS with every own check passing, and both final DEFs equal run 30's in the
working checkout byte for byte.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized netlist MD5
     - Final DEF MD5
     - Equal to
   * - ``maitland_gpe``
     - ``114dd8027b705c60572d6023675f06da``
     - ``27488b679ccebf64be2401432eca9eaf``
     - run 30 in the working checkout
   * - ``maitland_gpe64``
     - ``0ff501826092410d78efd955fbaaa20b``
     - ``f347fced664d0ab4b532afd8c1317ff1``
     - run 30 in the working checkout

Sign-off of maitland_gpe
------------------------

Every own check passed (``make own-checks``)::

    UTILIZATION PASS start utilization 53.97%, within 53.5% to 54.5%
    CLOCK-GATING PASS 97.3% of 9,096 flip-flops behind a clock gate
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the
      die, 1 at the gate memories' west ends and 6 round 42 spare islands
    PIN-POSITIONS PASS 318 pins and the outline equal to release 1.4 (29d5c77)
    SPARE-REACH PASS every one of 3480 pins of 1146 spare cells has a clear Via1 and a clear Metal2 way out of its
      row or up to Metal3; 325 pins lie partly under other nets' Metal2
    LOCKSTEP PASS resets: 74431 clk_core cycles and 14313 ring_clk cycles in lockstep     (and six other scenarios)
    LOCKSTEP-REPAIRS PASS each repair is the difference that its scenario shows
    RESET-TIMING PASS     (slow and fast corner, four cases each)
    MUTANT-PROOF PASS every planted fault found

with the reset from an unknown state on the RTL and the final netlist, the scan shift, the clock report after the
tree and on the final layout, TopMetal2, the chains, the slices, the spares, March C- and the meeting case.

::

    PASS  faults       41 of 41 items passed, 234 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37649 die_area_um2=2.641e+06
      core_area_um2=2.5661e+06 cell_area_um2=1.0004e+06 wire_length_um=4.0281e+06 power_mw=20.252 period_ns=7.692
      setup_slack_ns=0.42963 hold_slack_ns=0.10335 timed_endpoints=54001 exceptions=8 excepted_endpoints=320
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Sign-off of maitland_gpe64
--------------------------

Every own check passed (``make own-checks-gpe64``)::

    UTILIZATION PASS start utilization 53.82%, within 53.5% to 54.0%
    CLOCK-GATING PASS 97.3% of 9,336 flip-flops behind a clock gate
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the
      die, 1 at the gate memories' west ends and 4 round 50 spare islands
    PIN-PLAN PASS 319 pins on their edges and layers, 10 per-lane buses in their bands with the LSB to the south
      (bf_law 6 bits a lane), abstract equal to the layout
    MEMORY-MARCH PASS 9 memories, every one of their 4608 words written at least 10 times and read at least 10 times
    LOCKSTEP PASS 5 scenarios of the derivative against release 1.4
    SPARE-REACH PASS every one of 4136 pins of 1362 spare cells has a clear Via1 and a clear Metal2 way out of its
      row or up to Metal3; 390 pins lie partly under other nets' Metal2

with the reset from an unknown state, the scan shift, the clock report after the tree and on the final layout,
TopMetal2, the slices and the spares.

::

    PASS  faults       29 of 29 items passed, 244 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=38382 die_area_um2=3.4608e+06
      core_area_um2=3.375e+06 cell_area_um2=1.0374e+06 wire_length_um=5.0964e+06 power_mw=21.168 period_ns=7.692
      setup_slack_ns=0.32622 hold_slack_ns=0.10012 timed_endpoints=55514 exceptions=8 excepted_endpoints=322
    SIGNOFF PASS maitland_gpe64: 32 passed; not applicable: frozen, levels

Not run here: the release runs (``signoff run --release``), DRC density rules, the timed reset simulation on
``maitland_gpe64`` and the trial ECO on release 1.7's layout. CI (``.ci/run``, empty ``HOME``, clean clone) passed
on commit ``f452675`` in 18 min 13 s; the commits after it change documents and run records only.
