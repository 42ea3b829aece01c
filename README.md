# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 with six SRAMs at 130 MHz. A second product, `maitland_gpe64`
(Maitland-GPE-64), has the same function with 64 focal laws per lane, nine SRAMs and its own outline, and is built
from the same sources. Release 1.7 lays both out again with two repairs of their shared RTL.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.7 is commit `a83472f` (run 31): both products laid out again with two RTL repairs, both signed off
from this commit.** Enabling a lane now clears its pending bank swap, and each reset reaches the other clock
domain's crossing logic only through two flip-flops on that domain's clock (specification, sections *Bank swap*
and *Resets*). A clean checkout of it ended `make signoff` in SIGNOFF PASS for `maitland_gpe` and
`maitland_gpe64` with every own check passing, and both final DEFs equal to run 30's in the working checkout
(run 31, 119 min 4 s). The figures below come from run 30 at commit `f452675`, which run 31 repeated, unless a row names
another run. The README and run 31's record landed after the release commit, and commit `dc03e77` corrected
four statements of the documents and one comment of the RTL; synthesis at `dc03e77` gives both parts' netlists
byte-equal to the release commit's, so no layout was run for it.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.7 | `a83472f` | both products laid out again with the bank swap and reset crossing repairs; `maitland_gpe` 20.25 mW, `maitland_gpe64` 21.17 mW | SIGNOFF PASS for `maitland_gpe` and `maitland_gpe64` from a clean checkout (run 31) |
| 1.6 | `9f8ea0c` | `maitland_gpe` laid out anew with `CLIP` in its gates and its spare clocks stopped, 20.04 mW; `maitland_gpe64` unchanged | SIGNOFF PASS for `maitland_gpe` and `maitland_gpe64`, release runs passed (run 29) |
| 1.5 | `a150b14` | release 1.4's `maitland_gpe` unchanged, and `maitland_gpe64` with 64 laws per lane, nine SRAMs, 50 spare-cell islands, 130 MHz | SIGNOFF PASS for the base, the ECO and `maitland_gpe64`, release runs passed (run 26) |
| 1.4 | `29d5c77` | release 1.3 with `CLIP` bits in `STATUS`, as a metal-only ECO on a base with 42 spare-cell islands | SIGNOFF PASS for the base and the ECO, release runs passed (run 23) |
| 1.3 | `e935fd5` | release 1.2's function at 130 MHz (`clk_core` 7.692 ns), latency 16 cycles, interface unchanged | SIGNOFF PASS, release run passed (run 20) |
| 1.2 | `ab254f5` | release 1.1's function with 531 flip-flops fewer, a clock tree built for power and routing margin at the gate memories, 120 MHz | SIGNOFF PASS, release run passed (run 17) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.6 9f8ea0c`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.7's `make signoff` builds and signs off both products in turn, each from its own sources:

| Part | Sources | Final layout | Views | Own checks | Sign-off |
|---|---|---|---|---|---|
| `maitland_gpe` | `rtl/`, `NUM_LAWS` = 32 | `make eco` | `make views` (kept in `views/`) | `make own-checks` | `signoff run signoff/maitland_gpe.toml` |
| `maitland_gpe64` | `make gpe64-copy`: `rtl/` with `NUM_LAWS` = 64 (`build/gpe64/`) | `make gpe64-eco` | `make gpe64-views` (kept in `views/gpe64/`) | `make own-checks-gpe64` | `make gpe64-signoff` |

The trial ECO of release 1.6's spare bands (`eco/trial/`, `make -f eco/trial/trial.mk`) stays in the tree outside
the build and CI. It runs at commit `0446f79` on release 1.6's routed layout, and release 1.7's layout has not
been through it.

## Release 1.7 against release 1.6

Both repairs change the function only where the fault was: a lane enabled with a swap pending no longer takes it,
and a reset of one domain no longer clears the other domain's crossing logic between that domain's clock edges.
The lockstep against release 1.4 applies both repairs to the reference and passes every scenario, and
`make check-lockstep-repairs` shows that without each repair its scenario differs at a port (a `BANK_SWAP` read in
`random`, a fetch status in `resets`). A timed simulation of the routed netlist (`make check-reset-timing-final`)
puts a port reset inside the setup or hold window of the other domain's registers and memories. It fails all four
of its cases on release 1.6's layout at both corners and passes on release 1.7's.

`maitland_gpe`, both from the sign-off command at the slow corner unless named:

| Figure | Release 1.6 (run 28) | Release 1.7 (run 30) |
|---|---|---|
| setup, hold (ns) | +0.428, +0.100 | +0.430, +0.103 |
| TCG memory reads by lane (ns) | +0.463, +0.470, +0.488 | +0.271, +0.470, +0.419 |
| gate memory reads by lane (ns) | +0.939, +0.677, +1.000 | +0.579, +0.753, +0.649 |
| Hilbert sums by lane (ns) | +0.408, +0.497, +0.678 | +0.428, +0.560, +0.551 |
| gate-unit enables by lane (ns) | +0.402, +0.494, +0.403 | +0.567, +0.470, +0.495 |
| beamformer address by lane (ns) | +0.402, +0.435, +0.763 | +0.680, +0.586, +0.818 |
| TCG memory clock offsets (ns) | -0.352, -0.345, -0.416 | -0.197, -0.351, -0.378 |
| workload power, typical (mW) | 20.04: clock 5.00, registers 10.72, logic 3.44, memories 0.87 | 20.25: clock 5.16, registers 10.70, logic 3.53, memories 0.87 |
| cells after synthesis | 37,755 | 37,649 |
| start utilization, own check | 53.79% | 53.97% |
| worst clock slew, buffers and registers (ps) | 192, 135 | 186, 135 |
| mean register arrival, slow and fast (ns) | 1.918 (run 09's table), not given for release 1.6 | 1.899, 0.818 |
| port skew, functional and shift (ns) | 0.177, 0.185 | 0.238, 0.262 |
| global route margin: die, west ends, islands (tracks) | 0; 2, 2, 4; 5 | 0; 2, 1, 3; 6 |
| static drop | 0.064% | 0.059% |

`maitland_gpe64`, release 1.5's layout (run 26) against release 1.7's (run 30):

| Figure | Release 1.5 (run 26) | Release 1.7 (run 30) |
|---|---|---|
| setup, hold (ns) | +0.404, +0.100 | +0.326, +0.100 |
| workload power, typical (mW) | 21.14 of 21.8 | 21.17 of 21.8 |
| cells after synthesis | 38,328 | 38,382 (high-effort build alone) |
| start utilization, own check | 53.66% | 53.82% |
| memory clock offsets: A, B, gate by lane (ns) | A -0.422, -0.425, -0.335; B -0.288, -0.405, -0.326; gate -0.294, -0.226, -0.328 | A -0.332, -0.424, -0.405; B -0.417, -0.254, -0.345; gate -0.324, -0.188, -0.367 ns |
| worst clock slew, buffers and registers (ps) | 185, 144 | 194 ps and 141 ps |
| global route margin: die, west ends, islands (tracks) | 0; 1, 2, 2; 4 | none over; 1, 2 and 3 at the west ends; 4 round the islands |
| static drop | 0.136% | 0.155% (VDD), 0.193% (VSS) |

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The figures are run 30's, in the working checkout at commit
`f452675`, which run 31 repeated from a clean checkout of the release commit `a83472f`.

| Target | Specification | `maitland_gpe`, release 1.7 (run 30) | Status |
|---|---|---|---|
| Throughput | 390 Msample/s | 390.02 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | met |
| Workload power | at most 20.4 mW, aim about 20.0 mW | 20.25 mW | met |
| Setup, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 at 7.692 ns | +0.430 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.103 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.238, 0.262 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories, both corners and modes | 186 ps and 135 ps | met |
| TCG memory clock offsets | set on purpose and reported, aim -0.35 ns | -0.197, -0.351, -0.378 ns | reported; lane 0 is 0.15 ns from the aim |
| Outline and pins | the frozen die and core, release 1.4's memory places and pins, start utilization 53.5% to 54.5% | 2,298.24 x 1,149.12 um; 318 pins equal to release 1.4's abstract; own check 53.97% | met |
| Global routing | no gcell edge over the reserve; one track at the gate memories' west ends; three round each spare island | none over; 2, 1 and 3 at the west ends; 6 round the islands | met, lane 1's west end at exactly one track |
| Spare cells | release 1.4's islands; spare clocks stopped; every spare pin reachable | 42 islands, every site within 144.8 um; 0 of 3,480 pins blocked | met |
| Spare band for an ECO | one band's spares within the power limit | not measured on release 1.7's layout; on release 1.6's the bands cost 0.27 to 0.42 mW, more than the 0.15 mW left | open |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 99.4% of 2,139 | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.059% | met |
| DRC, LVS, antennas | none | none (main and extra rules) | met |
| Scan | 8 chains | 8 chains of 1,137 flip-flops (9,096), flushed | met |
| Clock gating | throughout | 97.3% of 9,096 flip-flops | met |
| Memory test | through the ring | March C- over the six memories, no mismatch | met |
| Reset crossings | each reset reaches the other domain only on its clock | timed simulation passes its four cases at both corners; release 1.6's layout fails all four | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,649 after synthesis | within the ceiling, 21% over the plan |

Targets of `maitland_gpe64`, from the locked limits of the derivative and the specification's section
*Maitland-GPE-64*:

| Target | Specification | `maitland_gpe64`, release 1.7 (run 30) | Status |
|---|---|---|---|
| Throughput | 390 Msample/s | 390.02 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | met |
| Workload power | at most 21.8 mW | 21.17 mW | met |
| Setup, slow corner, 250 ps | slack >= 0 at 7.692 ns | +0.326 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.100 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.277 (function), 0.353 (shift) ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories | 194 ps and 141 ps | met |
| Memory clock offsets | A and B about -0.35 ns, gate memory about -0.30 ns, each reported | A -0.332, -0.424, -0.405; B -0.417, -0.254, -0.345; gate -0.324, -0.188, -0.367 ns | set and reported, lane 1's memory B and gate memory 0.10 and 0.11 ns from their aims |
| Outline | twice as wide as tall, 53.75% start utilization (check 53.5% to 54.0%), at most 3,523,000 um2 | 2,630.88 x 1,315.44 um, 3,460,765 um2; own check 53.82% | met |
| Cells | at most 76,000 | 38,382 after synthesis | met |
| Global routing | no gcell edge over the reserve; one track at the gate memories' west ends; three round each island | none over; 1, 2 and 3 at the west ends; 4 round the islands | met |
| Spare cells | islands as release 1.4's; spare clocks stopped; every spare pin reachable | 50 islands, every site within 146.4 um; 0 of 4,136 pins blocked | met |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% of 2,148 at both | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.155% (VDD), 0.193% (VSS) | met |
| DRC, LVS, antennas | none | none (main and extra rules) | met |
| Scan | 8 chains | 8 chains of 1,167 flip-flops (9,336), flushed | met |
| Clock gating | throughout | 97.3% of 9,336 flip-flops | met |
| Memory test | through the ring | March C- over the nine memories, every word, no mismatch | met |
| Lockstep | every output equal to release 1.4's, repaired, over laws 0 to 31 | 5 scenarios, every output on every cycle | met |

The own checks (`make own-checks` for `maitland_gpe`, `make own-checks-gpe64` for the derivative) measure the
scan, clock gating, clock slew, slice, memory test, global route, pin, lockstep, spare-cell, meeting-case,
mutant, reset timing and utilization figures.

## Status

Closed for release 1.7 (run 30 in the working checkout, repeated by run 31 from a clean checkout of `a83472f`):

- Enabling a lane clears its pending bank swap, in both parts. The testbench's `bank_swap` run holds both cases
  of the fault report (every lane enabled after `BANK_SWAP` = 0x7, and lane 0 turned off and on while lanes 0 and
  1 wait for count 7); it fails on release 1.6's RTL with 1,931 errors and passes now, also in the 64-law
  configuration. The planted fault `swap_kept_on_enable` takes the repair out and is caught.
- Each reset clears its own domain at once and reaches the other domain's crossing logic through the two
  flip-flops of that domain's reset synchronizer, in both parts. The FIFO words have no reset and their clock gates
  stay shut in reset, so they keep their values; the request fields have no reset and change only on `clk_core`
  edges. The timed simulation of the routed
  netlist (`make check-reset-timing-final`, `tests/reset_timing/`) runs the three cases of the fault report (a
  `LANE_ENABLE` write, a ring write to a TCG and to a gate memory word, and a fetch with a read answer waiting)
  with the reset swept across the window: it fails all four of its cases on release 1.6's layout at both corners
  and passes on release 1.7's. The reset tests at the ports stay as they were; `held_clock_resets` holds
  `clk_core` only where the reset contract allows it.
- The lockstep against release 1.4 applies both repairs to the reference (`tests/lockstep/repairs/`), and
  `make check-lockstep-repairs` shows each as the difference that its scenario meets.
- The documents: the stall rule derived from the buffers (stalls of at most 21 cycles, at least `M` apart), the
  cycle on which a ring request is written, the memory wait's condition, the clock arrival table of the released
  layout with its port skew, the eight gaps of the interface and specification, the reset contract (the other
  domain's clock must run while one reset is held alone) and the one word that a core reset can leave undefined
  (design review rows Z1 to Z6).
- Both layouts from synthesis with every own check and the sign-off passing, and the views in `views/` and
  `views/gpe64/`.
- `make signoff` from a clean checkout of `a83472f`: SIGNOFF PASS for both products with every own check passing,
  both final DEFs equal to run 30's (run 31, 119 min 4 s). The release runs (`signoff run --release`) were not run.

Open for release 1.7:

- Lane 0's TCG memory ends 0.15 ns later than its aim of -0.35 ns (-0.197 ns), which costs its reads 0.2 ns
  against the other lanes (+0.271 ns). Two of the derivative's memories end about 0.1 ns from their aims. Timing
  is met.
- The spare bands were measured on release 1.6's layout alone (design review Y7). Release 1.7's `maitland_gpe`
  draws 20.25 mW, so on the figures of release 1.6 no band would fit the limit once turned on.
- The clock tree balances gated branches only where they clock early, so late groups are left as the tree
  builder made them and their scan links take hold cells. The count moves with small changes: on one layout of
  this release 417 more hold cells stood on scan links in the gate units than in release 1.6, which crowded the
  west end of lane 1's gate memory past the reserve. The released layouts pass, with lane 1's west end at exactly
  one track in both parts.
- The timed reset simulation leaves 44 to 47 of about 131,000 wire delays of the delay file unresolved, and
  covers neither `BANK_SWAP` nor `TCG_SPACING` writes at the reset's edge. It is not run on `maitland_gpe64`.
- Survivors 24 and 104 of the mutant draw stay survivors in sign-off's report, because the command cannot take a
  proof; the proofs of `tests/mutants/` show that they change no port. The testbench fails a sweep-count read when
  `ring` follows `clip` in one run; each runs alone in the bench and in the checks.
- Some compare points of sign-off's equivalence check rest on 20,000 random cycles rather than a proof. Density
  rules are not checked, and the release runs leave out the extra DRC rules, which `make signoff` runs.

Carried from release 1.5, on `maitland_gpe64`: islands at 2.1% of the cell area against 1.5%; two mutants that by
reading change no port, with no proof; the gate macro named by the copy step; a layout SDC that holds `test_mode`
at 0 in the tree, repair and timing ECO.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test. Release 1.7's RTL is release 1.6's with the two repairs above.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, the
rebuilt `STATUS` write strobe against the bridge's on the RTL and the meeting case on the synthesized netlist,
the early sign-off of the placed design, the lockstep simulation against release 1.4's patched and repaired RTL
(`make check-lockstep`, which needs the checkout's history back to commit `29d5c77`) and the check that each repair
is the difference that its scenario meets (`make check-lockstep-repairs`), the meeting case on the RTL, and
the derivative's checks on its copy (`make gpe64-ci`: the model at both law counts, the testbench with coverage and
mutants through `signoff run signoff/maitland_gpe64.toml --only lock,design,bench,coverage,mutants`, and the
meeting case; `make gpe64-lockstep`: its RTL beside release 1.4's patched and repaired RTL over laws 0 to 31),
and its synthesis, flow through global placement with the flow's checks, equivalence and early sign-off. CI took 18 min 13 s on commit `f452675`, beside a sign-off run.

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
check-pin-positions`) reads release 1.4's abstract from commit `29d5c77`. `make check-reset-timing-final` writes the
final layout's delays at each corner (`make sdf`) and runs the timed reset simulation of `tests/reset_timing/` on
the final netlist.

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with OpenROAD and KLayout, Python 3 with
NumPy (and SciPy for the coefficient design in `model/hilbert_design.py`), SymbiYosys with Yosys and Z3 for the
proofs in `tests/mutants/`, and the IHP SG13G2 PDK in `$PDK_ROOT`. Synthesis, place and route, simulation and
equivalence run on the tools that `tools/README.rst` lists, with every tool-specific command in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes with the pin order, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, Hilbert coefficient design, case generator |
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/`, `tests/lockstep/`, `tests/lockstep64/`, `tests/memory_march/`, `tests/clip_meeting/`, `tests/reset_timing/` own simulations; `tests/lockstep/repairs/` the repairs applied to release 1.4's reference; `tests/mutants/` the survivors of the mutant draw and their proofs; `tests/faults/` planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, spare islands, grid, scan, bit-slice placement, clock tree, memory clocks, decap, routing, timing ECO and view scripts; `flow/gpe64/` the derivative's settings and floorplan |
| `gpe64/` | make rules and testbench configuration of `maitland_gpe64`, the 64-law derivative |
| `eco/trial/` | the trial ECO of the band gates on release 1.6's routed database, not released |
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes of `maitland_gpe`; `views/gpe64/` the same of `maitland_gpe64` |
| `signoff/` | sign-off configurations of both products, locked limits, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
