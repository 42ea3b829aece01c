# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 with six SRAMs at 130 MHz. Release 1.6 lays it out again with the
`CLIP` status bits of release 1.4 in its sources and its spare cells' clocks stopped. A second product,
`maitland_gpe64` (Maitland-GPE-64, release 1.5), has the same function with 64 focal laws per lane, nine SRAMs and
its own outline, and is built from the same sources.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.6 is commit `9f8ea0c` (run 29): `maitland_gpe` laid out anew with `CLIP` in its gates, and
`maitland_gpe64` unchanged, both signed off from this commit.** A clean checkout of it ended `make signoff` in
SIGNOFF PASS for `maitland_gpe` and `maitland_gpe64`, with every own check passing, `maitland_gpe`'s final DEF equal
to run 28's and `maitland_gpe64`'s to run 25's byte for byte, and the release run of each configuration passed
(run 29). The figures below come from run 28 at commit `1189641` in the working checkout, which run 29 repeated
exactly, unless a row names another run. The documents and run records landed after the release commit.

Release 1.6 folds release 1.4's `CLIP` change into `rtl/`, `tb/`, `model/` and `tests/cases/`, so `tb/` equals the
locked testbench, and lays out `maitland_gpe` anew in the frozen outline with release 1.4's memory places and
pins. The spare-cell islands stay, each lane band's spare flip-flops hang from a clock gate held off by a
flip-flop, and each TCG memory's clock offset is set to -0.35 ns. Synthesis keeps its high-effort build alone,
which saves 975 cells and 0.34 mW against the build that its estimate preferred (specification, section
*Release 1.6*). The part draws 20.04 mW against 20.86 mW for release 1.4, under the locked 20.4 mW. The ECO stage
of release 1.4, its configuration and `eco/clip/` have left the tree, so release 1.4's base and ECO are rebuilt
from release 1.5's commit `a150b14` (`make signoff` there). `maitland_gpe64` is unchanged: its copy applies no
patch, and its netlist and final DEF are run 25's.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.6 | `9f8ea0c` | `maitland_gpe` laid out anew with `CLIP` in its gates and its spare clocks stopped, 20.04 mW; `maitland_gpe64` unchanged | SIGNOFF PASS for `maitland_gpe` and `maitland_gpe64`, release runs passed (run 29) |
| 1.5 | `a150b14` | release 1.4's `maitland_gpe` unchanged, and `maitland_gpe64` with 64 laws per lane, nine SRAMs, 50 spare-cell islands, 130 MHz | SIGNOFF PASS for the base, the ECO and `maitland_gpe64`, release runs passed (run 26) |
| 1.4 | `29d5c77` | release 1.3 with `CLIP` bits in `STATUS`, as a metal-only ECO on a base with 42 spare-cell islands | SIGNOFF PASS for the base and the ECO, release runs passed (run 23) |
| 1.3 | `e935fd5` | release 1.2's function at 130 MHz (`clk_core` 7.692 ns), latency 16 cycles, interface unchanged | SIGNOFF PASS, release run passed (run 20) |
| 1.2 | `ab254f5` | release 1.1's function with 531 flip-flops fewer, a clock tree built for power and routing margin at the gate memories, 120 MHz | SIGNOFF PASS, release run passed (run 17) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.5 a150b14`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.6's `make signoff` builds and signs off both products in turn, each from its own sources:

| Part | Sources | Final layout | Views | Own checks | Sign-off |
|---|---|---|---|---|---|
| `maitland_gpe` | `rtl/`, `NUM_LAWS` = 32 | `make eco` | `make views` (kept in `views/`) | `make own-checks` | `signoff run signoff/maitland_gpe.toml` |
| `maitland_gpe64` | `make gpe64-copy`: `rtl/` with `NUM_LAWS` = 64 (`build/gpe64/`) | `make gpe64-eco` | `make gpe64-views` (kept in `views/gpe64/`) | `make own-checks-gpe64` | `make gpe64-signoff` |

Release 1.5's commit rebuilds release 1.4's base and its `CLIP` ECO byte for byte (run 26), release 1.3's commit
run 20's layout, and release 1.0's commit its routed layout. Release 1.2's commit passes `lock` only against the
locked limits of its time, whose `clk_core` is 8.333 ns.

`maitland_gpe` of release 1.6 against release 1.4's ECO, both from the sign-off command at the slow corner unless
named. Run 28's record holds the full tables, with power by group and unit. The per-lane figures of release
1.4's ECO come from this release's group slack report on run 26's ECO layout.

