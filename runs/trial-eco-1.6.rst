Trial ECO of release 1.6
========================

This trial makes a small change of function in the metal layers of release 1.6's routed layout, on spare cells
under one spare clock gate, turns that gate on and measures what the change and the gate cost. Nothing of it is
released. It ran on two final databases of ``maitland_gpe``:

.. list-table:: Starts of the trial
   :header-rows: 1

   * - Layout
     - Spare clock gates
     - ``6_final.odb`` MD5
     - DEF MD5
     - Workload power (mW)
   * - one gate per band, commit ``4af5903`` with the global route change, and again commit ``66e4858``
     - 3, holding 34, 22 and 28 spare flip-flops
     - ``62ee46f9361412ab9b035f8466012f62``
     - ``e516a620015a5f5bb82093b0fd216276``
     - 20.041
   * - two gates per band, commit ``662a3d1``
     - 6, holding 16, 18, 10, 12, 16 and 12
     - ``af13f7400f279c9e74cda5a09f92eda0``
     - ``d58b73f4bd3df330b79cea3ab62829d6``
     - 20.456

The first trial, on the one-gate layout, found the two faults below. The two-gate layout of ``662a3d1`` was built
to fix them, and the trial was run on it again with the change's flip-flop under gate ``1_0``. There the change
is proved equal to its RTL in 15 s and turning a gate on costs 0.13 to 0.20 mW, against 0.28 to 0.42 mW for a
whole band before. The two-gate start itself draws 20.456 mW, however, over the specification's limit of 20.4
mW, so neither the trial (20.601 mW) nor any gate turned on fits. The tree then went back to the one-gate layout,
whose final database is again ``62ee46f9``. The trial's stage was run on it once more in its current form, with
the gate's enable tied to an island tie-high. It wrote the same final database as the first trial's run of that
way, byte for byte, and with each band's gate turned on alone the workload reads 20.460, 20.315 and 20.387 mW, so the second
fault stands on that layout.

Running the trial
-----------------

The stage and its checks are targets of ``eco/trial/trial.mk``, run from the project root as ``make -f
eco/trial/trial.mk TARGET``. Times are on 4 threads, on the two-gate start.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time
   * - ``trial``
     - the stage (``trial-eco``), then ``trial-compare``, ``trial-spef``, ``trial-timing``, ``trial-paths``,
       ``trial-scan`` and ``trial-clocks``
     - 2 min 41 s
   * - ``trial-equivalence``
     - the final netlist proved equal to the patched RTL
     - 15 s
   * - ``trial-power-start``, ``trial-power``
     - workload power of the start and of the trial by the sign-off command's power check, judged against the
       limit
     - about 3 min each
   * - ``trial-power-rows``
     - power of the gate, its hold flip-flop, its clock levels and spare flip-flops and the spare logic used
     - 2 s
   * - ``trial-gates``
     - each gate of ``TRIAL_GATES`` turned on alone, compared with the start, measured, and all judged against
       the limit
     - about 6 min a gate
   * - ``trial-equivalence-tied``, ``trial-spares``
     - the proof with the gate's ``GATE`` pin tied high in a copy of the netlist, and the spare check
     - under 1 min

``TRIAL_BAND`` names the gate by its suffix, ``1`` (the default) for band 1 where each band has one gate, or
``1_0`` for band 1, west part, on the two-gate layout. ``TRIAL_ENABLE`` names the way it is turned on: ``gate``
(the default) moves the gate's ``GATE`` pin onto the nearest island tie-high with room for a load, ``tie`` moves
it onto the net of the gate's own tie-high ``spare_clock_high_<gate>`` and stops where that tie lies more than 30
um away, and ``hold`` moves the ``D`` of the gate's hold flip-flop to its tie-high. ``TRIAL_CHANGE=none`` maps no
change and only turns the gate on, and ``TRIAL_GATES`` lists the gates for ``trial-gates`` (``0 1 2`` by
default). The variants are ``trial_gate``, ``trial`` (tie), ``trial_hold`` and ``trial_on_<gate>``. On the one-gate layout the tie way stopped as it must,
with ``spare_clock_high_1 lies 1155.5 um from its gate, over 30 um: use TRIAL_ENABLE=gate``, and the power rows
stopped when asked for a gate that the variant did not turn on.

