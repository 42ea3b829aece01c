# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 at 120 MHz, with six SRAMs.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.2 is commit `ab254f5`.** It is a new implementation of release 1.1's function that draws 18.71 mW on
the workload, 17% below release 1.1 and under the goal of 21.3 mW. A clean checkout of `0622258` with the locked limits
beside it and `HOME` set ran `make signoff` in 46 minutes: every own check passed and the sign-off ended in
SIGNOFF PASS (32 passed, with `lock`, `rebuilt`, `goals`, `faults` and `record` judged). Its first release run
failed on the two memory faults, whose patches no longer applied to release 1.1's testbench. The clone was
fast-forwarded to `ab254f5`, which mends those patches and changes nothing that the build reads, and
`signoff run signoff/maitland_gpe.toml --release` on the same build ended in SIGNOFF PASS with 22 of 22 faults
(run 17). The final DEF is byte-identical to that of run 16 in the working checkout. Later commits change
documents only.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.2 | `ab254f5` | release 1.1's function with 531 flip-flops fewer, a clock tree built for power and routing margin at the gate memories | SIGNOFF PASS, release run passed (run 17) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.1 228252c`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.0's commit rebuilds its routed layout byte for byte; release 1.1's commit rebuilds release
1.0 and then applies the first-peak ECO to it (run 13). The sign-off command's `lock` check of an older commit
passes only against the locked files of that release.

Release 1.2 starts from release 1.1's function as source: the RTL, model and testbench changes of the first-peak
ECO are folded into `rtl/`, `tb/`, `model/` and `tests/cases/`, and the layout is built again from the
synthesized netlist inside the die and core that release 1.0 froze (run 14). The power came from three steps,
each measured on a full layout before the next (runs 15 and 16):

| Step | Power (mW) | Clock tree, registers, logic, memories (mW) | Setup, hold (ns) | Worst peak clock-gate enable (ns) |
|---|---|---|---|---|
| release 1.1 (run 13) | 22.46 | 5.71, 12.33, 3.64, 0.79 | +0.153, +0.072 | +0.057 |
| fold, release 1.0's scripts (run 14) | 22.41 | 5.74, 12.32, 3.56, 0.79 | +0.102, +0.102 | +0.025 |
| registers out of the every-cycle set (run 15) | 19.81 | 5.33, 10.30, 3.39, 0.79 | +0.132, +0.093 | +0.046 |
| clock tree for power, routing margin (run 16) | 18.71 | 4.33, 10.27, 3.34, 0.79 | +0.343, +0.100 | +0.300 |

The analysis that chose the steps is in `runs/power-1.1/` and run 15's record: 3,097 flip-flops were clocked
on every cycle of a sweep. The in-phase, RF, envelope and valid stages beside the Hilbert delay line held values
that the delay line's taps already hold, and the RTL now takes those from the taps; with the constant and
sign-copy bits of the filter terms and squares, 531 flip-flops left. A lockstep
simulation against release 1.1's RTL, taken from commit `228252c`, compares every output port on every cycle
(`make check-lockstep`). The clock gates now sit at their registers with leaves sized by load and every clock
pin within 200 ps, and global routing keeps at least one track at the gate memories' west ends.

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The release 1.2 column holds the figures of run 17 on
commit `0622258`, which equal those of run 16 in the working checkout.

| Target | Specification | Release 1.2 (run 17) | Release 1.1 (run 13) | Status |
|---|---|---|---|---|
| Throughput | 360 Msample/s | 360.01 Msample/s | 360.01 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | met |
| Workload power | at most 21.3 mW (release 1.2) | 18.71 mW | 22.46 mW | met |
| Setup at 120 MHz, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 | +0.343 ns | +0.153 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.100 ns | +0.072 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes, port skew 0.141 (functional), 0.213 (shift) ns | port skew 0.156, 0.443 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories (release 1.2) | 179 ps and 135 ps at the slow corner, both modes | trunk inputs up to 268 ps, ECO leaves 420 ps | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | the frozen die and core, 2,298.24 x 1,149.12 um (2,640,954 um2); 53.09% at the start | the same die | met |
| Global routing | no gcell edge over the reserve; one track to spare at the gate memories' west ends (release 1.2) | none over; 2, 1 and 4 tracks at the west ends | none over, no margin there | met |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | 100.0% and 100.0% | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.065% on the worst rail | 0.088% | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | the same | met |
| Scan | 8 chains | 8 chains of 1,125 and 1,126 flip-flops (9,006), flushed by the shift simulation | 9,537 in 8 chains | met |
| Clock gating | throughout | 97.3% of 9,006 flip-flops behind one of 146 clock gates | 97.4% of 9,537 | met |
| Memory test | the BIST pins are tied off, so through the ring | March C- over the six memories, no mismatch | the same | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,014 after synthesis | 37,743 | within the ceiling, 19% over the plan |

The own checks (`make own-checks`) measure the scan, clock gating, clock slew, slice, memory test, global route,
pin, lockstep and utilization figures.

## Status

Closed for release 1.2: the fold of release 1.1's function into the sources with release 1.1's
testbench; the frozen die and core as inputs of the floorplan; the power analysis by clock gate, group and unit;
531 flip-flops out of the every-cycle set and one new enable, each checked by the lockstep simulation against
release 1.1's RTL; the clock tree built for power with every tree pin within 200 ps, checked at both corners in
both modes; at least one track of global routing margin at the gate memories' west ends, checked from the
router's segments; the chain rule on the routed layout; the pins equal to release 1.1's abstract; the review of
the plan (rows P1 to P5 of the design review); the views of release 1.2; and the sign-off and release run from a
clean checkout (run 17); CI on a clean clone of `0622258` (7 min 20 s). Every new check was seen to fail on a
planted fault.

Open:

- The die outside the gate memories' west ends has no track to spare at some edges (26 edges within one track,
  the tightest at the lane 0 TCG memory's south-west corner), though none is over. Via windows at the other
  memory corners moved the tightest edge from corner to corner and cut rail pieces off east of the gate memories
  (run 16 record), so only the west ends carry the one-track rule.
- The gate memories' capture registers now lie up to about 800 um from `A_DOUT`, which the plan accepts where a
  read bit feeds several registers; their read paths keep their slack at sign-off.
- A power recovery pass after the tree saved 0.005 mW for 0.33 ns of setup slack and was left out; the timing
  repair already sizes cells for slack and area (run 16 record).
- The lockstep simulation runs with `scan_en` and `test_mode` at 0, three lanes, six of the 32 laws in its
  traffic, and resets at random times rather than in every cycle of a crossing.
- The 1.0 testbench shapes its random bursts with `$exp(-(x) ** 2)`, which SystemVerilog evaluates as exp(+x^2), so
  those bursts grow and clip. The locked testbench keeps it; the first-peak tests use the intended shape.
- The sign-off command's equivalence check notes that some compare points rest on 20,000 random cycles
  rather than a proof (565 of 28,346 in run 16); the project's own equivalence check proves the synthesized netlist equal to
  the RTL.
- Three mutants of the sign-off's set survive that predate release 1.2 (a synchronizer stage and a filter flag
  without reset, and the record sequencer's check state), and one in the new sideband clock gate, which changes
  no port and which the lockstep's activity bound catches. By reading the RTL, no input that the specification
  allows shows the other three.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells. `make signoff` runs them.
  Density rules are checked in neither run.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test; release 1.2's changes come from the power analysis of run 15.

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
