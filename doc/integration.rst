Maitland-GPE integration notes
==============================

``maitland_gpe`` is delivered as a hardened flat block with six SRAMs inside. This page tells you how to place,
connect, time and start it in the chip. Ports, registers and frames are listed in *Maitland-GPE interface*.

Views
-----

``make views`` builds the final layout if needed and writes every hand-off view into ``build/flow/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - GDS
     - ``maitland_gpe.gds``
     - with the SRAM layouts merged
   * - LEF abstract
     - ``maitland_gpe.lef``
     - supply pins on TopMetal1
   * - Liberty
     - ``maitland_gpe_slow.lib``, ``maitland_gpe_fast.lib``
     - each written with one corner loaded, from constraints without the input driving cell
   * - netlist
     - ``maitland_gpe.v``
     - with scan chains and the clock tree
   * - DEF and SPEF
     - ``maitland_gpe.def``, ``maitland_gpe.spef``
     - the SPEF holds the flow's nominal extraction
   * - SDC
     - ``maitland_gpe_func.sdc``, ``maitland_gpe_shift.sdc``
     - written from ``constraints/func.sdc`` and ``constraints/shift.sdc``

Placement in the chip
---------------------

The block is a rectangle of 2,298.24 x 1,149.12 um. The beamformer pins are on the west edge, the compressor pins
on the east edge, the ring, clock and reset pins on the north edge and the test pins on the south edge, all on
Metal2 or Metal3. Each lane's pins lie in its own third of the west and east edges, lane 0 to the south, and the
data bits run LSB to the south. The record stream leaves from the middle third of the east edge. The beamformer
and compressor owners should place their blocks so that these orders need no crossing wires.

Signals use Metal1 to Metal5 inside the block. TopMetal1 carries the block's supply straps and TopMetal2 is left
free for the chip. You connect VDD and VSS from TopMetal2 to the TopMetal1 straps with a macro grid. The static
drop inside the block stays within 3% of the supply on each rail, fed at its TopMetal1 straps, so the chip's grid
must stay within its own share of the chip budget on top of that.

Timing at the ports
-------------------

Every budget counts from the mean clock arrival at the block's registers. The block's registers that face a
port lie within the port-skew limit of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``bf_*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - ``cmp_*``
     - ``clk_core``
     - 3.8 ns
     - 3.8 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core`` (``scan_in[7]``: ``ring_clk``)
     - 40% of the period
     - 40% of the period

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. The two clocks are asynchronous in
functional mode. In shift mode both run at 25 MHz and you must drive them from one source, because the block
times them as one synchronous pair.

Latency
-------

A sample accepted on ``bf_*`` at rising edge ``t`` leaves on ``cmp_env``, ``cmp_rf``, ``cmp_gate``, ``cmp_sos``
and ``cmp_valid`` after edge ``t + 16``, in every lane. The compressor aligns gate marks by this fixed count.
Records leave on the ``cmp_rec_*`` stream after the sweep ends, and their order between lanes is not fixed.

Start-up
--------

1. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least 120 ns with both clocks running.
2. Release both resets. ``bf_ready`` rises on the third ``clk_core`` edge after the release of ``core_rst_n``.
3. Write the TCG and gate memories and ``TCG_SPACING`` over the ring. The lanes are disabled and drop every
   sample.
4. Between two firings, write ``LANE_ENABLE`` once with every lane's bit set. All lanes then count sweeps from
   the same cycle, so the sweeps of one firing carry the same count.
5. Load the next scan's gate setups into the shadow bank while the scan runs, and write ``BANK_SWAP`` with the
   lane mask. Every selected lane changes bank on the same firing.

After a core reset alone you must repeat steps 3 and 4, except that the memories keep their contents. After a
ring reset alone the lanes keep running, and only a pending ring request is lost.

Test
----

``test_mode`` high bypasses the reset synchronizers, so that the tester drives both resets directly. With
``scan_en`` high the SRAMs are disabled and the eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chain 7
begins with the ``ring_clk`` flip-flops and crosses to ``clk_core`` through a lockup latch.
