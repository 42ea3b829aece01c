Run 28: release 1.6, maitland_gpe closed in the working checkout
================================================================

This run closed the new layout of ``maitland_gpe`` in the working checkout at commit ``1189641``: the layout from
synthesis to the hand-off views (``make eco views``), every own check (``make own-checks``, all passed) and
``signoff run signoff/maitland_gpe.toml --record``, which passed every check that it reached but DRC's fourth extra deck and the faults, both of which ran out of disk space; they run again in their own folder (below). The final database is
``62ee46f9361412ab9b035f8466012f62`` and the final DEF ``e516a620015a5f5bb82093b0fd216276``. It carries the fixes of
run 27's findings and of the trial ECO's. ``make signoff`` from a clean checkout and the release runs were not run
here.

Changes since run 27
--------------------

Netlist. ``maitland_gpe`` is synthesized with the high-effort build alone (37,755 cells, MD5 ``8ffdcc7f``). The
start utilization went from 54.33% to 53.98% in the floorplan report and the workload power from 20.38 to
20.04 mW. The extra 975 cells of the medium build were small two-input cells spread over every unit.

West ends. With the new netlist the tile column west of lane 0's gate memory ended with no track to spare. The
memory's west edge stands on a tile line, and its obstruction with the wide-metal spacing takes the column's last
track, which the global router counts as free. One Metal2 track is now taken out of that column of every gate
memory, as in ``maitland_gpe64``, and the west ends keep 2, 2 and 4 tracks.

Band gates. The trial ECO found that turning a band on by moving its hold flip-flop's ``D`` to the high tie
leaves the gate shut at the first edge after power-up, so an ECO now ties the gate's enable to an island's
tie-high, and that bands 0 and 2 turned on exceed the power limit. Three ways to give every band its share were
tried and set aside, each on a full layout of its own in a scratch checkout with the power check of sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Workload power (mW)
     - Result
   * - one gate per band (this run's layout)
     - 20.041
     - every own check passes; lane 1's band fits the limit, bands 0 and 2 do not
   * - two gates per band, west and east, high tie beside each gate
     - 20.454 and 20.456
     - repair added 663 hold buffers in the tree stage against 457, and 630 in the timing ECO against 358
   * - two gates per band, no tie moved
     - 20.289
     - the same effect, smaller
   * - one gate per band, high tie beside each gate
     - 19.953
     - every band would fit, but a trunk net whose driver is the largest inverter left 212 to 217 ps at four
       clock buffer inputs, over 200 ps
   * - the last, with a copy of a slow trunk driver in the timing ECO
     - not measured
     - each copy loaded the net above it, and the worst input went to 263 ps in three rounds; stopped

The tree builder's result moves with small changes of placement, and the hold repair with it, so each of these
changed the part's power by more than the spare band that it was meant to save.

Mutants. The sign-off bench now runs ``held_clock_resets`` beside the second ``resets`` run, which kills survivors
15 and 26 of the draw (both lose a reset that only a reset with ``clk_core`` stopped in test mode shows). Survivors
24 and 104 change no port; the equivalence checker gave no answer on them in 840 s, and two proofs on the RTL on the
open prover show it (``make check-mutant-proofs``), each failing on planted faults.

Slack by group
--------------

Worst setup slack at the slow corner in function mode per lane, after the tree (placement estimate) and on the
final layout with the hand-off parasitics (``make group-slack-cts`` and ``make group-slack-final``), beside release
1.4's ECO (the same report on run 26's ECO layout with its hand-off parasitics), in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 ECO, final
     - Release 1.6, after the tree
     - Release 1.6, final
   * - all paths
     - +0.241
     - +0.440
     - +0.402
   * - TCG memory reads
     - +0.241
     - +0.451
     - +0.463
   * - gate memory reads
     - +0.569
     - +0.842
     - +0.677
   * - Hilbert sums
     - +0.277
     - +0.463
     - +0.408
   * - gate-unit clock-gate enables
     - +0.300
     - +0.622
     - +0.402
   * - beamformer inputs to TCG memory address
     - +0.448
     - +0.440
     - +0.402
   * - TCG multiply
     - +0.670
     - +0.754
     - +0.789
   * - TCG saturation
     - +0.975
     - +1.289
     - +1.025
   * - divider
     - +0.511
     - +0.583
     - +0.416
   * - packer
     - +0.950
     - +1.439
     - +0.963
   * - output ports
     - +0.779
     - +0.832
     - +0.782
   * - lane 0 TCG memory reads
     - +0.241
     - +0.475
     - +0.463
   * - lane 0 gate memory reads
     - +0.687
     - +0.905
     - +0.939
   * - lane 0 Hilbert sums
     - +0.435
     - +0.463
     - +0.408
   * - lane 0 gate-unit enables
     - +0.369
     - +0.689
     - +0.402
   * - lane 0 beamformer address
     - +0.448
     - +0.440
     - +0.402
   * - lane 1 TCG memory reads
     - +0.278
     - +0.454
     - +0.470
   * - lane 1 gate memory reads
     - +0.612
     - +0.842
     - +0.677
   * - lane 1 Hilbert sums
     - +0.277
     - +0.866
     - +0.497
   * - lane 1 gate-unit enables
     - +0.463
     - +0.622
     - +0.494
   * - lane 1 beamformer address
     - +0.885
     - +0.567
     - +0.435
   * - lane 2 TCG memory reads
     - +0.249
     - +0.451
     - +0.488
   * - lane 2 gate memory reads
     - +0.569
     - +1.068
     - +1.000
   * - lane 2 Hilbert sums
     - +0.538
     - +0.892
     - +0.678
   * - lane 2 gate-unit enables
     - +0.300
     - +0.746
     - +0.403
   * - lane 2 beamformer address
     - +0.569
     - +0.906
     - +0.763

