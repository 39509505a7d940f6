{
 "top": "slc_cluster",
 "files": [
  "rtl/slc_apb_slave.v",
  "rtl/slc_bcast.v",
  "rtl/slc_cfg_master.v",
  "rtl/slc_clock_gate.v",
  "rtl/slc_cluster.v",
  "rtl/grade_1200/slc_cmac.v",
  "rtl/slc_datapath.v",
  "rtl/grade_1200/slc_dp_acc_add.v",
  "rtl/slc_dp_addr_gen.v",
  "rtl/slc_dp_csa.v",
  "rtl/slc_dp_mul_rows.v",
  "rtl/slc_dp_out_queue.v",
  "rtl/grade_1200/slc_dp_prefix_add.v",
  "rtl/slc_dp_reduce8.v",
  "rtl/grade_1200/slc_dp_round.v",
  "rtl/slc_lane.v",
  "rtl/slc_lane_regs.v",
  "rtl/slc_regfile.v",
  "rtl/slc_reset_ctrl.v",
  "rtl/slc_reset_sync.v",
  "rtl/slc_sbuf_mem.v",
  "rtl/slc_sequencer.v",
  "rtl/slc_skid.v",
  "rtl/slc_stream_port.v",
  "rtl/slc_switch.v",
  "rtl/slc_switch_egress.v",
  "rtl/slc_switch_stage.v",
  "rtl/slc_sync.v",
  "rtl/slc_top_regs.v",
  "rtl/slc_ucode_mem.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "slc_tb",
  "files": [
   "tb/models/fakeram7_256x32.v",
   "tb/models/fakeram7_128x64.v",
   "tb/models/ICGx1_ASAP7_75t_L.v",
   "tb/slc_ucode_pkg.sv",
   "tb/slc_model.sv",
   "tb/slc_tb.sv"
  ],
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=resets +reset=core",
   "+test=resets +reset=apb",
   "+test=resets +reset=both",
   "+test=frames",
   "+test=simd_backpressure",
   "+test=simd_group",
   "+test=apb",
   "+test=stream_random",
   "+test=routes",
   "+test=alu"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/slc_model.sv",
 "macros": [
  "slc_lane",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster_1200/config.tcl",
  "sdc": [
   "constraints/grade_1200/cluster_func.sdc",
   "constraints/grade_1200/cluster_shift.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
