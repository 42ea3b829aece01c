Maitland-GPE integration notes
==============================

``maitland_gpe`` is the A-scan gate and peak engine of the flaw detector ASIC, delivered as one hardened flat
block with its six SRAMs inside. It takes three beamformed sample streams on its west edge and sends envelope,
TCG-scaled RF, gate flags and records to the A-scan compressor on its east edge. This page tells you how to
place, connect, time, power, start and test it in the chip. The ports, registers and frames are given in
*Maitland-GPE interface*, and the function in *Maitland-GPE specification*. Runs are numbered as in the run
table of the project (*Runs*).

Placement in the chip
---------------------

The block is a rectangle of 2,298.24 x 1,149.12 um with core offsets of 10.08 um on the west and east and
11.34 um on the south and north (run 09). Place it in R0, because every other orientation moves ports to another
edge or reverses the lane order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Content
   * - west
     - Metal3
     - 72
     - beamformer port
   * - east
     - Metal3
     - 204
     - compressor port and record stream
   * - north
     - Metal2
     - 22
     - register ring, both clocks and both resets
   * - south
     - Metal2
     - 18
     - scan chains, ``scan_en`` and ``test_mode``

Inside the block, signals use Metal1 to Metal5 and the supply straps use TopMetal1. The abstract obstructs
Metal1 to TopMetal1 over the whole block. TopMetal2 is left to the chip, and you may route over the block on it.

Pin order
---------

The three lanes are horizontal bands, lane 0 to the south. Each lane's beamformer pins lie on the west edge
within its band and its compressor pins on the east edge, so that the samples cross the block from west to east.
The data bits of each lane sit beside the bit slices that carry them, LSB to the south, and the lane's control
pins lie above its data bits. The record stream leaves from the east edge beside lane 1, where the packer sits.
On the north edge ``clk_core`` is at the middle (x = 1,149.12 um), the ring input and ``ring_rst_n`` and
``ring_clk`` lie to its west and ``core_rst_n`` and the ring output to its east, so the ring runs from west to
east. On the south edge each chain's ``scan_in`` and ``scan_out`` pair lies in its own eighth of the width, chain
0 to the west, with ``scan_en`` and ``test_mode`` at the middle.

.. list-table:: Pin spans on the west and east edges, y from the south edge (run 09)
   :header-rows: 1

   * - Lane
     - West edge (um)
     - East edge (um)
   * - 0
     - 15.12 to 158.76
     - 12.60 to 224.28
   * - 1
     - 389.34 to 532.98
     - 386.82 to 514.08
   * - record stream
     -
     - 515.76 to 606.06
   * - 2
     - 763.56 to 914.34
     - 761.04 to 979.44

If you own the beamformer or the compressor, please check that your block can face these pins in this order
without crossing wires, and accept the pin order together with the latency given under *Latency*. The tables
below list every pin of each edge in order, with its layer and position.

.. include:: pin_order.rst

Latency
-------

The latency from the beamformer port to the compressor port is fixed at 16 ``clk_core`` cycles in every lane.
A sample accepted at rising edge ``t`` of ``clk_core``, where ``bf_valid`` and ``bf_ready`` of its lane are both
high, appears on that lane's ``cmp_env``, ``cmp_rf`` and ``cmp_gate``, together with ``cmp_valid`` and
``cmp_sos``, after edge ``t + 16`` (*Maitland-GPE specification*, section *Pipeline and latency*). The lane
pipeline advances on every cycle, so the count does not depend on the data, the law, the gate setup, ring
traffic or ``cmp_rec_ready``. The compressor aligns gate marks by this count. In time the 16 cycles are
123.1 ns at 130 MHz (releases 1.3 and 1.4) and 133.3 ns at 120 MHz (release 1.2).

The testbench run ``test=workload`` streams 6,144 samples into every lane, checks every output sample against
the reference model at this latency, and measures the latency at every start of sweep. It measured 16 cycles in
each lane (run 09, sign-off figure ``bench_latency_cycles`` = 16).

Records are not part of this latency. They leave on the ``cmp_rec_*`` stream after their sweep ends, and their
order between lanes is not fixed.

Timing at the ports
-------------------

Sign-off times the block with the clocks below at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners, with parasitics extracted from the layout and 5% on-chip variation on cells and nets,
early and late.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 7.692 ns (130 MHz) in releases 1.3 and 1.4, 8.333 ns (120 MHz) in release 1.2
     - 40 ns (25 MHz)
     - 0.25 ns
     - 0.05 ns
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - 40 ns, in phase with ``clk_core``
     - 0.25 ns
     - 0.05 ns

In functional mode every path between the two clocks passes a crossing FIFO or a two-flop synchronizer and is
bounded to one ``clk_core`` period (7.692 ns in releases 1.3 and 1.4, 8.333 ns in release 1.2), so you need not relate
the clocks to each other in the chip. In shift mode the block times them as one synchronous pair, so you must
drive both from one source.

