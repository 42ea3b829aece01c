# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 at 120 MHz, with six SRAMs.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.1 (commit `228252c`) is the signed-off release.** HEAD is the candidate for release 1.2, a new
implementation of release 1.1's function that must draw at most 21.3 mW on the workload, 5% below release 1.1.
Release 1.2 is not signed off: its power goal and the global route margin stand in `signoff/pending` (see Status).

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.2 candidate | HEAD | release 1.1's function in the sources, built again from the netlist | not signed off (run 14) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.1 228252c`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.0's commit rebuilds its routed layout byte for byte; release 1.1's commit rebuilds release
1.0 and then applies the first-peak ECO to it (run 13). The sign-off command's `lock` check of an older commit
passes only against the locked files of that release.

Release 1.2 starts from release 1.1's function as source. The RTL, model and testbench changes of the first-peak
ECO are folded into `rtl/`, `tb/`, `model/` and `tests/cases/`, so the testbench is release 1.1's, and the layout
is built again from the synthesized netlist. The die and core that release 1.0 froze at RTL freeze are inputs of
the floorplan. The `make test` and `make signoff` targets run a lockstep simulation of the RTL against release
1.1's RTL, which is taken from commit `228252c`, and compare every output port on every cycle.

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The release 1.2 column holds the figures of run 14, the
folded design through release 1.0's scripts (commit `bf311fc` with the views of `9f25904`).

| Target | Specification | Release 1.2 candidate (run 14) | Release 1.1 (run 13) | Status of the candidate |
|---|---|---|---|---|
| Throughput | 360 Msample/s | 360.01 Msample/s | 360.01 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | met |
| Workload power | at most 21.3 mW (release 1.2) | 22.41 mW | 22.46 mW | not met, pending |
| Setup at 120 MHz, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 | +0.102 ns | +0.153 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.102 ns | +0.072 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes | met in both modes, port skew 0.156 (functional), 0.443 (shift) ns | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | 2,298.24 x 1,149.12 um (2,640,954 um2), the frozen die and core; 54.43% at the start | the same die | met |
| Global routing | no gcell edge over the reserved capacity | 4 edges 1 track over | none after the ECO's last global route | not met, pending |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | 100.0% and 100.0% | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.064% on the worst rail | 0.088% | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | the same | met |
| Scan | 8 chains | 8 chains of 1,192 and 1,193 flip-flops (9,537), flushed by the shift simulation | the same | met |
| Clock gating | throughout | 97.4% of 9,537 flip-flops behind one of 143 clock gates | 97.4% of 9,537 | met |
| Memory test | the BIST pins are tied off, so through the ring | March C- over the six memories, no mismatch | the same | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,743 after synthesis | 37,743 in the synthesis of the patched RTL | within the ceiling, 22% over the plan |

The own checks (`make own-checks`) measure the scan, clock gating, slice, memory test, global route, pin and
utilization figures.

## Status

Closed for the release 1.2 candidate: the fold of release 1.1's function into the sources, with the locked
testbench equal to the project's and every test of release 1.1 in the main configuration; the frozen die and core
as inputs of the floorplan, held by the floorplan check; a lockstep simulation against release 1.1's RTL, seen to
fail on two planted faults; the chain rule of the floorplan check on the routed layout, seen to fail on a broken
link; a check of the abstract's pins against release 1.1's, seen to fail on a moved pin; a table of power by clock
gate, group and unit from a sign-off run (`flow/power_table.py`). The sign-off of run 14 passed every check but
the power goal and the fault of the global route check (after the views were updated and a stale placed DEF was
written again).

Open:

- Power: 22.41 mW on the workload against the goal of 21.3 mW (run 14). The registers, enables and clock tree of
  release 1.2 are still to come.
- Global route: run 14 ended with 4 gcell edges 1 track over the reserve at the west end of the lane 1 gate
  memory. The tile rows there end global routing at capacity in releases 1.0 and 1.1 too. Detailed routing ended
  with no violation.
- The lockstep simulation runs with `scan_en` and `test_mode` at 0, three lanes, six of the 32 laws in its
  traffic, and resets at random times rather than in every cycle of a crossing.
- The 1.0 testbench shapes its random bursts with `$exp(-(x) ** 2)`, which SystemVerilog evaluates as exp(+x^2), so
  those bursts grow and clip. The locked testbench keeps it; the first-peak tests use the intended shape.
- The sign-off command's equivalence check notes that 576 of 30,005 compare points rest on 20,000 random cycles
  rather than a proof (envelope registers and squares). The project's own equivalence check of the synthesized
  netlist proves it equal to the RTL.
- 77.9% of the gate memories' capture registers lay within 30 um of `A_DOUT` in release 1.0, because each read bit
  feeds five of them; not measured again.
- Four mutants survive, two in each set, as in releases 1.0 and 1.1. Other draws of the mutant sets (seeds 2 and
  3) let up to five mutants of the synchronizers, resets and core bridge survive; by reading the RTL, no input
  that the specification allows shows any of them.
- Inputs of the clock tree's buffers saw up to 268 ps at the slow corner in release 1.0; the own clock report
  holds only the clock pins of registers, memories and clock gates to 150 ps.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells. `make signoff` runs them.
  Density rules are checked in neither run.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, the
early sign-off of the placed design and the lockstep simulation against release 1.1 (`make check-lockstep`, which
needs the checkout's history back to commit `228252c`). `make signoff` rebuilds everything from a clean checkout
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
