Run 08: closure and release run from a clean checkout
=====================================================

A fresh clone of commit ``781e6f7``, with the locked limits beside it and an empty build folder, ran ``make
signoff``: synthesis, the layout flow to GDS with the ECO stage, the hand-off views, the placed DEF for the
floorplan check, every own check and the full sign-off command. It took 41 minutes 53 seconds on 8 threads.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  lvs          11 of 11 items passed, 631 s
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 78 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=360.01 bench_latency_cycles=16 synth_cells=37295 die_area_um2=2.641e+06
             power_mw=22.24 setup_slack_ns=0.05118 hold_slack_ns=0.057849
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

Every check was judged: ``lock`` against the locked limits, ``goals`` on the die area (2,640,954 um2 against the
frozen outline), throughput and latency, ``faults`` on the ten planted faults that each own check must catch, and
``record`` against ``runs/signoff.csv`` of run 07, which the clean build met on all 17 figures. The own checks
passed first: reset from X on the RTL and both netlists (24 simulations), the scan shift through all eight
chains, the clock report at the clock tree stage and on the final layout in both modes, no TopMetal2 shape,
utilization 53.81% at the start and 59.27% at the end, 97.4% of the flip-flops behind a clock gate, and the
March C- over the six memories (721,921 ``ring_clk`` cycles, no mismatch). The final DEF equals the one of run 07.

Worst paths
-----------

``make worst-paths`` lists the ten worst setup endpoints of each path group at the slow corner on the final
layout, with the slow SPEF of the hand-off views. That extraction reads about 2.7% more capacitance than sign-off's,
so its slacks lie up to 30 ps under sign-off's (the worst gate-unit path reads +0.022 ns here and +0.051 ns in
sign-off). Crossings are the paths between the two clocks, with their ``set_max_delay`` of one ``clk_core`` period,
and the recovery of the reset synchronizers.

