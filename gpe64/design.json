{
 "top": "maitland_gpe64",
 "files": [
  "build/gpe64/rtl/gpe_async_fifo.sv",
  "build/gpe64/rtl/gpe_clock_gate.sv",
  "build/gpe64/rtl/gpe_core_bridge.sv",
  "build/gpe64/rtl/gpe_envelope.sv",
  "build/gpe64/rtl/gpe_gate_unit.sv",
  "build/gpe64/rtl/gpe_hilbert.sv",
  "build/gpe64/rtl/gpe_lane.sv",
  "build/gpe64/rtl/gpe_lane_input.sv",
  "build/gpe64/rtl/gpe_lane_output.sv",
  "build/gpe64/rtl/gpe_packer.sv",
  "build/gpe64/rtl/gpe_reset_sync.sv",
  "build/gpe64/rtl/gpe_ring_station.sv",
  "build/gpe64/rtl/gpe_sram_256x64.sv",
  "build/gpe64/rtl/gpe_sram_512x32.sv",
  "build/gpe64/rtl/gpe_sync.sv",
  "build/gpe64/rtl/gpe_tcg.sv",
  "build/gpe64/rtl/gpe_tof_divider.sv",
  "build/gpe64/rtl/maitland_gpe64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.692,
   "target_ns": 7.692
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "maitland_gpe_tb",
  "files": [
   "build/gpe64/tb/gpe_tb_pkg.sv",
   "build/gpe64/tb/maitland_gpe_tb.sv"
  ],
  "inc": [
   "build/gpe64/tb"
  ],
  "data": [
   "build/gpe64/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=review +seed=1",
   "+test=gates +seed=1",
   "+test=long_sweep +seed=1",
   "+test=stall,short_sweeps +seed=1",
   "+test=ring +seed=1",
   "+test=bank_swap,clip,laws +seed=1",
   "+test=resets +seed=1",
   "+test=resets,held_clock_resets +seed=2",
   "+test=random +seed=3",
   "+test=vectors +cases=build/gpe64/tests/cases",
   "+test=first_peak,first_peak_random +seed=4"
  ],
  "timescale": "1ns/1ps",
  "defines": [
   "FUNCTIONAL"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gpe_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/gpe64/config.mk",
  "sdc": [
   "build/gpe64/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}