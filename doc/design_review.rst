Maitland-GPE design review
==========================

The plan was reviewed before design work by reading the requirements and the plan only. Each row gives a
failing case that the review showed, its severity, the fix now in the specification, and the test or run that
covers it. Runs of the testbench are named by their plusargs (``test=NAME``). Rows R1 to R10 come from the first
review of the plan, rows S1 to S5 from a second one, rows T1 to T4 from a review of the floorplan change
that opened routing channels beside the memories and placed decap cells, and rows T5 and T6 from the run that
put the memories above the routing tile lines. The reviews of the first-peak change of release 1.1 are in their
own section at the end, and those of releases 1.3, 1.4, 1.5 and 1.6 follow it. The last section holds the
faults found in the documents and the RTL of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Breakpoint 0 of a new law was read from the IN register, so the first samples of a sweep were scaled by
       the previous law's last gain (gain 40.0 against 1.0 saturates sample 0 = 1000).
     - serious
     - Breakpoint 0 is addressed from ``bf_law`` at the port in the accepting cycle, captured at edge 1, and
       the sample waits one stage before the multiply. L = 16.
     - ``test=review``
   * - R2
     - A clipped echo drives the Hilbert sum to about twice full scale and Q wrapped. A rising last slope
       wrapped the gain accumulator.
     - serious
     - Q is rounded and saturated. The accumulator clamps at 0 and 2^24 - 1, and the breakpoint index stops at
       15.
     - ``test=review``
   * - R3
     - A peak on a window's first sample on a falling tail gave an offset of -10.5 samples, and a linear tail
       divided by zero.
     - serious
     - Interpolation only where the peak is at least both neighbours, not all three equal, neighbours inside
       the sweep and the sweep not short. Otherwise fraction 0 and ``INTERP`` clear. The divider asserts a
       positive denominator.
     - ``test=gates``, ``test=long_sweep`` (peaks at samples 0 and 65535), ``test=vectors``, divider
       assertion
   * - R4
     - Truncating the offset before adding the index gives 99 + 54/64 for p = 100 with 900, 1000, 800.
     - minor
     - The time of flight is ``floor(64 (p + d))`` (99 + 53/64).
     - ``test=review``, model self-test
   * - R5
     - A following start of sweep within about 11 samples overwrote the staging set, and short sweeps built a
       divider backlog.
     - serious
     - The gate words are read in the four cycles before the first sample reaches CMP. Minimum sweep length 48
       is derived in the specification, shorter sweeps are flagged ``SHORT`` and skip interpolation. Three
       lanes of 4-sample sweeps make three records a cycle against a packer that takes one, so the excess is
       dropped and counted rather than kept.
     - ``test=short_sweeps`` (every sweep's four records delivered or counted in ``LOST_COUNT``)
   * - R6
     - A ring reset during a request let the core write 0 to word 0, and a core reset could be missed by the
       ring, which then repeated the request.
     - serious
     - Each reset asserts the crossing logic of both domains asynchronously, empties both FIFOs and drops a
       request not yet executed. Reads that a reset ends answer ``ABORTED`` once.
     - ``test=resets``
   * - R7
     - A single-entry crossing lost the second of two back-to-back short frames.
     - serious
     - Request and response FIFOs of four entries, depth derived from the round trip and the shortest frame.
       A frame that finds the FIFO full is reported.
     - ``test=ring``
   * - R8
     - Per-lane swaps armed 240 ns apart split a firing between two setups.
     - serious
     - One command with a lane mask, applied at sweep count S + 1. Records carry bank and sweep count.
     - ``test=bank_swap``
   * - R9
     - The band under the TCG memory needs 352 um in a 350 um band and leaves no capture rows.
     - serious
     - The floorplan script sums each band from the LEF sizes and fails on overflow, keeps six capture rows
       and one or two rows per slice.
     - floorplan script, ``check-floorplan``, slice figure
   * - R10
     - Memory input hold is up to 1.16 ns at the tree's slew, and a useful-skew memory clock would break the
       port-skew limit.
     - minor
     - No useful skew on memories, bit masks tied, capture channels keep rows for hold cells.
     - post-route hold at both corners and port skew in sign-off (run 09: hold +0.101 ns, port skew 0.163 ns)
   * - S1
     - A cleared write pointer could reach the core a cycle before the reset, so an old request entry was
       executed again.
     - serious
     - Both resets assert the crossing logic of both domains asynchronously and at the same instant, so no
       cleared pointer is compared with a live one. Pointers use three synchronizer stages.
     - ``test=resets``
   * - S2
     - The continuous delay line mixed samples of adjacent sweeps into Q and made false echoes.
     - serious
     - A 2-bit sweep tag travels with each sample, and taps of another sweep count as 0.
     - ``test=workload``, ``test=random``, ``test=vectors``
   * - S3
     - Without a defined end of sweep, a gate of the last sweep of a scan never closed, and a valid gap put a
       zero into the filter.
     - serious
     - A sweep ends at the first cycle without a sample. A sample outside a sweep is dropped and flagged
       ``ORPHAN``.
     - ``test=gates``
   * - S4
     - A core reset between lane starts left the lanes' sweep counts one apart for good.
     - serious
     - Lanes are disabled after a core reset and are enabled together by one ring write, which clears their
       counts.
     - ``test=resets``
   * - S5
     - A stalled record stream had no storage bound or defined outcome.
     - serious
     - Packer FIFO of 4 x ``NUM_LANES`` records, one sweep of records per lane, a stated longest stall, dropped
       records counted in ``LOST_COUNT``, a waiting record held stable.
     - ``test=stall``
   * - T1
     - The 50 um channel east of each gate memory was sized at about 150 tracks without the grid. The Metal1
       rails of its rows reach the TopMetal1 straps through via stacks with 6 um pads on Metal2 and Metal4, and
       2 or 3 straps cross any 50 um, which leaves 93 to 114 tracks for 130 nets.
     - moderate
     - The rows in each memory's outer channel are removed, so the channel holds no rail and no via stack.
     - global route of run 07
   * - T2
     - A decap in the middle half of a short free stretch leaves ends too narrow for a buffer or hold cell, in
       the rows of the TCG multiply.
     - minor
     - None. With the decap in place the ECO added 346 cells in three rounds and met setup and hold.
     - sign-off slack of run 07
   * - T3
     - The clock slew bound of 150 ps was read at register and memory clock pins only, in one mode, so a slow
       edge at a clock gate's input could pass unseen.
     - minor
     - The clock report reads every input pin of the clock tree on the final layout with the extracted
       parasitics, at both corners and in both modes, and holds the clock pins of registers, memories and clock
       gates to 150 ps. The buffer inputs of the tree (up to 268 ps at the slow corner, run 09) are reported, and
       sign-off's electrical check holds them to the cells' limits.
     - ``make check-clocks-final``
   * - T4
     - The floorplan table counted 9,356 flip-flops where the frozen netlist has 9,420, so its 53.87% starting
       utilization did not hold for the netlist that is laid out (54.06%).
     - minor
     - The table gives the frozen netlist's figures, and the text the first synthesis that fixed the outline.
     - floorplan report of run 07
   * - T5
     - The ECO extracted with the platform's via resistance, a tenth of the kit's, so it read 112 ps at a
       clock gate's clock pin where the hand-off SPEF read 159 ps, over the 150 ps bound.
     - moderate
     - The ECO restores the kit's cut resistances before it extracts, as the SPEF script does, and buffers clock
       pins above 130 ps, which leaves room for the 12% of capacitance that the slow hand-off parasitics add.
     - ``make check-clocks-final``, run 09 (at most 127 ps)
   * - T6
     - The tile rows under each gate memory's west end carry 25 to 29 routes across on Metal3 and Metal5, at
       their capacity, so whether global routing ends with an edge over the reserve depends on the placement
       draw. Of five draws of the released floorplan, two end 1 track over there.
     - moderate
     - None beyond the memories one track above a tile line, which gave the best count of the variants
       tried. The residue is listed as open.
     - ``make check-global-route``, run 09 record

First-peak change
-----------------

The first-peak change of release 1.1 was reviewed twice by reading. The first review (rows F1 to F5) read the
requirements, the plan's section on the change, the released specification and the gate unit's RTL. The second
(rows G1 to G7) read the specification change, the ECO plan (*First-peak ECO*, in commit ``228252c``), the RTL patch and the sign-off
configuration, and worked its cases through the patched gate unit in a small simulation of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Window ``[200, 400)``, threshold 1,000, 5,000 left in the peak register by the last sweep, a run from 230
       to 234 peaking at 2,600. With the threshold compare in the update, sample 200 does not reload the register
       and the record gives 5,000. With only "run not ended" in it, a window without a run reports its largest
       noise sample as found.
     - serious
     - Release 1.0's update is kept with its first-sample term and ANDed only with the registered run-ended
       flag. ``FOUND`` comes from the run-started flag, which is the existing ``hit``, and amplitude and time of
       flight are 0 without a run.
     - ``test=first_peak`` (stale peak, no sample at the threshold, run high at the window's first sample), on the patched copy
   * - F2
     - At 5 MHz the filter's gain is about 0.8, so the envelope dips to about 64% of its crest every 12 samples.
       An echo peaking at 1.3 times the threshold splits into lobes, and ending the run at the first low sample
       reports the first lobe, about 12 samples early and 20% low.
     - serious
     - ``gap`` (bits 60:59) ends the run after 1, 16, 32 or 64 low samples in a row, derived in the
       specification.
     - ``test=vectors`` with the model's ``first_peak_echoes`` at 5 and 2.25 MHz under each gap, ``test=first_peak`` (echo pairs), the model's gap table test
   * - F3
     - The worst enable of release 1.0 (lane 1 gate 1, +0.083 ns on the hand-off parasitics) would miss setup
       by about 0.09 ns with one more AND stage.
     - serious
     - The run-ended term comes from a flip-flop and adds no stage to the late path (see G1).
     - worst enable paths of the ECO on its hand-off parasitics, and sign-off slack (run 12)
   * - F4
     - Copying the fan-in cones of the changed enables puts about 230 cells per measure gate, 2,100 in all,
       beside the gate memories, where the routing tiles are full.
     - serious
     - A netlist patch derived by hand that reuses the window and threshold logic, proved equal to the
       resynthesized RTL.
     - the ECO's ``cells_added`` goal and ``make first-peak-check-global-route`` (run 12)
   * - F5
     - With release 1.0's final layout as the start, keeping logic or netlist fails on the new registers,
       clock_tree on the new sinks and placement on every removed cell; ``rtl`` against release 1.0's design
       fails; copied cells with synthesis names change from run to run.
     - serious
     - Keep ports, pins, pin order, outline, placement and clock tree, with new registers, removed cells and
       clock buffers excepted by fixed ``eco_`` names; the configuration describes the patched copy and carries
       release 1.0's retimed and inserted entries.
     - ``frozen``, ``equiv`` and ``rtl`` of ``signoff/maitland_gpe_first_peak.toml`` (run 12)
   * - G1
     - Replacing the enable's last NAND (0.223 ns in lane 1 gate 1) by the kit's only OR-AND-invert cell takes
       0.48 ns at the same slew and load, and its slower edge raises the clock gate's setup, so the worst
       enable misses by about 0.3 ns.
     - serious
     - The run-ended term joins the peak-mode term (update and not crossing mode) at that cell's input with
       the most slack, over 1 ns, and the RTL says the same: the AND sits in the peak-mode term only.
     - worst enable paths of the ECO (lane 1 gate 1 +0.205 ns, worst +0.057 ns) and ``equiv`` (run 12)
   * - G2
     - The gate units lie in chains 4 to 6, so stitching each new register into the nearest chain gives chains
       of 1,229, 1,216 and 1,203 beside five of 1,177 or 1,178.
     - serious
     - New registers join chains 4 to 6 by location, and existing flip-flops at the chains' ends pass to the
       neighbouring chains, so that the chains stay within one flip-flop.
     - ``make first-peak-check-scan`` through all eight chains of the ECO's list (run 12)
   * - G3
     - The plan put the new read-data connections at the gate memory's west end, but bits 58 to 60 leave at its
       east end, 300 to 750 um from the logic they feed, so the new nets run under the memory through the tile
       rows that are full.
     - serious
     - The staging and active copies sit beside the run logic, so each lane gains three long nets, and the
       ECO's global route is checked against the reserve.
     - ``make first-peak-check-global-route`` on the ECO's log (run 12)
   * - G4
     - The gated clocks' leaf nets already hold up to eight sinks, the fanout limit, so the 117 new registers
       need at least seven new leaf buffers, which the plan did not count.
     - minor
     - Leaf buffers with fixed names, hung from the net that drives their sibling leaves, excepted in the
       frozen clock tree and counted in the cells-added goal.
     - ``clocks`` and ``electrical`` of the ECO's sign-off, ``make first-peak-check-clocks-final`` (run 12)
   * - G5
     - The ECO configuration held no ``[frozen]`` table, goal or view, so a run could pass without comparing
       the ECO with release 1.0's layout.
     - serious
     - The ``[frozen]`` table, goals for cells added, cells moved and nets routed again, and the views of
       release 1.1 with their ``[[rebuilt]]`` entries.
     - the ECO's sign-off with ``frozen``, ``goals``, ``rebuilt`` and ``faults`` judged (run 12)
   * - G6
     - With a ripple period of exactly 16 samples (3.75 MHz) a gap of 16 bridges, but the specification asked
       for more than the period and gave 32. In the pass band the envelope dips to 94.6% of its crest, not 95%.
     - minor
     - The gap must be at least the ripple period, and the pass-band bound is 94.5%.
     - the model's gap table test, on the patched copy (``make first-peak-model-test``)
   * - G7
     - The worst enable path was said to start at the sample counter (it starts at ``active_anchor``), the bit
       table said "above the threshold" where the rule is "at or above", and the flip-flop and clock buffer
       counts of release 1.0 were left in the specification.
     - minor
     - Corrected in the specification, the interface and the ECO plan.
     - reading

Power recovery of release 1.2
-----------------------------

The plan for release 1.2 was reviewed by reading the requirements, the plan and the design of release 1.1, and
working cases through them (rows P1 to P5). All five changed the plan before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The floorplan script derived the die from the netlist area. Release 1.0 lay about 2,970 um2 below the
       switch from 298 to 299 rows, and the fold of the first-peak change adds about 10,600 um2, so the die would
       have grown to 2,305.80 x 1,152.90 um (2,658,357 um2), over the die area frozen at RTL freeze, while the
       floorplan check still passed.
     - serious
     - The die and core of release 1.0 are inputs of the floorplan. The start script only reports the
       utilization, and the floorplan check holds the die and core exactly. The utilization is held to 54% from
       above only, since the frozen core holds a smaller netlist at a lower start.
     - ``die_area_um2`` goal and ``make check-floorplan`` from the first landing (runs 14 to 16)
   * - P2
     - A clocked ``sg13g2_sdfrbpq_1`` draws power even where its data holds, so the register power of release
       1.1 came from the registers clocked in every cycle of the workload, not from the enables that the plan
       named, which were already exact. Enables alone would recover 0.1 to 0.4 mW.
     - serious
     - The goal is 5% (21.3 mW). A table of every clock gate, its flip-flops and the share of workload cycles
       that its enable is high, and of power by group and unit, came first (``flow/power_table.py``); registers
       that another register already holds leave the every-cycle set ahead of any enable.
     - the tables in ``runs/power-1.1/`` and ``runs/power-1.2/``, ``power_mw`` against the goal (runs 15 and 16)
   * - P3
     - A registered window flag misses the load of a peak on a window's first sample; an enable from the active
       set drops the load on a sweep's first sample for a gate with start 0 after a law that left it unused;
       holding ``later`` outside the window changes a time of flight (6,986 to 6,949 for a peak at 109 with
       E(108..110) = 1,800, 2,000, 1,900).
     - serious
     - The gate unit's registers keep their enables. The one new enable (the delay line's valid, tag and
       start-of-sweep bits) is high whenever one of those lines would change, so it holds on every edge that
       loads a different value.
     - the directed scenario of ``make check-lockstep`` against release 1.1's RTL (each case on all three
       lanes), and its planted fault of a first-sample load from the active set
   * - P4
     - The peak clock-gate enables are the worst setup group (+0.057 ns in release 1.1). One more term in their
       ``update`` cones costs about 0.03 ns and a second makes it negative, and a buffer level under a clock
       gate costs its enable about 0.25 ns; with a clock slew limit of 150 ps, ``sg13g2_slgcp_1`` (0.163 ns at
       23 fF, slow corner) needs such a level.
     - serious
     - No term enters the ``update`` cones. The clock-path slew limit is 200 ps in both modes' constraints, and
       the own clock report holds every pin of the tree to it. The group is read after every step.
     - the group's worst path on the hand-off parasitics after each step (runs 14 to 16), ``slack`` of the
       sign-off
   * - P5
     - A lock that still held release 1.0's ``rtl/`` and ``tb/`` fails ``lock`` at the first landing; a vectors
       run that reads the patched copy's cases cannot run once the ECO's folder leaves; the reference of a
       lockstep simulation exists only in history.
     - serious
     - The lock holds release 1.1's testbench and no ``rtl/``; the vectors run reads ``tests/cases``; the
       lockstep takes release 1.1's RTL from commit ``228252c`` and fails plainly when it cannot read it.
     - ``signoff lock`` and CI at the first landing (run 14, CI on a clean clone of ``9f25904``)

