Run 11: first form of the first-peak ECO
========================================

The first form of the first-peak ECO (commit ``b3883ad``, with the make rules of ``ad59fd0``) replaced the last
NAND of each peak clock gate's enable by an OR-AND-invert cell that also took the run-ended term, and placed
that cell beside the clock gate. It kept the staging copies of bits 58 to 60 at the gate memory's read-data pins
and stitched each new flip-flop into the nearest scan chain. A clone of ``ad59fd0`` started from a copy of the
release 1.0 build (whose rebuild from the clone's scripts gave a byte-identical final DEF), built the ECO, its
views and own checks, and ran the full sign-off of ``signoff/maitland_gpe_first_peak.toml``. The planted faults of
that configuration were added to the clone by hand for this run, and no view of release 1.1 was committed yet.

::

    PASS  equiv        6 of 6 items passed, 188 s
    PASS  frozen       7 of 7 items passed, 317 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 147 changes
    PASS  drc          3 of 3 items passed, 2703 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR faults       9 of 10 items passed, 32 s
            error fast_model_with_slow_delays: the command fails without the fault: make: *** No rule to make
            target '.../maitland_gpe/eco/6_final.odb', needed by '.../maitland_gpe/first_peak/6_1_fill.odb'.
    ERROR record       0 of 1 items passed, 0 s
    figures: synth_cells=38170 power_mw=22.447 setup_slack_ns=0.14647 hold_slack_ns=0.067551
    SIGNOFF FAIL maitland_gpe_first_peak (not signed off): 30 passed; failed: faults, record

Every check of the layout passed, and every own check passed on the ECO's layout except the slice figure at
placement, which this form did not write a database for. Two items failed for reasons outside the layout. The
fault copy of the sign-off command holds no release 1.0 database, and the ECO's compare-views target asked make
to build the ECO from it, so the command failed before the fault was planted. The target now leaves the ECO's
final files and parasitics to the rules that built them. ``record`` had no row for the configuration, since the run
was not made with ``--record``.

The design review of the change (rows G1 to G4 of *Maitland-GPE design review*) then showed that this form adds
0.25 ns to the enable's last cell wherever it sits near the NAND it replaces, leaves scan links of 310 to 860 um,
and routes nine staging outputs per lane under the full tile rows of the gate memory. The form was kept only as
a fallback and replaced by the one of run 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - First form (run 11)
   * - Cells added, removed, moved
     - 
     - 551, 8, 0
   * - Nets routed again
     - 
     - 1,332
   * - Setup, slow corner
     - +0.169 ns
     - +0.146 ns
   * - Hold, fast corner
     - +0.101 ns
     - +0.068 ns
   * - Worst peak clock-gate enable on the hand-off parasitics
     - +0.083 ns (lane 1 gate 1)
     - +0.045 ns (lane 2 gate 3)
   * - Global route, last pass
     - none over the reserve
     - none over the reserve, after extra passes on 1 edge
   * - Power
     - 22.25 mW
     - 22.45 mW