::

    group          slack  startpoint -> endpoint
    crossing       1.729  ring_rst_n -> u_crossing_ring_reset_sync.second_q/RESET_B
    crossing       1.730  ring_rst_n -> u_crossing_ring_reset_sync.first_q/RESET_B
    crossing       2.197  ring_rst_n -> u_ring_reset_sync.second_q/RESET_B
    crossing       2.197  ring_rst_n -> u_ring_reset_sync.first_q/RESET_B
    crossing       4.741  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[34]/D
    crossing       4.836  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[35]/D
    crossing       4.950  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[33]/D
    crossing       4.962  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[36]/D
    crossing       4.995  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[32]/D
    crossing       5.009  u_response_fifo.g_entry[1].word[65]/Q -> u_ring_station.answer[54]/D
    port           0.501  bf_valid[0] -> g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_ADDR[5]
    port           0.566  bf_valid[0] -> g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_ADDR[4]
    port           0.609  u_packer.read_index[2]/Q -> cmp_rec_data[39]
    port           0.613  bf_valid[1] -> u_core_bridge.read_phase[0]/D
    port           0.621  bf_valid[0] -> g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_ADDR[7]
    port           0.632  bf_valid[0] -> g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_ADDR[6]
    port           0.667  bf_valid[1] -> u_core_bridge.executing/D
    port           0.782  u_packer.read_index[2]/Q -> cmp_rec_data[42]
    port           0.799  u_packer.read_index[2]/Q -> cmp_rec_data[41]
    port           0.801  u_packer.read_index[2]/Q -> cmp_rec_data[35]
    memory read    0.642  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[9] -> g_lane[0].u_lane.u_tcg.capture_slope_q[9]/D
    memory read    0.652  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[10] -> g_lane[0].u_lane.u_tcg.capture_slope_q[10]/D
    memory read    0.681  g_lane[1].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[10] -> g_lane[1].u_lane.u_tcg.capture_slope_q[10]/D
    memory read    0.689  g_lane[2].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[15] -> g_lane[2].u_lane.u_tcg.capture_slope_q[15]/D
    memory read    0.698  g_lane[2].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[2] -> g_lane[2].u_lane.u_tcg.capture_slope_q[2]/D
    memory read    0.700  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[31] -> g_lane[0].u_lane.u_tcg.accumulator_q[23]/D
    memory read    0.703  g_lane[2].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[4] -> g_lane[2].u_lane.u_tcg.capture_slope_q[4]/D
    memory read    0.720  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[28] -> g_lane[0].u_lane.u_tcg.accumulator_q[20]/D
    memory read    0.721  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[24] -> g_lane[0].u_lane.u_tcg.accumulator_q[16]/D
    memory read    0.737  g_lane[0].u_lane.u_tcg.u_tcg_memory.u_macro/A_DOUT[25] -> g_lane[0].u_lane.u_tcg.accumulator_q[17]/D
    multiply       0.694  g_lane[1].u_lane.u_tcg.sample_delay_q[6]/Q -> g_lane[1].u_lane.u_tcg.product_low_q[15]/D
    multiply       0.738  g_lane[0].u_lane.u_tcg.sample_delay_q[10]/Q -> g_lane[0].u_lane.u_tcg.product_low_q[15]/D
    multiply       0.786  g_lane[1].u_lane.u_tcg.accumulator_q[18]/Q -> g_lane[1].u_lane.u_tcg.product_high_q[23]/D
    multiply       0.843  g_lane[2].u_lane.u_tcg.sample_delay_q[0]/Q -> g_lane[2].u_lane.u_tcg.product_low_q[15]/D
    multiply       0.859  g_lane[1].u_lane.u_tcg.accumulator_q[18]/Q -> g_lane[1].u_lane.u_tcg.product_high_q[22]/D
    multiply       0.859  g_lane[1].u_lane.u_tcg.sample_delay_q[6]/Q -> g_lane[1].u_lane.u_tcg.product_low_q[14]/D
    multiply       0.882  g_lane[0].u_lane.u_tcg.sample_delay_q[10]/Q -> g_lane[0].u_lane.u_tcg.product_low_q[14]/D
    multiply       0.920  g_lane[0].u_lane.u_tcg.accumulator_q[18]/Q -> g_lane[0].u_lane.u_tcg.product_high_q[23]/D
    multiply       1.001  g_lane[2].u_lane.u_tcg.sample_delay_q[0]/Q -> g_lane[2].u_lane.u_tcg.product_low_q[14]/D
    multiply       1.008  g_lane[2].u_lane.u_tcg.accumulator_q[18]/Q -> g_lane[2].u_lane.u_tcg.product_high_q[23]/D
    filter         0.409  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[0]/D
    filter         0.460  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[1]/D
    filter         0.481  g_lane[1].u_lane.u_hilbert.tap_q[14][7]/Q -> g_lane[1].u_lane.u_hilbert.fir_term_q[3][25]/D
    filter         0.496  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[3]/D
    filter         0.503  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[10]/D
    filter         0.503  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[11]/D
    filter         0.505  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[13]/D
    filter         0.508  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[5]/D
    filter         0.513  g_lane[0].u_lane.u_hilbert.fir_term_q[2][0]/Q -> g_lane[0].u_lane.u_hilbert.quadrature_q[6]/D
    filter         0.533  g_lane[1].u_lane.u_hilbert.tap_q[14][7]/Q -> g_lane[1].u_lane.u_hilbert.fir_term_q[3][23]/D
    gate unit      0.022  g_lane[1].u_lane.u_gate_unit.sample_count[5]/Q -> g_lane[1].u_lane.u_gate_unit.g_gate[1].u_peak_gate.u_cell/GATE
    gate unit      0.185  g_lane[1].u_lane.u_envelope.envelope_q[4]/Q -> g_lane[1].u_lane.u_gate_unit.g_gate[0].u_peak_gate.u_cell/GATE
    gate unit      0.279  g_lane[1].u_lane.u_envelope.envelope_q[4]/Q -> g_lane[1].u_lane.u_gate_unit.g_gate[2].u_peak_gate.u_cell/GATE
    gate unit      0.347  g_lane[2].u_lane.u_envelope.envelope_q[2]/Q -> g_lane[2].u_lane.u_gate_unit.g_gate[2].u_peak_gate.u_cell/GATE
    gate unit      0.379  g_lane[1].u_lane.u_gate_unit.sample_count[5]/Q -> g_lane[1].u_lane.u_gate_unit.g_gate[3].u_peak_gate.u_cell/GATE
    gate unit      0.382  g_lane[2].u_lane.u_envelope.envelope_q[2]/Q -> g_lane[2].u_lane.u_gate_unit.g_gate[3].u_peak_gate.u_cell/GATE
    gate unit      0.409  g_lane[2].u_lane.u_envelope.envelope_q[2]/Q -> g_lane[2].u_lane.u_gate_unit.g_gate[1].u_peak_gate.u_cell/GATE
    gate unit      0.418  g_lane[1].u_lane.u_gate_unit.g_gate[1].start[13]/Q -> g_lane[1].u_lane.u_gate_unit.active_end[1][16]/D
    gate unit      0.464  g_lane[2].u_lane.u_gate_unit.anchor_count[1]/Q -> g_lane[2].u_lane.u_gate_unit.after_in_sweep[1]/D
    gate unit      0.506  g_lane[0].u_lane.u_gate_unit.g_gate[2].start[10]/Q -> g_lane[0].u_lane.u_gate_unit.active_end[2][15]/D
    other          1.305  u_core_bridge.exec_data[0]/Q -> g_lane[2].u_lane.u_input.g_sideband[3].entry_q[8]/D
    other          1.310  u_core_bridge.exec_data[0]/Q -> g_lane[2].u_lane.u_input.g_sideband[2].entry_q[8]/D
    other          1.318  u_core_bridge.exec_data[0]/Q -> g_lane[2].u_lane.u_input.g_sideband[0].entry_q[8]/D
    other          1.336  u_core_bridge.exec_data[0]/Q -> g_lane[2].u_lane.u_input.g_sideband[1].entry_q[8]/D
    other          1.360  u_core_bridge.exec_data[0]/Q -> g_lane[2].u_lane.u_input.bank_q/D
    other          1.368  u_core_bridge.exec_word[0]/Q -> u_core_bridge.lost_count[13]/D
    other          1.445  u_core_bridge.exec_word[0]/Q -> u_core_bridge.lost_count[9]/D
    other          1.529  u_core_bridge.exec_word[0]/Q -> u_response_fifo.g_entry[2].word[10]/D
    other          1.536  u_core_bridge.exec_word[0]/Q -> u_core_bridge.lost_count[12]/D
    other          1.544  u_core_bridge.exec_word[0]/Q -> u_core_bridge.lost_count[8]/D

The gate unit sets the limit of this floorplan and pipeline: the enables of the measure gates' clock gates, fed
from the sample count and the envelope, have 22 to 506 ps. Next come the Hilbert filter's sums (0.41 ns), the
beamformer inputs into the memory write and the bridge (0.50 ns), the TCG memory reads (0.64 ns) and the
multiply (0.69 ns). A faster speed grade would first need a stage in front of those clock-gate enables.

Release run
-----------

``signoff run signoff/maitland_gpe.toml --release`` then ran on the same build. A release run holds the same bars
with nothing open, and plants the two faults marked for it as well: a bit stuck at 1 and a coupling between two
words in the memory models, which the memory march must find. It ended in SIGNOFF PASS:

::

    PASS  drc          3 of 3 items passed, 655 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 551 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maitland_gpe: 32 passed; not applicable: frozen, levels

The release run left the kit's extra DRC rules out by its own rule for blocks of this size; the ``make signoff``
run above ran them on the same GDS with no marker. Density rules were checked in neither run. Commit ``781e6f7``
was the first candidate for release 1.0. Its global route ended 1 track over the reserve, and run 10 replaced
it.
