# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 with six SRAMs, at 130 MHz in release 1.3 and at 120 MHz in
release 1.2.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.3 is commit `e935fd5`, the 130 MHz grade.** A clean checkout of it ended `make signoff` in SIGNOFF
PASS with every own check passing, and its release run passed (run 20). Release 1.2, commit `ab254f5`, stays the
120 MHz part.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.3 | `e935fd5` | release 1.2's function at 130 MHz (`clk_core` 7.692 ns), latency 16 cycles, interface unchanged | SIGNOFF PASS, release run passed (run 20) |
| 1.2 | `ab254f5` | release 1.1's function with 531 flip-flops fewer, a clock tree built for power and routing margin at the gate memories, 120 MHz | SIGNOFF PASS, release run passed (run 17) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.2 ab254f5`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.2 is the 120 MHz part: its commit rebuilds run 17's final layout byte for byte (checked
again in run 18) and passes `lock` only against the locked limits of release 1.2, whose `clk_core` is 8.333 ns.
Release 1.0's commit rebuilds its routed layout byte for byte; release 1.1's commit rebuilds release 1.0 and then
applies the first-peak ECO to it (run 13).

Release 1.3 is release 1.2's RTL and layout flow with the period cut to 7.692 ns. The first landing, release 1.2
unchanged at the new period (run 18), already closed every setup group on the final layout, the beamformer
address the worst at +0.092 ns with 1.72 ns of hold cells on it, and drew 19.75 mW. Three changes followed
(run 19): `bf_valid` and `bf_sos` select the TCG memory's address last, the TCG memories' clocks leave the tree's
balancing chain about 0.3 ns early, and the timing ECO repairs on the slow corner's sign-off parasitics. No group
needed retiming, so the multiply, the Hilbert sums and the gate unit's clock-gate enables are those of release
1.2, no flip-flop was added, and the every-cycle set keeps its 2,425 flip-flops.

| Worst setup slack, final layout, slow corner (ns) | 1.2 at 120 MHz (run 17) | 1.2 at 130 MHz (run 18) | 1.3 (run 19) |
|---|---|---|---|
| gate-unit clock-gate enables | +0.300 | +0.118 | +0.412 |
| beamformer inputs to the TCG memory address | +0.700 | +0.092 | +0.508 |
| Hilbert sums | +0.422 | +0.196 | +0.423 |
| TCG multiply | +0.495 | +0.479 | +0.660 |
| TCG memory reads | +0.627 | +0.213 | +0.558 |
| gate memory reads | +1.213 | +0.580 | +0.457 |
| divider, packer | +0.518, +1.550 | +0.486, +0.598 | +0.419, +1.148 |
| crossings, output ports | +2.474, +0.934 | +1.889, +0.685 | +1.739, +0.845 |
| sign-off setup, hold | +0.343, +0.100 | +0.095, +0.093 | +0.465, +0.104 |
| workload power (mW) | 18.71 at 120 MHz | 19.75 | 19.75 |

The group figures come from `make group-slack` on the hand-off parasitics, which are extracted as sign-off
extracts them; the full before-and-after table, with power by group and unit, is in run 20's record. The lockstep
simulation runs release 1.2's RTL, taken from commit `ab254f5`, beside the RTL and compares every output port on
every cycle, with traffic over all 32 laws (`make check-lockstep`).

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The release 1.3 column holds the figures of run 20, a
clean checkout of commit `e935fd5`, which equal those of run 19 in the working checkout; the release 1.2 column
those of run 17 on commit `0622258`.

| Target | Specification | Release 1.3 (run 20) | Release 1.2 (run 17) | Status |
|---|---|---|---|---|
| Throughput | 390 Msample/s (release 1.3), 360 Msample/s (release 1.2) | 390.02 Msample/s | 360.01 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | met |
| Workload power | at most 21.3 mW, at the release's clock | 19.75 mW at 130 MHz | 18.71 mW at 120 MHz | met |
| Setup, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 at 7.692 ns (release 1.3), 8.333 ns (release 1.2) | +0.465 ns | +0.343 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.104 ns | +0.100 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.313 (functional), 0.335 (shift) ns | met; port skew 0.141, 0.213 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories | 174 ps and 140 ps at the slow corner, both modes | 179 ps and 135 ps | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | the frozen die and core, 2,298.24 x 1,149.12 um (2,640,954 um2); 53.13% at the start | the same die; 52.89% | met |
| Global routing | no gcell edge over the reserve; one track to spare at the gate memories' west ends | none over; 1, 1 and 3 tracks at the west ends; 31 edges on the die within one track | none over; 2, 1 and 4 tracks; 26 within one track | met |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | 100.0% and 100.0% | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.054% on the worst rail | 0.065% | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | no DRC marker (main and extra rules), LVS clean, no antenna violation | met |
| Scan | 8 chains | 8 chains of 1,125 and 1,126 flip-flops (9,006), flushed by the shift simulation | the same | met |
| Clock gating | throughout | 97.3% of 9,006 flip-flops behind one of 146 clock gates | the same | met |
| Memory test | the BIST pins are tied off, so through the ring | March C- over the six memories at 7.692 ns, no mismatch | March C- at 8.333 ns | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,620 after synthesis | 37,008 | within the ceiling, 21% over the plan |

