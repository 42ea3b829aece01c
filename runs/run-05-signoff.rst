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
     - @DRC_AFTER@
   * - clock skew / port skew
     - 0.444 / 0.266 ns
     - 0.260 / 0.143 ns
   * - slice registers within two rows, after routing
     - 100.0%
     - 100.0%

@RESULT@
