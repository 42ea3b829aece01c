# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 at 120 MHz, with six SRAMs.

![Routed layout](doc/layout_routed.png)

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner. Release 1.1 is release 1.0 with first-peak mode added by a
functional ECO on its routed layout, so the figures that the ECO does not touch are those of release 1.0.

| Target | Specification | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|---|
| Throughput | 360 Msample/s | 360.01 Msample/s | 360.01 Msample/s | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | 16 cycles in every lane | met |
| Setup at 120 MHz, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 | +0.153 ns | +0.169 ns | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.072 ns (fast) | +0.101 ns (fast) | met |
| Scan shift at 25 MHz | slack >= 0 | setup +17.7 ns, hold +0.072 ns | setup +17.7 ns, hold +0.101 ns | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes, port skew 0.156 (functional), 0.443 (shift, limit 1.2) ns | met in both modes, port skew 0.149 (functional), 0.163 (shift) ns | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | unchanged: 2,298.24 x 1,149.12 um, frozen check of the ECO | 2,640,954 um2 (the locked goal), 53.81% by the own check | met |
| Global routing | no gcell edge over the reserved capacity | none after the ECO's last global route | none after the last global route | met, with no margin at one corner (see Status) |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | 100.0% and 100.0% | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | signals on Metal2 to Metal5, no TopMetal2 shape | met |
| Static IR drop | within 3% per rail | 0.088% on the worst rail, at 22.46 mW | 0.088% on VSS, 0.071% on VDD, at 22.25 mW | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | no DRC marker (main and extra rules), LVS clean, no antenna violation | met |
| Scan | 8 chains | 8 chains, seven of 1,192 and one of 1,193 flip-flops (9,537), flushed by the shift simulation | 8 chains of 1,177 to 1,178 (9,420) | met |
| Clock gating | throughout | 97.4% of 9,537 flip-flops behind one of 143 clock gates | 97.4% of 9,420 | met |
| Memory test | the BIST pins are tied off, so through the ring | March C- over the six memories, no mismatch | the same, 28.9 ms at 25 MHz | met |
| Cells | about 31,000 planned, ceiling 62,000 | release 1.0's cells and 602 more; 37,743 in the synthesis of the patched RTL | 37,295 after synthesis | within the ceiling, 20% over the plan |

Release 1.1's figures come from run 13 on commit `228252c`, a clean checkout whose `make signoff` rebuilt both
releases and gave the same figures as run 12, and release 1.0's from run 10 on commit `e9ae2d6`.
The own checks (`make own-checks` and `make own-checks-first-peak`) measure the scan, clock gating, slice, memory
test, global route and utilization figures.

## Releases

**Release 1.1 is commit `228252c`.** A clean checkout with the locked limits beside it and `HOME` set ran `make
signoff` in 97 minutes: release 1.0 rebuilt byte for byte and ended in SIGNOFF PASS, and the first-peak ECO on its
layout ended in SIGNOFF PASS with `lock`, `frozen`, `goals`, `rebuilt`, `faults` (10 of 10) and `record` judged,
after every own check passed on both layouts. The release run `signoff run signoff/maitland_gpe_first_peak.toml
--release` on the same build ended in SIGNOFF PASS with 12 of 12 faults, the two memory faults included. The clone
began at commit `56d3d3d` and was fast-forwarded to `228252c` while release 1.0's sign-off ran; that commit only
makes the ECO's sign-off target build the synthesized patched RTL that its equivalence reads (run 13). Later
commits change documents only.

**Release 1.0 is commit `e9ae2d6`.** A clean checkout of it ran `make signoff` and the release run, both ending
in SIGNOFF PASS with `lock`, `goals`, `faults` and `record` judged (run 10; the first attempt, with `HOME` unset,
failed LVS when the layout extractor crashed at start-up). Its RTL, scripts and testbench stay as they are, and
`make` rebuilds its routed layout byte for byte (runs 11 and 13).

### First-peak mode

