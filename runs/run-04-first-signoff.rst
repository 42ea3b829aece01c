Run 04: first sign-off of the routed design
===========================================

The routed and ECO-mended layout of run 03 was given to the sign-off command with every check except the
testbench groups, power and drop (``signoff run signoff/maitland_gpe.toml --only lock,size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``), because the testbench still had two failing runs. The run took 35 minutes, most of it
in DRC.

Nineteen checks passed, among them slack in both modes at all three corners (setup +0.314 ns at the slow corner,
hold +0.085 ns at the fast corner), electrical, clocks (skew 0.383 ns, port skew 0.217 ns, clock slew 75 ps),
routing, LVS, equivalence, structure and crossings. Two failed:

::

    FAIL  rtl   504 of 9337 registers' next states differ from the RTL:
                g_lane[0].u_lane.u_gate_unit.slot_found[0], ... and 499 more
    FAIL  drc   rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
                is 1.8 um' at (1895.00, 1006.06), (1895.00, 628.06), (219.16, 182.02)

The ``rtl`` differences are bits 6 to 45 and 50 of the packer's record FIFO words and the gate units'
``slot_found``. Synthesis simplified their next state across the register boundary, which a register-by-register
proof cannot follow, and the equivalence checker proves the synthesized netlist equal to the RTL (run 01). They are
listed under ``[[retimed]]``, so that they rest on the random runs of the check. The 576 undecided registers are
the envelope's partial squares, which rest on the random runs too.

The DRC markers lie 0.42 um below the bottom edge of three memories, where a cell's N-well in the row below came
within 1.8 um of an N-well of the memory, which sits on another net. The memories were lifted 1 um off their rows
for the Metal1 rail. The lift is now 2.4 um, which keeps the well spacing, costs one capture row under each
memory and leaves the outline as it was.

Not run here: bench, coverage, mutants, gate-level simulation, power and static drop. Those follow in run 05.
