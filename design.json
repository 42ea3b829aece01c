{
 "top": "maitland_gpe",
 "files": [
  "rtl/gpe_async_fifo.sv",
  "rtl/gpe_clock_gate.sv",
  "rtl/gpe_core_bridge.sv",
  "rtl/gpe_envelope.sv",
  "rtl/gpe_gate_unit.sv",
  "rtl/gpe_hilbert.sv",
  "rtl/gpe_lane.sv",
  "rtl/gpe_lane_input.sv",
  "rtl/gpe_lane_output.sv",
  "rtl/gpe_packer.sv",
  "rtl/gpe_reset_sync.sv",
  "rtl/gpe_ring_station.sv",
  "rtl/gpe_sram_256x64.sv",
  "rtl/gpe_sram_512x32.sv",
  "rtl/gpe_sync.sv",
  "rtl/gpe_tcg.sv",
  "rtl/gpe_tof_divider.sv",
  "rtl/maitland_gpe.sv"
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
   "tb/gpe_tb_pkg.sv",
   "tb/maitland_gpe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=review +seed=1",
   "+test=gates +seed=1",
   "+test=long_sweep +seed=1",
   "+test=stall,short_sweeps +seed=1",
   "+test=ring +seed=1",
   "+test=bank_swap,clip +seed=1",
   "+test=resets +seed=1",
   "+test=resets,held_clock_resets +seed=2",
   "+test=random +seed=3",
   "+test=vectors",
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
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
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