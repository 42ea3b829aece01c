Run 27: release 1.6, the fold and the first full pass of maitland_gpe
======================================================================

This run folded release 1.4's ``CLIP`` change into the sources and laid out ``maitland_gpe`` again in the frozen
outline, through a first sign-off in the working checkout. The fold landed as commit ``7866da0`` and the layout
through placement as ``4af5903``, each with CI passing (17 min 17 s on ``7866da0``, 16 min 13 s on
``159e72c``). The first layout was signed off up to the ``rtl`` check and stopped there, since its netlist was
replaced (below); DRC, faults and record were not run on it.

Fold
----

The four patches of ``eco/clip/`` (RTL, testbench, model, cases) were applied to ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` by ``patch -p1`` without fuzz, and ``tb/`` then equals the locked testbench. The lockstep simulation
reads its reference from commit ``29d5c77`` with that release's ``rtl.patch`` applied, compares every output on
every cycle and gains the ``clip`` scenario of the ECO's lockstep. All seven scenarios passed, and the planted
fault ``clip_onto_lost_bits`` fails the ``clip`` scenario::

    LOCKSTEP FAIL clip: ring_clk cycle 7345 at 293.786 us, port ring_out_data: design 8'h77, release 1.4 8'h70

The derivative's copy now applies no patch. Its RTL, testbench, model and cases equal the earlier copy's, and its
synthesized netlist is still ``c33abf8b31106f876443987c717cfb9f``. The folded RTL synthesized to the netlist of
release 1.4's patched copy byte for byte (``0aa25a97``, 38,730 cells).

First layout
------------

The flow took the derivative's two spare-cell corrections: a clock gate per lane band, held off by a flip-flop
with ``D`` tied low, and keep-outs over the spare outputs before global routing. Each TCG memory's clock offset
was set to -0.35 ns. The start utilization was 54.33% in the floorplan report, inside the new window of 53.5%
to 54.5%. The timing ECO ended at +0.405 ns of setup and +0.101 ns of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
   * - start utilization, floorplan report
     - 54.33%
   * - TCG memory clock offsets after the tree (ns)
     - -0.313, -0.331, -0.364
   * - slowest groups after the tree, placement estimate (ns)
     - TCG memory reads +0.406, gate-unit enables +0.451, Hilbert sums +0.477
   * - setup and hold after the timing ECO (ns)
     - +0.405, +0.101
   * - workload power, the power check's instance table (mW)
     - 20.38, of which spare cells 0.035
   * - west ends of the gate memories, global route (tracks to spare)
     - 1, 1 and 3

Sign-off passed every check that it reached (lock, design, size, structure, placement, antenna, grid, bench,
crossings, coverage, equiv, parasitics, electrical, corners, slack, macros, exceptions, clocks, constrained, sdc,
routing, gatesim, power, mutants, ir, lvs and rtl).

Findings
--------

Netlist. The folded RTL held 1,110 cells more than release 1.4's base, far more than ``CLIP`` needs. The
synthesizer's high effort also builds at medium effort and keeps the build that its estimate rates better. For the
base RTL the high-effort build stood, for the folded RTL the medium one, by 0.2%. Built at high effort alone, the
folded RTL gives 37,755 cells, 135 more than the base. Laid out through the same flow, that netlist started at
53.98% and drew 20.04 mW against 20.38 mW, so run 28 synthesizes ``maitland_gpe`` with the high-effort build alone.

Spare check. Hold repair put a delay cell on band 2's gate enable, and the spare check, which followed buffers
only, failed::

    SPARES FAIL 1 differences from the insertion list, the first: hold flop spare_clock_hold_2/Q also drives hold12142/A

The delay cell passes the constant unchanged, so the check now follows hold delay cells as it follows buffers.

Spare reach. One spare input had no way in::

    SPARE-REACH FAIL 1 of 3480 spare pins cannot be reached from Metal2, the first: spare_27_a22oi_1/A2
    (sg13g2_a22oi_1) cannot be reached, blocked last by Metal2 of spare_27_low_0

The tie net of island 27 ran over another cell's input. A trial step in the timing ECO that routed the covering net
again round a keep-out over the pin cleared it (``SPARE-REACH PASS`` on a scratch variant). The layouts of run 28 did
not need it on their final form, so the step left the flow with them.

Not run on this layout: DRC, the faults, the record, the own checks other than those above, and the views'
comparison.