The budgets below are the time that the chip may use outside the block, before an input pin or after an output
pin. Each counts from the mean clock arrival at the block's registers, not from the clock port. Hold is timed
with zero delay outside, so any outside delay of 0 ns or more meets it.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``bf_valid``, ``bf_sos``, ``bf_law``, ``bf_data``
     - ``clk_core``
     - 3.3 ns
     -
   * - ``bf_ready``
     - ``clk_core``
     -
     - 3.3 ns
   * - ``cmp_rec_ready``
     - ``clk_core``
     - 3.8 ns
     -
   * - ``cmp_valid``, ``cmp_sos``, ``cmp_env``, ``cmp_rf``, ``cmp_gate``, ``cmp_rec_valid``, ``cmp_rec_data``
     - ``clk_core``
     -
     - 3.8 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 16 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 16 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - ``clk_core``
     - 3.077 ns (40%), 3.333 ns in release 1.2
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``
     - ``clk_core``
     - 3.077 ns (40%), 3.333 ns in release 1.2
     -
   * - ``scan_in[7]``
     - ``ring_clk``
     - 16 ns (40%)
     -
   * - ``scan_out[7:0]``
     - ``clk_core``
     -
     - 3.077 ns (40%), 3.333 ns in release 1.2

The data ports keep the same budgets in both releases, because they are the neighbouring blocks' clock-to-output
and wire delays, which do not shrink with this block's clock. The resets and the test ports in functional mode
get 40% of the ``clk_core`` period. Both resets take their budget from ``clk_core``, the faster clock, because
each also feeds a synchronizer of the other domain. In shift mode every port has 16 ns (40% of 40 ns) each way, on
``ring_clk`` for the ring ports and ``scan_in[7]`` and on ``clk_core`` for all others.

Every port, the clock ports included, is timed with an ``sg13g2_buf_4`` driving it and a load of 20 fF. Drive
each input with a cell at least that strong and keep each output's load within 20 fF, which leaves room for only
a short wire. A longer wire needs a buffer near the pin.

The block's clock tree delays the clock from the port to the registers. The Liberty models refer every arc to
the clock port and include this delay. If you budget by hand, reach the block's clock port earlier than your own
registers by the mean arrival below, so that both sides see the same edge. The registers on port paths lie close
to that mean, and the port skew is the largest distance of one of them from it. The memories are left out of
both figures. The table gives them for the released layout at the corners of its Liberty models, as the clock
report of its final layout prints them (``make check-clocks-final``).

.. list-table:: Clock arrival at the block's registers (final layout of run 30)
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival, slow
     - Mean arrival, fast
     - Port skew, slow
     - Port skew, fast
     - Port skew limit
   * - ``clk_core``
     - functional
     - 1.899 ns
     - 0.818 ns
     - 0.238 ns
     - 0.099 ns
     - 0.5 ns
   * - ``ring_clk``
     - functional
     - 1.161 ns
     - 0.506 ns
     - 0.059 ns
     - 0.035 ns
     - 1.2 ns
   * - ``clk_core``
     - shift
     - 1.899 ns
     - 0.818 ns
     - 0.262 ns
     - 0.106 ns
     - 1.2 ns
   * - ``ring_clk``
     - shift
     - 1.161 ns
     - 0.506 ns
     - 0.103 ns
     - 0.045 ns
     - 1.2 ns

The TCG memories end the paths from ``bf_law`` and are clocked early on purpose (section *Release 1.6*). Their
clocks are part of the Liberty models' arcs.

Start-up
--------

No port accepts a transfer while the logic behind it is in reset. Both resets are active low, asserted
asynchronously and released inside the block through a two-flop synchronizer on each clock, so you can release
them at any time.

1. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least 120 ns (three ``ring_clk`` periods) with both clocks
   running. ``test_mode`` and ``scan_en`` must be low.
2. Release both resets. ``bf_ready`` rises on the third ``clk_core`` edge after ``core_rst_n`` is released. The
   ring station takes a frame whose first byte arrives on the third ``ring_clk`` edge after ``ring_rst_n`` is
   released, or later.
3. Write the TCG and gate memories and ``TCG_SPACING`` over the ring. The lanes are disabled and drop every
   sample.
4. Between two firings, write ``LANE_ENABLE`` once with every lane's bit set. All lanes then count sweeps from the
   same cycle, so the sweeps of one firing carry the same count.
5. Load the next scan's gate setups into the shadow bank while the scan runs, and write ``BANK_SWAP`` with the
   lane mask. Every selected lane changes bank on the same firing.

Outside start-up a reset needs no edge of its own clock, but keep the other domain's clock running while one
reset is held alone (``clk_core`` during a ring reset alone, ``ring_clk`` during a core reset alone). After a
core reset alone you must repeat steps 3 and 4, except that the memories keep their contents, but for a word that
a ring write was writing when the reset came. After a ring reset alone the lanes keep running, and only a pending
ring request is lost. The outcome of each reset is given in *Maitland-GPE specification*, section *Resets*.