| Figure | Release 1.4 ECO (run 22, equal in run 26) | Release 1.6 (run 28) |
|---|---|---|
| setup, hold (ns) | +0.240, +0.094 | +0.428, +0.100 |
| TCG memory reads by lane (ns) | +0.241, +0.278, +0.249 | +0.463, +0.470, +0.488 |
| gate memory reads by lane (ns) | +0.687, +0.612, +0.569 | +0.939, +0.677, +1.000 |
| Hilbert sums by lane (ns) | +0.435, +0.277, +0.538 | +0.408, +0.497, +0.678 |
| gate-unit enables by lane (ns) | +0.369, +0.463, +0.300 | +0.402, +0.494, +0.403 |
| beamformer address by lane (ns) | +0.448, +0.885, +0.569 | +0.402, +0.435, +0.763 |
| TCG memory clock offsets (ns) | -0.116, -0.162, +0.034, from the tree | -0.352, -0.345, -0.416, set at -0.35 |
| workload power, typical (mW) | 20.86 of 21.3: clock 5.30, registers 11.13, logic 3.56, memories 0.87 | 20.04 of 20.4: clock 5.00, registers 10.72, logic 3.44, memories 0.87 |
| spare cells' power (mW) | 1.00 | 0.03 |
| cells after synthesis | 37,620 and 61 spares used | 37,755 |
| start utilization, floorplan report and own check | 53.93%, 53.73% | 53.98%, 53.79% |
| spares | 42 islands, 1,134 cells, 144.8 um | the same islands and 12 band cells, 144.8 um, 0 of 3,480 pins blocked |
| clock buffers, latest arrival (ns) | 1,815, 2.068 | 1,794, 1.985 |
| worst clock slew, buffers and registers (ps) | 178, 136 | 192, 135 |
| port skew, functional and shift (ns) | 0.236 | 0.177, 0.185 |
| global route margin: die, west ends, islands (tracks) | 0; 2, 2, 6; 5 | 0; 2, 2, 4; 5 |
| static drop | 0.063% | 0.064% |

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The release 1.6 column holds the figures of run 28 in the
working checkout at commit `1189641`, and the release 1.4 column those of run 23, a clean checkout of commit
`29d5c77`, equal to release 1.5's run 26.

| Target | Specification | Release 1.6 (run 28) | Release 1.4 ECO (run 23) | Status |
|---|---|---|---|---|
| Throughput | 390 Msample/s | 390.02 Msample/s | 390.02 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | met |
| Workload power | at most 20.4 mW (release 1.4: 21.3 mW), aim about 20.0 mW | 20.04 mW | 20.86 mW | met |
| Setup, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 at 7.692 ns | +0.428 ns | +0.240 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.100 ns | +0.094 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.177, 0.185 ns | met in both modes; port skew 0.236 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories, both corners and modes | 192 ps and 135 ps | 178 ps and 136 ps | met, 8 ps to spare at one buffer |
| TCG memory clock offsets | set on purpose and reported, aim -0.35 ns | -0.352, -0.345, -0.416 ns | from the tree, -0.116 to +0.034 ns | met |
| Outline and pins | the frozen die and core, release 1.4's memory places and pins, start utilization 53.5% to 54.5% | 2,298.24 x 1,149.12 um; 318 pins equal to release 1.4's abstract; 53.98% (own check 53.79%) | the same die and pins; 53.93% | met |
| Global routing | no gcell edge over the reserve; one track at the gate memories' west ends; three round each spare island | none over; 2, 2 and 4 at the west ends; 5 round the islands | none over; 2, 2 and 6; 5 | met |
| Spare cells | release 1.4's islands; spare clocks stopped; every spare pin reachable | 42 islands, every site within 144.8 um; 0.03 mW; 0 of 3,480 pins blocked | 42 islands; 1.00 mW; 27 outputs unreachable | met |
| Spare band for an ECO | one band's spares within the power limit | turned on alone: lane 1's band 20.315 mW, lane 2's 20.387 mW, lane 0's 20.460 mW; the trial's change in lane 1's band 20.335 mW | | met for lanes 1 and 2, lane 0's band 0.06 mW over |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% of 2,139 at both | 99.2% after routing | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.064% | 0.063% | met |
| DRC, LVS, antennas | none | none (main and extra rules) | none (main and extra rules) | met |
| Scan | 8 chains | 8 chains of 1,137 flip-flops (9,096 with 84 spares and 3 hold flip-flops), flushed | 8 chains of 1,136 and 1,137 (9,090) | met |
| Clock gating | throughout | 97.3% of 9,096 flip-flops | 96.4% of 9,090 | met |
| Memory test | through the ring | March C- over the six memories at 7.692 ns, no mismatch | the same on the patched RTL | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,755 after synthesis, 50,826 placed | 37,620 and 61 spares used | within the ceiling, 22% over the plan |

Targets of `maitland_gpe64`, from the locked limits of the derivative and the specification's section
*Maitland-GPE-64*; figures of run 26, a clean checkout of commit `a150b14`, equal to run 25's.