The stage runs only on the start whose MD5 ``TRIAL_START_MD5`` gives (by default ``62ee46f9``, release 1.6's final
database), and every check stops when the stage ran with other settings, on another start, or when the start
has changed since. Given the two-gate start's MD5 on the one-gate start, the stage stopped::

    TRIAL FAIL .../eco/6_final.odb has MD5 62ee46f9361412ab9b035f8466012f62, not af13f7400f279c9e74cda5a09f92eda0;
    name it in TRIAL_START_MD5 to run on it

A check on a variant staged on the other start stopped with ``TRIAL FAIL the stage ran on 62ee46f9..., not on
af13f740...``, and one run with another gate than its stage with ``TRIAL FAIL the stage of trial_gate ran with
other settings than gate 2 enable gate change flag``. The start is no prerequisite of any target, so the trial
never starts the layout flow. It writes only its own flow variants, the patched copy in ``build/trial``,
``build/checks_<variant>`` and ``build/signoff-trial*``. The start's power run is kept in a folder named by the
start's MD5.

The change
----------

``eco/trial/rtl.patch`` adds a sticky flag of lane 1, ``INPUT_FULL``, at the free register address ``0x05``. The
flag is set by the clock edge after lane 1's IN stage register takes a full-scale sample (+32,767 or -32,768), so
a saturated beamformer input can be told from a TCG clip. Bit 0 of ``0x05`` reads it, and writing 1 to bit 0
clears it. A set in the cycle of the clearing write wins, as for ``CLIP``, and the flag resets to 0 with
``core_rst_n``. Other bits read 0. In the RTL the flag is an ungated register on ``clk_core``, like the ``CLIP``
flags, because the layout clocks it from the spare clock gate that the ECO holds open.

The first form of the change put the flag in bit 15 of ``STATUS``. The workload run of the power check then
failed, because lane 1 takes full-scale samples in that run and the testbench expects bit 15 at 0::

    BENCH FAIL: workload with 1 errors, after: ERROR [  147.523 us] read of 00000003 returned
    000000000000f000, expected 0000000000007000 (mask 000000000000ffff)

The workload run does not read ``0x05``, so the change now sits there. On the two-gate layout, lane 1's IN stage
register lies at about (165, 435) um, and the nearest islands (17 and 18) and the flip-flops of islands 17 to 21
all hang from gate ``1_0``, so the change kept its form.

``eco/trial/netlist.tcl`` gives the change as 26 gates on spare cell types: the detector tests each half of bits
14:0 in an island of its own, five gates decode address ``0x05`` from the bridge's ``exec_*`` registers, and an
AND-OR-invert, an inverter, the spare flip-flop and a MUX2 ahead of the four response FIFO entries of bit 0 hold
and read the flag. ``eco/trial/map.tcl`` maps them onto free spares by annealing from eight seeds, takes spare
flip-flops under the chosen gate alone, and adds a spare buffer for every 250 um of a new net.

Faults found on the one-gate layout, and the fix
------------------------------------------------

**A band turned on by its hold flip-flop cannot be proved equal to the RTL.** The first trial turned band 1 on by
moving ``spare_clock_hold_1/D`` from its tie-low to its tie-high. That flip-flop's ``RESET_B`` is tied high, so no
reset sets it, and from power-up its output is unknown until the first ``clk_core`` edge. The gate is shut for
that edge and the band's flip-flops miss it, which the RTL's ungated register never does. The proof, which takes
any power-up state, found no answer. The same netlist with the gate's ``GATE`` pin tied to 1 proved equal in
seconds. In silicon the difference is one edge after power-up, inside any reset, but an ECO whose netlist cannot
be proved equal to its RTL cannot be signed off as this project signs off.