The own checks (`make own-checks`) measure the scan, clock gating, clock slew, slice, memory test, global route,
pin, lockstep and utilization figures.

## Status

Closed for release 1.3: the new period in the constraints, `design.json` and the locked limits; the worst-slack
table by path group at placement, after the tree and on the final layout (`make group-slack`, runs 18 and 19);
the TCG memory address selected last by `bf_valid` and `bf_sos` and the TCG memories clocked early (design review
V1); the timing ECO on the slow corner's sign-off parasitics; the lockstep against release 1.2 with traffic over
all 32 laws and the directed `last_word` and `meeting` cases (V2, V4), each seen to fail on a planted fault; the
filter's gain by carrier, the ripple period and the first-peak gap table at 120 and 130 Msample/s, with the
model's gap-table test at both rates (V5); the clock tree rules at both corners in both modes; the global route
check's list of the die's edges within one track; the pins equal to release 1.2's abstract; the views at
7.692 ns; the review rows V1 to V5; the sign-off in the working checkout (run 19); and the sign-off from a
clean checkout with the release run (run 20).

Open:

- The retiming steps of the plan (partial products of the multiply in the stage before, a balanced Hilbert adder
  tree, the gate unit's clock-gate enables from values known a cycle earlier with the gate words read a cycle
  earlier) were not made. The plan makes them only where sizing cannot close a group, and every group closed by
  sizing (run 19: +0.660, +0.423 and +0.412 ns), so release 1.3 adds no flip-flop and its every-cycle set keeps
  release 1.2's 2,425. The `last_word` and `meeting` cases are in place for such a change. A trial that read the
  gate words a cycle earlier failed the `sweeps` scenario on back-to-back 4-sample sweeps, whose next gate-0 word
  reached the staging set while the running sweep's first sample was compared, so such a change must handle
  those.
- Port skew rose to 0.313 ns in the functional mode and 0.335 ns in shift mode (release 1.2: 0.141 and
  0.213 ns), at a lane 1 input register and a gate unit read register, and the latest arrival to 2.196 ns
  (1.90 ns). The TCG memories' clocks arrive 0.46 to 0.65 ns before their lane's flip-flops at the slow corner.
  The sign-off's bounds (0.5 ns with memories in the functional mode, 1.2 ns in shift mode) are met.
- The die has 31 gcell edges within one track of global routing (release 1.2: 26), none over; the tightest lie
  along the west edge near the beamformer pins. The one-track rule is held at the gate memories' west ends only.
- The gate memories' capture registers lie near their loads, not within 30 um of `A_DOUT`; their read paths keep
  +0.457 ns at 7.692 ns (run 19).
- The lockstep simulation runs with `scan_en` and `test_mode` at 0, three lanes, and resets at random times rather
  than in every cycle of a crossing; its `config`, `sweeps` and `resets` scenarios use six laws each. A gate
  write that meets a staging read by chance in the random scenarios is compared with release 1.2 only.
- The 1.0 testbench shapes its random bursts with `$exp(-(x) ** 2)`, which SystemVerilog evaluates as exp(+x^2), so
  those bursts grow and clip. The locked testbench keeps it; the first-peak tests use the intended shape.
- The sign-off command's equivalence check notes that some compare points rest on 20,000 random cycles
  rather than a proof (530 of 28,346 in runs 19 and 20); the project's own equivalence check proves the
  synthesized netlist equal to the RTL.
- Three mutants of the sign-off's set survive that predate release 1.2 (a synchronizer stage and a filter flag
  without reset, and the record sequencer's check state), and one in the sideband clock gate of release 1.2, which
  changes no port and which the lockstep's activity bound catches. By reading the RTL, no input that the
  specification allows shows the other three.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells. `make signoff` runs them.
  Density rules are checked in neither run.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test; release 1.2's changes come from the power analysis of run 15, and release
1.3's address change from the worst-slack table of run 18.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, the
early sign-off of the placed design and the lockstep simulation against release 1.2 (`make check-lockstep`, which
needs the checkout's history back to commit `ab254f5`). `make signoff` rebuilds everything from a clean checkout
to GDS and the hand-off views, runs the project's own checks (`make own-checks`) and then the full `signoff run`.
Run it with `HOME` set: with `HOME` unset, the layout extractor of the sign-off command's LVS check crashed at
start-up (run 10). The `lock` check is judged only where the sign-off command finds the locked limits beside the
checkout. `make views` writes GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC into
`build/flow/handoff/`, and `make update-views` copies the committed ones into `views/`.

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with OpenROAD and KLayout, Verilator,
Python 3 with NumPy (and SciPy for the coefficient design in `model/hilbert_design.py`), and the IHP SG13G2 PDK in
`$PDK_ROOT`. Synthesis, place and route, simulation and equivalence run on the tools that `tools/README.rst`
lists, with every tool-specific command in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes with the pin order, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, Hilbert coefficient design, case generator |
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/`, `tests/lockstep/` own simulations; `tests/faults/` planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, grid, scan, bit-slice placement, clock tree, decap, routing, ECO and view scripts |
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes, as `make views` writes them |
| `signoff/` | sign-off configuration, locked limits, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
