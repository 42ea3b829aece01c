Run 15: power analysis, and the lane pipeline taken from the delay line
=======================================================================

Analysis
--------

The sign-off of release 1.1 gives each instance's power on the workload and each net's activity.
``flow/power_table.py`` (``make power-table``) traces every clock gate to its flip-flops, reads the share of the
run in which its enable is high, and sums power by group and by unit. The tables of release 1.1 are in
``runs/power-1.1/``. They differ from the plan's diagnosis in two ways.

- The workload does not stream on every cycle. The ring configures the lanes for the first 95.8 us of the
  160 us run, and the five pipeline gates of each lane are open 40.4% of the run, while samples are valid in
  32.0%. The every-cycle set is therefore taken against the share of the run in which the busiest core clock gate
  is open: a flip-flop belongs to it when its enable is high in at least 99% of that window.
- A clocked ``sg13g2_sdfrbpq_1`` whose data holds draws about 43 fJ per edge at the typical corner
  (``index_q[15:10]``, constant, 2.10 uW at 40.4% of 120 MHz), twice the plan's 21 fJ.

.. list-table::
   :header-rows: 1

   * - Release 1.1 (run 12 layout)
     - Figure
   * - clock tree, registers, logic, memories
     - 5.708, 12.326, 3.636, 0.787 mW (22.457 mW)
   * - clock gates, registers behind them, clock buffers
     - 143, 9,538, 1,832
   * - clock trunk, not owned by any unit
     - 2.47 mW
   * - every-cycle set
     - 3,097 flip-flops, 14.16 mW with their leaf share (per lane: Hilbert 504, envelope 220, TCG 107,
       output 88, input 38, gate unit 32 ungated, divider 4; shared and ungated 118)
   * - floor, if no flip-flop outside the set were clocked
     - 20.41 mW

The floor of 20.41 mW leaves 1.1 mW for enables on the flip-flops outside the set, about the whole margin to the
goal of 21.3 mW, so registers had to leave the set. The set's largest part is the Hilbert delay line and the
stages beside it. Each lane's output stage carried the TCG-scaled sample through five 16-bit registers (FIR1
centre, FIR2 in-phase, SQ, ENV, CMP) beside the delay line, whose taps hold the same samples one stage apart, and
the valid bit through five more beside the delay line's own valid bits.

Change
------

The lane pipeline, input stage to output, runs on one enable and one reset, and the delay line shifts on every
pipeline edge with no load or clear of its own, so tap 7 + k holds in every case (stall, bubble, start of sweep,
reset) the sample that is k stages past the centre. The in-phase sample now comes from tap 8, the RF and valid of
ENV, CMP and OUT from taps 11 to 13, and the output envelope from the gate unit's previous-envelope register,
which loads on every valid sample at ENV. The filter terms keep only the bits that can differ (a pre-subtracted
pair lies within 65,535 and three coefficients are even), and the high partial squares drop their constant top
bit. The valid, tag and start-of-sweep lines of the delay line get a clock gate of their own, open only on the
edges where one of them would change. No term joins the ``update`` cones of the peak clock gates.

Synthesis: 9,006 flip-flops (was 9,537), 37,014 cells (was 37,749), 146 clock gates (was 143). The testbench
(16 runs), coverage (lines 99.55%, branches 98.81%), mutants (27 of 30 and 19 of 20), the equivalence of the
synthesized netlist and the lockstep simulation against release 1.1's RTL passed. One surviving mutant lies in
the new logic: the sideband clock gate's reset term stuck at 1, which opens the gate on every edge and changes no
port. The lockstep's workload scenario now bounds that gate's activity (1.8% of pipeline edges, fail above 50%),
and a planted fault that opens it makes the scenario fail.

Layout and figures
------------------

The layout was built with release 1.0's scripts and the frozen outline (start utilization 53.09%), and measured
by ``signoff run --only power,slack,clocks,electrical``, all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fold (run 14)
     - Registers out (run 15)
   * - power, workload (mW)
     - 22.413
     - 19.811
   * - clock tree, registers, logic, memories (mW)
     - 5.743, 12.322, 3.561, 0.787
     - 5.330, 10.302, 3.391, 0.787
   * - setup, hold (ns)
     - +0.102, +0.102
     - +0.132, +0.093
   * - worst peak clock-gate enable, hand-off parasitics (ns)
     - +0.025 (lane 1 gate 1, from ``envelope_q[4]``)
     - +0.046 (lane 0 gate 1, from ``envelope_q[7]``)
   * - global route
     - 4 edges 1 track over
     - 3 edges 1 track over

The enable group's figure for the fold comes from the same commit rebuilt in a scratch clone with
``make eco views worst-paths``. The fold lost 32 ps against release 1.1 (+0.057 ns) because its logic is placed
afresh rather than kept at release 1.0's places; the register change gained 21 ps of it back, since its paths
start at the same envelope registers and the gate unit's logic is unchanged. The clock trunk's share rose from
2.03 to 2.53 mW in this run, which the clock tree of run 16 addresses.