Memory clock offsets from the mean ``clk_core`` register arrival at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Memory
     - Release 1.4 ECO
     - After the tree
     - Final
   * - TCG memories, lanes 0, 1, 2
     - -0.116, -0.162, +0.034
     - -0.329, -0.318, -0.359
     - -0.352, -0.345, -0.416
   * - gate memories, lanes 0, 1, 2
     - -0.172, -0.039, -0.085
     - -0.072, +0.070, -0.069
     - -0.045, +0.067, -0.067

Power
-----

The sign-off's workload run gives 20.041 mW, 0.82 mW below release 1.4's ECO and 0.36 mW under the limit. The
tables by clock gate, group and unit are in ``runs/power-1.6/`` (``make power-table`` on this run), beside release
1.4's ECO in ``runs/power-1.4-clip/``.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Release 1.4 ECO (run 22)
     - Release 1.6 (run 28)
   * - clock tree
     - 5.30
     - 5.00
   * - registers
     - 11.13
     - 10.72
   * - logic
     - 3.56
     - 3.44
   * - memories
     - 0.87
     - 0.87
   * - total
     - 20.86
     - 20.04

What each measure did, each judged on a full layout with the power check of sign-off:

.. list-table::
   :header-rows: 1

   * - Measure
     - Effect (mW)
     - Measured as
   * - spare clocks stopped by the band gates
     - -0.96
     - spare cells' row, 0.996 to 0.034 mW
   * - high-effort build alone
     - -0.34
     - run 27's layout of the medium build, 20.38 mW, against this one
   * - TCG memories' clock offsets
     - +0.13
     - the held buffers, taps and delay buffers of the three memories
   * - ``CLIP`` flip-flops and read path
     - +0.02
     - core bridge row, 0.082 to 0.101 mW
   * - clock trunk
     - +0.06
     - clock trunk row, 2.157 to 2.213 mW

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.4 ECO (run 22)
     - Release 1.6 (run 28)
     - Change
   * - lane 0 TCG
     - 0.870
     - 0.874
     - +0.004
   * - lane 0 Hilbert
     - 2.466
     - 2.453
     - -0.013
   * - lane 0 envelope
     - 1.007
     - 1.008
     - +0.001
   * - lane 0 divider
     - 0.045
     - 0.049
     - +0.004
   * - lane 0 gate unit
     - 0.902
     - 0.958
     - +0.056
   * - lane 0 input stage
     - 0.200
     - 0.209
     - +0.009
   * - lane 0 output stage
     - 0.131
     - 0.129
     - -0.002
   * - lane 0 other lane logic
     - 0.020
     - 0.021
     - +0.001
   * - lane 0 total
     - 5.641
     - 5.702
     - +0.061
   * - lane 1 TCG
     - 0.842
     - 0.878
     - +0.036
   * - lane 1 Hilbert
     - 2.490
     - 2.471
     - -0.019
   * - lane 1 envelope
     - 1.017
     - 1.007
     - -0.010
   * - lane 1 divider
     - 0.045
     - 0.043
     - -0.002
   * - lane 1 gate unit
     - 0.863
     - 0.884
     - +0.021
   * - lane 1 input stage
     - 0.215
     - 0.197
     - -0.018
   * - lane 1 output stage
     - 0.147
     - 0.149
     - +0.002
   * - lane 1 other lane logic
     - 0.011
     - 0.010
     - -0.001
   * - lane 1 total
     - 5.630
     - 5.640
     - +0.010
   * - lane 2 TCG
     - 1.012
     - 1.022
     - +0.010
   * - lane 2 Hilbert
     - 2.426
     - 2.435
     - +0.009
   * - lane 2 envelope
     - 0.995
     - 1.001
     - +0.006
   * - lane 2 divider
     - 0.040
     - 0.042
     - +0.002
   * - lane 2 gate unit
     - 0.868
     - 0.877
     - +0.009
   * - lane 2 input stage
     - 0.205
     - 0.184
     - -0.021
   * - lane 2 output stage
     - 0.128
     - 0.126
     - -0.002
   * - lane 2 other lane logic
     - 0.012
     - 0.014
     - +0.002
   * - lane 2 total
     - 5.686
     - 5.702
     - +0.016
   * - packer
     - 0.283
     - 0.258
     - -0.025
   * - ring station
     - 0.104
     - 0.108
     - +0.004
   * - core bridge
     - 0.082
     - 0.101
     - +0.019
   * - crossing FIFOs
     - 0.253
     - 0.251
     - -0.002
   * - spare cells
     - 0.996
     - 0.034
     - -0.962
   * - other
     - 0.028
     - 0.030
     - +0.002
   * - clock trunk
     - 2.157
     - 2.213
     - +0.056
   * - shared total
     - 3.902
     - 2.994
     - -0.908