130 MHz speed grade of release 1.3
----------------------------------

The plan for release 1.3 was reviewed by reading the requirements, the plan, the limits and the design of release
1.2, and working cases through them against the budgets at 7.692 ns (rows V1 to V5). All five changed the plan
before any of it was built. The first landing (run 18) then showed that release 1.2's RTL closes every group at
7.692 ns by sizing alone, with the address path the worst at +0.092 ns, so of the retiming steps only the
address change of V1 was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The beamformer-to-address path and the TCG memory read start and end at the same memory clock pin, so
       skew there only moves slack between them (about -0.47 and +0.10 ns at 7.692 ns, from run 09's figures),
       and the address path carries the hold cells that the memory clock's insertion delay calls for.
       Registering the port before the address makes the latency 17, an interface change.
     - serious
     - The latency stays 16. ``bf_valid`` and ``bf_sos`` select last between addresses formed without them, and
       the same selection drives the memory enable and the ring grant. Run 18 showed 1.72 ns of hold and delay
       cells on the worst address path at the slow corner, so the memory clock leaves the tree's balancing chain
       about 0.32 ns early. The sign-off's port skew stays within its bounds (0.288 ns against 0.5 ns in the
       functional mode, run 19).
     - ``make group-slack`` before and after (address +0.092 to +0.508 ns, TCG memory reads +0.213 to +0.558 ns,
       runs 18 and 19), ``slack`` of the sign-off, ``bench_latency_cycles`` = 16, the lockstep against release 1.2
   * - V2
     - An enable computed a cycle earlier has no start or width for the gate word read last, so a peak-mode gate
       with start 0 and its largest envelope on sample 0 misses that sample and reports a later, smaller peak.
     - serious
     - The gate words are read one cycle earlier wherever the enables are computed a cycle earlier. In release
       1.3 the enables are not retimed: their group closes by sizing at +0.412 ns on the final layout (run 19),
       so the gate words keep release 1.2's read cycle. The directed case stands for any later retiming.
     - the ``last_word`` case of ``make check-lockstep`` in each lane, checked against release 1.2 and the
       specification, and its planted fault (gate 3's sample-0 load enabled from the previous sweep)
   * - V3
     - 18.71 mW scales to 20.27 mW at 130 MHz, 1.03 mW under 21.3 mW. An address stage (about 60 flip-flops,
       0.25 mW) and a cut through the Hilbert sum (about 200 flip-flops, 0.84 mW) together exceed the margin before
       any upsizing.
     - serious
     - No register rank and no flip-flop were added; the every-cycle set keeps its 2,425 flip-flops. Each step
       was priced by ``power_mw`` on a full layout.
     - ``power_mw``: 19.75 mW at the first landing (run 18) and 19.75 mW for release 1.3 (run 19), with the
       tables in ``runs/power-1.2-130mhz/`` and ``runs/power-1.3/``
   * - V4
     - With a latency of 17, a core reset on edge r cuts the sample accepted on edge r-17, which release 1.2
       delivers; a ring write that meets a gate-word read that moved by a cycle lands before the read in one
       design and after it in the other, and both answers meet the specification.
     - serious
     - The latency stays 16, so every output is compared on every cycle. A ring write that meets a gate-word
       read is checked against the specification, which accepts the whole old or the whole new word for that
       sweep, and the case is named in the lockstep's documentation.
     - the ``meeting`` case of ``make check-lockstep`` and its planted fault (a write forwarded into the read of
       its own word); traffic over all 32 laws in ``workload`` and ``random``
   * - V5
     - The first-peak gap table and the filter's gain by carrier were derived at 120 Msample/s. At 130 Msample/s
       the ripple period at 3.75 MHz is 17.3 samples and a 7.2 MHz carrier falls below the pass band (gain 0.943,
       crest 89%).
     - moderate
     - The specification and the integration notes give these figures for 120 and 130 Msample/s. At 130
       Msample/s 3.75 MHz needs gap 2, and 1 MHz holds with gap 3 only up to 99% of the crest.
     - the model's gap-table test at both sample rates (``make model-test``), which fails on a wrong entry at
       either rate

Metal-only ECO of release 1.4
-----------------------------

The plan for release 1.4, a base with spare-cell islands and the ``CLIP`` change as a metal-only ECO on it, was
reviewed by reading the requirements, the whole plan, the status and TCG RTL, release 1.3's figures and the
sign-off command's notes on ECOs, and working cases through them (rows W1 to W5). All five changed the plan
before the base was laid out. The review found no fault in the start utilization or in the timing of the lane's
pulse to the status register with spare repeaters.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A spare flip-flop clocked from its nearest tree leaf sits, for 97.3% of the flip-flops, behind an
       unrelated clock gate, so a ``CLIP`` flip-flop there loads only while that unit is enabled and misses
       events and clears. ``[frozen] clock_tree`` then forbids moving it, and near the ring station the nearest
       leaf may be ``ring_clk``.
     - serious
     - Spare flip-flops are clocked from the ungated ``clk_core`` tree through clock levels of their own, built
       with the tree. The RTL's ``CLIP`` flip-flops are ungated with a self-holding next state. The spare
       flip-flops are in the ungated list, and their clock power is measured: 0.98 mW for 84 flip-flops and their
       clock levels, against 0.35 mW priced from the power table (run 21).
     - equivalence of the ECO's netlist with the patched RTL (``make clip-final-equivalence`` and sign-off's
       ``equiv``), ``make clip-check-clock-gating`` (96.4% of 9,090), ``power_mw`` (20.81 mW for the base and 20.86 mW for the ECO, runs 21 and 22)
   * - W2
     - Full-scale detection from 2-input cells takes about 30 gates a lane against one cell of each type an
       island, so a lane's detector spreads over 7 or 8 islands with size-1 drivers on 150 to 250 um nets, and
       all 16 TCG output bits gain long taps beside the Hilbert sums (+0.423 ns in release 1.3).
     - moderate
     - Each island holds two NAND4, two NOR4, two ``a21oi`` and two ``a22oi``, so a lane's detector takes 13 cells.
       The trial maps the change onto the base's islands and records the cells, islands and longest new net.
     - the ECO's ``spares_used.txt`` and trial record (61 spare cells in islands 00 to 03, 17 to 20, 29 and 31 to 33, 12 in all, longest new net 576 um), and the Hilbert group's slack before and after
       the ECO (+0.420 ns on the base, +0.277 ns after the ECO, ``make clip-group-slack``)
   * - W3
     - A router that reroutes neighbours and clock trunks can add 10 ps to a register clock pin already at 140 ps
       of 150 ps, and a metal-only ECO may add no buffer to repair it.
     - serious
     - The ECO routes only the changed nets. Every other net is made special for the detailed route, with its
       shapes as special wires, and gets its own wire back unchanged. No clock net may be rerouted, and every
       clock pin's slew is compared with the base's.
     - ``make clip-compare`` (0 cells added, removed, moved or resized, 180 signal nets rerouted, no clock net, every other net as built), ``make clip-timing`` (worst 176 ps at the slow corner, none over its limit, 159 pins slower by more than 5 ps, by 18.5 ps at most), the clock report on the ECO's layout
       (``make clip-check-clocks-final``) and sign-off's ``frozen`` and ``clocks``
   * - W4
     - Release 1.3 keeps one track at two gate memories' west ends and has 31 gcell edges within one track, along
       the west edge where the TCG stages are. Release 1.1's ECO overflowed by 70 tracks until 11 cells moved
       (run 12), which a metal-only change cannot do.
     - serious
     - Islands keep one tile clear of release 1.3's 31 tight edges. The base's global route keeps at least three
       tracks round every island, and the ECO stops on any edge over the reserve.
     - ``make check-global-route`` on the base (smallest margin 5 tracks round the islands, run 21) and
       ``make clip-check-global-route`` on the ECO (none over, 5 tracks round the islands), and the planted fault that blocks Metal2 to Metal5
       and stops the ECO
   * - W5
     - The locked testbench's status clear writes ``0x0FFF`` and it compares all 16 bits of ``STATUS``, and its
       saturation test drives +32767 and -32768, so a set ``CLIP`` bit fails it.
     - serious
     - The locked testbench judges the base only. The ECO's configuration runs the patched copy from ``eco/clip``,
       in which the clear writes ``0x7FFF`` and the reference and the model learn ``CLIP``.
     - sign-off's ``bench`` in both configurations. The locked testbench on the patched RTL failed its ``ring``,
       ``bank_swap``, ``random`` and ``first_peak`` runs with reads of ``0x7000`` where it expects 0, and the
       patched testbench passes all 16 runs