Power
-----

The block's supply pins are TopMetal1 straps that run from south to north over the whole core. The VDD and VSS
straps alternate, with a VSS strap at each end, and your TopMetal2 grid lands on them.

.. list-table:: TopMetal1 straps, x from the block's west edge (run 09)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First centre
     - Last centre
     - Extent in y
   * - VSS
     - 61
     - 6.0 um
     - 37.8 um
     - 19.53 um
     - 2,287.53 um
     - 10.71 to 1,138.41 um
   * - VDD
     - 60
     - 6.0 um
     - 37.8 um
     - 38.43 um
     - 2,268.63 um
     - 11.12 to 1,138.00 um

The grid script (``flow/pdn.tcl``) sets the width, the pitch and an offset of 9.45 um from the core's west edge
to the centre of the first strap. Each VDD strap lies 18.9 um east of a VSS strap, which leaves 12.9 um
between neighbouring straps. These figures were measured on the final layout of run 09. The straps follow from
the grid script and the core outline, so a rebuild with the same script gives the same straps. Below TopMetal1, Metal1 rails follow the rows, and Metal5 straps 4 um wide at a pitch of 40 um cross
each SRAM's supply pins.

Run your TopMetal2 straps from west to east across the block, at any height within the extent of the
straps, and join each one with TopVia2 to every TopMetal1 strap of its net. A 6 um strap
takes three columns of TopVia2.

The block draws no shape on TopMetal2 (own TopMetal2 check, run 09). Your TopMetal2 over and around the block
must keep the kit's TM2.bR, which asks for 5 um between two TopMetal2 lines where one of them is wider than
5 um and they run side by side for over 50 um. This holds for straps and rings too. For example, a VDD and a VSS
strap 10 um wide that cross the block side by side run in parallel for 2,298 um, so they must lie at least 5 um
apart.

.. list-table:: Power and static drop, typical corner (1.20 V, 25 C), run 09
   :header-rows: 1

   * - Figure
     - Value
   * - total power
     - 22.25 mW
   * - clock tree
     - 5.62 mW
   * - registers
     - 12.22 mW
   * - logic
     - 3.63 mW
   * - memories
     - 0.79 mW
   * - static drop on VDD
     - 0.071% (0.85 mV)
   * - static drop on VSS
     - 0.088% (1.05 mV)

The power is that of the workload run ``test=workload``, with every lane taking a sample in every cycle. Its
activity comes from a simulation without cell delays, so glitch power is not included. Leakage is 0.017 mW of
the total. The drop was computed with ideal supplies at the 60 VDD and 61 VSS straps on TopMetal1, against a limit
of 3% for each rail. The drop of your grid down to the straps adds to the
block's own, so the two together must fit within the chip's budget.

Test
----

The block has full scan in eight chains of mux-D flip-flops, and every clock gate is open while ``scan_en`` is
high. ``test_mode`` high bypasses the reset synchronizers, so that the tester drives both resets directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk_core`` 130 MHz (releases 1.3 and 1.4) or 120 MHz (release 1.2), ``ring_clk`` 25 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz from one source, in phase
   * - capture
     - 1
     - 0
     - both from one source, in phase

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``scan_in``
     - 8
     - in
     - chain input ``i``
   * - ``scan_out``
     - 8
     - out
     - chain output ``i``
   * - ``scan_en``
     - 1
     - in
     - shift when high
   * - ``test_mode``
     - 1
     - in
     - test mode, resets driven directly

.. list-table:: Chains (run 09)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Clock
   * - 0 to 3
     - 1,178 each
     - ``clk_core``
   * - 4 to 6
     - 1,177 each
     - ``clk_core``
   * - 7
     - 1,177
     - 543 on ``ring_clk``, then 634 on ``clk_core``

The chains hold 9,420 flip-flops. They were stitched by location after a first global placement, chain 0 at the
west and chain 7 at the east, and no chain ends on the first stage of a synchronizer. Chain 7 starts at
``scan_in[7]`` with every ``ring_clk`` flip-flop of the block. A lockup latch (``scan_lockup``, an
``sg13g2_dllrq_1`` placed beside the last of them) follows and is transparent while ``ring_clk`` is low, so the
bit reaches the first ``clk_core`` flip-flop half a cycle late, which keeps hold between the two clock trees. The
chain then ends on 634 ``clk_core`` flip-flops at ``scan_out[7]``. A full load takes 1,178 shift cycles (47.1 us
at 25 MHz).

Shift mode is timed with ``constraints/shift.sdc`` at 25 MHz, with ``scan_en`` and ``test_mode`` held high. It
has a setup slack of +17.7 ns at the slow corner and a hold slack of +0.101 ns at the fast corner (run 09). The
scan shift simulation of the routed netlist passed a 0011 pattern, a walking one and a walking zero through all
eight chains with no mismatch (run 09).

