# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 with six SRAMs, at 130 MHz in releases 1.3 and 1.4 and at
120 MHz in release 1.2. Release 1.4 adds a `CLIP` status bit per lane as a change in the metal layers alone, on a
layout that holds islands of spare cells. Release 1.5 adds a second product from the same sources,
`maitland_gpe64` (Maitland-GPE-64): release 1.4's function with 64 focal laws per lane, nine SRAMs and its own
outline at 130 MHz.

![Routed layout](doc/layout_routed.png)

## Releases

**Release 1.6 is in progress.** The `CLIP` change of release 1.4 is folded into `rtl/`, `tb/`, `model/` and
`tests/cases/`, so `maitland_gpe` synthesizes with `CLIP` in its gates, and its new layout of the frozen outline
is not yet signed off. The `CLIP` ECO stage, its configuration and `eco/clip/` have left the tree, so release
1.4's base and ECO are rebuilt from release 1.5's commit `a150b14` (`make signoff` there). The lockstep simulation
now compares the RTL with release 1.4's RTL and its `CLIP` patch, read from commit `29d5c77`. `maitland_gpe64` is
built from a copy of the sources with no patch, and its synthesized netlist is unchanged. Every figure below
comes from release 1.5 until this section says otherwise.

**Release 1.5 is commit `a150b14`: `maitland_gpe` (release 1.4's 32-law base and its `CLIP` ECO, unchanged)
and `maitland_gpe64`, both signed off from this commit.** A clean checkout of it ended `make signoff` in SIGNOFF
PASS for `maitland_gpe`, `maitland_gpe_clip` and `maitland_gpe64`, with every own check passing and the base's
final DEF equal to run 21's byte for byte, and the release run of each of the three configurations passed
(run 26). The configurations are `signoff/maitland_gpe.toml` (the base), `signoff/maitland_gpe_clip.toml` (the
base with the `CLIP` ECO, the 32-law product) and `signoff/maitland_gpe64.toml` (the 64-law product).

`maitland_gpe64` is built from the same sources with the parameter `NUM_LAWS` = 64 on a copy with the `CLIP`
patches applied (`make gpe64-copy`). With 32 laws the sources synthesize to release 1.4's netlist byte for byte,
and every `CLIP` patch applies without fuzz (`make check-clip-patches`). The specification, interface,
integration notes (section *Maitland-GPE-64*) and design review (rows X1 to X5) describe it. Its sign-off gives
setup +0.404 ns, hold +0.100 ns, 21.14 mW against 21.8 mW, a die of 2,630.88 x 1,315.44 um and a start
utilization of 53.66% (run 26, equal to run 25 in the working checkout).

Release 1.4, commit `29d5c77` (run 23), stays the 32-law release without the derivative; release 1.5's
`maitland_gpe` is its layout and views byte for byte. Release 1.3, commit `e935fd5`, is the 130 MHz part without
spare cells, and release 1.2, commit `ab254f5`, the 120 MHz part.

![Routed layout of maitland_gpe64](doc/layout_gpe64_routed.png)

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.5 | `a150b14` | release 1.4's `maitland_gpe` unchanged, and `maitland_gpe64` with 64 laws per lane, nine SRAMs, 50 spare-cell islands, 130 MHz | SIGNOFF PASS for the base, the ECO and `maitland_gpe64`, release runs passed (run 26) |
| 1.4 | `29d5c77` | release 1.3 with `CLIP` bits in `STATUS`, as a metal-only ECO on a base with 42 spare-cell islands | SIGNOFF PASS for the base and the ECO, release runs passed (run 23) |
| 1.3 | `e935fd5` | release 1.2's function at 130 MHz (`clk_core` 7.692 ns), latency 16 cycles, interface unchanged | SIGNOFF PASS, release run passed (run 20) |
| 1.2 | `ab254f5` | release 1.1's function with 531 flip-flops fewer, a clock tree built for power and routing margin at the gate memories, 120 MHz | SIGNOFF PASS, release run passed (run 17) |
| 1.1 | `228252c` | first-peak mode, as a functional ECO on release 1.0's routed layout | SIGNOFF PASS, release run passed (run 13) |
| 1.0 | `e9ae2d6` | the first release | SIGNOFF PASS, release run passed (run 10) |

Each release is rebuilt from its own commit. Check it out beside the locked limits of its time (for example
`git worktree add ../maitland-gpe-1.2 ab254f5`), link `build/` to an empty folder and run `make signoff` with
`HOME` set. Release 1.5's `make signoff` builds and signs off the three configurations in turn, each part from
its own sources:

| Part | Sources | Final layout | Views | Own checks | Sign-off |
|---|---|---|---|---|---|
| `maitland_gpe` base | `rtl/`, `NUM_LAWS` = 32 | `make eco` | `make views` | `make own-checks` | `signoff run signoff/maitland_gpe.toml` |
| `maitland_gpe` with `CLIP` | the base's routed database and the patches in `eco/clip/` (`build/clip/`) | `make clip-eco` | `make clip-views` (kept in `views/`) | `make own-checks-clip` | `make clip-signoff` |
| `maitland_gpe64` | `make gpe64-copy`: `rtl/` with the `CLIP` patches, `NUM_LAWS` = 64 (`build/gpe64/`) | `make gpe64-eco` | `make gpe64-views` (kept in `views/gpe64/`) | `make own-checks-gpe64` | `make gpe64-signoff` |

Release 1.4's `make signoff` builds the base from the RTL and signs it off
(`signoff/maitland_gpe.toml`), then applies the CLIP ECO to the base's routed database and signs the ECO off
(`signoff/maitland_gpe_clip.toml`), as release 1.1's commit rebuilds release 1.0 and applies the first-peak ECO to
it. `make eco` builds the base's final layout alone and `make clip-eco` the ECO's. Release 1.3's commit
rebuilds run 20's layout byte for byte, release 1.2's passes `lock` only against the locked limits of its time,
whose `clk_core` is 8.333 ns, and release 1.0's commit rebuilds its routed layout byte for byte.

Release 1.4 adds one function in the metal layers alone. Its base is release 1.3's RTL, synthesis and flow with 42
islands of 27 spare cells each (two scan flip-flops with reset, NAND4, NOR4, AND-OR-invert gates, XOR2, MUX2,
`sg13g2_buf_4` repeaters, an antenna diode and ties), 1.83% of the cell area, every placement site within
144.8 um of an island and the start utilization at 53.73% (run 21). The `CLIP` change is a patch in `eco/clip/`
that make applies to a copy of the RTL, testbench and model in `build/clip/`. The ECO stage maps it by hand onto
61 spare cells in 12 islands, takes their inputs off the ties, routes only the 180 changed nets with every other
net held as built, and times both corners in both modes. No cell is added, removed, moved or resized, and no
clock net is rerouted (run 22). The hand-off views in `views/` are the ECO's.

| Figure (slow corner unless named) | Release 1.3 (run 20) | 1.4 base (run 21) | 1.4 ECO (run 22) |
|---|---|---|---|
| sign-off setup, hold (ns) | +0.465, +0.104 | +0.236, +0.092 | +0.240, +0.094 |
| Hilbert sums, TCG memory reads (ns) | +0.423, +0.558 | +0.420, +0.238 | +0.277, +0.241 |
| gate-unit enables, beamformer address (ns) | +0.412, +0.508 | +0.326, +0.451 | +0.300, +0.448 |
| new paths: full-scale detect to `CLIP`, clearing write, `CLIP` to read data, response bits 14:12 (ns) | none | none | +1.469, +1.017, +5.141, +0.623 |
| workload power (mW) | 19.75 | 20.81 | 20.86 |
| cells placed, of them spares | 50,526, none | 50,652, 1,134 | the same; 61 spares used |
| start utilization | 53.13% | 53.73% | 53.73% |
| clock buffers, latest arrival (ns) | 1,881, 2.196 | 1,815, 2.068 | 1,815, 2.068 |
| worst clock slew, tree and registers (ps) | 174, 140 | 178, 136 | 178, 136 |
| port skew, functional and shift (ns) | 0.313, 0.335 | 0.239, 0.239 | 0.236 ns |
| global route margin: die, west ends, islands (tracks) | 0; 1, 1, 3; none | 0; 2, 2, 4; 5 | 0; 2, 2, 6; 5 |
| static drop | 0.054% | 0.063% | 0.063% |

The group figures come from `make group-slack` (release 1.3 and the base) and `make clip-group-slack` (the ECO)
on parasitics extracted as sign-off extracts them. The runs' records hold the full before-and-after tables, with
power by group and unit. The lockstep simulation runs the base RTL beside the patched RTL over all 32 laws and
compares every output on every cycle, except the `CLIP` bits of `STATUS` read data, which the patched testbench
checks against the reference model (`make check-lockstep-clip`); `make check-lockstep` still runs release 1.2's
RTL beside the base.

`maitland_gpe64` against release 1.4's ECO, both from the sign-off command at the slow corner unless named; run
26's record holds the full table, with slack by group and power by group and unit.

| Figure | Release 1.4 ECO (run 22, equal in run 26) | `maitland_gpe64` (run 26) |
|---|---|---|
| setup, hold (ns) | +0.240, +0.094 | +0.404, +0.100 |
| smallest group: memory reads (ns) | TCG memory +0.241 | memory A +0.401, gate memory +0.493, memory B +0.612 |
| workload power, typical (mW) | 20.86 of 21.3: clock 5.30, registers 11.13, logic 3.56, memories 0.87 | 21.14 of 21.8: clock 5.70, registers 10.71, logic 3.62, memories 1.12 |
| spare cells' power (mW) | 1.00 | 0.05 |
| cells after synthesis, placed | 37,620, 50,652 | 38,328, 54,585 |
| spares | 42 islands, 1,134 cells, 144.8 um | 50 islands, 1,350 cells and 12 band cells, 146.4 um |
| die (um), start utilization | 2,298.24 x 1,149.12, 53.73% | 2,630.88 x 1,315.44, 53.66% |
| clock buffers, latest arrival (ns) | 1,815, 2.068 | 1,923, 2.137 |
| worst clock slew, buffers and registers (ps) | 178, 136 | 185, 144 |
| port skew (ns) | 0.236 | 0.272 |
| global route margin: die, west ends, islands (tracks) | 0; 2, 2, 6; 5 | 0; 1, 2, 2; 4 |
| static drop | 0.063% | 0.136% |

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. The release 1.4 columns hold the figures of run 23, a clean
checkout of commit `29d5c77`, which equal those of runs 21 and 22 in the working checkout; the release 1.3 column
those of run 20 on commit `e935fd5`. Release 1.5's clean checkout (run 26, commit `a150b14`) rebuilt both layouts
of `maitland_gpe` byte for byte, and its sign-offs gave the same figures, so these columns are release 1.5's
`maitland_gpe` as well.

| Target | Specification | 1.4 base (run 23) | 1.4 ECO (run 23) | Release 1.3 (run 20) | Status |
|---|---|---|---|---|---|
| Throughput | 390 Msample/s | 390.02 Msample/s | 390.02 Msample/s | 390.02 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | 16 cycles in every lane | met |
| Workload power | at most 21.3 mW | 20.81 mW | 20.86 mW | 19.75 mW | met |
| Setup, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 at 7.692 ns | +0.236 ns | +0.240 ns | +0.465 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.092 ns | +0.094 ns | +0.104 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes; port skew 0.239 ns | met in both modes; port skew 0.236 ns | met; port skew 0.313, 0.335 ns | met |
| Clock slew | 200 ps on every clock pin, 150 ps at registers and memories | 178 ps and 136 ps | 178 ps and 136 ps | 174 ps and 140 ps | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | the frozen die and core, 2,298.24 x 1,149.12 um; 53.73% at the start | the base's | the same die; 53.13% | met |
| Global routing | no gcell edge over the reserve; one track at the gate memories' west ends; three round each spare island | none over; 2, 2 and 4 at the west ends; 5 round the islands | none over; 2, 2 and 6; 5 | none over; 1, 1 and 3; no islands | met |
| Spare cells | every site within about 150 um of an island, about 1.5% of the cell area | 144.8 um; 1.83% | 61 of 1,134 used | none | met, area 0.3 points over the plan |
| ECO in metal only | no cell added, removed, resized or moved; no clock net rerouted | | none; 180 signal nets rerouted, no clock net | | met |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 99.2% | 99.2% after routing | 100.0% and 100.0% | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.063% | 0.063% | 0.054% | met |
| DRC, LVS, antennas | none | none (main and extra rules) | none (main and extra rules) | none | met |
| Scan | 8 chains | 8 chains of 1,136 and 1,137 flip-flops (9,090 with 84 spares), flushed | the same | 8 chains, 9,006 flip-flops | met |
| Clock gating | throughout | 96.4% of 9,090 flip-flops | 96.4% | 97.3% of 9,006 | met |
| Memory test | through the ring | March C- over the six memories at 7.692 ns, no mismatch | the same on the patched RTL | the same | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,620 after synthesis | 37,620 and 61 spares used | 37,620 | within the ceiling, 21% over the plan |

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

The own checks (`make own-checks` for the base, `make own-checks-clip` for the ECO, `make own-checks-gpe64` for
the derivative) measure the scan, clock
gating, clock slew, slice, memory test, global route, pin, lockstep, spare-cell and utilization figures.

## Status

Closed for release 1.4: `CLIP` in the interface's register table and the specification's status text; the
spare-cell plan derived in the specification's floorplan section (island content, count, pitch, area, worst
distance 144.8 um, start utilization 53.73%); the base with 42 islands, spares held by the base's repairs and
checked cell by cell (`make check-spares`), the spare flip-flops on the ungated `clk_core` tree, in the chains and
in the ungated list, with their clock power measured (design review W1); three tracks kept round every island in
the base's and the ECO's global route (W4); the trial mapping of the change onto the islands, 61 cells in 12
islands with the longest new net 576 um (W2); the RTL, testbench and model patches in `eco/clip/`, with the status
clear at `0x7FFF`, directed cases in each lane, each seen to fail on a planted fault, coverage and mutants on the
patched copy (W5); the ECO stage in metal only, routing only its nets (W3), with its reports of spares, nets,
layers, new paths, clock slews and the Hilbert group; the ECO's sign-off with `[frozen]` and its own targets; the
ECO's netlist proved equal to the patched RTL; the lockstep of the base RTL beside the patched RTL; the views from
the ECO, with pins equal to release 1.3's abstract; the review rows W1 to W5; the sign-offs in the working
checkout (runs 21 and 22); and the sign-off of a clean checkout with both release runs (run 23).