The fix is to hold the gate's ``GATE`` pin high in metal and leave the hold flip-flop as it is. On the one-gate
layout the pin goes to the nearest island tie-high (``spare_22_high_0``, 80 um from ``spare_clock_gate_1``). The
two-gate layout placed each gate's own tie-high ``spare_clock_high_<gate>`` beside it (7 to 21 um away), so the
pin moves onto ``spare_clock_reset_<gate>``, the tie's net. The hold way was run again on the two-gate start
(variant ``trial_hold``, same mapping) and failed the same way, so the evidence still stands.

.. list-table:: Proofs against the patched RTL
   :header-rows: 1

   * - Start
     - Netlist
     - Result
   * - one gate
     - band 1 on by the hold flip-flop's ``D``
     - no answer (exit status 2) after 12 min
   * - one gate
     - the same, ``GATE`` tied to 1 in a copy (``trial-equivalence-tied``)
     - equal (exit status 0) in 10 s
   * - one gate
     - ``trial_gate``, ``GATE`` on an island tie-high
     - equal in 15 s, and 12 s in the run of the current stage
   * - two gates
     - ``trial_hold``, gate ``1_0`` on by the hold flip-flop's ``D``
     - no answer (exit status 2) after 11 min 44 s
   * - two gates
     - ``trial_hold`` with ``GATE`` tied to 1 in a copy
     - equal in 13 s
   * - two gates
     - ``trial``, ``GATE`` on the tie-high beside the gate
     - equal in 15 s
   * - two gates
     - ``trial`` with the flag's ``D`` moved to ``trial_next_n`` by hand (planted fault)
     - not proved (exit status 2) after 10 min, with the flag's data pin named as the point that differs

**Only band 1 fits the power limit on the one-gate layout.** Its bands hold 34, 22 and 28 spare flip-flops under
one gate each (17, 11 and 14 islands), and turning one on costs 0.42, 0.28 and 0.35 mW in its own cells. With
the change the workload reads 20.473, 20.333 and 20.403 mW against 20.4 mW. The two-gate layout splits each
band's flip-flops between a west and an east gate, by each island's left edge against the middle of the core.
There a gate turned on costs 0.13 to 0.20 mW, but that layout's start draws 0.415 mW more than the one-gate start,
over the limit before any gate is turned on (section *Power*).

.. list-table:: Before and after the fix
   :header-rows: 1

   * - Figure
     - One gate per band (``62ee46f9``)
     - Two gates per band (``af13f740``)
   * - spare flip-flops under the trial's gate
     - 22 (band 1)
     - 10 (gate ``1_0``)
   * - gate turned on by
     - hold flip-flop's ``D`` on its tie-high
     - ``GATE`` on the tie-high beside the gate
   * - proof of the trial against the patched RTL
     - no answer after 12 min
     - equal in 15 s
   * - start, workload power (mW)
     - 20.041
     - 20.456
   * - trial, workload power (mW)
     - 20.333
     - 20.601
   * - trial's gate, its own cells (mW)
     - +0.278
     - +0.128
   * - largest gate turned on alone, workload power (mW)
     - 20.460 (band 0)
     - 20.654 (gate ``0_0``)
   * - clock group of the start (mW)
     - 5.002
     - 5.369

Trial on the two-gate layout
----------------------------

All figures in this section are from the start ``af13f740``, with ``TRIAL_BAND=1_0``, ``TRIAL_ENABLE=tie``,
``TRIAL_START_MD5=af13f7400f279c9e74cda5a09f92eda0`` and ``TRIAL_GATES="0_0 0_1 1_0 1_1 2_0 2_1"``.
The stage found 10 free spare flip-flops under gate ``1_0`` and left out 74 under the other five. No repair was
needed.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Island
     - Gate of its flip-flops
     - Cells
   * - 17
     - ``1_0``
     - detector half of bits 6:0 (8 cells) and a buffer
   * - 18
     - ``1_0``
     - detector half of bits 14:7 (8 cells) and two buffers
   * - 19
     - ``1_0``
     - read MUX2 and a buffer
   * - 20
     - ``1_0``
     - ``a22oi``, inverter and flip-flop ``spare_20_flop_0``, which holds the flag
   * - 31
     - ``2_0``
     - address decode and the clear's NAND2 (5 cells)
   * - 33
     - ``2_0``
     - register target NOR4 and a buffer