| Target | Specification | `maitland_gpe64` (run 26) | Status |
|---|---|---|---|
| Throughput | 390 Msample/s | 390.02 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | met |
| Workload power | at most 21.8 mW | 21.14 mW | met |
| Setup, slow corner, 250 ps | slack >= 0 at 7.692 ns | +0.404 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.100 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.272 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories | 185 ps and 144 ps | met, 15 ps to spare at one buffer |
| Memory clock offsets | A and B about -0.35 ns, gate memory about -0.30 ns, each reported | A -0.422, -0.425, -0.335; B -0.288, -0.405, -0.326; gate -0.294, -0.226, -0.328 ns | set and reported, up to 0.08 ns from the aim |
| Outline | twice as wide as tall, 53.75% start utilization (check 53.5% to 54.0%), at most 3,523,000 um2 | 2,630.88 x 1,315.44 um, 3,460,765 um2; 53.66% | met |
| Cells | at most 76,000 | 38,328 after synthesis, 54,585 placed | met |
| Global routing | no gcell edge over the reserve; one track at the gate memories' west ends; three round each island | none over; 1, 2 and 2 at the west ends; 4 round the islands | met, lane 0 at exactly one track |
| Spare cells | islands as release 1.4's; spare clocks stopped; every spare pin reachable | 50 islands, every site within 146.4 um, 2.1% of the cell area; 0.05 mW; 0 of 4,136 pins blocked | met, area 0.6 points over the plan |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% of 2,148 at both | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.136% | met |
| DRC, LVS, antennas | none | none (main and extra rules) | met |
| Scan | 8 chains | 8 chains of 1,167 flip-flops (9,336), flushed | met |
| Clock gating | throughout | 97.3% of 9,336 flip-flops | met |
| Memory test | through the ring | March C- over the nine memories, every word, no mismatch | met |
| Lockstep | every output equal to release 1.4's over laws 0 to 31 | 5 scenarios, every output on every cycle | met |

The own checks (`make own-checks` for `maitland_gpe`, `make own-checks-gpe64` for the derivative) measure the
scan, clock gating, clock slew, slice, memory test, global route, pin, lockstep, spare-cell, meeting-case,
mutant and utilization figures.

## Status

Closed for release 1.6 (figures of run 28 at commit `1189641`, repeated by run 29 on the release commit `9f8ea0c`):

- The fold: the four `CLIP` patches applied to `rtl/`, `tb/`, `model/` and `tests/cases/` without fuzz, `tb/`
  equal to the locked testbench, the lockstep against release 1.4's patched RTL from commit `29d5c77` with every
  output compared and the `clip` scenario (a planted difference caught), the derivative's copy with no patch and
  its netlist unchanged (MD5 `c33abf8b`), with CI passing on the landing (design review Y4).
- The specification's section *Release 1.6*: what synthesis added (the medium build, 975 cells; the high-effort
  build alone is used), the start utilization (53.98% in the floorplan report, 53.79% in the own check, window
  53.5% to 54.5%), the power plan and the measured power, the TCG memories' clock offsets with the cause of their
  loss in release 1.4, and the spare plan (Y1, Y3).
- The layout in the frozen outline with release 1.4's memory places and pins (`make check-pin-positions` against
  release 1.4's abstract), the band gates, every spare pin reachable, the TCG memory clock offsets at -0.35 ns and
  every own check passing; the views in `views/`, the pictures and the integration notes' section *Release 1.6*.
- Power 20.04 mW against the locked 20.4 mW, with the power table by clock gate, group and unit beside release
  1.4's ECO (run 28's record).
- Timing at both corners in both modes, the TCG memory reads at +0.463 ns against +0.241 ns in release 1.4.
- The meeting case on the RTL with the locked probe and on the synthesized and final netlists with a probe that
  rebuilds the `STATUS` write from the bridge's registers, each seen to fail on planted faults (Y5).
- The mutants: the bench runs `held_clock_resets`, which kills survivors 15 and 26; survivors 24 and 104 are shown
  to change no port by proofs on the RTL (`make check-mutant-proofs`), which fail on three planted faults
  (`tests/mutants/`).
- The trial ECO of the band gates on the final routed database, in a scratch variant (`make -f
  eco/trial/trial.mk`, run record *Trial ECO of release 1.6*), with its two findings taken into the design review
  (Y2, Y6, Y7).
- `make signoff` from a clean checkout of `9f8ea0c` with SIGNOFF PASS for both products and every own check, both
  final DEFs equal to runs 28 and 25, and the release run of each configuration (run 29, 94 min 26 s for `make
  signoff`).

Open for release 1.6:

- Lane 0's spare band turned on alone draws 20.460 mW in the trial, 0.06 mW over the 20.4 mW limit, and lane 2's
  20.387 mW, which leaves 13 uW for an ECO's logic, so only lane 1's band keeps a useful share for an ECO (design
  review Y7). Two gates per band, the high tie
  beside each gate and a copy of a slow trunk driver in the timing ECO were tried and set aside (run 28). The
  locked testbench's open-items list holds a single row `*`, and sign-off allows one list of open items, so this
  item is listed here and in the design review rather than as a pending row.
