Run 25: maitland_gpe64 closed in the working checkout
=====================================================

This run rebuilt the derivative in the working checkout at commit ``2c281ef``, from synthesis to the hand-off views
(``make gpe64-views``, 3 min 20 s), ran every own check (``make -k own-checks-gpe64``, 12 min 47 s, all passed)
and then ``signoff run signoff/maitland_gpe64.toml --record`` (45 min 38 s), which ended in SIGNOFF PASS with 30
checks passed (frozen, rebuilt and levels not applicable, record written rather than compared) and 28 of 28
planted faults caught. It carries the fixes of run 24's failures. ``make signoff`` from a clean checkout and the
release runs of the three configurations were not run.

Fixes since run 24
------------------

Band clock gates. Each band gate's enable now comes from a flip-flop on the ungated ``clk_core`` with ``D`` tied
low and ``RESET_B`` high, so timing sees a clocked enable and clocks the spare flip-flops in both modes. The early
sign-off's ``constrained`` check went from 82 unconstrained endpoints to none. The three flip-flops draw about
17 uW together and are in the list of ungated flip-flops.

Spare pins. Every open spare output keeps a stacked via to Metal2 and Metal3 under keep-outs of the pads' size,
and each tie output a short way up to Metal3. The spare reach check went from 23 unreachable pins of 4,033 to none
of 4,136.

Routing margin. The power rails' stacks were taken out of a window round each gate memory's south-west corner,
the inner halo widened from 79 to 101 um, a 4 x 4 tile blockage put at that corner, the islands planned again off
edges with two tracks or fewer (50 islands), the Metal2 reserve cut to a quarter, and one Metal2 track taken out of
the tile column west of each gate memory. That column really holds 9 tracks, since the memory's wide-metal spacing
takes one that the global router counts. The west ends went from 0, 0 and 2 tracks to 1, 2 and 2.

Memory clocks. A held buffer beside each memory's clock pin is fed from a tap higher in the tree with repeaters
every 200 um, and the timing ECO trims it again on the extracted wires. The tree, repair and ECO read a layout
SDC with ``test_mode`` held at 0, because with it free the reset bypass, timed at the functional period, left
repair 0.5 ns short and stopped it before the functional paths.

Clock slew. The timing ECO sizes up clock buffers whose loads see more than 185 ps on the routed wires. The
worst buffer input went from 227 ps to 185 ps at the slow corner. The pass owes part of its margin to the routing
change above, which shortened the net that had failed.

Slack by group
--------------

