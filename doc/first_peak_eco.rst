First-peak ECO
==============

Release 1.1 adds first-peak mode to the measure gates (*Maitland-GPE specification*, section Gates). It is built
as a functional ECO on the routed database of release 1.0, which stays as it is: its RTL, scripts and testbench
are unchanged, and ``make`` still rebuilds its layout. This page describes the change to the logic, the netlist
patch, the layout stage and its sign-off.

Logic
-----

Only the gate unit changes, and only its measure gates (gates 1 to 3 of each lane, nine in all). The RTL change is
``eco/first_peak/rtl.patch``. Each measure gate gains these registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Next state
   * - ``g_measure_mode.first_peak``, ``g_measure_mode.gap``
     - 1, 2
     - the gate's staging clock gate
     - gate memory read data, bits 58 and 60:59
   * - ``active_first_peak``, ``active_gap``
     - 1, 2
     - the active-set clock gate, at the sweep's first sample
     - the staging copies
   * - ``g_peak.below_count``
     - 6
     - the sample counters' clock gate (``env_valid``)
     - ``below_count + 1`` on a low window sample inside a started run, else 0
   * - ``g_peak.run_ended``
     - 1
     - the sample counters' clock gate (``env_valid``)
     - set on the ``G``-th low sample in first-peak mode, cleared by the next sweep's first sample

The run-started flag is the existing ``hit`` register, which is set on the first window sample at or above the
threshold. With ``run_ended_before = run_ended & ~env_sos`` the three changed terms are:

* the peak update, which is the clock gate enable of the peak registers: ``update = search & ~run_ended_before``,
  where ``search`` is release 1.0's update, its first-sample term ``~seen_before`` included;
* the mark that captures the later neighbour: a search step after the run's end clears it rather than setting it;
* the result's valid bit: ``hit`` in first-peak mode, as in crossing mode, so that a window without a run gives
  ``FOUND``, amplitude and time of flight of 0.

Every sample of a run is at least the threshold, and every window sample before the run is below it, so the
largest sample up to the run's end is the run's peak, and the peak compare of release 1.0 serves unchanged.
``run_ended`` is set only in first-peak mode, so the other modes keep release 1.0's behaviour.

Netlist patch
-------------

No tool derives a functional patch, and copying the changed registers' fan-in cones from a new synthesis would put
about 230 cells per gate beside the gate memories. The patch is derived by hand from the release 1.0 netlist and
reuses its window and threshold logic. Its script (``eco/first_peak/netlist_patch.tcl``) finds every object by
query and stops where the database differs from what it expects:

* The window-open term is the D input of the gate flag register ``gate_flags[g]``.
* The term ``window_open & reached`` is the input of the ``hit`` register's next-state cell that is formed from
  the window-open term. The run logic takes ``~reached`` inside the window from it, so no new threshold compare
  is built.
* The peak clock gate's enable ends in a NAND of the inverted update and the reset. That cell is replaced by an
  OR-AND-invert cell that also takes ``run_ended_before``, so the enable path keeps its depth.
* The later-neighbour mark and the result's valid bit each get one cell in front of their D input.
* The counter, the gap compare and the run-ended flag are new cells.

New cells have fixed names that begin with ``eco_``, and new registers keep the RTL's register names on their
outputs. Each new register is a scan flip-flop, stitched into the nearest chain so that the eight chains stay
within one flip-flop of each other. The patch adds 117 flip-flops and about 35 gates per measure gate.

Layout stage
------------

The stage (``eco/first_peak/eco.tcl``) starts from release 1.0's final database. It removes the fill cells,
applies the netlist patch, places the new cells beside their pins with every unchanged cell locked, repairs slew,
load, setup and hold, routes the changed nets incrementally, fills and connects the supplies. Global routing must
end with no edge over the reserve, because the new cells and the three new read-data connections per gate memory
lie beside its west end, where the routing tiles are full in release 1.0. The own global route check reads the
stage's log.

Hazards
-------

The peak clock gate enables are release 1.0's worst setup group (+0.083 ns on the hand-off parasitics, lane 1
gate 1, from the sample counter through the window compare). ``run_ended_before`` comes from two flip-flops
through one cell and joins the enable at its last cell, which keeps the depth of the path. The worst paths of this
group are read after the ECO.

Sign-off
--------

``signoff/maitland_gpe_first_peak.toml`` includes the same locked limits. Its ``design`` entry describes the
patched copy, ``files.synth`` is the synthesized patched RTL, and it carries release 1.0's ``[[retimed]]`` and
``[[inserted]]`` entries. Its ``[frozen]`` table starts from release 1.0's final layout and keeps ports, pins, pin
order, outline, placement and the clock tree, with the new registers, the replaced cells and any clock buffers
named as exceptions. Its goals bound the cells added, the cells moved and the nets routed again.
