Maitland-GPE design review
==========================

The plan was reviewed before design work by reading the requirements and the plan only. Each row gives a
failing case that the review showed, its severity, the fix now in the specification, and the test or run that
covers it. Runs of the testbench are named by their plusargs (``test=NAME``). Rows R1 to R10 come from the first
review of the plan, rows S1 to S5 from a second one, rows T1 to T4 from a review of the floorplan change
that opened routing channels beside the memories and placed decap cells, and rows T5 and T6 from the run that
put the memories above the routing tile lines.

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