Closed for release 1.5 (`maitland_gpe64`): the specification, interface and integration sections of the
derivative and the review rows X1 to X5; the sources with `NUM_LAWS` alone, the 32-law netlist byte-identical
to release 1.4's and the base's final DEF equal to run 21's; the copy with every `CLIP` patch applied without
fuzz, checked in CI; the model and the 64-law bench with its new directed cases, each seen to fail on a planted
fault, coverage and mutants (12 of 12 runs, lines 99.57%, branches 99.16%, 29 of 30 mutants); the lockstep
against release 1.4's patched RTL over laws 0 to 31 (5 scenarios, 3 planted faults caught); the floorplan from
the data flow with the die sized at the RTL freeze; the memories' clock offsets set and reported; the spare
islands with one clock gate per lane band and every spare pin reachable; the layout, its views (kept in
`views/gpe64/`) and every own check; the slack table by group; and `make signoff` from a clean checkout with
SIGNOFF PASS for all three configurations and the three release runs (run 26). The first full pass (run 24)
failed `constrained` because a band clock gate with a tied enable stops its spare flip-flops in shift too; each
enable is now held low by a flip-flop (run 25).

Open after release 1.5:

- Thin margins of `maitland_gpe64`: one clock buffer input at 185 ps against 200 ps on a net that runs round a
  gate memory; lane 0's gate memory west end keeps exactly the one track the rule asks; the memories' clock
  offsets on the final layout lie up to 0.08 ns from their aims, since the timing ECO trims them in 0.16 ns
  steps; the spare islands take 2.1% of the cell area against the plan's 1.5%.
