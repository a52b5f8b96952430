{
 "top": "karibib",
 "files": [
  "rtl/async_fifo.v",
  "rtl/booth_multiplier.v",
  "rtl/booth_recoder.v",
  "rtl/clk_rst.v",
  "rtl/clock_gate.v",
  "rtl/clock_mux.v",
  "rtl/combiner.v",
  "rtl/dfe_lane.v",
  "rtl/eq_core.v",
  "rtl/eq_seq.v",
  "rtl/equalizer.v",
  "rtl/ffe_lane.v",
  "rtl/in_port.v",
  "rtl/inbuf.v",
  "rtl/karibib.v",
  "rtl/lane_join.v",
  "rtl/mbist.v",
  "rtl/outbuf.v",
  "rtl/profile_acc.v",
  "rtl/reloc_ctrl.v",
  "rtl/reset_sync.v",
  "rtl/spi_regs.v",
  "rtl/sram_wrapper.v",
  "rtl/sync_bit.v",
  "rtl/sync_prof.v"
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
   "tb/eq_model.sv",
   "tb/vsb_stream.sv",
   "tb/test_plan.sv",
   "tb/karibib_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=full_load",
   "+test=partial_load",
   "+test=idle,loss_wait,refused_cut,auto_overlap",
   "+test=throughput,move_relock,save_after_loss",
   "+test=relocation,reach_lanes,negative_echo",
   "+test=latency,pre_echo_inverted,partial_reach",
   "+test=resets,clock_stop,in_clk_stops",
   "+test=enable_writes,join_relock,start_stops,spi",
   "+test=bist_traffic,launch_phase,pre_echo_kept_auto",
   "+test=bist_idle,loss_watch,pre_echo_kept",
   "+test=errors,move_field,restore_flags,profile_meet",
   "+test=pre_echo,move_low,margin_move"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/eq_model.sv",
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