Run 14: release 1.1's function folded into the sources, through release 1.0's flow
==================================================================================

Release 1.2 starts from release 1.1's function as source: the RTL, model and testbench changes of the first-peak
ECO are applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``, and the main configuration runs every test
that the ECO's configuration ran. The layout is built again from the synthesized netlist with release 1.0's
scripts, except for the outline. The flow derived the die from the netlist area, and the fold's 117 flip-flops
and some 330 gates would have taken it from 298 to 299 rows, over the die area frozen at RTL freeze. The die
(2,298.24 x 1,149.12 um) and core of release 1.0 are now inputs of the floorplan, the start script only reports
the utilization (54.43%, against 54.06% in release 1.0), and the floorplan check holds the die and core exactly.

The run was made in the working checkout at commit ``bf311fc`` with the views of commit ``9f25904``. Synthesis and
the flow to GDS and views took 2 minutes 44 seconds on 8 threads, and the sign-off 36 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  power        4 of 4 items passed, 425 s
    PASS  lvs          11 of 11 items passed, 722 s
    PASS  drc          3 of 3 items passed, 2099 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 22.413 (at most 21.3)
    figures: synth_cells=37743 power_mw=22.413 setup_slack_ns=0.10236 hold_slack_ns=0.10153
    SIGNOFF FAIL maitland_gpe (not signed off): 29 passed; failed: rebuilt, goals, faults

``rebuilt`` failed because the committed views were still release 1.0's; after ``make update-views`` it passed
(5 of 5). ``faults`` failed on three entries whose check also fails on the clean copy. Two of them
(``port_off_its_edge`` and ``memory_off_its_route_tile_line``) read a placed DEF left from an earlier build,
because the flow had been run as ``make eco views`` and not as ``make signoff``, which writes it; with the DEF
written again they passed. The third, ``global_route_over_capacity``, fails because the clean layout itself
ends global routing over the reserve (below). A second run of ``rebuilt``, ``goals`` and ``faults`` passed 16 of
the 17 faults, the lockstep and pin faults included.

Global routing ended with 4 gcell edges 1 track over the reserve, on Metal2 and Metal3 at the west end of the
lane 1 gate memory, after 20 extra passes; the tightest area was (1,468.8, 590.4) to (1,497.6, 619.2) um. Detailed
routing ended with no violation, and every other own check passed: reset from X (24 simulations), the scan shift
through 8 chains of 1,192 and 1,193 flip-flops, the clock reports, TopMetal2, utilization, 97.4% of 9,537
flip-flops behind a clock gate, March C-, 100.0% of the slice registers within two rows after placement and
after routing, the chain rule on the routed layout, and the pins equal to release 1.1's abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Folded design (run 14)
   * - Power, workload (mW)
     - 22.457
     - 22.413
   * - Clock tree, registers, logic, memories (mW)
     - 5.708, 12.326, 3.636, 0.787
     - 5.743, 12.322, 3.561, 0.787
   * - Setup, slow corner (ns)
     - +0.153
     - +0.102
   * - Hold (ns)
     - +0.072
     - +0.102
   * - Flip-flops, clock gates
     - 9,537, 143
     - 9,537, 143
   * - Cells placed
     - 50,498
     - 49,921
   * - Static drop, worst rail
     - 0.088%
     - 0.064%
   * - Global route
     - no edge over the reserve
     - 4 edges 1 track over

The power goal of 21.3 mW and the global route stand in ``signoff/pending`` with these figures.
