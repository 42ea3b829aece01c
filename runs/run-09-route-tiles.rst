Run 09: memories one track above a routing tile line, ECO on the kit's via resistance
=====================================================================================

Run 07 ended global routing 1 track over the reserve on one Metal3 edge at the south-west corner of the lane 1
gate memory. Its congestion report gave that tile 25 tracks across on Metal3 and Metal5 together, where the
tiles further down the same column had 27. The memory's south edge lay 0.2 um below a line of the router's
7.2 um tiles, and its Metal3 obstruction took the top tracks from the whole row of tiles under it. That row
carries the capture registers' outputs westward. The floorplan now puts the south edge of every memory one Metal3
track (0.42 um) above a tile line, which raises the memories by 0.3 to 4.3 um inside their bands. The die, the
core offsets and the band table are unchanged. The floorplan check holds each memory to this line, and a fault
that moves the lane 1 gate memory 0.2 um down makes it fail.

The router's result at this corner depends on the placement draw, so each variant was judged over the
placer's seeds 1 to 5 (``-random_seed``; seed 1 is the flow's default), at global route with the reserve
unchanged. Almost every edge over capacity in these 53 draws lay within 30 um of the south-west corner of the
lane 1 gate memory. The others lay at the same corner of the lane 0 or lane 2 gate memory (two draws), at the
south edge of a TCG memory (three draws, noted below) and, with the packer held in one region, beside the lane 0
gate memory's halo.

.. list-table::
   :header-rows: 1

   * - Floorplan variant
     - Draws with no edge over capacity
     - Edges over in the others
   * - run 07 (south edges 0.02 to 0.2 um below a line)
     - 1 of 5
     - 1 each
   * - south edges on a tile line
     - 2 of 5
     - 1 each
   * - south edges one track above a line (this run, default draw: none over)
     - 3 of 5
     - 1 each
   * - on a line, placement aimed at 95% of routing capacity
     - 2 of 5
     - 1 or 2
   * - on a line, placement aimed at 90% of routing capacity (seeds 1 to 3)
     - 2 of 3
     - 2
   * - one track above, grid stacks at every other rail
     - 1 of 5
     - 1 to 3
   * - one track above, cells kept out of 21.6 um under the gate halo
     - 3 of 5
     - 1 or 3
   * - gate memories one track above, TCG memories as in run 07
     - 2 of 5
     - 1 or 2
   * - on a line, capture registers four rows lower
     - 1 of 5
     - 1
   * - on a line, gate halo 64.8 um
     - 3 of 5
     - 1 or 2
   * - on a line, packer held west of the gate memory
     - 0 of 5
     - 3 to 7, on Metal2

No variant gave a margin. The guides of a failing draw show why: every tile row under the gate memory's west end
carries 25 to 29 routes across on Metal3 and Metal5, against 15 to 22 in the slice rows below, because the staging
registers' outputs, the memory's write data from the halo and, in lane 1, the record stream all pass there. The
router fills those rows and ends its rounds with 0 to 2 tracks over, whichever variant. With the south edge one
track above a line, a memory's pins fall into the sliver of the tile above the line, whose crossing holds 6 or 7
tracks, and in three of the 15 draws with that rule an edge at a TCG memory's south edge went 1 track over.
Holding the packer in one region packed its cells and overflowed Metal2. The rule kept for this run had the best
count with the lane 1 corner alone, and it was chosen from the tile figures before its draws were run.

The default draw of the kept floorplan ended with no edge over capacity after the last global route:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          270299         77136           28.54%             0 /  0 /  0
    Metal3          556675        164294           29.51%             0 /  0 /  0
    Metal4          565085        121951           21.58%             0 /  0 /  0
    Metal5          776258        235841           30.38%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2168317        599222           27.64%             0 /  0 /  0

``make check-global-route`` now reads that table from the global route step's log and fails on any edge over
capacity, a missing table or a step that ended before it wrote its database. It is one of the own checks, and a
fault puts the end of run 07's log in place of the log, which it must fail on.

The ECO stage now extracts with the kit's cut resistances, as the hand-off views do. The platform's RC settings
give each via a tenth of the kit's resistance, and on the first layout of this run the ECO read 112 ps at the
clock pin of lane 1's divider clock gate where the hand-off SPEF of the slow corner read 159 ps. The own clock
report failed there at its 150 ps limit. The ECO now buffers clock pins above 130 ps, because the hand-off
parasitics of the slow corner carry 12% more capacitance than its extraction, and it buffered that pin and the
three lanes' target clock gates.

``signoff run signoff/maitland_gpe.toml --record`` on this layout in the working checkout, with the locked folder
beside it, ended in SIGNOFF PASS and wrote the figures into ``runs/signoff.csv``. The own checks passed first,
the new global route check among them. All 13 planted faults were caught.

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  lvs          11 of 11 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 54 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maitland_gpe: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - edges over the reserve after the last global route
     - 1 (1 track)
     - 0
   * - setup slack, slow corner
     - +0.051 ns
     - +0.169 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.101 ns
   * - port skew, functional and shift mode
     - 0.159 and 0.312 ns
     - 0.149 and 0.163 ns
   * - power at the typical corner
     - 22.24 mW
     - 22.25 mW
   * - static drop, VDD and VSS
     - 0.057% and 0.053%
     - 0.071% and 0.088%
   * - final utilization
     - 59.27%
     - 59.62%
   * - decap cells
     - 6,151, 156 pF
     - 5,702, 142 pF
   * - clock pins of registers, memories and gates, slow corner, hand-off parasitics
     - at most 145 ps
     - at most 127 ps
   * - gate memory capture registers within 30 um of their pin
     - 84%
     - 77.9%

The ECO rounds now read the slow corner 0.28 ns worse before repair than with the platform's via resistance
(+0.126 against +0.403 ns) and added 897 cells in three rounds. Sign-off's setup slack rose by 0.12 ns, and the ECO
now repairs on the same via resistance that sign-off extracts. Fewer of the gate memories' capture registers lie
within 30 um of their pin (77.9% against 84%). Density rules
were not checked, as in every run.

``make worst-paths`` on the slow hand-off parasitics gives the worst setup endpoint of each group as the gate
unit's clock-gate enables (+0.083 ns), the beamformer input into the TCG memory address (+0.167 ns), the Hilbert
sums (+0.332 ns), the TCG multiply (+0.551 ns), the TCG memory reads (+0.739 ns) and the crossings (+1.768 ns).
These read up to 0.09 ns under sign-off's, whose worst endpoint has +0.169 ns.
