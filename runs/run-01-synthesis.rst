Run 01: first synthesis at full size
====================================

The full RTL (commit ``ae0a04d``, three lanes) was synthesized with ``make synth`` against the slow corner with the
technology LEF for wire estimates, registers kept under their names and module borders kept for counting.

.. list-table:: Cells by unit and lane (``build/synth/cell_counts.rpt``)
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Lane 2
   * - gate unit with gate memory
     - 3,871
     - 3,870
     - 3,884
   * - Hilbert filter
     - 2,300
     - 2,317
     - 2,288
   * - envelope
     - 2,198
     - 2,204
     - 2,208
   * - TCG with TCG memory
     - 1,788
     - 1,767
     - 1,760
   * - input, output and lane wiring
     - 513
     - 511
     - 497
   * - lane total
     - 10,670
     - 10,669
     - 10,637

Shared logic is 5,126 cells: packer 1,096, response FIFO 699, ring station 692, core bridge 551, request FIFO 387,
reset synchronizers 8, and 1,693 cells that optimization left at the top level. The total is 37,102 cells with
9,357 flip-flops, 726,900 um2 of standard cells and 518,701 um2 of SRAM.

The plan expected 9,500 cells per lane and 2,500 shared, 31,000 in all. The lanes are 12% over, mostly in the
gate unit, which holds an active and a staging set of four gate words, one sweep of record slots and the peak
state (1,384 flip-flops a lane). The shared logic is twice its estimate because the packer holds a FIFO of 12
records of 64 bits and the crossing FIFOs hold 78-bit requests and 66-bit answers. The function was not cut to
reach the estimate. ``NUM_LANES`` stays at 3, the only count that gives six SRAMs and 360 Msample/s, and the total
lies below the 62,000-cell ceiling.

The synthesized netlist was proved equal to the RTL by the equivalence checker in about 11 s (``make
equivalence``). The early sign-off of the synthesized netlist passed ``sdc``, ``constrained`` and
``exceptions`` in both modes.

The synthesis estimate of the worst path, with ideal clocks and fan-out wires, was -1.26 ns in the Hilbert
filter (``pair_q`` to ``fir_term_q``, 35 cells), with the envelope squares and the TCG product between -1.0 and
-1.26 ns. Its own layout estimate met the clock with 0.03 ns to spare, so the RTL was left as it was and
placement was left to decide (run 02).
