Run 05: full sign-off after the read-path and well-spacing fixes
================================================================

Two faults of run 04 and of a full sign-off in between were mended, and the whole design was rebuilt with
``make synth`` and the layout flow (4 minutes 51 seconds on 8 threads), then signed off with ``signoff run
signoff/maitland_gpe.toml --record``.

The full run between runs 04 and 05 (same layout as run 04 but with the memories lifted 2.4 um) failed on setup
and DRC:

::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.22713 ns, g_lane[1].u_lane.u_gate_unit.gate_rdata[0]
                  to u_response_fifo.g_entry[1].word[0]; 4 of 19184 endpoints miss, by 0.8191 ns in all
    FAIL  drc     rule/NW.b1: 3 at (218.40, 931.16), (218.40, 553.16), (1895.60, 250.76)

The setup path ran from a lane's gate-memory read register, across the block through weak AND-OR cells
(``a22oi_1`` with 1.6 ns of slew on 125 fF), into the response FIFO in one cycle. The flow's nominal extraction
had it at positive slack, while the sign-off extraction's larger slow-corner RC did not. The bridge now registers
the selected read word one cycle before the push (``rtl/gpe_core_bridge.sv``), so the long wire has a cycle of its
own. Ring reads take one ``clk_core`` cycle longer, which the specification leaves free.

The well markers showed that 2.4 um of lift left 1.785 um between N-wells: a cell's N-well reaches 0.39 um above
its row and the memory's N-well 0.225 um below the memory's edge. The lift is now 2.5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2.4 um lift, one-cycle read path)
     - After
   * - setup slack, slow corner
     - -0.227 ns
     - +0.141 ns
   * - hold slack, fast corner
     - +0.004 ns
     - +0.093 ns
   * - NW.b1 markers
     - 3
     - 0
   * - clock skew / port skew
     - 0.444 / 0.266 ns
     - 0.260 / 0.143 ns
   * - slice registers within two rows, after routing
     - 100.0%
     - 100.0%

The final run took 48 minutes, most of it in DRC (2,871 s). Its last lines:

::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_throughput_msps=360.01 bench_latency_cycles=16 synth_cells=37295 power_mw=21.556
             setup_slack_ns=0.14111 hold_slack_ns=0.092816
    SIGNOFF PASS maitland_gpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage was 99.55% of lines and 98.79% of branches, mutants 28 of 30 over all modules and 18 of 20 in control
logic, and the static drop 0.064% (0.77 mV) at 21.6 mW, with both supplies fed at their TopMetal1 pin shapes.
The run wrote its main figures to ``runs/signoff.csv``. The project's own checks (``make own-checks``) passed on
the same layout: reset from X with no unknown output on the RTL and both netlists, 8 chains of 1,177 to 1,178
flip-flops shifted with no mismatch, clock skew 0.182 ns and memory clock offsets within 0.183 ns at the slow
corner, no TopMetal2 shape, and utilization 53.81% at the start and 59.06% at the end.

Left unchecked in this run: DRC density rules (not asked for a block), glitch power (activity from a run
without cell delays), and the behaviour of the layout built by ``make signoff`` from a clean checkout.
