Run 18: release 1.2 at 130 MHz, first landing
=============================================

Commit ``188633d`` sets ``clk_core`` to 7.692 ns in ``constraints/func.sdc`` and ``design.json`` and carries the
limits of the 130 MHz grade. The RTL, the layout scripts and their settings are those of release 1.2. Synthesis
and the layout flow ran to GDS and the hand-off views in the working checkout, followed by ``make own-checks``
and ``signoff run signoff/maitland_gpe.toml``.

Worst setup slack by group
--------------------------

``make group-slack`` reports the worst setup path of each group at the slow corner: at detailed placement (ideal
clocks, placement estimates, before timing repair), after the clock tree and its repair (placement estimates),
and on the final layout with the slow parasitics of the hand-off views, which are extracted as sign-off
extracts them. The clock-gate enables are timed by the gating check of ``sg13g2_slgcp_1``. Release 1.2 at
120 MHz is its layout of run 17, rebuilt from ``ab254f5`` (its final DEF is byte-identical to run 17's) and
reported with the same script. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 at 120 MHz, placement
     - 1.2 at 120 MHz, final
     - 1.2 at 130 MHz, placement
     - 1.2 at 130 MHz, after the tree
     - 1.2 at 130 MHz, final
   * - gate-unit clock-gate enables
     - +1.883
     - +0.300
     - +1.266
     - +0.181
     - +0.118
   * - beamformer inputs to the TCG memory address
     - +1.614
     - +0.700
     - +1.438
     - +0.692
     - +0.092
   * - Hilbert sums
     - -0.422
     - +0.422
     - -0.126
     - +0.515
     - +0.196
   * - TCG multiply
     - +0.907
     - +0.495
     - +0.726
     - +0.649
     - +0.479
   * - TCG saturation
     - +1.202
     - +1.073
     - +1.211
     - +1.144
     - +1.013
   * - TCG memory reads
     - +0.706
     - +0.627
     - +0.174
     - +0.141
     - +0.213
   * - gate memory reads
     - +1.044
     - +1.213
     - +0.866
     - +0.805
     - +0.580
   * - divider
     - +1.014
     - +0.518
     - +0.474
     - +0.703
     - +0.486
   * - packer
     - +1.953
     - +1.550
     - +0.907
     - +1.382
     - +0.598
   * - crossings, ``clk_core`` to ``ring_clk``
     - +4.003
     - +2.474
     - +3.548
     - +1.874
     - +1.889
   * - crossings, ``ring_clk`` to ``clk_core``
     - +5.911
     - +5.810
     - +5.352
     - +5.327
     - +5.205
   * - output ports
     - +1.297
     - +0.934
     - +0.867
     - +0.692
     - +0.685

Every group closed on the final layout at 7.692 ns. The worst path was the beamformer address, from
``bf_valid[0]`` to ``A_ADDR[8]`` of the lane 0 TCG memory, with 1.722 ns of hold and delay cells on it at the slow
corner (1.015 ns in ``hold10707`` alone). Its select passed seven logic levels after the input buffer, and the
last inverter drove the nine address muxes at 0.876 ns of slew::

    6.032 v _5575_/Y (sg13g2_nand2_1)
    6.833 ^ g_lane[0].u_lane.u_tcg._1675_/Y (sg13g2_inv_1)            0.140 pF, slew 0.876
    7.829 v g_lane[0].u_lane.u_tcg.u_tcg_memory._058_/Y (sg13g2_a21oi_1)
    8.844 v hold10707/X (sg13g2_dlygate4sd3_1)
    9.657 ^ rebuffer4610/X (sg13g2_dlygate4sd3_1)
    9.657   data arrival time            9.749   data required time            0.092   slack (MET)

The tree builder had balanced each TCG memory with a chain of four ``sg13g2_buf_1``, so the memory clock came
late, and hold repair at the fast corner then padded the address path at about three times its fast-corner
delay. At the fast corner the same inputs kept 0.32 ns of hold slack at sign-off.

At placement only the Hilbert sums were negative, before any timing repair, as in release 1.2 at 120 MHz.

Sign-off
--------

``signoff run`` (39 minutes) passed 30 checks and failed ``faults`` and ``record``::

    PASS  slack        42 of 42 items passed, 164 s
    PASS  power        4 of 4 items passed, 526 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR faults       15 of 20 items passed, 180 s
    FAIL  record       12 of 17 items passed, 0 s
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37632 power_mw=19.749
             period_ns=7.692 setup_slack_ns=0.095458 hold_slack_ns=0.093486
    SIGNOFF FAIL maitland_gpe (not signed off): 30 passed; failed: faults, record

The record failed on the figures that the new period moves (period, crossing bound, throughput, power and setup
slack). Two global route faults failed because their check fails on the clean layout too (below). Three floorplan
faults failed on the clean copy: this run built the layout without ``make signoff``, which also writes the placed
DEF, and the placed DEF in the build folder was older than the scan chain list. The items stood in
``signoff/pending`` until run 19.

The own checks passed up to the global route check, which failed on one Metal2 gcell edge one track over in the
router's last table; the checks after it (slices, chains on the routed layout, pins, lockstep) were not reached
in this run.

Power at 130 MHz
----------------

The workload drew 19.75 mW at 130 MHz (clock 4.83, registers 10.60, logic 3.45, memories 0.87 mW), against
18.71 mW at 120 MHz, under the goal of 21.3 mW. Synthesis for the shorter period gave 37,632 cells (37,008 at
120 MHz). The tables by clock gate, group and unit are in ``runs/power-1.2-130mhz/``: the every-cycle set holds
2,425 flip-flops and 11.59 mW.