- Two mutants survive in the derivative's bench (the sideband clock gate held open, and a record field loaded in
  every state), which by reading the RTL change no port; no test kills them, and no proof that they are
  equivalent was made.
- The gate macro of the derivative is named by the copy step (`gpe64/gpe64.mk`), since choosing it by the
  parameter would rename the 32-law part's macro instances; `rtl/` built at `NUM_LAWS` = 64 without the copy is
  therefore not the derivative.
- The derivative's tree, repair and timing ECO read a layout SDC that holds `test_mode` at 0, because with it
  free the reset bypass, timed at the functional period, stopped repair short of the functional paths. Sign-off
  times the committed SDC of both modes and passes.
- Some compare points of sign-off's equivalence check rest on 20,000 random cycles rather than a proof, on all
  three configurations (527 of 28,346 on the base, 527 of 28,355 on the ECO and 524 of 29,501 on the derivative,
  run 26). Density rules are checked in neither run of sign-off, and the release runs leave out the extra DRC
  rules, which `make signoff` runs.

Open for release 1.4:

- The spare cells draw 0.98 mW, 0.48 mW in the flip-flops and 0.50 mW in their clock levels, almost three times
  the 0.35 mW priced from the power table, so the base draws 20.81 mW against 19.75 mW for release 1.3. A clock
  gate per island with its enable tied low would save most of it.