64-law derivative of release 1.5
--------------------------------

The plan for release 1.5, the 64-law part ``maitland_gpe64`` built beside the 32-law part from the same
sources, was reviewed by reading the requirements, the whole plan, the limits of both parts, the released RTL,
testbench, ``CLIP`` patches and flow, and runs 02 and 20 to 22, and working cases through them (rows X1 to X5).
All five changed the plan. The review found no fault in the register map's collisions, the pin counts (75 west,
204 east), the band height (93 of about 113 rows), the die and its 2:1 arithmetic, the rejection of a single
1024x32 macro, memory B's address path, the 512x64 read path (about 0.38 ns left, tight but not shown to fail),
the lockstep over laws 0 to 31, bank swaps, the 9-bit gate address, scan of the macros and spare clock gates, or
the cell ceiling.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - With the breakpoints split by law and both words captured first, the registered ``law[5]`` selects at
       edge 2, after the multiply has used the old gain. Law 31 ending at gain 40.0 followed by law 32 at 1.0
       saturates sample 0 = 1000 to +32,767 and sets ``CLIP``. Selecting before the accumulator instead adds a
       multiplexer and 208 um of wire to a read path with +0.238 ns (run 21).
     - serious
     - The breakpoints are split by index. Memory A holds breakpoints 0 to 7 of all 64 laws, and a start of sweep
       reads it alone at ``{bf_law[5:0], 000}``, so breakpoint 0 keeps release 1.4's read path. Memory B's
       prefetches land in a capture rank of their own.
     - ``make gpe64-bench``: law changes 31 to 32, 32 to 31 and 3 to 36 on every lane with breakpoint-0 gains
       40.0 and 1.0 (samples 0 to 9 of ``cmp_rf`` and ``cmp_env`` against the model), a sweep through
       breakpoints 7 and 8, and a ring write to law 63's last breakpoint meeting its prefetch.
       ``make check-lockstep-gpe64`` over laws 0 to 31. The slack table by group for memory A, memory B and the
       gate memory of each lane (run 25: memory A reads +0.401 to +0.517 ns on the final layout)
   * - X2
     - Writing ``CLIP`` into ``rtl/`` and ``tb/`` edits lines that the ``eco/clip`` patches change, so the copy
       fails to patch, and with it the ECO's bench, equivalence, lockstep and sign-off. Clock gates inside the
       32-law base's islands would also stop the ECO's ``CLIP`` flip-flops.
     - serious
     - ``rtl/`` and ``tb/`` gain ``NUM_LAWS`` only, with 32 as the default. The derivative is built from a copy
       with the ``CLIP`` patches applied. The 32-law base's synthesis and flow, islands included, are
       unchanged.
     - ``make check-clip-patches`` in CI (every patch applies without fuzz). The base's final DEF against run
       21's MD5 (``c803a44f01d1cccf933499baadedd1bc``), equal when rebuilt in the working checkout and from a
       clean checkout (run 26). ``make signoff`` from a clean checkout with SIGNOFF PASS for the base, the
       ``CLIP`` ECO and ``maitland_gpe64``, and the release run of each (run 26)
   * - X3
     - Release 1.4's spares draw 0.48 mW in the flip-flops and 0.50 mW in clock levels that span about four
       islands each (run 21). A clock gate inside each island stops only the flip-flops, so with more islands
       and the 512x64 reads the estimate is about 21.7 mW before repair against 21.8 mW.
     - serious
     - One clock gate per lane band at the root of the spare flip-flops' clock levels, with its enable held low
       and its scan enable on ``scan_en``, so the levels stop too. The enable is held low by a flip-flop whose
       ``D`` is tied low, since timing takes a gate with a tied enable as stopped in shift as well (run 24). The
       budget is 21.06 mW with 0.74 mW kept for repair.
     - ``power_mw`` at the sign-off of ``maitland_gpe64`` (at most 21.8 mW; 21.14 mW in run 25), and the
       spare cells' power near zero (0.034 mW in run 25, ``make gpe64-spare-power``)
   * - X4
     - A 2,616 x 1,308 um die gives 54.01% start utilization, and about 50 islands with their gates 54.14%, over
       the floorplan check's 54.0%.
     - minor
     - The die is sized at the derivative's RTL freeze from its synthesized netlist and island plan for 53.75%,
       about 3,446,000 um2 at the plan's estimate, under the 3,523,000 um2 limit.
     - the floorplan check of ``maitland_gpe64`` (53.5% to 54.0%) and ``die_area_um2``, from the first landing
       (run 25: 53.66% in the own check, 3,460,765 um2)
   * - X5
     - At 64 laws the testbench's malformed writes to ``0x1200`` and ``0x2100`` become law 32's breakpoint 0
       and bank 1's first gate word, so no unmapped address inside a lane's regions is tested, and a decode fault
       that maps gate words 512 to 1023 goes unseen.
     - minor
     - The testbench's unmapped list follows ``NUM_LAWS`` and holds ``0x2200 + 0x400 i`` at 64 laws. The
       lockstep translates unmapped addresses too.
     - the unmapped reads of ``make gpe64-bench`` at both settings of ``NUM_LAWS``, seen to fail on a planted
       decode fault. ``make check-lockstep-gpe64``

