Run 03: clock trees, routing and ECO
====================================

The placed design of run 02 was taken through the clock trees, repair at both corners, global and detailed
routing, antenna repair, fill and the GDS merge (``make route``), and then through the scripted ECO on the routed
database (``make eco``). Netlist to routed GDS took about 2.5 minutes on 8 threads and the ECO 1.5 minutes.

.. list-table:: Flow figures by stage (flow constraints, each corner in its own session)
   :header-rows: 1

   * - Stage
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router DRC
     - Area with SRAMs (um2)
   * - placement, ideal clocks
     - 0.197 / 2.686
     - -0.342 / -0.253
     - 
     - 
     - 1,463,543 (57%)
   * - clock tree and repair
     - 0.517 / 2.858
     - 0.130 / 0.100
     - 
     - 
     - 1,499,539 (58%)
   * - global route and repair
     - 0.821 / 2.760
     - 0.304 / 0.093
     - 88 edges over the reserve
     - 
     - 1,518,129 (59%)
   * - detailed route, extracted
     - 0.633 / 2.956
     - 0.248 / 0.079
     - 
     - 0
     - 1,518,145 (59%)
   * - after the ECO
     - 0.633 / 2.964
     - 0.282 / 0.105
     - 
     - 0
     - 1,519,359 (59.2%)

Several faults were found and mended in this run:

- The tree builder spent 1.4 ns of skew on timing and clocked the memories 1.3 ns early, against the port-skew
  limit of 500 ps. The skew is now bounded to 0.15 ns, and the memories arrive 0.11 to 0.22 ns ahead of the
  register mean.
- The row rails touched the memory obstructions (243 Metal1 shorts). The rows now keep a 1 um side halo.
- About 60 spacing faults at the off-grid memory pins went away with half-pitch Metal2 and Metal3 tracks.
- Shift-mode hold failed at -0.17 ns on the ring-to-core paths, which are synchronous in shift mode. The flow's
  constraints leave ``scan_en`` and ``test_mode`` free and drop the hold exceptions between the clocks, so that
  these paths get hold repair.
- Sign-off read setup about 0.4 ns worse and loads about 10% heavier than the flow, because its slow-corner RC is
  higher than the flow's nominal model. The flow keeps a setup margin of 0.4 ns and slew and load margins of
  20%, and adds 0.15 ns of hold uncertainty at the memory clock pins.
- The first sign-off timing run found one slew and two load violations. The ECO repairs slew, load, setup and
  hold in rounds until nothing changes.

Antenna repair placed 81 jumpers and 3 diodes, and no antenna violation remains. The slice figure after routing
is 2,493 of 2,493 (100.0%). 254 hold cells sit in front of the memories, 8 to 130 a memory.

Open: global routing leaves 88 gcell edges (135 tracks) over the reserved capacity, in the 10 um strips between
the die edge and the memories. No edge is short of real tracks and detailed routing finished with no violation,
but the strips should be widened in the floorplan. The SPEF of the hand-off views holds the flow's nominal
extraction only.