- The islands take 1.83% of the cell area against the plan's 1.5%, since 34 islands left sites up to 162 um away.
- The TCG memories lost most of their early clock in the base (0.10, 0.18 and -0.03 ns off their lane's mean,
  against 0.46 to 0.65 ns early in release 1.3), and their read paths fell from +0.558 to +0.238 ns, the base's
  smallest margin. The cause was not analysed further.
- The Hilbert sums fell from +0.420 to +0.277 ns in the ECO, because a TCG output bit of lane 1 now also drives a
  detector gate in an island about 270 um away. Each lane has one island beside its TCG column and needs ten
  four-input gates, so two of its gate pairs sit in farther islands. No repeater was put in front of the far taps.
- Some spare outputs (27 in run 22) lie under the base's Metal2 wires, so the ECO stage skips them as
  unreachable, and the base reserves no access to them. The ECO's repair loop (spare buffers as repeaters or hold
  delay) was not needed and so has not been exercised on a real miss.
- The case of a full-scale sample in the cycle of its clearing write needs the core bridge's write strobe to place
  the sample, so it runs on the RTL only (`make check-clip-meeting`), not in sign-off's bench or gate simulation.
  The lockstep tells `STATUS` answers apart by the bridge's internal signals as well.
- The project's equivalence check of the ECO's netlist renames the three `CLIP` flip-flops in a copy of the
  netlist to the RTL's register names, since without it the checker found no partner for them in 40 minutes.
  Sign-off's own equivalence check reads the netlist as it is.