A capture pulse runs the functional paths at the shift rate. Within each clock they are covered by the
functional mode, whose setup is timed at the functional clock and whose hold does not depend on the rate.
Between the two clocks the functional mode has no hold check, so in a capture pulse those paths rely on the hold
repair of the layout flow, which timed both clocks as one synchronous pair. Sign-off does not time a capture mode.

The memories have no bypass. Each wrapper holds ``A_MEN`` low while ``scan_en`` is high, and the memory's read
data (``A_DOUT``) goes straight to its capture registers. In a capture pulse ``A_DOUT`` still holds the last word
that the memory read, which the patterns do not set, so treat every ``A_DOUT`` bit as unknown. The capture
registers then load unknown values, and the logic between ``A_DOUT`` and them is covered by the memory test
below instead. In a capture pulse the memory follows its enable and write inputs, which the shifted state sets,
so a capture can write a memory. Load the memories again over the ring after a scan test.

The six SRAMs are tested through the register ring, because their BIST pins are tied off inside the wrappers
(``A_BIST_EN`` low, bit masks all set), and no memory pin reaches a port. Hold the lanes disabled, so that no
datapath read competes with the ring, and apply March C- to every word of each memory in turn, at the addresses
in *Maitland-GPE interface*, section *Register ring*. Each write is one write frame with the whole word (4 bytes
for a TCG word, 8 for a gate word, the reserved gate bits included). Each read is a read frame whose data returns
in a later fetch frame, and a fetch follows every four reads, because the response FIFO holds four words. Run the
march twice, once on a solid background (the 0 word all zeros) and once on a checkerboard (the 0 word
``0x5555...``), with the 1 word the complement of the 0 word. The ring read path runs from ``A_DOUT`` through the
capture registers and the response FIFO, so the test covers that logic too. The testbench's ``memory_march`` test
applies this sequence to all six memories and checks every read, and ``make check-memory-march`` runs it on the
RTL as one of the project's own checks. A bit of one memory held at 1, or a coupling between two words, makes
it fail.

The whole march takes 721,921 ``ring_clk`` cycles, 28.9 ms at 25 MHz (18.4 ms for the three TCG memories and
10.4 ms for the three gate memories), as measured in that run. The ring's frames set this time.

Views
-----

``make views`` builds the final layout if needed and writes every hand-off view into ``build/flow/handoff/``.
Copies of the LEF, Liberty and SDC views are committed in ``views/``. GDS, netlist, DEF and SPEF are only built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Extraction
     - Content
   * - GDS
     - ``maitland_gpe.gds``
     -
     -
     - layout with the SRAM layouts merged
   * - LEF abstract
     - ``maitland_gpe.lef``
     -
     -
     - supply pins on TopMetal1, obstructions on Metal1 to TopMetal1, antenna gate area of every input and
       diffusion area of every output
   * - Liberty
     - ``maitland_gpe_slow.lib``
     - slow (1.08 V, 125 C)
     - typical rules, capacitance times 1.12
     - timing model written from the slow SPEF with that corner alone loaded
   * - Liberty
     - ``maitland_gpe_fast.lib``
     - fast (1.32 V, -40 C)
     - typical rules, capacitance times 0.88
     - timing model written from the fast SPEF with that corner alone loaded
   * - SPEF
     - ``maitland_gpe_slow.spef``
     - slow
     - typical rules, capacitance times 1.12
     - parasitics of the final layout
   * - SPEF
     - ``maitland_gpe_fast.spef``
     - fast
     - typical rules, capacitance times 0.88
     - parasitics of the final layout
   * - netlist
     - ``maitland_gpe.v``
     -
     -
     - with scan chains and the clock tree
   * - DEF
     - ``maitland_gpe.def``
     -
     -
     - final layout
   * - SDC
     - ``maitland_gpe_func.sdc``, ``maitland_gpe_shift.sdc``
     -
     -
     - written from ``constraints/func.sdc`` and ``constraints/shift.sdc``

The parasitics are extracted with the kit's rules from its reference extractor (``IHP_rcx_patterns.rules``) and
the cut resistances of the technology LEF. The rules describe the typical process, so the slow corner takes 12%
more capacitance and the fast corner 12% less, as sign-off does. The kit's minimum and maximum rule files give
2.6 and 3.2 times the typical capacitance on this layout and are not used.

The Liberty models are written from the constraints without the input driving cell, because the model would
otherwise count that cell into every arc of the block.

``make compare-views`` checks the Liberty models against the block's own timing. At each corner it times the
port paths below twice, once on the final layout with that corner's SPEF and the 5% derate of sign-off, and once
on the corner's Liberty model alone in a wrapper, with the same derate. Every port delay is zero at the clock
port, so each figure is an arc of the model, the setup or hold time of an input or the clock-to-output delay of
an output. The target writes both figures and their difference into ``build/compare_views/compare_views.rst``,
and it fails where a figure differs by more than 10 ps, where a path is missing or where a figure can't be read.
On the final layout of run 09 the model and the layout agreed within 5.5 ps on every one of the 48 figures.

