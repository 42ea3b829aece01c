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

* the peak-mode term of the update, which is the clock gate enable of the peak registers:
  ``(~seen_before | larger) & ~run_ended_before``, release 1.0's term with its first-sample part included and
  ANDed with the flag only. The crossing-mode term needs no such AND, because the flag is never set in crossing
  mode. The mark that captures the later neighbour follows the update as in release 1.0.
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
* The peak-mode term, update and not crossing mode, is the D input of the later-neighbour mark
  ``after_pending``, and it also feeds the peak clock gate's enable. ``run_ended_before`` is ANDed into the input
  of that term's cell with the most slack, so the enable's late path through the window compare gains no cell and
  no load. In lane 0 gate 3 and lane 1 gate 3 the term comes from an a21oi whose input net the clock gate
  wrapper reuses in a branch of its own, so that branch is gated too, by ``run_ended_before`` and not crossing
  mode. A gate on the term alone left 128 registers of those two gates unequal to the RTL. A replacement of the enable's last NAND by an OR-AND-invert cell was rejected, because the kit's only
  such cell is about 0.25 ns slower there and the worst enable would miss setup by about 0.3 ns.
* The result's valid bit gets one multiplexer in front of its D input.
* The counter, the gap compare and the run-ended flag are new cells.

New cells have fixed names that begin with ``eco_``, and new registers keep the RTL's register names on their
outputs. The patch adds 117 flip-flops and about 35 gates per measure gate.

Each new register is a scan flip-flop. The new registers join the chains that pass nearest to them, and 37
existing flip-flops at the chains' ends pass to a neighbouring chain, so that the eight chains stay within one
flip-flop of each other (seven of 1,192 and one of 1,193) and every new scan link is shorter than 120 um. The
``ring_clk`` part and the lockup latch stay at the head of chain 7.

The new registers sit behind existing clock gates: the staging copies behind their gate's staging clock gate, the
active copies behind the active-set gate, and the counter and flag behind the sample counters' gate. The leaf nets
of those trees hold up to eight sinks, the Liberty fanout limit, and most are full, so the patch adds a leaf
buffer with a fixed name wherever a new register finds no free place on a nearby leaf. Each such buffer hangs from
the net that drives its sibling leaves.

Layout stage
------------

The stage (``eco/first_peak/eco.tcl``) starts from release 1.0's final database. It removes the fill cells,
applies the netlist patch, places the new cells beside their pins with every unchanged cell locked, repairs slew,
load, setup and hold, routes the changed nets incrementally, fills and connects the supplies.

Bits 58 to 60 of the gate memory's read data leave at its east end, about 50 um from the memory's east edge, and
the logic that they feed sits beside ``hit``, 300 to 750 um further west. The staging and active copies are
placed beside the run logic, so each lane gains three long read-data nets rather than nine staging outputs. These
nets run under the memory, where the tile rows at its west end are full in release 1.0, so global routing must end
with no edge over the reserve. Where an edge stays over after the incremental route, the stage routes again, and
from the eleventh pass on it moves the new cells within 20 um of that edge to free rows nearby. The stage stops
with an error if an edge is still over, and the own global route check reads the last table of its log.

The stage writes the placed layout before its first global route as ``5_eco_place.def``, for the slice figure at
placement. Drivers of the window nets that the run logic taps are sized up in place where their slack falls below
0.15 ns, and the tapped nets are held out of repair, which would buffer them.

Hazards
-------

The peak clock gate enables are release 1.0's worst setup group (+0.083 ns on the hand-off parasitics, lane 1
gate 1, from ``active_anchor`` through the window compare). ``run_ended_before`` comes from two flip-flops through
one cell and joins the peak-mode term at an input with over 1 ns of slack. The run logic adds one input pin to
the late window-open net of each gate, about 0.03 ns on that path by the Liberty tables, and its driver may be
sized up where that binds. The worst paths of this group are read after the ECO.

Sign-off
--------

``signoff/maitland_gpe_first_peak.toml`` includes the same locked limits. Its ``design`` entry describes the
patched copy, ``files.synth`` is the synthesized patched RTL, and it carries release 1.0's ``[[retimed]]`` and
``[[inserted]]`` entries. Its ``[frozen]`` table starts from release 1.0's final layout and keeps ports, pins, pin
order, outline, placement and the clock tree, with the new registers, the replaced cells and any clock buffers
named as exceptions. Its goals bound the cells added, the cells moved and the nets routed again.