Worst setup slack at the slow corner in function mode, at placement (estimated parasitics) and on the final layout
with the hand-off parasitics (``make gpe64-group-slack-place`` and ``gpe64-group-slack-final``, in ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Final
   * - all paths
     - +0.038
     - +0.401
   * - gate-unit clock-gate enables
     - +0.908
     - +0.488
   * - beamformer inputs to memory A address
     - +1.527
     - +0.574
   * - Hilbert sums
     - +0.345
     - +0.418
   * - TCG multiply, saturation
     - +0.601, +0.637
     - +0.722, +0.871
   * - memory A reads, lanes 0, 1, 2
     - +0.182, +0.180, +0.159
     - +0.517, +0.483, +0.401
   * - memory B reads, lanes 0, 1, 2
     - +0.362, +0.367, +0.369
     - +0.642, +0.750, +0.612
   * - gate memory reads, lanes 0, 1, 2
     - +0.289, +0.286, +0.287
     - +0.516, +0.493, +0.523
   * - memory A inputs, lanes 0, 1, 2
     - +1.033, +1.530, +0.913
     - +0.574, +0.975, +1.030
   * - memory B inputs, lanes 0, 1, 2
     - +1.807, +1.910, +1.367
     - +1.749, +1.147, +1.147
   * - gate memory inputs, lanes 0, 1, 2
     - +1.668, +1.175, +0.407
     - +0.950, +1.296, +1.417
   * - divider, packer
     - +0.412, +0.626
     - +0.421, +0.804
   * - output ports
     - +0.583
     - +0.646

Memory clock offsets from the mean register arrival at the slow corner (ns), after the tree
(``gpe64-group-slack-cts``) and on the final layout. The aims are -0.35 for memories A and B and -0.30 for the gate
memory.

.. list-table::
   :header-rows: 1

   * - Memory
     - After the tree, lanes 0, 1, 2
     - Final, lanes 0, 1, 2
   * - memory A
     - -0.362, -0.378, -0.388
     - -0.422, -0.425, -0.335
   * - memory B
     - -0.369, -0.348, -0.327
     - -0.288, -0.405, -0.326
   * - gate memory
     - -0.268, -0.278, -0.283
     - -0.294, -0.226, -0.328

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 ECO (run 22)
     - maitland_gpe64 run 24
     - maitland_gpe64 run 25
   * - setup, hold (ns)
     - +0.240, +0.094
     - +0.330, +0.099
     - +0.404, +0.100
   * - workload power (mW, limits 21.3 and 21.8)
     - 20.863
     - 20.575
     - 21.142
   * - power by group: clock, registers, logic, memories (mW)
     - 5.301, 11.127, 3.563, 0.872
     - 5.239, 10.688, 3.533, 1.115
     - 5.695, 10.715, 3.617, 1.115
   * - spare cells (mW, ``make gpe64-spare-power``, typical corner)
     - 0.98 (run 21)
     -
     - 0.034 (islands 0.011, band gates 0.006, enable flip-flops 0.017)
   * - cells after synthesis, placed cells
     - 37,620, 50,652
     - 38,328, 53,151
     - 38,328, 54,585
   * - spare islands, cells, worst site distance
     - 42, 1,134, 144.8 um
     - 49, 1,323, 147.1 um
     - 50, 1,350 and 12 band cells, 146.4 um
   * - die (um)
     - 2,298.24 x 1,149.12
     - 2,630.88 x 1,315.44
     - 2,630.88 x 1,315.44
   * - start and final utilization (own check)
     - 53.73%, 59.10%
     - 53.64%, 58.33%
     - 53.66%, 58.69%
   * - flip-flops, clock gating
     - 9,090, 96.4%
     - 9,331, 97.3%
     - 9,336, 97.3%
   * - port skew (ns)
     - 0.236
     - 0.277
     - 0.272
   * - worst clock slew on the hand-off parasitics, buffers and registers (ps)
     - 178, 136
     - 227, 141
     - 185, 144
   * - global route: die, west ends, islands (tracks)
     - 0; 2, 2, 6; 5
     - 0; 0, 0, 2; 0
     - 0; 1, 2, 2; 4
   * - spare pins the router cannot reach
     - 27 outputs skipped by the ECO
     - 23 of 4,033
     - 0 of 4,136
   * - IR drop
     - 0.063%
     -
     - 0.136%
   * - throughput, latency
     - 390.02 Msample/s, 16 cycles
     - the same
     - the same

Own checks (all passed): reset from X on the RTL and the final netlist (8 seeds each), scan shift through the 8
chains of 1,167 flip-flops, the clock report after the tree and on the final layout at both corners in both
modes, TopMetal2, utilization, clock gating, bit slices after placement and after routing (100.0% of 2,148), the
global route margin, the scan chains on the final layout, the pin plan and abstract (319 pins), March C- over the
nine memories with every word walked, the lockstep against release 1.4 (5 scenarios), the spare list with its band
gates and enable flip-flops, the spare distance and the spare reach.

Open after this run: the clock slew check passes with 15 ps to spare at one buffer, whose fan-out net still runs
round a gate memory; the west end of lane 0's gate memory keeps exactly the one track that the rule asks; the
memory clock offsets on the final layout lie up to 0.08 ns from their aims; the project's run of the layout on
the derivative used the working checkout, not a clean one.