.. list-table:: Port paths, layout against model, in ns (final layout of run 09)
   :header-rows: 1

   * - Port
     - Arc
     - Slow, layout
     - Slow, model
     - Fast, layout
     - Fast, model
   * - ``bf_data[0]``
     - setup at slow, hold at fast
     - -0.898
     - -0.898
     - 0.601
     - 0.601
   * - ``bf_data[47]``
     - setup at slow, hold at fast
     - -0.834
     - -0.834
     - 0.590
     - 0.590
   * - ``bf_valid[1]``
     - setup at slow, hold at fast
     - 1.792
     - 1.793
     - 0.546
     - 0.546
   * - ``cmp_rec_ready``
     - setup at slow, hold at fast
     - 0.290
     - 0.290
     - 0.476
     - 0.476
   * - ``ring_in_data[0]``
     - setup at slow, hold at fast
     - -0.289
     - -0.289
     - 0.222
     - 0.222
   * - ``ring_in_valid``
     - setup at slow, hold at fast
     - -0.024
     - -0.024
     - 0.187
     - 0.187
   * - ``cmp_env[0]``
     - clock to output, latest at slow, earliest at fast
     - 2.540
     - 2.541
     - 0.990
     - 0.989
   * - ``cmp_env[71]``
     - clock to output, latest at slow, earliest at fast
     - 2.716
     - 2.716
     - 1.033
     - 1.033
   * - ``cmp_rec_data[0]``
     - clock to output, latest at slow, earliest at fast
     - 4.960
     - 4.966
     - 1.196
     - 1.195
   * - ``cmp_rec_data[63]``
     - clock to output, latest at slow, earliest at fast
     - 5.130
     - 5.134
     - 1.261
     - 1.261
   * - ``bf_ready[0]``
     - clock to output, latest at slow, earliest at fast
     - 2.896
     - 2.896
     - 1.071
     - 1.071
   * - ``ring_out_data[0]``
     - clock to output, latest at slow, earliest at fast
     - 1.527
     - 1.529
     - 0.571
     - 0.571

The setup and hold times of the model's inputs already contain the block's 5% derate, but its clock-to-output
arcs do not. You must apply the block's 5% derate to those arcs in the chip (``set_timing_derate -cell_delay``
with 0.95 early and 1.05 late, as on any other cell), which leaves the setup and hold times unchanged. Without
it, the model's latest ``cmp_rec_data[0]`` at the slow corner is 4.729 ns instead of 4.966 ns, and its earliest
``ring_out_data[0]`` at the fast corner is 0.601 ns instead of 0.571 ns, while the input figures do not change.

Release 1.1
-----------

Release 1.1 adds first-peak mode to the measure gates (*Maitland-GPE specification*, section Gates). It was made
as a functional ECO on the routed layout of release 1.0 (*First-peak ECO*, in commit ``228252c``), so the outline, the pins and their
order, the supply straps, the placement of every cell of release 1.0 and its clock tree are the same. The
latency, the record format and the ring map do not change. The gate memory words keep their layout, and bits 58
to 60, which release 1.0 stores and ignores, now select the mode. Software that writes 0 to them gets the
behaviour of release 1.0.

At commit ``228252c`` its views are built by ``make first-peak-views`` into ``build/flow/handoff_first_peak/``,
and copies of its LEF, Liberty and SDC are committed in ``views/first_peak/``. The LEF of release 1.1 has the pins and obstructions of
release 1.0. Only the antenna areas of a few pins differ, where the ECO routed wires near them again. Its timing models agree with its layout within 5.6 ps on the 48 figures of
``make first-peak-compare-views`` (run 12).

The ECO adds 117 scan flip-flops. The eight chains hold 9,537 flip-flops, seven chains of 1,192 and one of 1,193,
so a full load takes 1,193 shift cycles (47.7 us at 25 MHz). Chain 7 still starts with every ``ring_clk``
flip-flop and the lockup latch. The list of the chains is written by the ECO as ``scan_chains.txt`` of the
``first_peak`` layout variant, and the scan shift simulation flushes them all.

The workload's power is 22.46 mW in release 1.1 against 22.25 mW in release 1.0 (run 12), and the static drop
stays under 0.1% on each rail.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 at lower power. Every output port carries the same value on every
cycle for the same inputs, which a lockstep simulation against release 1.1's RTL checks (``make
check-lockstep``), and the latency, record format, ring map and gate word layout are unchanged. The layout is
new: the RTL drops 531 flip-flops that duplicated the Hilbert delay line, and the clock tree, placement and
routing were built again. The outline, the pins and their order are those of release 1.1, and ``make
check-pin-positions`` compares the abstract's pins and outline with release 1.1's abstract, read from commit
``228252c``. The memories lie where they did, except that each gate memory sits 5.76 um further west, so the
abstract's obstructions differ.

