# Maitland-GPE

Maitland-GPE is the A-scan gate and peak engine of a 64-element phased-array ultrasonic flaw detector ASIC. Three
lanes, one for each focal law of a firing, each apply time-corrected gain, form the envelope with a 15-tap
Hilbert filter, run an interface gate and three re-anchoring measure gates, and measure time of flight by
parabolic interpolation. Envelope, TCG-scaled RF and gate flags leave for the A-scan compressor together with one
64-bit record per gate and sweep. Configuration uses an 8-bit register ring on its own clock. The block is
hardened flat as `maitland_gpe` on IHP SG13G2 at 120 MHz, with six SRAMs.

![Routed layout](doc/layout_routed.png)

The block is **signed off**: `make signoff` from a clean checkout of commit `f02ce4b` rebuilt everything to GDS,
passed every own check and ended in SIGNOFF PASS (run 06), with the same figures as run 05. The figures below come
from commit `4d54e07`, whose design and scripts equal those of `f02ce4b`, and from the runs in `runs/`.

## Targets

Timing figures are from the sign-off command on the extracted layout, with 5% OCV and the specification's
uncertainty; power and drop are at its typical corner.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 360 Msample/s | 360.01 Msample/s | testbench `test=workload`, run 05 | met |
| Latency, envelope and flags | at most 18 cycles, equal in all lanes | 16 cycles in every lane | testbench `test=workload`, run 05 | met |
| Setup at 120 MHz, slow corner (1.08 V, 125 C), 250 ps | slack >= 0 | +0.141 ns | run 05 | met |
| Hold, slow and fast corner, 50 ps | slack >= 0 | +0.093 ns (fast) | run 05 | met |
| Scan shift at 25 MHz | slack >= 0 | setup +17.8 ns, hold +0.093 ns | run 05 | met |
| Port budgets and port skew | beamformer 3.3 ns, compressor 3.8 ns, ring 16 ns; skew within 500 ps | met in both modes, port skew 0.143 ns | run 05 | met |
| Outline | twice as wide as tall, 54% starting utilization | 2,298.24 x 1,149.12 um, 53.87% | run 05 | met |
| Bit slices within two rows | at least 95% after detailed placement and after routing | 100.0% and 100.0% | run 05 | met |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5, no TopMetal2 shape | run 05 | met |
| Static IR drop | within 3% per rail | 0.064% (0.77 mV) at 21.6 mW, fed at the TopMetal1 straps | run 05 | met |
| DRC, LVS, antennas | none | no DRC marker (main and extra rules), LVS clean, no antenna violation | run 05 | met |
| Scan | 8 chains, clock gating throughout | 8 chains of 1,177 to 1,178 flip-flops (9,420 in all), flushed by the shift simulation | own check, run 05 | met |
| Cells | about 31,000 planned, ceiling 62,000 | 37,295 after synthesis | run 05 | within the ceiling, 20% over the plan |

## Status

Closed: the specification, interface, integration notes and design review; the reference model; the full RTL
with three lanes; the testbench (twelve runs, 99.6% of lines and 98.8% of branches, 28 of 30 and 18 of 20
mutants caught); constraints for both modes; synthesis, equivalence, floorplan, grid, scan, bit-slice placement,
clock trees, routing and the ECO stage; the hand-off views; and a full sign-off run with no failing check.

Open:

- Global routing leaves 110 tracks over the reserved capacity on 108 gcell edges, in the 10 um strips between
  the die edge and the memories. No edge is short of real tracks and detailed routing ends with no violation.
- The SPEF among the hand-off views holds the flow's nominal extraction only. The slow and fast parasitics that
  sign-off extracts are in `build/signoff/maitland_gpe/parasitics/`.
- 79% of the gate memories' capture registers lie within 30 um of `A_DOUT`, because each read bit feeds five of
  them. That read path has about 2.6 ns of slack.
- Two mutants survive, a missing reset on a pointer synchronizer and on a filter flag, because the clock that runs
  through every reset flushes both. No input that the specification allows shows them.
- The design has 20% more cells than the plan's 31,000, mostly in the gate units and the record FIFO (run 01).

The RTL is frozen at commit `0ee78cd`. The outline that 54% starting utilization produced is a die of 2,298.24 x
1,149.12 um (2,640,954 um2) with core offsets of 10.08 um left and right and 11.34 um at the bottom and top.
After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command that CI runs is

    make test

It runs the reference model's self-test, the testbench with mutants through the sign-off command
(`signoff run signoff/maitland_gpe.toml --only lock,design,bench,mutants`), synthesis and the layout flow through
global placement with the flow's own checks, the equivalence check of the synthesized netlist, and the early
sign-off of the placed design. `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off
views, runs the project's own checks (`make own-checks`) and then the full `signoff run`. `make views` writes
GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC into `build/flow/handoff/`.

You need the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with OpenROAD and KLayout, Verilator,
Python 3 with NumPy (and SciPy for the coefficient design in `model/hilbert_design.py`), and the IHP SG13G2 PDK in
`$PDK_ROOT`. Synthesis, place and route, simulation and equivalence run on the tools that `tools/README.rst`
lists, with every tool-specific command in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, Hilbert coefficient design, case generator |
| `tests/cases/` | model-generated vectors; `tests/reset_x/`, `tests/scan_shift/` own simulations |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints |
| `flow/` | floorplan, grid, scan, bit-slice placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits, pending items, own checks |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
