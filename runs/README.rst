Runs
====

Every run that decided something has a record in this folder. The table gives the stage that each run reached
and its figures. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty,
and hold is the worst of the slow and fast corners. Figures before routing use estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - synthesis
     - -1.26 (estimate)
     - -219 (estimate)
     -
     -
     -
     - 726,900 cells, 518,701 SRAM
     - run-01-synthesis.rst
   * - 02
     - detailed placement
     - +0.187
     - 0
     - not repaired
     -
     -
     - 1,463,543 (57%)
     - run-02-placement.rst
   * - 03
     - routed, ECO
     - +0.633 (flow), +0.314 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 88 edges over the reserve
     - 0
     - 1,519,359 (59.2%)
     - run-03-route.rst
   * - 04
     - sign-off without testbench groups
     - +0.314
     - 0
     - +0.085
     -
     - 3 (NW.b1)
     - 1,519,359 (59.2%)
     - run-04-first-signoff.rst
   * - between 04 and 05
     - full sign-off, 2.4 um lift
     - -0.227
     - -0.819
     - +0.004
     -
     - 3 (NW.b1)
     - 1,514,126 (59.0%)
     - run-05-signoff.rst
   * - 05
     - full sign-off
     - +0.141
     - 0
     - +0.093
     - 110 (108 edges) over the reserve
     - 0
     - 1,515,551 (59.06%)
     - run-05-signoff.rst
   * - 06
     - full sign-off from a clean checkout
     - +0.141
     - 0
     - +0.093
     - 110 (108 edges) over the reserve
     - 0
     - 1,515,551 (59.06%)
     - run-06-clean-signoff.rst
   * - 07
     - full sign-off of the rebuilt layout: routing channels, decap
     - +0.051
     - 0
     - +0.058
     - 1 (1 edge) over the reserve
     - 0
     - 1,520,929 (59.27%)
     - run-07-channels-decap.rst
   * - 08
     - full sign-off and release run from a clean checkout of ``781e6f7``
     - +0.051
     - 0
     - +0.058
     - 1 (1 edge) over the reserve
     - 0
     - 1,520,929 (59.27%)
     - run-08-closure-release.rst
   * - 09
     - full sign-off: memories above the routing tile lines, ECO on the kit's via resistance
     - +0.169
     - 0
     - +0.101
     - none over the reserve
     - 0
     - 1,530,020 (59.62%)
     - run-09-route-tiles.rst
   * - 10
     - full sign-off and release run from a clean checkout of ``e9ae2d6``
     - +0.169
     - 0
     - +0.101
     - none over the reserve
     - 0
     - 1,530,020 (59.62%)
     - run-10-release.rst
   * - 11
     - first-peak ECO, first form, full sign-off
     - +0.146
     - 0
     - +0.068
     - none over the reserve
     - 0
     - ECO: 551 cells added, 8 removed
     - run-11-first-peak-first-form.rst
   * - 12
     - first-peak ECO, kept form, full sign-off
     - +0.153
     - 0
     - +0.072
     - none over the reserve
     - 0
     - ECO: 602 cells added, none removed or moved
     - run-12-first-peak-eco.rst
   * - 13
     - full sign-off of both releases and release run of the ECO from a clean checkout of ``228252c``
     - +0.153
     - 0
     - +0.072
     - none over the reserve
     - 0
     - ECO: 602 cells added, none removed or moved
     - run-13-release-1.1.rst
   * - 14
     - folded design through release 1.0's scripts with the frozen outline, full sign-off
     - +0.102
     - 0
     - +0.102
     - 4 edges 1 track over the reserve
     - 0
     - 1,024,472 cells, 22.41 mW
     - run-14-fold.rst
   * - 15
     - registers out of the every-cycle set, release 1.0's layout scripts; power, slack and clocks checks
     - +0.132
     - 0
     - +0.093
     - 3 edges 1 track over the reserve
     - not run
     - 37,014 cells after synthesis, 19.81 mW
     - run-15-registers.rst
   * - 16
     - clock tree for power and routing margin at the memories' corners, full sign-off
     - +0.343
     - 0
     - +0.100
     - none over the reserve, west ends 2, 1 and 4 tracks
     - 0
     - 18.71 mW
     - run-16-clock-tree-routing.rst
   * - 17
     - full sign-off and release run of release 1.2 from a clean checkout of ``0622258``, release run at ``ab254f5``
     - +0.343
     - 0
     - +0.100
     - none over the reserve, west ends 2, 1 and 4 tracks
     - 0
     - 964,807 cells, 18.71 mW
     - run-17-release-1.2.rst
   * - 18
     - release 1.2 at 130 MHz (first landing, ``188633d``), full sign-off in the working checkout
     - +0.095
     - 0
     - +0.093
     - one Metal2 edge 1 track over
     - 0
     - 975,891 in cells, 19.75 mW
     - run-18-first-landing-130mhz.rst
   * - 19
     - release 1.3 candidate: address select, early TCG memory clock, ECO on sign-off parasitics; full sign-off
       with ``--record`` in the working checkout (``26767e0``, ``1b32267``)
     - +0.465
     - 0
     - +0.104
     - none over the reserve, west ends 1, 1 and 3 tracks
     - 0
     - 989,057 in cells, 19.75 mW
     - run-19-address-clock-eco.rst
   * - 20
     - release 1.3 from a clean checkout of ``e935fd5``: ``make signoff`` (every own check, SIGNOFF PASS) and
       the release run
     - +0.465
     - 0
     - +0.104
     - none over the reserve, west ends 1, 1 and 3 tracks
     - 0
     - 989,057 in cells, 19.75 mW
     - run-20-release-1.3.rst
   * - 21
     - release 1.4 base: release 1.3 with 42 spare islands, own checks and sign-off in the working checkout
       (``0998504``); all passed but ``record``, whose power and setup figures were then written
     - +0.236
     - 0
     - +0.092
     - none over the reserve, west ends 2, 2 and 4 tracks, islands 5
     - 0
     - 997,878 in cells, 20.81 mW
     - run-21-spare-base.rst
   * - 22
     - release 1.4 ECO: the CLIP change on run 21's base in metal only, own checks and sign-off with
       ``--record`` in the working checkout (``8ec6884``); all passed but one planted fault's pass line
     - +0.240
     - 0
     - +0.094
     - none over the reserve, west ends 2, 2 and 6 tracks, islands 5
     - 0
     - 997,878 in cells, 20.86 mW
     - run-22-clip-eco.rst
   * - 23
     - release 1.4 from a clean checkout of ``29d5c77``: ``make signoff`` (base and ECO, every own check, SIGNOFF
       PASS for both) and the release run of each configuration
     - +0.236 (base), +0.240 (ECO)
     - 0
     - +0.092, +0.094
     - none over the reserve, west ends 2, 2 and 4 (base) and 2, 2 and 6 (ECO) tracks, islands 5
     - 0
     - 997,878 in cells, 20.81 and 20.86 mW
     - run-23-release-1.4.rst
   * - 24
     - maitland_gpe64, first full pass: synthesis, layout to views, own checks and sign-off in the working
       checkout (``8acbcca``); SIGNOFF FAIL on ``constrained`` (stopped spare clocks), ``faults`` (own checks
       failing on the clean layout) and ``record`` (no row yet)
     - +0.330
     - 0
     - +0.099
     - 0 and 0 tracks at two gate memories' west ends, 2 and 0 round two islands
     - 0
     - 3,460,765 die, 20.58 mW
     - run-24-derivative-first-pass.rst
   * - 25
     - maitland_gpe64 closed: layout to views, own checks and sign-off with ``--record`` in the working checkout
       (``2c281ef``); SIGNOFF PASS, every own check passed
     - +0.404
     - 0
     - +0.100
     - none over the reserve, west ends 1, 2 and 2 tracks, islands 4
     - 0
     - 3,460,765 die, 21.14 mW
     - run-25-derivative-closure.rst
   * - 26
     - release 1.5 from a clean checkout of ``a150b14``: ``make signoff`` (base, ECO and maitland_gpe64, every own
       check, SIGNOFF PASS for all three; every final DEF equal to runs 21, 22 and 25) and the release run of
       each configuration
     - +0.236 (base), +0.240 (ECO), +0.404 (maitland_gpe64)
     - 0
     - +0.092, +0.094, +0.100
     - none over the reserve; west ends 2, 2 and 4 (base), 2, 2 and 6 (ECO), 1, 2 and 2 (maitland_gpe64) tracks
     - 0
     - 20.81, 20.86 and 21.14 mW
     - run-26-release-1.5.rst
   * - 27
     - release 1.6, the fold of the ``CLIP`` change and a first layout of maitland_gpe in the working checkout,
       signed off through the ``rtl`` check
     - +0.405 (timing ECO)
     - 0
     - +0.101 (timing ECO)
     - none over the reserve; west ends 1, 1 and 3 tracks
     - not run
     - 20.38 mW, start 54.33%
     - run-27-release-1.6-first-pass.rst
   * - 28
     - release 1.6 closed in the working checkout: the high-effort netlist, the west-end adjustment, the band
       gates after the trial ECO, every own check, ``signoff run --record``
     - +0.428
     - 0
     - +0.100
     - none over the reserve; west ends 2, 2 and 4 tracks; 5 round the islands
     - 0 (main and extra rules)
     - 20.04 mW, start 53.98%
     - run-28-release-1.6-closure.rst
   * - 29
     - release 1.6 from a clean checkout of ``9f8ea0c``: ``make signoff`` (maitland_gpe and maitland_gpe64, every
       own check, SIGNOFF PASS for both; final DEFs equal to runs 28 and 25) and the release run of each
       configuration
     - +0.428 (maitland_gpe), +0.404 (maitland_gpe64)
     - 0
     - +0.100, +0.100
     - none over the reserve; west ends 2, 2 and 4 (maitland_gpe), 1, 2 and 2 (maitland_gpe64) tracks
     - 0
     - 20.04 and 21.14 mW
     - run-29-release-1.6.rst