Its views are built by ``make views`` into ``build/flow/handoff/`` and committed in ``views/``, and its timing
models agree with its layout within 2.1 ps on the 48 figures of ``make compare-views`` (run 16).

The eight scan chains hold 9,006 flip-flops, six of 1,126 and two of 1,125, so a full load takes 1,126 shift
cycles (45.0 us at 25 MHz). Chain 7 still starts with every ``ring_clk`` flip-flop and the lockup latch.

The workload's power is 18.71 mW against 22.46 mW in release 1.1 (run 16). The output ports ``cmp_rf`` and
``cmp_valid`` are now driven from the Hilbert delay line's last taps, which sit further from the east edge than
the output registers of release 1.1, and meet the compressor budget of 3.8 ns in the sign-off.

Release 1.3
-----------

Release 1.3 has the function of release 1.2 with ``clk_core`` at 130 MHz (7.692 ns) in functional mode, so the
three lanes take 390 Msample/s. The latency stays at 16 cycles in every lane, and the ports, the pin order and
positions, the outline, the record format, the ring map and the gate word layout are those of release 1.2, so the
compressor aligns gate marks by the same count as before. The ring clock, shift mode, the clock uncertainties and
the budgets of the data ports are unchanged. The budgets that follow the ``clk_core`` period and the crossing
bound are given under *Timing at the ports*.

The sample rate of each lane follows ``clk_core``, so the figures of the first-peak gap and of the filter's gain
by carrier frequency differ between the releases. *Maitland-GPE specification*, section *Choosing the gap*, gives
them for 130 and 120 Msample/s. Release 1.2 stays the 120 MHz part, at commit ``ab254f5``.

The layout of release 1.3 is new, built from the RTL inside the same die and core. The abstract's 318 pins and its
outline equal those of release 1.2, which ``make check-pin-positions`` reads from commit ``ab254f5``. The TCG
memories are clocked 0.46 to 0.65 ns ahead of their lane's registers at the slow corner, and the port skew there is
0.288 ns in functional mode and 0.305 ns in shift mode as the sign-off measures it (run 19), against 0.5 ns and
1.2 ns allowed. Allow for that spread when you balance the chip's clock to the block's mean arrival. The
workload draws 19.75 mW at 130 MHz and the static drop is 0.054% on VDD (run 19).

Release 1.4
-----------

Release 1.4 adds the ``CLIP`` status bits to release 1.3 (``STATUS`` bits 14:12, one per lane; *Maitland-GPE
interface*, section Registers). A lane's bit is set when its TCG output of an accepted sample is +32,767 or
-32,768, and it is cleared by writing 1. Clear every status bit with ``0x7FFF`` on release 1.4. Software written
for release 1.3 that clears with ``0x0FFF`` leaves ``CLIP`` set, and software that compares all 16 bits of
``STATUS`` with an expected value must mask bits 15:12. Every other output is the same on every cycle as release
1.3's for the same inputs, which a lockstep simulation of the two RTLs checks (``make check-lockstep-clip``). The
latency, the timing at the ports and the clock rates are those of release 1.3.

