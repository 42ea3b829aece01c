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
uncertainty; power and drop are at its typical corner.

| Target | Specification | Measured | Run, commit `e9ae2d6` | Status |
|---|---|---|---|---|
| Throughput | 360 Msample/s | 360.01 Msample/s | testbench `test=workload`, run 10 | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | testbench `test=workload`, run 10 | met |
| Setup at 120 MHz, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 | +0.169 ns | run 10 | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.101 ns (fast) | run 10 | met |
| Scan shift at 25 MHz | slack >= 0 | setup +17.7 ns, hold +0.101 ns | run 10 | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns | met in both modes, port skew 0.149 (functional), 0.163 (shift) ns | run 10 | met |
| Outline | twice as wide as tall, 54% starting utilization, frozen at RTL freeze | 2,298.24 x 1,149.12 um (2,640,954 um2, the locked goal), 54.06% in the floorplan report, 53.81% by the own check | run 10 | met |
| Global routing | no gcell edge over the reserved capacity | none after the last global route | own check `make check-global-route`, run 10 | met in this layout, with no margin at one corner (see Status) |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | `make slice-figure routed-slice-figure`, run 09 | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5, no TopMetal2 shape | run 10 | met |
| Static IR drop | within 3% per rail | 0.088% (1.05 mV) on VSS, 0.071% on VDD, at 22.25 mW, fed at the TopMetal1 straps | run 10 | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | run 10 | met |
| Scan | 8 chains | 8 chains of 1,177 to 1,178 flip-flops (9,420 in all), flushed by the shift simulation | own check, run 10 | met |
| Clock gating | throughout | 97.4% of the flip-flops behind one of 143 clock gates; the rest listed in the specification | own check, run 10 | met |
| Memory test | the BIST pins are tied off, so through the ring | March C- over every word of the six memories, two backgrounds, 28.9 ms at 25 MHz | own check `make check-memory-march`, run 10 | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,295 after synthesis | run 10 | within the ceiling, 20% over the plan |

## Release

**Release 1.0 is commit `e9ae2d6`.** A clean checkout of it, with the locked limits beside it, ran `make
signoff`: the flow rebuilt everything to GDS and the hand-off views, and every own check passed. That run was
started with `HOME` unset, and the LVS check of its sign-off failed when the layout extractor crashed at
start-up. The same sign-off command, run again on that build with `HOME` set, ended in SIGNOFF PASS with `lock`,
`goals`, `faults` and `record` judged. The release run `signoff run signoff/maitland_gpe.toml --release` on the
same build also ended in SIGNOFF PASS, with all 15 planted faults caught (all in run 10). The block is signed off. The figures above come from run 10 on commit `e9ae2d6`, whose
final layout equals that of run 09. Later commits change documents only. An earlier candidate, commit `781e6f7`
(run 08), ended global routing 1 track over the reserve and is replaced by this one.

## Status

Closed: the specification, interface, integration notes and design review (with reviews of the floorplan
changes); the reference model; the full RTL with three lanes; the testbench (twelve runs in the sign-off, 99.6% of
lines and 98.8% of branches, 28 of 30 and 18 of 20 mutants caught); the memory march through the ring;
constraints for both modes; synthesis, equivalence, floorplan with routing channels beside the memories and the
memories above the routing tile lines, grid, scan, bit-slice placement, clock trees, decap, routing and the ECO
stage on the kit's via resistance; global routing with no edge over the reserve; the hand-off views with SPEF and
Liberty per corner and an abstract with antenna areas; and a planted fault that each own check catches.

Open:

- The tile rows under each gate memory's west end carry 25 to 29 routes across on Metal3 and Metal5, at their
  capacity, because the capture registers' outputs, the memory's write data and, in lane 1, the record stream all
  pass there. The released layout ends global routing with no edge over the reserve, but two of five placement
  draws of the same floorplan end with one edge 1 track over at the lane 1 gate memory, and none of nine other
  variants did better (run 09 record). Detailed routing has ended with no violation in every run.
- The sign-off command's equivalence check notes that 571 of 29,672 compare points rest on 20,000 random cycles
  rather than a proof (envelope registers and squares, runs 09 and 10). The project's own equivalence check of
  the synthesized netlist proves it equal to the RTL.
- 77.9% of the gate memories' capture registers lie within 30 um of `A_DOUT`, because each read bit feeds five of
  them. Their read paths are not among the worst memory reads, which come from the TCG memories with 0.74 ns of
  slack or more.
- Four mutants survive, two in each set. Two remove the reset of a pointer synchronizer and of a filter flag, which
  the clock that runs through every reset flushes. One holds a lane output stage's busy flag at 1, which only
  keeps the lane's clock gate open: outside a sweep the stage carries zeros, and the interface defines the
  outputs as 0 while `cmp_valid` is low. One lets the record sequencer load its interpolation flag in every state
  rather than only in its check state, and that flag's source does not change while a record is being sent. By
  reading the RTL, no input that the specification allows shows any of them, and no test was written for them.
- The design has 20% more cells than the plan's 31,000, mostly in the gate units and the record FIFO (run 01).
- Inputs of the clock tree's buffers see up to 268 ps at the slow corner on the final layout (own clock report,
  run 10). The report holds only the clock pins of registers, memories and clock gates to 150 ps at the slow and
  fast corners (worst 127 ps), sign-off's clock check reads the register clock pins at its typical corner
  (75.5 ps), and its electrical check holds every pin to the cells' limits.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells. `make signoff` ran them
  on the same GDS with no marker. Density rules are checked in neither run.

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
set: with `HOME` unset, the layout extractor of the sign-off command's LVS check crashed at start-up (run 10). The `lock`
check is judged only where the sign-off command finds the locked limits beside the checkout. `make views` writes
GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC into `build/flow/handoff/`, and
`make update-views` copies the committed ones into `views/`.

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
| `views/` | hand-off LEF, Liberty for both corners and SDC for both modes, as `make views` writes them |
| `signoff/` | sign-off configuration, locked limits, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