32-law re-spin of release 1.6
-----------------------------

The plan for release 1.6, a new full-layer layout of ``maitland_gpe`` with ``CLIP`` folded into its sources, was
reviewed by reading the requirements, the whole plan, the locked limits and the records of runs 21, 22 and 24 to
26 with their power tables, and working cases through them (rows Y1 to Y5). All five changed the plan, and the
power goal was set from these figures before it was locked. The trial ECO of the band gates, run on release 1.6's
routed layout, found two more faults in the spare-cell scheme (rows Y6 and Y7). Row X2's check that every ``CLIP``
patch applies without fuzz left the tree with the patches, which release 1.6 folds into the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The derivative's method of setting a memory's clock offset (held tap, repeaters every 200 um, delay
       buffers of about 160 ps) raised its clock tree from 5.239 to 5.695 mW between runs 24 and 25, and its
       gate units' clock power by about 0.23 mW for three gate memories, against 0.02 mW in the plan for six
       memories.
     - serious
     - Offsets on the TCG memories only, at -0.35 ns, whose reads kept +0.238 ns in release 1.4. The gate
       memories (+0.569 ns) stay on the tree, and the offsets are priced at about 0.1 mW.
     - the slack table by group per lane (``make group-slack``; run 28: TCG memory reads +0.463, +0.470 and +0.488 ns with offsets -0.352, -0.345 and -0.416 ns, gate memory reads at least +0.677 ns) and the power table (clock tree 5.00 mW, the TCG memories' clock buffers 0.13 mW)
   * - Y2
     - Turning a band's gate on starts its spare flip-flops and their levels, about 0.33 mW a band (run 21), so a
       part at 19.8 mW reaches about 20.1 mW with one band on and 20.8 mW with three.
     - serious
     - The power limit keeps one band's share above the aim (20.4 mW, aim about 20.0 mW), and a trial ECO that
       uses spare flip-flops of one band is measured against the limit.
     - the trial ECO on release 1.6's routed database (run record *Trial ECO of release 1.6*): the change in lane 1's band draws 20.335 mW under the 20.4 mW limit; row Y7 for the other bands
   * - Y3
     - The folded RTL synthesized to 38,730 cells against 37,620, and 1,110 cells at 7.26 um2 with the band cells
       give about 54.07% in the frozen core, over a 54.0% bound.
     - serious
     - The specification finds what synthesis added for ``CLIP`` and gives the start from that netlist. The window
       for the frozen die is 53.5% to 54.5%.
     - the specification's section *Release 1.6* (the high-effort build alone, 37,755 cells) and the floorplan check and own utilization check with the window of 53.5% to 54.5% (run 28: 53.98% and 53.79%), in CI from the layout's first landing
   * - Y4
     - With ``eco/clip/`` gone, ``check-lockstep`` still compares with release 1.2's RTL, which answers ``STATUS``
       without bits 14:12, while its random scenarios set gains up to 256 on samples up to 6,000, so ``CLIP`` is
       set and the check fails in CI.
     - serious
     - The lockstep's reference is release 1.4's RTL from commit ``29d5c77`` with its ``rtl.patch`` applied.
     - ``make check-lockstep`` in CI from the fold's landing, seven scenarios with ``clip``, every output on every cycle; the planted fault ``clip_onto_lost_bits`` fails it (``LOCKSTEP FAIL clip ... port ring_out_data``)
   * - Y5
     - The meeting case's probe reads the bridge's ``write_status``, a combinational decode that the flat
       netlist does not keep, so it cannot elaborate on the netlist.
     - serious
     - On a netlist a probe of the project's own rebuilds the strobe from ``executing``, ``exec_target``,
       ``exec_read`` and ``exec_word``, with no RTL change.
     - ``make check-clip-meeting`` on the RTL with the locked probe, ``make check-clip-meeting-netlist`` and ``check-clip-meeting-final`` on the synthesized and final netlists, ``make check-clip-meeting-strobe`` (the rebuilt strobe equal to the bridge's on the RTL over five tests); faults ``clip_clear_wins_in_netlist``, ``clip_probe_register_renamed`` and ``status_write_strobed_by_reads``
   * - Y6
     - An ECO that moves a band's hold flip-flop ``D`` to the high tie leaves the gate shut at the first
       ``clk_core`` edge after power-up, since no reset sets that flip-flop, while the RTL's register of the
       change is clocked from the first edge. The equivalence check of the trial's netlist gave no answer in
       12 minutes.
     - serious
     - An ECO turns a gate on by tying its ``GATE`` pin to the tie-high that the tree hook places beside it.
     - the trial ECO: the netlist turned on by the hold flip-flop gave no answer in 12 minutes, the one with the gate's enable on a tie-high was proved equal in 15 s
   * - Y7
     - The islands put 34, 22 and 28 spare flip-flops into the three bands. With one gate per band, turning band
       0 on drew 20.473 mW and band 2 20.403 mW with the trial's change, over the 20.4 mW limit.
     - serious
     - Not fixed. Two gates per band, west and east, each clocking 10 to 18 spare flip-flops, raised the part
       itself by more than they would save, so an ECO that needs spare flip-flops must use lane 1's band.
     - open: the trial's power with each band turned on alone (20.460, 20.315 and 20.387 mW for bands 0, 1 and
       2); two gates per band were tried (20.29 to 20.46 mW before any ECO) and set aside

Documents and resets of release 1.6
-----------------------------------

Three statements of the documents, the integration notes' clock arrival table and two faults of the RTL that
both parts share were found false against release 1.6's design (rows Z1 to Z6). The RTL is mended in both parts,
and the documents state the design as it is now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The stated stall rule (low for at most ``M`` cycles, high for at least 4 x ``NUM_LANES``) allows
       ``cmp_rec_ready`` low for 48 cycles and high for 12 while three lanes run back-to-back sweeps of 48
       samples. The lanes make 12 records every 48 cycles and the stream passes at most 12 every 60, so records
       are lost. A single stall of 48 cycles also loses a sweep where a lane's sweep with three divisions ends
       just before it and the other lanes fill the FIFO first.
     - serious
     - A rule derived from the packer's FIFO and the lanes' slots allows stalls of at most 21 cycles, at least
       ``M`` cycles apart (specification, section *Records*).
     - ``test=stall`` (run 30)
   * - Z2
     - The ring station forms a frame's end from the registered ``ring_in_valid``, so a request is written one
       ``ring_clk`` cycle later than the specification stated, and a ``LANE_ENABLE`` write that disables a
       running lane stops its samples one ``ring_clk`` cycle later than the stated round trip gives.
     - minor
     - The specification gives the edge on which a request is written. The request FIFO's depth still holds,
       because every request is written at the same point of its frame and an entry's round trip counts from the
       write.
     - the derivation in the specification's section *Register ring*, and ``test=ring`` as for row R7
   * - Z3
     - The interface promised a ring access to a memory within 4 cycles without the specification's condition.
       A lane running back-to-back sweeps of 4 samples fills every gate memory cycle with staging reads, and a
       ring read of that memory, with every request behind it, waits until the sweeps stop.
     - minor
     - The interface gives the bound with its condition (``S`` >= 4, sweeps of at least 5 samples) and the
       outcome without it.
     - not covered by a test
   * - Z4
     - The integration notes gave release 1.0's clock arrival (run 09) as the block's, while the tree was built
       again for releases 1.2, 1.3, 1.4 and 1.6, and release 1.6's latest register arrival is 1.985 ns at the
       slow corner (run 28). A chip balanced by hand to the table's 1.918 ns misses by the difference on every
       port path.
     - serious
     - The table gives the released layout's mean arrival at the slow and fast corners and its port skew in both
       modes, from the clock report of its final layout. The section of release 1.6 points to it, and
       ``maitland_gpe64`` has a table of its own.
     - ``make check-clocks-final`` and ``make gpe64-check-clocks-final`` on the released layouts (run 30)
   * - Z5
     - Enabling a lane did not clear its pending bank swap, against the specification's section *Bank swap*. A
       lane disabled with a swap pending and enabled again changed bank when its new sweep count reached the old
       target.
     - serious
     - Enabling a lane clears its pending swap, and a sweep that starts in the cycle of the enable takes no
       pending swap.
     - ``test=bank_swap`` with the swaps that enabling a lane clears, the planted fault ``swap_kept_on_enable``, and
       ``make check-lockstep-repairs`` (run 30)
   * - Z6
     - Each reset cleared the other domain's crossing logic at once. A ring reset could end a memory strobe of
       the core between two ``clk_core`` edges, inside the memory's setup or hold window. A core reset cleared
       the request fields with it, so the memory could see a read cut in its memory cycle as a write.
     - serious
     - Each reset clears its own domain at once and the other domain's crossing logic through two flip-flops on
       that domain's clock, and the request fields and the FIFOs' words have no reset. The other domain's clock
       must run while one reset is held alone, and a core reset can leave undefined the one word that a ring
       write was writing (specification, section *Resets*). This replaces the fixes of rows R6 and S1.
     - ``test=resets`` and ``test=held_clock_resets``, and ``make check-reset-timing-final``, which fails all four of
       its cases on release 1.6's layout at both corners and passes on release 1.7's (run 30)
