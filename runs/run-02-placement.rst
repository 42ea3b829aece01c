Run 02: placement on the designed floorplan
===========================================

The netlist of run 01 was placed with ``make place`` (floorplan, scan swap, global placement, stitching, bit-slice
placement, repair, detailed placement; 8 threads).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - die
     - 2,298.24 x 1,149.12 um, core offsets 10.08 / 11.34 um
   * - starting utilization
     - 53.84% (floorplan report), 53.60% read from the floorplan DEF after the synthesis buffers are dropped
   * - bit-slice registers within two rows of their slice
     - 2,493 of 2,493 (100.0%)
   * - TCG capture registers within 30 um of ``A_DOUT``
     - 312 of 312
   * - gate capture registers within 30 um of ``A_DOUT``
     - 768 of 882 (87.1%)
   * - placed WNS / TNS (slow corner, ideal clocks)
     - +0.187 ns / 0
   * - scan chains
     - 8 chains of 1,169 to 1,170 flip-flops, lockup latch after the 544 ``ring_clk`` flip-flops of chain 7

The first placement failed badly on recovery: the stock repair turned the reset net (8,512 pins) into a chain of
about 80 buffers, which gave WNS -8.20 ns and TNS -3,720 ns. ``flow/reset_tree.tcl`` now builds location-clustered
buffer trees of fanout 8 on every net with 64 or more reset or scan-enable pins (the scan-enable tree has 1,361
buffers in 5 levels), and WNS went to +0.19 ns.

The worst paths after the fix run from ``bf_valid`` through the TCG memory arbitration to the core bridge, because
the memory grant is combinational from the west ports to the bridge below the north edge. The filter's
multiply-add follows at +0.61 ns.

The gate memory's capture registers miss 30 um for 13% of them, because every ``A_DOUT`` bit feeds five capture
flip-flops (four staging words and the ring read) and at 11 um pin pitch these need about 7.4 rows. That read
path has about 2.6 ns to spare, so the distance was accepted.

Not checked in this run: hold (repaired after the clock tree), and shift-mode paths, which the functional
constraints hold off by case analysis.