Bit 58 of a gate word, reserved in release 1.0, becomes `first_peak`, and bits 60:59 become `gap`. A measure gate
in peak mode with `first_peak` at 1 reports the peak of the first run of window samples at or above its threshold,
where a run ends after 1, 16, 32 or 64 low samples in a row, so that the envelope's ripple at low carrier
frequencies does not split an echo (*Maitland-GPE specification*, section Gates). The RTL, model and testbench
changes are patches in `eco/first_peak/` that make applies to a copy in `build/first_peak/`. The layout change is a
functional ECO on release 1.0's routed database (*First-peak ECO*): a netlist patch derived by hand from the
release 1.0 netlist adds 13 flip-flops and about 36 gates to each of the nine measure gates, reuses their window
and threshold logic, and joins the run-ended term to the peak-mode term at its input with the most slack. The ECO
locks every cell of release 1.0, places and repairs the new cells, and routes incrementally.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells added, removed, resized, moved (frozen check) | | 602, 0, 2 (sized up in place), 0 |
| Nets routed again (frozen check) | | 1,532 |
| Setup, slow corner | +0.169 ns | +0.153 ns |
| Hold, fast corner | +0.101 ns | +0.072 ns |
| Worst peak clock-gate enable, hand-off parasitics | +0.083 ns (lane 1 gate 1) | +0.057 ns (lane 1 gate 3) |
| Global route | no edge over the reserve | no edge over the reserve after the last pass |
| Power, workload | 22.25 mW | 22.46 mW |

![Cells of the first-peak ECO (red) and the memories (blue)](doc/first_peak_cells.png)

## Status

Closed for release 1.1: first-peak mode in the specification and interface with a worked example and the gap
derived from the filter's gain; two reviews of the change (rows F1 to F5 and G1 to G7 of the design review), each
finding with its test or run; the RTL, model and testbench patches (the first-peak tests fail with 438 errors on
release 1.0's RTL, and a model test of the gap table fails on the table's old values); the netlist patch and ECO
stage; equivalence of the ECO's netlist with the resynthesized RTL; the ECO's sign-off with `frozen`, `goals`,
`rebuilt`, `faults` and `record` judged; every own check of release 1.0 on the ECO's layout; the views of release
1.1; CI with the patched copy's model test, testbench with mutants, and equivalence (7 min 9 s on a clean clone of `18066da`).

Closed for release 1.0: the specification, interface, integration notes and design review (with reviews of the
floorplan changes); the reference model; the full RTL with three lanes; the testbench (twelve runs in the sign-off,
99.6% of lines and 98.8% of branches, 28 of 30 and 18 of 20 mutants caught); the memory march through the ring;
constraints for both modes; synthesis, equivalence, floorplan with routing channels beside the memories and the
memories above the routing tile lines, grid, scan, bit-slice placement, clock trees, decap, routing and the ECO
stage on the kit's via resistance; global routing with no edge over the reserve; the hand-off views with SPEF and
Liberty per corner and an abstract with antenna areas; and a planted fault that each own check catches.

Open:

- The ECO's first incremental global route left 1 gcell edge 1 track over the reserve under a gate memory after ten
  passes, and the stage cleared it by moving 11 of its new cells away from that edge (run 12). The tile rows there
  have no margin in release 1.0 either.
- The ECO hangs 29 new leaf buffers from the nets that drive their sibling leaves. The clock pins stay within 150
  ps (worst 129 ps), but one new buffer's input sees 420 ps at the slow corner, and the latest clock arrival at the
  slow corner rises from 2.21 to 2.51 ns (own clock report of the final layout, run 12). Setup and hold are met.
- The ECO's goals for cells added (620) and nets routed again (1,700) were raised after the first runs measured
  more than the first estimates (600 and 1,100): the estimate left out the wires of neighbours that the router
  moves. The configuration's comments give both.
- The chain rule of the floorplan check cannot read a routed layout, because hold cells sit on the scan links, so
  the ECO's chain lengths rest on its chain list and on the scan shift simulation that flushes it.