Release 1.4 is made in two layouts. The base is release 1.3's RTL laid out again with 42 islands of spare cells
(*Maitland-GPE specification*, section Spare cells), and the CLIP change is a metal-only ECO on the base's routed
layout: it rewires spare cells and routes new wires, and every cell of the base, the fill among them, keeps its
place and size. The hand-off views are the ECO's. Its abstract has release 1.3's 318 pins and outline
(``make clip-check-pin-positions`` reads release 1.3's abstract from commit ``e935fd5``). The scan chains are the
base's: eight chains of 1,136 and 1,137 flip-flops (9,090, the 84 spare flip-flops among them), so a full load
takes 1,137 shift cycles (45.5 us at 25 MHz).

The ECO uses 61 spare cells in 12 islands, among them three spare flip-flops for the ``CLIP`` bits, and reroutes
180 nets on Metal2 to Metal5. No cell of the base was added, removed, moved or resized, and every other net, the
clock nets among them, keeps its wiring as built (run 22). The new paths keep at least +0.62 ns of setup and
+0.24 ns of hold. The Hilbert sums, whose TCG output registers now also drive the full-scale detectors, keep
+0.277 ns (+0.420 ns on the base). No clock pin is over its limit. Coupling to the new wires slows 159 clock pins
by more than 5 ps at the slow corner, by 18.5 ps at most. The workload draws 20.86 mW at 130 MHz, of which the
spare cells of the base draw about 1 mW and the change 0.05 mW, and the static drop is 0.063% on VDD (run 22).
The port skew at the slow corner is 0.236 ns in both modes and the latest clock arrival 2.068 ns, against 0.313
and 2.196 ns in release 1.3.

Release 1.6
-----------

Release 1.6 is a new full-layer layout of ``maitland_gpe`` with release 1.4's function, first-peak mode and the
``CLIP`` status bits included, at 130 MHz. It is a drop-in replacement for release 1.4. The outline, the core
offsets, the memories' places, the 318 pins and their positions are release 1.4's (``make check-pin-positions``
reads release 1.4's abstract from commit ``29d5c77``), and the ports, the register map, the latency of 16 cycles,
the timing budgets at the ports and the clock rates are unchanged. ``CLIP`` behaves as in release 1.4, so clear
every status bit with ``0x7FFF``.

The spare-cell islands of release 1.4 stay in place, but the spare flip-flops no longer clock in function. Each
lane band's spare flip-flops hang from a clock gate of their own whose enable a flip-flop holds low, so the part
draws 20.04 mW in the workload run against 20.86 mW for release 1.4 (run 28). The scan chains hold the spare
flip-flops and the three hold flip-flops: eight chains of 1,137 flip-flops (9,096), so a full load takes 1,137
shift cycles (45.5 us at 25 MHz). The TCG memories are clocked about 0.35 to 0.42 ns ahead of the mean register
arrival at the slow corner, on purpose. Balance the chip's clock to the mean arrivals of the table in section
*Timing at the ports*, which also gives the port skew. The static drop is 0.064% on VDD (run 28).

A further change in the metal layers alone
------------------------------------------

Release 1.6 leaves room for a small change of function without new base layers. Make it as the trial ECO of
release 1.6 was made (``eco/trial/``):

1. Write the RTL change as a patch, and synthesize a patched copy of the sources for the equivalence proof.
2. Map the change onto spare cells nearest its loads. Only a spare's inputs change: take them off their tie cells.
   A spare flip-flop changes only ``D`` and ``RESET_B`` and keeps its clock, its scan link and its scan enable.
   Use ``sg13g2_buf_4`` repeaters on nets longer than about 300 um.
3. A change that uses a spare flip-flop must turn its band's clock gate on. Move the gate's ``GATE`` pin
   (``spare_clock_gate_B``) from its enable net to a free input of the nearest island tie-high. Do not move the
   ``D`` of the band's hold flip-flop to the high tie: the band then misses the first edge after power-up and the
   new netlist cannot be proved equal to its RTL.
4. Lane 1's band turned on costs about 0.28 mW (20.315 mW in the workload, 20.335 mW with the trial's change).
   Lane 2's band costs about 0.35 mW and leaves 13 uW under 20.4 mW, and lane 0's about 0.42 mW, 0.06 mW over.
5. Route only the changed nets, with every other net held as built, and check the global route's margin round the
   islands. Repair timing with spare buffers and rerouting only.
6. Prove the new netlist equal to the patched RTL, time both corners in both modes, flush the eight chains and run
   the clock report.

A change that needs more flip-flops than the islands near its loads hold, or a new clock, needs a new base.

Release 1.7
-----------

Release 1.7 lays out ``maitland_gpe`` and ``maitland_gpe64`` again with two repairs of their shared RTL. A lane
that is enabled now clears its pending bank swap, and each reset reaches the other clock domain only through two
flip-flops on that domain's clock (*Maitland-GPE specification*, sections *Bank swap* and *Resets*). Both parts are
drop-in replacements for their release 1.6 and 1.5 layouts: the outlines, memory places, pins, register maps,
latency, port budgets and clock rates are unchanged, and the views in ``views/`` and ``views/gpe64/`` are release
1.7's.

Two points of the reset contract are new, and the chip's reset controller must keep them:

- While one reset is held alone, keep the other domain's clock running (``clk_core`` through a ring reset,
  ``ring_clk`` through a core reset). A reset needs no edge of its own domain's clock.
- A core reset asserted while a ring write is in its memory cycle can leave that one word undefined. Write the
  memories again after a core reset that met ring traffic, or assert a core reset only when every ring write
  that you sent has been made (a read's answer shows that the requests before it are made).

Balance the chip's clock to the mean arrivals of the table in section *Timing at the ports*, which are release
1.7's. ``maitland_gpe`` draws 20.25 mW in the workload run, and its static drop is 0.059% on VDD (run 30). Its TCG
memories are clocked -0.197, -0.351 and -0.378 ns from the mean register arrival at the slow corner, lane 0's
later than the aim of -0.35 ns. The scan chains are unchanged in length: eight chains of 1,137 flip-flops in
``maitland_gpe`` and of 1,167 in ``maitland_gpe64``.

The band figures of section *A further change in the metal layers alone* were measured on release 1.6's layout
(the trial ECO at commit ``0446f79``). Release 1.7's layout has not been through the trial, so measure a band's
power on it before you plan an ECO on its spares.

Maitland-GPE-64
---------------

``maitland_gpe64`` (release 1.5) is release 1.4's function with 64 focal laws per lane, built from the same
sources with nine SRAMs. Its register map, its ``bf_law`` of 6 bits per lane and its pin order are given in
*Maitland-GPE interface*, section *Maitland-GPE-64*, and its function in *Maitland-GPE specification*, section
*Maitland-GPE-64*. This section gives what differs for the chip. Its figures come from release 1.7's layout (run
30), but for the spare cells' power, which was measured on release 1.5's layout (run 26).

