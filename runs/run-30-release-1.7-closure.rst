Run 30: release 1.7, both parts closed in the working checkout
==============================================================

This run laid out ``maitland_gpe`` and ``maitland_gpe64`` again with two repairs of their shared RTL, in the
working checkout with the sources of commit ``f452675``: each part from synthesis to its views (``make eco views``, ``make
gpe64-eco gpe64-views``), every own check (``make own-checks``, ``make own-checks-gpe64``, all passed) and
``signoff run signoff/NAME.toml --record`` for each. ``maitland_gpe``'s sign-off ran before the flow commit
``4d64d5a``; its eco stage was run again with that commit and wrote the same final DEF. ``maitland_gpe``'s final DEF is
``27488b679ccebf64be2401432eca9eaf`` and ``maitland_gpe64``'s ``f347fced664d0ab4b532afd8c1317ff1``. ``make signoff`` from a clean checkout
is run 31.

The faults
----------

Bank swap. A lane's pending swap was cleared only by the swap itself, so a swap armed before the lane was enabled,
or before it was turned off and on, fired at the lane's new count. The lane now clears it on the enable, and a
start in the cycle of the enable takes no pending swap (``rtl/gpe_lane_input.sv``).

Resets. Either reset cleared the crossing logic of both domains at once. A ring reset could end ``executing``
between two ``clk_core`` edges, and with it the register write strobes and the memories' ``A_MEN`` and ``A_WEN``;
a core reset could clear the ring station's view of the response FIFO between two ``ring_clk`` edges. Each reset
now clears its own domain at once and reaches the other domain's crossing logic through the two flip-flops of
that domain's reset synchronizer. The timed simulation found two further faults of the first form of the repair,
each mended before this run:

- The reading side of a FIFO goes on reading for up to two of its edges after the writing side resets, and a
  fetch in that time answered ``DATA`` with a word of zeros. The FIFO words keep their values through resets now.
- With the words kept, their clock gates, which open in reset so that reset registers see edges at power-up,
  rewrote every word in reset. The words' gates stay shut in reset now.

The request fields of the core bridge keep their values too, so a read cut by a reset never becomes a write.

Timed reset simulation
----------------------

``make check-reset-timing`` runs the three cases of the fault report on the routed netlist with the layout's
delays and the cells' timing checks, sweeping the reset from 0.5 ns after to 8 ns before the aimed edge in steps
of 25 ps. Release 1.6's layout was rebuilt from commit ``0446f79`` and run with the same check::

    release 1.6, slow:
      lanes iteration 179 (offset 3.950 ns): 3 violations, first $setup at u_core_bridge.lane_enable[2]$_DFFE_PP0P_
      RESET-TIMING FAIL case lanes: 12 timing violations in 4 iterations; 96 testbench errors
      RESET-TIMING FAIL case memory: 65 testbench errors
      RESET-TIMING FAIL case gate_memory: 33 testbench errors
      RESET-TIMING FAIL case fetch: 139 timing violations in 42 iterations; 128 testbench errors
    release 1.6, fast: RESET-TIMING FAIL lanes memory gate_memory fetch
    release 1.7, slow and fast (make check-reset-timing-final):
      RESET-TIMING PASS case lanes / memory / gate_memory / fetch (626 and 211 held, 0 counted, 0 errors)

The memory cases fail on the testbench's own check of the macros' enables against the setup and hold that the
delay file gives them, since the kit's memory model ties its enable checks to ``A_MEN`` itself. 44 to 47 of about
131,000 wire delays of each delay file stay unresolved by the simulator; the cells and timing checks are all
annotated.

Lockstep
--------

The reference, release 1.4's RTL with its ``CLIP`` patch, now takes both repairs (``tests/lockstep/repairs/``), and
all seven scenarios pass. Without each repair its scenario differs at a port::

    Repair bank_swap_enable: random: ring_clk cycle 35863 at 1434.506 us, port ring_out_data: design 8'h46, release 1.4 8'h66
    Repair crossing_resets: resets: ring_clk cycle 4907 at 196.266 us, port ring_out_data: design 8'h1, release 1.4 8'h0
    LOCKSTEP-REPAIRS PASS each repair is the difference that its scenario shows

The first is a ``BANK_SWAP`` read after a lane was enabled with a swap pending. The second is a fetch answered
with its data in the two ``ring_clk`` cycles that the ring side now reads after a core reset, where release 1.4
had emptied the FIFO at once. The lockstep's status marks, which tie each fetch answer to the response that the
core pushed, now follow the response FIFO's own reset and are taken when the station pops.

Testbench
---------

``bank_swap`` ends with the two cases of the fault report and fails on release 1.6's RTL with 1,931 errors (first:
"after the enable: register 02 reads 0070, expected 0000"). The stall driver keeps ``cmp_rec_ready`` low for 1 to
21 cycles and high for at least 48; ``stall`` runs the worst case and a case in which a lane's sweep with three
divisions ends just before a stall while the other lanes fill the FIFO, which with stalls of 48 cycles loses
sweeps (139 errors in a scratch copy). ``held_clock_resets`` holds ``clk_core`` only through a core reset alone,
both resets together and test mode. Sign-off's bench, coverage and mutants passed (16 of 16 runs; lines 99.55%,
branches 99.11%; mutants 30 of 30, control 19 of 20 with survivor 104 as before).

Layout
------

The derivative's copy is synthesized with the high-effort build alone. With both builds the medium build won the
estimate and held 39,304 cells, and the start utilization came to 54.07%, over its window of 54.0%.

Three changes of the flow came from this run's layouts:

- A spare pin ECO after the timing ECO (``flow/spare_reach_eco.tcl``). On one layout a net's Metal2 blocked the
  scan output of ``spare_33_flop_1``; where the reach check finds a blocked pin, the stage routes the crossing nets
  again round a keep-out over the pin's column. Neither released layout needed it.
- The memory clock script no longer taps the clock port's own net, whose driver was sized for the root alone.
  A tap there stayed where the last one stood, and the port net gained a 440 um stub (215 ps at the root
  inverter of ``maitland_gpe64``). A late memory that can't be raised further loses a delay buffer instead.
- The derivative's timing ECO holds the drivers of register and memory clock pins to 145 ps
  (``ECO_CLOCK_LEAF_SLEW``), and splits a clock wire whose driver is at full size and whose loads see more than
  200 ps with a buffer at the point of its route farthest from both ends (``ECO_CLOCK_SPLIT_SLEW``). The tap of
  lane 1's tcg_b memory lies north of the lane's memories, and its wire ran round their west end, 0.95 mm for
  0.33 mm between its ends, to 218 ps at the delay buffer beside the memory.

``maitland_gpe``'s layout is unchanged by the last two, which act only where their cases arise (its final DEF was
written again with them and stayed ``27488b67``).

On one layout of ``maitland_gpe`` built before the words' gates were shut in reset, the global route ended two
tracks over the reserve at the west end of lane 1's gate memory. That layout had 566 more hold cells than release
1.6's, 417 of them on scan links inside the gate units, because the clock tree balances gated branches only where
they clock early and the late groups moved. The released layout has 345 such cells and passes, with that west end
at exactly one track.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``maitland_gpe`` 1.6 (run 28)
     - ``maitland_gpe`` 1.7
     - ``maitland_gpe64`` 1.5 (run 26)
     - ``maitland_gpe64`` 1.7
   * - setup, hold (ns)
     - +0.428, +0.100
     - +0.430, +0.103
     - +0.404, +0.100
     - +0.326, +0.100
   * - workload power (mW)
     - 20.04
     - 20.25
     - 21.14
     - 21.17
   * - cells after synthesis
     - 37,755
     - 37,649
     - 38,328
     - 38,382
   * - start utilization, own check
     - 53.79%
     - 53.97%
     - 53.66%
     - 53.82%
   * - worst clock slew, buffers and registers (ps)
     - 192, 135
     - 186, 135
     - 185, 144
     - 194 ps and 141 ps
   * - global route: die, west ends, islands (tracks)
     - 0; 2, 2, 4; 5
     - 0; 2, 1, 3; 6
     - 0; 1, 2, 2; 4
     - none over; 1, 2 and 3 at the west ends; 4 round the islands
   * - static drop
     - 0.064%
     - 0.059%
     - 0.136%
     - 0.155% (VDD), 0.193% (VSS)

``maitland_gpe``'s TCG memories end at -0.197, -0.351 and -0.378 ns from the mean register arrival against the aim
of -0.35 ns, and lane 0's reads keep +0.271 ns. The derivative's memories end at A -0.332, -0.424, -0.405; B -0.417, -0.254, -0.345; gate -0.324, -0.188, -0.367 ns.

Sign-off
--------

``maitland_gpe``::

    PASS  lock, rebuilt, design, size, placement, structure, antenna, grid, crossings, bench (16 of 16), equiv,
          parasitics, electrical, corners, slack, macros, coverage, exceptions, clocks, constrained, sdc,
          routing, power, gatesim (24 of 24), ir, mutants, lvs, rtl, drc (3 of 3, 2076 s), goals
    N/A   frozen, levels; record: 15 figures were written to runs/signoff.csv
    ERROR faults       38 of 41 items passed (three faults need the placed DEF, see below)
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=37649 die_area_um2=2.641e+06
      core_area_um2=2.5661e+06 cell_area_um2=1.0004e+06 wire_length_um=4.0281e+06 power_mw=20.252 period_ns=7.692
      setup_slack_ns=0.42963 hold_slack_ns=0.10335 timed_endpoints=54001 exceptions=8 excepted_endpoints=320

    signoff run signoff/maitland_gpe.toml --only faults:
    PASS  faults       41 of 41 items passed, 646 s

The static drop is 0.059% on VDD and 0.053% on VSS.

The ``faults`` check of the first run could not run three faults that read the placed DEF, which ``make signoff``
writes and the working checkout had not; it passed in a run of its own after ``make`` wrote it (41 of 41).

``maitland_gpe64``::

    PASS  lock, rebuilt, design, size, placement, structure, antenna, grid, bench (16 of 16), crossings,
          equiv, macros, electrical, parasitics, corners, slack, coverage, exceptions, constrained, clocks, sdc,
          power, gatesim (24 of 24), routing, ir, mutants, rtl, lvs, drc (3 of 3, 2477 s), goals, faults (29 of 29)
    N/A   frozen, levels; record: 15 figures were written to runs/signoff.csv
    figures: bench_throughput_msps=390.02 bench_latency_cycles=16 synth_cells=38382 die_area_um2=3.4608e+06
      core_area_um2=3.375e+06 cell_area_um2=1.0374e+06 wire_length_um=5.0964e+06 power_mw=21.168 period_ns=7.692
      setup_slack_ns=0.32622 hold_slack_ns=0.10012 timed_endpoints=55514 exceptions=8 excepted_endpoints=322
    SIGNOFF PASS maitland_gpe64: 31 passed; not applicable: frozen, levels, record

The static drop is 0.155% on VDD and 0.193% on VSS. Power by group: clock tree 5.93, registers 10.66, logic
3.47, memories 1.12 mW.

Not run here: ``make signoff`` from a clean checkout (run 31), the release runs, DRC density rules, the timed reset
simulation on ``maitland_gpe64``, and the trial ECO on release 1.7's layout.
