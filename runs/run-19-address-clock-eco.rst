Run 19: address select, early TCG memory clock and the ECO on sign-off parasitics
===================================================================================

Run 18 closed release 1.2's RTL at 7.692 ns with +0.092 ns on the beamformer address path and +0.118 ns on the
gate-unit enables. Three changes followed, each judged on a full layout in a working checkout before the next,
and this run signs off their sum in the working checkout: ``make signoff`` at commit ``26767e0`` built the layout
and ran the own checks, and ``signoff run signoff/maitland_gpe.toml --record`` then ran at ``1b32267``, which
changes only the reference of the pin check, with the pending list of run 18 removed.

Changes
-------

Address select (design review V1). ``bf_valid`` and ``bf_sos`` now select last between the breakpoint-0 address
``{bf_law, 0}``, the prefetch address and the ring address, which are formed without them; the memory enable and
the ring grant use the same selection. Latency and function are unchanged: the lockstep simulation against release
1.2 passes and the synthesized netlist is proved equal to the RTL.

Early TCG memory clock. The tree builder balanced each TCG memory with a chain of four ``sg13g2_buf_1``. After the
tree, each memory clock now leaves the chain at the first point that is 0.25 ns earlier at the placement
estimate, three buffers up (0.321 to 0.325 ns), and the three buffers are removed. The address path then needs
fewer hold cells at the fast corner, and each hold cell costs about three times its fast-corner delay at the slow
corner::

    g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro clocked 0.321 ns earlier, 3 chain buffers removed

A variant that took the whole chain (0.43 ns at the estimate) left the address group at +0.358 ns instead of
+0.508 ns and put the TCG memories 0.63 to 0.72 ns before the mean at the tree stage, and was not kept.

ECO on sign-off parasitics. The timing ECO extracted with the kit's nominal rules at both corners, so at the slow
corner it saw paths up to 0.3 ns better than the hand-off parasitics, which carry 12% more capacitance as
sign-off's do. A gate-unit enable stood at +0.404 ns in the ECO and +0.087 ns on the hand-off parasitics, above the
repair's 0.4 ns margin in the one and not in the other. Each corner now reads its own capacitance-scaled copy of
the extraction; the ECO then started at +0.061 ns and ended at +0.412 ns, in two rounds::

    Timing before round 1
      slow: setup 0.061 ns (TNS 0.000), hold 0.280 ns (TNS 0.000)
    Timing after the ECO
      slow: setup 0.412 ns (TNS 0.000), hold 0.299 ns (TNS 0.000)

Worst setup slack by group
--------------------------

``make group-slack`` at the slow corner, in ns. Run 18 is release 1.2's RTL at 7.692 ns; its final layout
figures are on the hand-off parasitics, as are this run's.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 18, final
     - Run 19, placement
     - Run 19, after the tree
     - Run 19, final
   * - gate-unit clock-gate enables
     - +0.118
     - +1.388
     - +0.637
     - +0.412
   * - beamformer inputs to the TCG memory address
     - +0.092
     - +1.041
     - +0.823
     - +0.508
   * - Hilbert sums
     - +0.196
     - +0.263
     - +0.521
     - +0.423
   * - TCG multiply
     - +0.479
     - +0.672
     - +0.781
     - +0.660
   * - TCG saturation
     - +1.013
     - +1.163
     - +1.310
     - +1.152
   * - TCG memory reads
     - +0.213
     - +0.220
     - +0.516
     - +0.558
   * - gate memory reads
     - +0.580
     - +0.738
     - +0.762
     - +0.457
   * - divider
     - +0.486
     - +0.699
     - +0.693
     - +0.419
   * - packer
     - +0.598
     - +1.310
     - +1.433
     - +1.148
   * - crossings, ``clk_core`` to ``ring_clk``
     - +1.889
     - +3.605
     - +1.816
     - +1.739
   * - crossings, ``ring_clk`` to ``clk_core``
     - +5.205
     - +5.205
     - +5.184
     - +4.811
   * - output ports
     - +0.685
     - +0.686
     - +0.901
     - +0.845

The worst address path now ends at ``A_WEN`` and carries no hold cell. The worst path to an address pin,
``bf_valid[2]`` to ``A_ADDR[7]`` of the lane 2 TCG memory, has +0.627 ns with 1.14 ns of hold and delay cells,
against +0.092 ns with 1.72 ns in run 18. No group needed retiming, so the multiply, the Hilbert adder tree and
the gate unit's enables are those of release 1.2.

Clock tree and port skew
------------------------

The own clock report passed at both corners in both modes on the tree stage and the final layout. On the final
layout at the slow corner the worst tree pin sees 0.174 ns and the worst register or memory clock pin 0.140 ns;
the latest ``clk_core`` arrival is 2.196 ns (release 1.2: 1.90 ns), and the tree has 1,881 buffers and
inverters (release 1.2: 1,728). The TCG memories' clocks arrive 0.46 to 0.65 ns before the mean of their lane's
flip-flops at the slow corner.

.. list-table::
   :header-rows: 1

   * - Port skew of ``clk_core``, slow corner
     - Functional mode
     - Shift mode
   * - release 1.2, own clock report (run 17)
     - 0.141 ns
     - 0.213 ns
   * - release 1.3, own clock report
     - 0.313 ns (``g_lane[1].u_lane.u_input.ready_q``)
     - 0.335 ns (``g_lane[0].u_lane.u_gate_unit.capture_ring``)
   * - release 1.3, sign-off ``clocks`` (bound 0.5 and 1.2 ns)
     - 0.288 ns (the same register)
     - 0.305 ns (the same register)

Routing
-------

Global routing ends with no gcell edge over the reserve. The gate memories' west ends keep 1, 1 and 3 tracks.
On the die 31 edges are within one track (release 1.2: 26), 4 across and 27 up. The check lists each one; the
tightest, with no track to spare, lie up the west edge near the beamformer pins (x = 32.4 to 457.2 um).

Sign-off
--------

The sign-off took 40 minutes and passed every check; ``--record`` wrote its figures to ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 256 s
    PASS  power        4 of 4 items passed, 440 s
    PASS  ir           2 of 2 items passed, 541 s
    PASS  lvs          11 of 11 items passed, 742 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       22 of 22 items passed, 254 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37620 power_mw=19.746
             period_ns=7.692 setup_slack_ns=0.46477 hold_slack_ns=0.10362
    SIGNOFF PASS maitland_gpe: 31 passed; not applicable: frozen, levels, record

The workload draws 19.75 mW at 130 MHz (clock 4.83, registers 10.56, logic 3.49, memories 0.87 mW), the same
as run 18 within 0.01 mW, and the static drop is 0.054% on VDD. The tables by clock gate, group and unit are in
``runs/power-1.3/``; the every-cycle set holds 2,425 flip-flops and 11.58 mW. Synthesis gave 37,620 cells, and the
final layout holds 50,526 (cell area 989,057 um2).

Own checks: reset from X (24 simulations), scan shift through 8 chains of 1,125 and 1,126 flip-flops, 8 clock
reports, TopMetal2, utilization (53.13% at the start, 58.76% final), 97.3% of 9,006 flip-flops gated, March C-
over the six memories at 7.692 ns, the global route margin, slices 100.0% after placement and after routing (TCG
capture registers 99.0% within 30 um of ``A_DOUT``), the chain rule on the routed layout, the pins and outline
equal to release 1.1's abstract, and the lockstep against release 1.2 in six scenarios, all passed. From commit
``1b32267`` the pin check reads release 1.2's abstract from ``ab254f5``; run there on this layout, it passed
with 318 pins and the outline equal.
