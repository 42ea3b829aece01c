Run 16: clock tree for power, routing margin at the memories' corners
=====================================================================

Clock tree
----------

The stock tree of runs 14 and 15 clustered the registers of all gates together under a deep trunk of large
buffers: 1,996 clock cells, up to four buffer levels under a gate, and a trunk that drew 2.0 to 2.5 mW on the
workload with no unit of its own. Its buffer inputs reached 238 ps at the slow corner on the hand-off parasitics,
and nine pins were over 200 ps. The new tree places each clock gate at the centroid of its registers, groups
them eight to a leaf, sizes every buffer under a gate from the registers up to the smallest that meets its aim,
and lets the tree builder build only the trunk. Both modes' constraints now hold every clock path to 200 ps, and
the own clock report checks every pin of the tree, at both corners in both modes.

On the fold's netlist, the tree alone took the power from 22.41 to 21.68 mW (clock 5.74 to 5.05 mW) and the
worst peak enable from +0.025 to +0.123 ns. On release 1.2's RTL two pins still failed the report at placement:
the ring clock's root inverter lay 467 um from its pin, and the port's driver gave it 229 ps. A clock port whose
loads lie over 50 um from its pin now drives them through a buffer beside the pin::

    Clock port ring_clk drives loads up to 467 um away: buffered at the pin
    worst buffer pin slew 0.179 ns at clock_level0_gate84_1_8570/A       (final layout, slow, both modes)
    CLOCK-REPORT PASS                                                    (8 reports: 2 stages, 2 modes, 2 corners)

Routing margin
--------------

Global routing of the fold ended with 4 gcell edges 1 track over the reserve at the west end of the lane 1 gate
memory, and every one of five placement draws overflowed there. The check now counts every edge's tracks and
routes from the router's segments and geometry, which the global route step writes. At x = 1,454.4 um the lane 1
west end carried 868 routes on 932 tracks, 17 of 34 tile rows full. About 116 of the 860 crossings were capture
register outputs: each gate memory read bit loads five capture registers, all held at the pin, whose loads lie
west of the memory. The packer fills the channel under lane 1's memory, so the gate unit spreads west. The
memory's west edge lay inside a tile, whose column kept 17 of 22 tracks up, and a rail via stack beside the corner
took four tracks of Metal2 to Metal5 on every edge that it lies on.

The capture registers of the gate memories now move to their loads, the gate memories' west edges sit on a tile
line (5.76 um further west), cells keep out of the top 36 um of the channel at the corner, and the rail stacks are
left out of a window 57.6 um either side of each west corner (1,290 vias and their metal patches). Each part was
judged at global route over the placer's seeds 1 to 5: freeing the captures alone left margins of -1, and the
blockage and tile line without it left 3 to 4 edges over. A first form of the via windows also covered the gate
memories' east ends and the TCG memories' ends; it left rail pieces east of the gate memories without a stack
(the final report stopped on VDD connectivity), and each window moved the die's smallest margin to the next
memory corner, so only the west windows were kept. The check requires one track at the west ends and no edge
over elsewhere.

.. list-table:: Smallest margin in tracks, fold's netlist (die, west ends of lanes 0, 1, 2)
   :header-rows: 1

   * - Seed
     - Before
     - After, without via windows
     - With via windows
   * - 1
     - -1, 0, -1, 1
     - 0, 0, 0, 6
     - 1 to 2 at each west end
   * - 2
     - -1, -1, 0, 1
     - 0, 0, 0, 4
     - 1 to 2
   * - 3
     - -2, -2, -1, 1
     - 0, 0, 0, 5
     - 1 to 2
   * - 4
     - -1, -1, -1, 0
     - 0, 0, 0, 5
     - 1 to 2
   * - 5
     - -1, -1, -1, 0
     - 0, 0, 0, 4
     - 1 to 2

On release 1.2's netlist with the new tree (seed 1)::

    die, edges up: smallest margin 0 tracks (19 of 19) at (18.0, 180.0) um, 26 edges within 1 track
    FIGURE global_route_margin west end of lane 0 gate memory: 2
    FIGURE global_route_margin west end of lane 1 gate memory: 1
    FIGURE global_route_margin west end of lane 2 gate memory: 4
    GLOBAL-ROUTE PASS no gcell edge over capacity after the last global route, smallest margin 0 tracks on the die and 1 at the gate memories' west ends

The capture registers now lie up to about 800 um from their pins. Their read paths keep their slack at sign-off;
the share within 30 um of ``A_DOUT`` is no longer a target for the gate memories.

Sizing
------

The timing repair after the tree already sizes every cell for slack and area: it sized 1,700 cells up and 1,383
down. A further power recovery pass (``repair_timing -recover_power 100``) changed nothing with a setup margin of
0.4 ns. With 0.2 ns it sized 914 cells down and saved 0.005 mW (18.711 to 18.706 mW), while sign-off's setup slack
fell from +0.343 to +0.015 ns and the gate unit's worst clock-gate enable (the divider's step gate) went to
-0.052 ns on the hand-off parasitics, so the pass was left out.

Figures
-------

Measured by ``signoff run --only power,slack,clocks,electrical`` (all passing) and the own checks, on the same
layout as the full sign-off that followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers out (run 15)
     - Tree and routing (run 16)
   * - power, workload (mW)
     - 19.811
     - 18.711
   * - clock tree, registers, logic, memories (mW)
     - 5.330, 10.302, 3.391, 0.787
     - 4.325, 10.265, 3.335, 0.786
   * - setup, hold (ns)
     - +0.132, +0.093
     - +0.343, +0.100
   * - worst peak clock-gate enable, hand-off parasitics (ns)
     - +0.046
     - +0.300 (lane 2 gate 1)
   * - clock buffers
     - 1,996 (stock tree, run 14's netlist)
     - 1,728
   * - latest clock arrival, slow corner (ns)
     - 2.20 (stock tree, run 14's netlist)
     - 1.90
   * - global route
     - 3 edges over
     - none over, west ends 2, 1, 4 tracks

The enable group gained because the clock gates now sit at their registers with at most three buffer levels under
them, and the envelope registers that start its worst paths are reached by shorter wires.

Sign-off
--------

In the working checkout at commit ``e5a713e``, ``make own-checks`` passed (7 min 21 s: reset from X, scan shift
through 8 chains of 1,125 and 1,126 flip-flops, 8 clock reports, TopMetal2, utilization, 97.3% of 9,006
flip-flops gated, March C-, global route margin, slices 100.0% after placement and after routing, the chain rule on
the routed layout, pins equal to release 1.1's abstract, lockstep in six scenarios), and ``make compare-views``
passed with the 48 figures within 2.1 ps. ``signoff run signoff/maitland_gpe.toml --record`` then gave::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       15 of 19 items passed, 163 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=37008 power_mw=18.711 setup_slack_ns=0.34326 hold_slack_ns=0.099515

Four faults failed, all on the faults' own set-up. The global route check looked its segments file up in the
router's log by its full path, which differs in the copy that the faults run in, so both global route faults
failed on the clean copy; it now matches name and content, and the older fault lists the files it needs. The
planted fault of fewer rows removed ten row pieces, which with the memories' split rows lowered the core by seven
rows only and left the start at 54.16%, under the one-sided bound; it now removes every piece of the ten highest
rows (54.73%, fails). The patch of the lockstep's delayed gate flag no longer applied to the new lane RTL and was
written again. ``signoff run --only faults`` then passed 19 of 19 (3 min 13 s).