- Carried from release 1.3: the retiming steps of its plan were not made; three old surviving mutants and one in
  the sideband clock gate; the 1.0 testbench's burst shape. Some compare points of sign-off's equivalence check
  rest on 20,000 random cycles rather than a proof (527 of 28,346 on the base and 531 of 28,355 on the ECO, runs
  21 and 22). The release run leaves out the extra DRC rules, which `make signoff` runs, and density rules are
  checked in neither run.

The RTL was frozen at commit `0ee78cd` for release 1.0. After the freeze an RTL change needs a reason from a
report, a review or a failing test. Release 1.4's base keeps release 1.3's RTL, and its change is the `CLIP`
patch in `eco/clip/`.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, the
early sign-off of the placed design, the lockstep simulation against release 1.2 (`make check-lockstep`, which
needs the checkout's history back to commit `ab254f5`), and the CLIP change's checks on its patched copy
(`make clip-ci`: the patched model, the patched testbench with coverage and mutants, the meeting case and the
lockstep of the base RTL beside the patched RTL), that every `CLIP` patch applies without fuzz, and the
derivative's checks on its copy (`make gpe64-ci`: the model at both law counts, the testbench with coverage and
mutants through `signoff run signoff/maitland_gpe64.toml --only lock,design,bench,coverage,mutants`, and the
meeting case; `make gpe64-lockstep`: its RTL beside release 1.4's patched RTL over laws 0 to 31), and its
synthesis, flow through global placement with the flow's checks, equivalence and early sign-off. CI took 20 min
22 s on commit `a150b14`, release 1.5's.

`make signoff` rebuilds everything from a clean checkout: the base to GDS with its views and own checks
(`make own-checks`) and `signoff run signoff/maitland_gpe.toml`, then the CLIP ECO on the base's routed database
with its views and own checks (`make own-checks-clip`) and `signoff run signoff/maitland_gpe_clip.toml`, then
the derivative from its copy to GDS with its views and own checks (`make own-checks-gpe64`) and `signoff run
signoff/maitland_gpe64.toml` (`make gpe64-signoff`). Run it
with `HOME` set: with `HOME` unset, the layout extractor of the sign-off command's LVS check crashed at start-up
(run 10). The `lock` check is judged only where the sign-off command finds the locked limits beside the checkout.
`make clip-views` writes GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC of the ECO's
layout into `build/flow/handoff_clip/`, and `make clip-update-views` copies the committed ones into `views/`.
`make views` writes the base's into `build/flow/handoff/`. `make gpe64-views` writes the derivative's into
`build/flow/handoff_gpe64/`, `make gpe64-update-views` copies its LEF, Liberty and SDC views into `views/gpe64/`,
and `make gpe64-compare-views` times port paths on its layout and on each timing model. `make gpe64-power-table`
writes its power by clock gate, group and unit from its last sign-off run. The pin check (`make check-pin-positions`) reads
release 1.3's abstract from commit `e935fd5`.

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with OpenROAD and KLayout, Verilator,
Python 3 with NumPy (and SciPy for the coefficient design in `model/hilbert_design.py`), and the IHP SG13G2 PDK in
`$PDK_ROOT`. Synthesis, place and route, simulation and equivalence run on the tools that `tools/README.rst`
lists, with every tool-specific command in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes with the pin order, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, Hilbert coefficient design, case generator |
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/`, `tests/lockstep/`, `tests/lockstep64/` own simulations; `tests/faults/` planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, spare islands, grid, scan, bit-slice placement, clock tree, decap, routing, timing ECO and view scripts; `flow/gpe64/` the derivative's settings and floorplan |
| `gpe64/` | make rules and testbench configuration of `maitland_gpe64`, the 64-law derivative |
| `eco/clip/` | the CLIP change: RTL, testbench, model and case patches, the metal-only ECO stage and its make rules |
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes of the ECO's layout, as `make clip-views` writes them; `views/gpe64/` the same of `maitland_gpe64` |
| `signoff/` | sign-off configurations of the base, the ECO and `maitland_gpe64`, locked limits, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