- Survivors 24 and 104 of the mutant draw stay survivors in sign-off's report, because the command cannot take a
  proof. The equivalence checker gave no answer on them within 840 s, so the proofs run on the open prover
  (`tests/mutants/README.rst`). The specification does not say whether `clk_core` may stop during a reset outside
  start-up, which decides whether survivors 15 and 26 can be seen at the ports.
- One clock buffer input reads 192 ps against 200 ps at the slow corner.
- The locked testbench fails a sweep-count read when `ring` follows `clip` in one run; each runs alone in the
  bench and in the checks.
- Some compare points of sign-off's equivalence check rest on 20,000 random cycles rather than a proof (527 of 28,355
  on `maitland_gpe`, run 28). Density rules are not checked, and the release runs leave out the extra DRC rules,
  which `make signoff` runs.

Carried from release 1.5, on `maitland_gpe64`: one clock buffer input at 185 ps; lane 0's gate memory west end at
exactly one track; memory clock offsets up to 0.08 ns from their aims; islands at 2.1% of the cell area against
1.5%; two mutants that by reading change no port, with no proof; the gate macro named by the copy step; a layout
SDC that holds `test_mode` at 0 in the tree, repair and timing ECO.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test. Release 1.6's RTL is release 1.5's with release 1.4's `CLIP` patch applied.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, the
rebuilt `STATUS` write strobe against the bridge's on the RTL and the meeting case on the synthesized netlist,
the early sign-off of the placed design, the lockstep simulation against release 1.4's patched RTL (`make
check-lockstep`, which needs the checkout's history back to commit `29d5c77`), the meeting case on the RTL, and
the derivative's checks on its copy (`make gpe64-ci`: the model at both law counts, the testbench with coverage and
mutants through `signoff run signoff/maitland_gpe64.toml --only lock,design,bench,coverage,mutants`, and the
meeting case; `make gpe64-lockstep`: its RTL beside release 1.4's patched RTL over laws 0 to 31), and its
synthesis, flow through global placement with the flow's checks, equivalence and early sign-off. CI took 15 min 42 s
on commit `9f8ea0c`, beside a sign-off run.

`make signoff` rebuilds everything from a clean checkout: `maitland_gpe` to GDS with its views and own checks
(`make own-checks`) and `signoff run signoff/maitland_gpe.toml`, then the derivative from its copy to GDS with its
views and own checks (`make own-checks-gpe64`) and `signoff run signoff/maitland_gpe64.toml` (`make
gpe64-signoff`). Run it with `HOME` set: with `HOME` unset, the layout extractor of the sign-off command's LVS
check crashed at start-up (run 10). The `lock` check is judged only where the sign-off command finds the locked
limits beside the checkout. `make views` writes GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist
and SDC of the final layout into `build/flow/handoff/`, `make update-views` copies the committed ones into
`views/`, and `make compare-views` times port paths on the layout and on each timing model. `make group-slack`
writes the slack by group and lane with each memory's clock offset, and `make power-table` the power by clock gate,
group and unit from the last sign-off run. `make gpe64-views`, `make gpe64-update-views`, `make
gpe64-compare-views` and `make gpe64-power-table` do the same for the derivative. The pin check (`make
check-pin-positions`) reads release 1.4's abstract from commit `29d5c77`.

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with OpenROAD and KLayout, Python 3 with
NumPy (and SciPy for the coefficient design in `model/hilbert_design.py`), SymbiYosys with Yosys and Z3 for the
proofs in `tests/mutants/`, and the IHP SG13G2 PDK in `$PDK_ROOT`. Synthesis, place and route, simulation and
equivalence run on the tools that `tools/README.rst` lists, with every tool-specific command in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes with the pin order, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (locked) |
| `model/` | bit-exact reference model, Hilbert coefficient design, case generator |
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/`, `tests/lockstep/`, `tests/lockstep64/`, `tests/memory_march/`, `tests/clip_meeting/` own simulations; `tests/mutants/` the survivors of the mutant draw and their proofs; `tests/faults/` planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, spare islands, grid, scan, bit-slice placement, clock tree, memory clocks, decap, routing, timing ECO and view scripts; `flow/gpe64/` the derivative's settings and floorplan |
| `gpe64/` | make rules and testbench configuration of `maitland_gpe64`, the 64-law derivative |
| `eco/trial/` | the trial ECO of the band gates on release 1.6's routed database, not released |
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes of `maitland_gpe`; `views/gpe64/` the same of `maitland_gpe64` |
| `signoff/` | sign-off configurations of both products, locked limits, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