- The 1.0 testbench shapes its random bursts with `$exp(-(x) ** 2)`, which SystemVerilog evaluates as exp(+x^2), so
  those bursts grow and clip. The locked testbench keeps it; the first-peak tests use the intended shape.
- The tile rows under each gate memory's west end carry 25 to 29 routes across on Metal3 and Metal5, at their
  capacity, because the capture registers' outputs, the memory's write data and, in lane 1, the record stream all
  pass there. The released layout ends global routing with no edge over the reserve, but two of five placement
  draws of the same floorplan end with one edge 1 track over at the lane 1 gate memory, and none of nine other
  variants did better (run 09 record). Detailed routing has ended with no violation in every run.
- The sign-off command's equivalence check notes that 571 of 29,672 compare points rest on 20,000 random cycles
  rather than a proof (envelope registers and squares, runs 09 and 10), and 576 of 30,005 on the ECO (run 12). The
  project's own equivalence check of the synthesized netlist proves it equal to the RTL.
- 77.9% of the gate memories' capture registers lie within 30 um of `A_DOUT`, because each read bit feeds five of
  them. Their read paths are not among the worst memory reads, which come from the TCG memories with 0.74 ns of
  slack or more.
- Four mutants survive, two in each set, in release 1.0 and on the patched copy alike. No mutant of the first-peak
  logic survived in three draws. Other draws of the mutant sets (seeds 2 and 3) let up to five mutants of the
  synchronizers, resets and core bridge survive, on release 1.0's RTL as on the patched copy. Two remove the reset
  of a pointer synchronizer and of a filter flag, which the clock that runs through every reset flushes. One holds
  a lane output stage's busy flag at 1, which only keeps the lane's clock gate open: outside a sweep the stage
  carries zeros, and the interface defines the outputs as 0 while `cmp_valid` is low. One lets the record sequencer
  load its interpolation flag in every state rather than only in its check state, and that flag's source does not
  change while a record is being sent. By reading the RTL, no input that the specification allows shows any of
  them, and no test was written for them.
- The design has 20% more cells than the plan's 31,000, mostly in the gate units and the record FIFO (run 01).
- Inputs of the clock tree's buffers see up to 268 ps at the slow corner on the final layout (own clock report, run
  10). The report holds only the clock pins of registers, memories and clock gates to 150 ps at the slow and fast
  corners (worst 127 ps), sign-off's clock check reads the register clock pins at its typical corner (75.5 ps), and
  its electrical check holds every pin to the cells' limits.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells. `make signoff` ran them on
  the same GDS with no marker. Density rules are checked in neither run.

The RTL is frozen at commit `0ee78cd`. After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with coverage and mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout
flow through global placement with the flow's own checks, the equivalence check of the synthesized netlist, and
the early sign-off of the placed design. `make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the project's own checks (`make own-checks`) and then the full `signoff run`. Run it with `HOME`
set: with `HOME` unset, the layout extractor of the sign-off command's LVS check crashed at start-up (run 10).
`make signoff` then builds the first-peak ECO on release 1.0's final layout (`make first-peak`), its views
(`make first-peak-views`), runs every own check on it (`make own-checks-first-peak`) and runs
`signoff run signoff/maitland_gpe_first_peak.toml`; it fails if either sign-off fails. `make test` also runs the
patched copy's model test, its testbench with mutants and the equivalence of its synthesized netlist. The `lock`
check is judged only where the sign-off command finds the locked limits beside the checkout. `make views` writes
GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC into `build/flow/handoff/`, and
`make update-views` copies the committed ones into `views/`; `make first-peak-views first-peak-update-views` do
the same for release 1.1 into `build/flow/handoff_first_peak/` and `views/first_peak/`.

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
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/` own simulations; `tests/faults/` planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, grid, scan, bit-slice placement, clock tree, decap, routing, ECO and view scripts |
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes, as `make views` writes them; release 1.1 in `views/first_peak/` |
| `signoff/` | sign-off configuration, locked limits, own checks |
| `eco/first_peak/` | first-peak patches of RTL, model and testbench, the netlist patch, the ECO stage and its make rules |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
