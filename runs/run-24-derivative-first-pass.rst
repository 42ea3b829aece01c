Run 24: the first full pass of maitland_gpe64
=============================================

This run built the 64-law derivative from a clean copy in the working checkout at commit ``8acbcca``: its
synthesis, the layout flow to the hand-off views (``make gpe64-views``), every own check (``make -k
own-checks-gpe64``) and ``signoff run signoff/maitland_gpe64.toml`` (43 min 40 s). The layout is the derivative
flow's first, with the floorplan, islands and memory clock advances of commit ``44d2a9d``. The aim was to see
every check once, however many failed.

Sign-off ended in SIGNOFF FAIL with 28 checks passed and three failed. ``constrained`` found 82 register inputs
timed in no mode, all of them scan inputs that follow a spare flip-flop in a chain. ``faults`` could not judge
four planted faults, because their own checks already fail on the clean layout. ``record`` has no row for the
derivative yet. Timing, clocks, electrical rules, power, IR drop, DRC, LVS, antennas, equivalence, gate-level
simulation, the bench with coverage and mutants, and every goal passed.

Failures and their causes
-------------------------

Stopped spare clocks. Each lane band's spare flip-flops hang from one clock gate whose enable is tied low. The
timer takes a gate whose enable is tied to a constant as stopped in both modes, whatever its scan enable, so the
spare flip-flops launch nothing and the scan inputs after them are unconstrained in function and in shift.

.. code-block:: text

   endpoints/func   82 endpoints are unconstrained: g_lane[0].u_lane.u_envelope.square_i_low_q[6]$_DFF_PP0_/SCD, ...
   endpoints/shift  82 endpoints are unconstrained: g_lane[0].u_lane.u_envelope.square_i_low_q[6]$_DFF_PP0_/SCD, ...

Clock slew. The own clock report on the hand-off parasitics found five leaf buffer inputs under the core bridge's
clock gate in lane 0, beside the gate memory, at 201 to 227 ps against 200 ps. Sign-off's clock check, which
holds clock pins to 150 ps at the typical corner, passed.

Routing margin. The global route kept no track at the gate memories' west ends in lanes 0 and 1 (one needed) and
2 and 0 tracks round islands 14 and 29 (three needed).

Spare pins. The spare reach check found 23 of 4,033 spare pins that the router can no longer reach from Metal2,
mostly open outputs under other nets' Metal2 wires.

Figures
-------

Timing is at the slow corner with 5% OCV and the specification's uncertainty; power is the workload run at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 ECO (run 22)
     - maitland_gpe64 (run 24)
   * - setup, hold (ns)
     - +0.240, +0.094
     - +0.330, +0.099
   * - workload power (mW, limit 21.3 and 21.8)
     - 20.863
     - 20.575
   * - power by group: clock, registers, logic, memories (mW)
     - 5.301, 11.127, 3.563, 0.872
     - 5.239, 10.688, 3.533, 1.115
   * - cells after synthesis, placed cells
     - 37,620, 50,652
     - 38,328, 53,151
   * - die (um), area (um2)
     - 2,298.24 x 1,149.12, 2,640,983
     - 2,630.88 x 1,315.44, 3,460,765
   * - start and final utilization
     - 53.73%, 59.10%
     - 53.64%, 58.33%
   * - flip-flops, clock gating
     - 9,090, 96.4%
     - 9,331, 97.3%
   * - latest clock arrival, port skew (ns)
     - 2.068, 0.236
     - 1.799, 0.277
   * - spare islands, worst site distance
     - 42, 144.8 um
     - 49, 147.1 um
   * - throughput, latency
     - 390.02 Msample/s, 16 cycles
     - 390.02 Msample/s, 16 cycles

The own checks that passed: reset from X on the RTL and on the final netlist (8 seeds each), scan shift through
the 8 chains, the clock report after the tree at both corners in both modes, TopMetal2, start utilization
53.64% within 53.5% to 54.0%, clock gating, bit slices after placement and after routing (100.0% of 2,148),
scan chains on the final layout, the pin plan and abstract (319 pins), March C- over the nine memories with every
word walked, the lockstep against release 1.4 (5 scenarios), the spare list with its band gates, and the spare
distance. The placed slice check first failed to read its DEF, which the own checks did not write from the
database; that rule was fixed in commit ``cf3f2c2`` and the check then passed on this layout.

Not run: the release run, and the memory clock offsets of this layout, which the clock report printed only
after the tree.