That is 31 cells in 6 islands (6 NAND4, 6 NOR4, 3 NAND2, 2 NOR2, 4 inverters, 3 MUX2, 1 AND-OR-invert, 5 buffers
and 1 flip-flop). The gate is turned on by moving ``spare_clock_gate_1_0/GATE`` from ``spare_clock_enable_1_0``
to ``spare_clock_reset_1_0``, whose tie-high lies 13.1 um from the gate. That net grew by 6.0 um (446.8 to 452.8
um), since it still runs on to the hold flip-flop's ``RESET_B``. The longest new net is ``trial_full_1`` at 329.6
um. The longest rerouted net is the bridge's ``exec_word[2]`` output (1,016.6 um before, 1,111.5 um after).

The comparison with the start (``trial-compare``) passed::

    keep-outs      101 removed over 51 spare pins that the change connects, 0 added, 0 removed unlisted
    cells          144153, of which 144153 unchanged; 0 added, 0 removed, 0 moved, 0 resized or swapped
    connections    115 changed
    nets           81 rerouted, 51630 held exactly as built
    violations     0, in layout_comparison_drc.rpt
    antennas       0
    open           0 of the rerouted nets
    ECO-COMPARE PASS 81 nets rerouted, every other net and every cell as built

The comparison was seen to fail on a keep-out list left empty in the first trial (``ECO-COMPARE FAIL 1
faults``, with all 102 removed keep-outs unlisted).

Timing
~~~~~~

Whole design, in ns. ``trial-paths`` extracts the start and the trial alike, with the kit's cut resistances and
the hand-off views' capacitance factors (1.12 slow, 0.88 fast). ``trial-timing`` runs the flow's
``timing-final`` on the trial's own final parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Start, ``trial-paths`` setup, hold
     - Trial, ``trial-paths`` setup, hold
     - Trial, ``timing-final`` setup, hold
   * - function, slow
     - +0.398, +0.281
     - +0.398, +0.281
     - +0.341, +0.284
   * - function, fast
     - +2.458, +0.101
     - +2.473, +0.101
     - +2.440, +0.097
   * - shift, slow
     - +17.570, +0.281
     - +17.570, +0.281
     - +17.713, +0.284
   * - shift, fast
     - +19.012, +0.101
     - +19.012, +0.101
     - +18.937, +0.097

The change's paths in function mode (``trial-paths``, in ns). Shift mode gives the same hold and a 40 ns
period.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup, hold
     - Fast setup, hold
   * - full-scale detect to flag
     - +4.068, +1.707
     - +6.259, +0.596
   * - clearing write to flag
     - +4.062, +1.592
     - +6.161, +0.561
   * - flag held
     - +6.085, +1.054
     - +6.939, +0.364
   * - flag to read data
     - +5.841, +0.941
     - +6.851, +0.307
   * - register read select
     - +4.298, +1.397
     - +6.285, +0.488
   * - response bit 0, start
     - +2.882, +1.072
     - +5.835, +0.348
   * - response bit 0, trial
     - +2.578, +0.941
     - +5.720, +0.307
   * - gate ``1_0`` enable, start
     - +4.921, +1.999
     - +6.521, +0.692

The trial has no enable path to gate ``1_0``, whose ``GATE`` pin now sits on a tie. The flag's clock, through the
gate and its levels, arrives 232 ps before the mean of ``clk_core`` at the slow corner (1.940 against 2.172 ns)
and 72 ps before it at the fast one. The gate's levels are not balanced against the tree, which costs this change
nothing. No clock net was rerouted. The new wires slowed 66 clock pins by over 5 ps at the slow corner, by 20.3 ps
at most (``g_lane[1].u_lane.u_tcg.product_high_q[12]`` to 124 ps), and the worst clock pin stays at 195 ps.

Scan and clocks
~~~~~~~~~~~~~~~

