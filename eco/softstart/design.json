{
 "top": "karibib",
 "files": [
  "build/softstart/src/rtl/async_fifo.v",
  "build/softstart/src/rtl/booth_multiplier.v",
  "build/softstart/src/rtl/booth_recoder.v",
  "build/softstart/src/rtl/clk_rst.v",
  "build/softstart/src/rtl/clock_gate.v",
  "build/softstart/src/rtl/clock_mux.v",
  "build/softstart/src/rtl/combiner.v",
  "build/softstart/src/rtl/dfe_lane.v",
  "build/softstart/src/rtl/eq_core.v",
  "build/softstart/src/rtl/eq_seq.v",
  "build/softstart/src/rtl/equalizer.v",
  "build/softstart/src/rtl/ffe_lane.v",
  "build/softstart/src/rtl/in_port.v",
  "build/softstart/src/rtl/inbuf.v",
  "build/softstart/src/rtl/karibib.v",
  "build/softstart/src/rtl/lane_join.v",
  "build/softstart/src/rtl/mbist.v",
  "build/softstart/src/rtl/outbuf.v",
  "build/softstart/src/rtl/profile_acc.v",
  "build/softstart/src/rtl/reloc_ctrl.v",
  "build/softstart/src/rtl/reset_sync.v",
  "build/softstart/src/rtl/spi_regs.v",
  "build/softstart/src/rtl/sram_wrapper.v",
  "build/softstart/src/rtl/sync_bit.v",
  "build/softstart/src/rtl/sync_prof.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "in_clk",
   "period_ns": 92.9,
   "target_ns": 92.9
  },
  {
   "port": "spi_sclk",
   "period_ns": 200.0,
   "target_ns": 200.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "spi_cs_n",
   "active": "high",
   "sync": false
  }
 ],
 "bench": {
  "top": "karibib_tb",
  "files": [
   "build/softstart/src/tb/eq_model.sv",
   "build/softstart/src/tb/vsb_stream.sv",
   "build/softstart/src/tb/test_plan.sv",
   "build/softstart/src/tb/karibib_tb.sv"
  ],
  "inc": [
   "build/softstart/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=full_load",
   "+test=partial_load",
   "+test=idle",
   "+test=throughput",
   "+test=relocation",
   "+test=latency",
   "+test=resets",
   "+test=enable_writes,join_relock,start_stops,spi",
   "+test=bist_traffic",
   "+test=bist_idle",
   "+test=errors",
   "+test=pre_echo"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/softstart/src/tb/eq_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist"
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