Sign-off
--------

``signoff run signoff/maitland_gpe.toml --record`` passed every check but two, whose failures came from a full
disk (the fourth extra DRC deck left no report, and 31 faults could not copy the project). Both ran again on the
same build with ``--only drc,faults`` in a folder of their own (``build/signoff-drc-faults``) and passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  clocks       16 of 16 items passed, 219 s
    PASS  power        4 of 4 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 454 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  lvs          11 of 11 items passed, 625 s
    PASS  rtl          7 of 7 items passed, 657 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37755 die_area_um2=2.641e+06
      core_area_um2=2.5661e+06 cell_area_um2=9.938e+05 wire_length_um=3.9997e+06 power_mw=20.041 period_ns=7.692
      setup_slack_ns=0.42846 hold_slack_ns=0.10038 timed_endpoints=55305 exceptions=8 excepted_endpoints=318

    PASS  drc          3 of 3 items passed, 1620 s
    PASS  faults       40 of 40 items passed, 308 s

The static drop is 0.064% on VDD and 0.054% on VSS. The ``mutants`` check names survivors 24 and 104 only, which
the proofs of ``tests/mutants/`` show to change no port. The ``rtl`` check rests 527 of 28,355 compare points on
20,000 random cycles rather than a proof. Density rules were not checked.

Own checks
----------

::

    UTILIZATION PASS start utilization 53.79%, within 53.5% to 54.5%
    UTILIZATION PASS final utilization 58.94%
    CLOCK-GATING PASS 97.3% of 9,096 flip-flops behind a clock gate
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the die,
      2 at the gate memories' west ends and 5 round 42 spare islands
    SLICE-FIGURE PASS 100.0% of 2139 slice registers within two rows     (after placement, and again after routing)
    PIN-POSITIONS PASS 318 pins and the outline equal to release 1.4 (29d5c77)
    SPARES PASS 1134 spare cells in 42 islands as inserted, held and tied, their flops clocked from clk_core
      through 3 band clock gates whose enables are held low by flops with their D tied low
    SPARE-DISTANCE PASS every placement site within 144.8 um of an island (at most 150.0 um)
    SPARE-REACH PASS every one of 3480 pins of 1146 spare cells has a clear Via1 and a clear Metal2 way out of its
      row or up to Metal3; 329 pins lie partly under other nets' Metal2
    MUTANT-TEST PASS survivor 15 caught
    MUTANT-TEST PASS survivor 26 caught
    MUTANT-PROOF PASS sideband_gate record_interp
    MUTANT-PROOF PASS every planted fault found

with reset from an unknown state on the RTL and the final netlist (8 seeds each), the scan shift through the 8
chains of 1,137 flip-flops, the clock report after the tree and on the final layout at both corners in both modes
(worst 192 ps at a buffer input and 135 ps at a register, latest arrival 1.985 ns, port skew 0.177 and 0.185 ns),
TopMetal2, the chains of the final layout, March C- over the six memories, the lockstep against release 1.4's
patched RTL (seven scenarios) and the meeting case on the RTL and the final netlist.

Not run here: ``make signoff`` from a clean checkout and the release run; DRC density rules.