Placement. The block is a rectangle of 2,630.88 x 1,315.44 um (3,460,765 um2) with core offsets of 10.08 um on
the west and east and 11.34 um on the south and north. Place it in R0. The edges hold the same interfaces on the
same layers as ``maitland_gpe``: 75 beamformer pins on the west edge (three more, for the sixth ``bf_law`` bit of
each lane), 204 compressor and record pins on the east edge, 22 ring, clock and reset pins on the north edge and
18 scan pins on the south edge, 319 signal pins in all. Signals use Metal1 to Metal5 inside the block, the supply
straps TopMetal1, and TopMetal2 is left to the chip.

Latency and timing. The latency is 16 ``clk_core`` cycles in every lane, as in release 1.4, and the clocks,
port budgets, drive and load are those of *Timing at the ports* at 130 MHz. Balance the chip's clock to the mean
arrivals below, which the clock report of the final layout prints (``make gpe64-check-clocks-final``), with the
memories left out as for ``maitland_gpe``.

.. list-table:: Clock arrival at the registers of maitland_gpe64 (final layout of run 30)
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival, slow
     - Mean arrival, fast
     - Port skew, slow
     - Port skew, fast
     - Port skew limit
   * - ``clk_core``
     - functional
     - 2.110 ns
     - 0.974 ns
     - 0.277 ns
     - 0.112 ns
     - 0.5 ns
   * - ``ring_clk``
     - functional
     - 1.279 ns
     - 0.579 ns
     - 0.109 ns
     - 0.047 ns
     - 1.2 ns
   * - ``clk_core``
     - shift
     - 2.110 ns
     - 0.974 ns
     - 0.353 ns
     - 0.174 ns
     - 1.2 ns
   * - ``ring_clk``
     - shift
     - 1.279 ns
     - 0.579 ns
     - 0.110 ns
     - 0.052 ns
     - 1.2 ns

Each memory's clock pin is set early on purpose, by about 0.35 ns for the breakpoint memories and 0.30 ns for the
gate memory (*Maitland-GPE specification*, section *Maitland-GPE-64*). On the final layout memory A is at -0.332,
-0.424 and -0.405 ns, memory B at -0.417, -0.254 and -0.345 ns and the gate memory at -0.324, -0.188 and -0.367 ns
in lanes 0 to 2. The Liberty models include these clocks in their arcs.

Power. The TopMetal1 straps are 6.0 um wide at a pitch of 37.8 um, 69 VSS straps with centres from 19.53 to
2,589.93 um and 69 VDD straps from 38.43 to 2,608.83 um, x from the block's west edge, running from 10.71 um to
1,304.73 um in y (VDD from 11.12 to 1,304.32 um). Land your TopMetal2 grid on them as for ``maitland_gpe``, under
the same TM2.bR spacing. The workload draws 21.17 mW at the typical corner (clock tree 5.93, registers 10.66,
logic 3.47, memories 1.12 mW) against the budget of 21.8 mW, and the static drop is 0.155% on VDD (1.86 mV) and
0.193% on VSS (2.32 mV) with ideal supplies at the straps.

Test. The block has eight chains of 1,167 flip-flops each (9,336, spare flip-flops included), stitched as in
``maitland_gpe``, with chain 7 starting on the 547 ``ring_clk`` flip-flops and the lockup latch, so a full load
takes 1,167 shift cycles (46.7 us at 25 MHz). The nine SRAMs are tested through the ring with the March C- of
*Test*, at the addresses of the 64-law map: per lane memory A and memory B (512 words of 32 bits each) and the
gate memory (512 words of 64 bits). ``make gpe64-memory-march`` runs it on the derivative's RTL.

Spare cells. The layout holds 50 islands of spare cells, with every placement site within 146.4 um of an island.
The spare flip-flops sit behind one clock gate per lane band whose enable is held low by a flip-flop, so they
draw almost nothing (0.034 mW at the typical corner, ``make gpe64-spare-power``). Metal1 and Metal2 are kept free
over every spare's pins, so that a later change in the metal layers can reach every one of them.

Views. ``make gpe64-views`` writes the views of *Views* under the name ``maitland_gpe64`` into
``build/flow/handoff_gpe64/``, and copies of the LEF, Liberty and SDC views are committed in ``views/gpe64/``.
``make gpe64-compare-views`` times port paths on the final layout and on each Liberty model alone, and they agree
within 10 ps.
