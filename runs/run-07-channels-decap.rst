Run 07: routing channels beside the memories, decap, and sign-off of the new layout
===================================================================================

Run 05 left global routing 110 tracks over the reserved capacity on 108 gcell edges, all on Metal2 in the
vertical direction. Detailed routing was clean, but a global route over capacity is a floorplan fault, so the
congestion report was read net by net. The first report of the global route before repair showed where:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          268816         67344           25.05%             0 /  3 / 108
    violation type: Vertical congestion
        srcs: net:_0703_ net:_0707_ net:_0713_ ... net:g_lane\[1\].u_lane.u_gate_unit.active_threshold\[0\]\[8\] ...
        comment: capacity:29 usage:30 congestion:3
        bbox = (2289.6000, 244.8000) - (2298.2400, 252.0000) on Layer -

Every edge over capacity lay in the 10 um strip between the die's east edge and a gate memory (x 2,289.6 to
2,298.2 um, beside the memories of lanes 0 and 1), or at a memory's south-west corner. The memories block Metal1
to Metal4 and sat flush with the core, so every net between the rows under a gate memory and the logic above it
had to pass round the memory's west end, 800 um away, or through that strip. Counting the nets whose pins lie
on both sides of a memory, east of its west end by 200 um or more, gave the demand:

.. list-table::
   :header-rows: 1

   * - Memory
     - Nets across
     - Most of them
   * - gate memory of lane 0
     - 101
     - lane 0 read data on its way to the bridge (34 nets and 35 repair buffers), 12 scan links
   * - gate memory of lane 1
     - 131
     - read data of lanes 0 and 1 to the bridge (36 nets and 42 repair buffers), 4 scan links
   * - gate memory of lane 2
     - 0
     -

The strip holds about 29 tracks. The pins were not the cause: no pin lies beside a memory. The fix opens a
channel free of cells between each memory and the core's edge, 50 um east of the gate memories (about 150
tracks on Metal2 and Metal4) and 20 um west of the TCG memories, and widens the halo on the inner side of each
gate memory to 50 um, where the capture registers' outputs turn north. The edge pins keep 20 um from the
memories. The die and the core offsets are unchanged. The global route before repair then ended 3 tracks over,
and the incremental routes after the repairs added 36 more, so a full global route of every net now follows the
repairs and writes the congestion that detailed routing starts from. Each step was judged at global route:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Tracks over the reserve
     - Where
   * - run 05 (memories flush with the core), after the repairs
     - 110 on 108 edges
     - east strip beside the lane 0 and lane 1 gate memories
   * - 20 um east channel, first global route
     - 74
     - inside the channel of the lane 1 gate memory
   * - 50 um east channel, first global route
     - 1, and 36 after the repairs' incremental routes
     - Metal3 at a gate memory's south-west corner
   * - and 30 um gate halo, full global route after the repairs
     - 3
     - west strip beside the lane 0 TCG memory
   * - and pins 20 um below the memories
     - 4
     - the same strip, and a gate memory's south-west corner
   * - and 20 um west channel
     - 3
     - south-west corners of the gate memories
   * - and 50 um gate halo
     - 1 on 1 edge
     - Metal2 under the lane 2 gate memory, 45 um from its west end
   * - and no rows in the outer channels, lane 2 memories one row up (this run)
     - 1 on 1 edge
     - Metal3 at the south-west corner of the lane 1 gate memory

Three other trials at the corners were dropped: a placement density of 50% at the south-west corner gave 4, a
blocked corner below the 30 um halo gave 2 and, with the 50 um halo, 6, and one more free site beside each
capture register gave 3. A review of the change found that the channel's track count left out the grid: the Metal1 rails of the channel's
rows reached TopMetal1 through via stacks, and west of the TCG memories they even drew three short VDD straps
that the chip's grid could not land on. The rows in the outer channels are now removed. The lane 2 band has one
row more than the others, which left the south edges of its two memories halfway into a 7.2 um tile of the global
router, with half the tile's tracks for all of their pins; both now sit one row higher, on a tile line like the
other four. The last edge over the reserve lies where the capture registers' outputs leave westward under the
lane 1 gate memory and turn north. It has free tracks under the reserve, and detailed routing ended with no
violation. Every further change at the corners (wider halos, thinner or blocked corners, spaced capture
registers) moved the last one to three edges around, so the residue is left open.

Decap cells now go in before detailed routing, from ``flow/decap.tcl``, where the switching current is drawn:
within 10 um of the 2,055 clock buffers, inverters and clock gates, and along the 12,298 TCG and Hilbert cells.
They take the middle half of each free stretch there. The ECO stage keeps them and removes only the fill cells.
It also gives a clock pin above 140 ps at the slow corner a buffer of its own: the tree builder had put a lane 0
clock gate on a leaf net whose other loads lay above the lane 0 gate memory, and its clock pin saw 206 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - global routing over the reserve
     - 110 tracks on 108 edges
     - 1 track on 1 edge
   * - decap cells
     - none
     - 6,151 (2,624 ``decap_8``, 3,527 ``decap_4``), 58,925 um2, 156 pF typical
   * - setup slack, slow corner
     - +0.141 ns
     - +0.051 ns
   * - hold slack, fast corner
     - +0.093 ns
     - +0.058 ns
   * - clock skew / port skew
     - 0.260 / 0.143 ns
     - 0.471 / 0.312 ns (shift mode; 0.159 ns in the functional mode)
   * - power at the typical corner
     - 21.56 mW
     - 22.24 mW
   * - static drop
     - 0.064%
     - 0.057% (0.68 mV)
   * - final utilization
     - 59.06%
     - 59.27%
   * - slice registers within two rows, placed and routed
     - 100.0%, 100.0%
     - 100.0%, 100.0%
   * - flip-flops behind a clock gate
     - not measured
     - 97.4% (9,176 of 9,420)
   * - clock pins of registers, memories and gates, slow corner
     - not measured
     - at most 145 ps

``signoff run signoff/maitland_gpe.toml --record`` on this layout in the working checkout, with the locked folder
beside it, ended in SIGNOFF PASS:

::

    PASS  drc          3 of 3 items passed, 1823 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 34 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maitland_gpe: 31 passed; not applicable: frozen, levels, record

The own checks (``make own-checks``) passed on the same layout, the memory march and the clock report on the
final layout in both modes included. The setup slack fell by 90 ps, on a gate-unit path to a clock gate's enable,
and the shift-mode port skew rose because the buffered clock gate's registers are clocked 0.31 ns after the
mean; both stay within their limits. Decap cells hold no charge in a static analysis, so the drop barely moves.
