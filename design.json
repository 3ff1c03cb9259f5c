{
 "top": "copepod_tct",
 "files": [
  "rtl/tct_pkg.sv",
  "rtl/copepod_tct.sv",
  "rtl/tct_axi_slave.sv",
  "rtl/tct_clock_gate.sv",
  "rtl/tct_clock_reset.sv",
  "rtl/tct_commit_path.sv",
  "rtl/tct_counter_bank.sv",
  "rtl/tct_event_path.sv",
  "rtl/tct_event_stamp.sv",
  "rtl/tct_event_watermark.sv",
  "rtl/tct_lane.sv",
  "rtl/tct_lane_credit.sv",
  "rtl/tct_lane_fifo.sv",
  "rtl/tct_mbist.sv",
  "rtl/tct_merge.sv",
  "rtl/tct_merge_banks.sv",
  "rtl/tct_merge_head.sv",
  "rtl/tct_merge_oldest.sv",
  "rtl/tct_north.sv",
  "rtl/tct_north_outq.sv",
  "rtl/tct_north_req.sv",
  "rtl/tct_north_skid.sv",
  "rtl/tct_regfile_wrap.sv",
  "rtl/tct_regs.sv",
  "rtl/tct_row_pipe.sv",
  "rtl/tct_seq_core.sv",
  "rtl/tct_seq_pick.sv",
  "rtl/tct_seq_slice.sv",
  "rtl/tct_sram_wrap.sv",
  "rtl/tct_status.sv",
  "rtl/tct_sync2.sv",
  "rtl/tct_tap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tap_tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tct_tb",
  "files": [
   "tb/tct_ref_model.sv",
   "tb/tct_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=rate",
   "+test=depend",
   "+test=backpressure",
   "+test=errors",
   "+test=limits",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=tap +memory_defect=g_tagmap0:0:60:1:400,g_tagmap7:40:20:1:0,g_row0:120:33:0:0,g_state1:100:5:1:1500",
   "+test=contention",
   "+test=lives",
   "+test=every_id"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/tct_ref_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_commits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Scalability of Relaxed Consistency Models in NoC based Multicore Architectures, section 5.3"
  ]
 }
}