``trial-scan`` (``check-scan`` on the trial's netlist) passed: 8 chains of 1,137 or 1,138 flip-flops, 9,099 in
all, and no mismatching bit in the alternating, walking-one and walking-zero patterns. ``trial-clocks``
(``check-clocks-final`` on the trial's own corner parasitics) passed in both modes at both corners. At the slow
corner in function mode the worst pins are 196 ps at a buffer, 145 ps at a clock gate and 135 ps at a register,
and the port skew of ``clk_core`` is 208 ps.

Equivalence
~~~~~~~~~~~

``trial-equivalence`` renames ``spare_20_flop_0`` to the patched RTL's register ``u_core_bridge.input_full`` in a
copy of the netlist and runs the project's equivalence check against the patched RTL, synthesized by
``SYNTHESIZE_COPY``. It proved the two equal in 15 s. The other proofs are in the table above.

Power
~~~~~

``trial-power`` runs the sign-off command's power check alone (``--only power``) from a scratch configuration,
which is ``signoff/maitland_gpe.toml`` with the locked limits, the variant's files and no planted faults, and
``eco/trial/power_limit.py`` judges the figure against the goal on ``power_mw`` in the locked limits. A variant
that maps no change is measured with the base's netlist. ``power_limit.py`` was seen to fail on the first
trial's band 0 and band 2 runs (``POWER-LIMIT FAIL band0, band2 over 20.4 mW``) and on a missing report.

.. list-table:: Workload power (mW) against the 20.4 mW limit, two-gate start
   :header-rows: 1

   * - Layout
     - Power
     - Clock
     - Registers
     - Logic
     - Against the limit
   * - start
     - 20.456
     - 5.369
     - 10.692
     - 3.524
     - 0.056 over
   * - trial, gate ``1_0`` (10 spare flip-flops) and the change
     - 20.601
     - 5.446
     - 10.757
     - 3.527
     - 0.201 over
   * - gate ``0_0`` alone (16)
     - 20.654
     - 5.477
     - 10.782
     - 3.524
     - 0.254 over
   * - gate ``0_1`` alone (18)
     - 20.651
     - 5.462
     - 10.793
     - 3.524
     - 0.251 over

``trial-power-rows`` (``eco/trial/spare_power.py``) sums the gate's cells on the start and on each run:

.. list-table:: Rows of the gate turned on (mW), start and run
   :header-rows: 1

   * - Cells
     - Gate ``0_0``
     - Gate ``0_1``
     - Gate ``1_0``, trial
   * - clock gate
     - 0.002, 0.005
     - 0.002, 0.008
     - 0.002, 0.007
   * - hold flip-flop
     - 0.006, 0.006
     - 0.006, 0.006
     - 0.006, 0.006
   * - clock levels (12, 9 and 7 buffers)
     - 0.000, 0.106
     - 0.000, 0.088
     - 0.000, 0.065
   * - spare flip-flops (16, 18 and 10)
     - 0.005, 0.095
     - 0.001, 0.101
     - 0.001, 0.056
   * - spare logic of the change
     -
     -
     - 0.000, 0.002
   * - rows together, change
     - +0.198
     - +0.194
     - +0.128
   * - every instance, change
     - +0.198
     - +0.194
     - +0.145

Every gate turned on alone was compared with its start and passed, with two nets rerouted each, and its tie's
net grew by 0.6 to 8.2 um. Gates ``1_1``, ``2_0`` and ``2_1`` were not turned on, and gate ``1_0`` alone was laid
out and compared but not measured, because the flow settings and the final database went back to the one-gate
layout while ``trial-gates`` ran, and the two-gate start no longer exists. By the rows above, the gates of 10 to
18 flip-flops cost about 0.13 to 0.20 mW each, so every one of them would leave that start between about 20.58
and 20.66 mW.

The start's 0.415 mW over the one-gate start comes from the clock group (+0.367 mW) and the logic group (+0.080
mW), with the registers 0.031 mW lower. The trial did not look further into which cells took it.

Current stage on the one-gate layout
------------------------------------

With the default settings (gate ``1``, way ``gate``, start ``62ee46f9``) the stage mapped the change onto the same
31 cells in 5 islands as the first trial's ``trial_gate``, moved ``spare_clock_gate_1/GATE`` onto
``spare_22_high_0`` (80 um away), and wrote the same final database (MD5 ``12e89b25``) and DEF (``e756d7ad``). Its
comparison, timing, scan shift and clock report passed, and the proof took 12 s. ``trial-gates`` then turned
each band's gate on alone, each onto its nearest island tie-high, and every layout compared clean with two nets
rerouted.

.. list-table:: Workload power (mW), one-gate start, current stage
   :header-rows: 1

   * - Layout
     - Spare flip-flops, clock levels
     - New wire (um)
     - Gate's own cells
     - Power
     - Against the limit
   * - start
     -
     -
     -
     - 20.041
     - 0.359 below
   * - ``trial_gate``, band 1 and the change
     - 22, 15
     - 65.8 on ``spare_22_high_0``
     - +0.277
     - 20.335
     - 0.065 below
   * - band 0 alone
     - 34, 21
     - 95.8 on ``spare_09_high_0``
     - +0.420
     - 20.460
     - 0.060 over
   * - band 1 alone
     - 22, 15
     - 73.1 on ``spare_22_high_0``
     - +0.275
     - 20.315
     - 0.085 below
   * - band 2 alone
     - 28, 19
     - 96.9 on ``spare_35_high_0``
     - +0.346
     - 20.387
     - 0.013 below

``trial-gates`` failed, as it must, on band 0. On the layout of the current tree an ECO that needs a spare
flip-flop in lane 0's band goes over the limit with no change at all, and one in lane 2's band has 13 uW left
for its logic, which the trial's change alone (about 0.02 mW) would use up.

Other observations
------------------

- The spare check (``trial-spares``, ``check-spares`` on the trial) fails as it must, with 114 differences from
  the insertion list, so an ECO's own checks need a form of it that accepts the spares used and the gate turned
  on.
- On the two-gate layout only the tie-high stands beside its gate. The hold flip-flops lie where the placer put
  them, so each ``spare_clock_reset_<gate>`` net runs 236 to 760 um from the tie to its hold flip-flop.
- Repair put buffers on some gates' enables: ``spare_clock_gate_1`` and ``spare_clock_gate_2`` of the one-gate
  layout and ``spare_clock_gate_2_1`` of the two-gate layout sit on a buffer's output, not on the enable net.
  Turning band 2 on left its buffer driving nothing.
- The stage's reach filter still drops 9 spare outputs as covered by other wires, on both layouts. None was
  needed here.

What failed on the way
----------------------

- The start's power run, the trial's and the rows ran first in one make call, which stopped at the start,
  since it is over the limit. ``trial-gates`` therefore goes on past a gate over the limit and fails at the end.
- ``trial-gates`` first read its list of gates from the flow settings, which lost the two-gate setting while it
  ran, so the loop stopped after gate ``1_0``'s comparison. The list is now ``TRIAL_GATES``.
- The disk filled while ``trial-gates`` ran on the one-gate start, and the copy of band 1's GDS failed. The
  extracted parasitics, GDS and the power check's working files of the finished variants were deleted, and the
  run was repeated.
- In the first trial the stage had the start database as a prerequisite, and make began to rebuild the base's
  layout before it was stopped. The start is now no prerequisite and stands in as its MD5.
- In the first trial the clock report read an older layout's parasitics and failed with 37 pins over their slew
  limit.
  ``trial-spef`` now deletes them first, and ``trial-clocks`` writes them again when they are older than the
  layout.

Not run
-------

The rest of the sign-off on any trial variant, the testbench beyond the workload run inside the power check,
reset from an unknown state, DRC and LVS. The change was not simulated on its own, so the flag's behaviour rests
on the proofs against the patched RTL and on the RTL itself. The gates turned on alone were not timed. Gates
``1_0`` alone, ``1_1``, ``2_0`` and ``2_1`` of the two-gate layout were not measured (above). ``runs/README.rst``
has no row for the trial, since nothing of it is released.
