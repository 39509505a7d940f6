{
 "top": "slc_cluster",
 "files": [
  "build/fill_1200/rtl/slc_apb_slave.v",
  "build/fill_1200/rtl/slc_bcast.v",
  "build/fill_1200/rtl/slc_cfg_master.v",
  "build/fill_1200/rtl/slc_clock_gate.v",
  "build/fill_1200/rtl/slc_cluster.v",
  "build/fill_1200/rtl/grade_1200/slc_cmac.v",
  "build/fill_1200/rtl/slc_datapath.v",
  "build/fill_1200/rtl/grade_1200/slc_dp_acc_add.v",
  "build/fill_1200/rtl/slc_dp_addr_gen.v",
  "build/fill_1200/rtl/slc_dp_csa.v",
  "build/fill_1200/rtl/slc_dp_mul_rows.v",
  "build/fill_1200/rtl/slc_dp_out_queue.v",
  "build/fill_1200/rtl/grade_1200/slc_dp_prefix_add.v",
  "build/fill_1200/rtl/slc_dp_reduce8.v",
  "build/fill_1200/rtl/grade_1200/slc_dp_round.v",
  "build/fill_1200/rtl/slc_lane.v",
  "build/fill_1200/rtl/slc_lane_regs.v",
  "build/fill_1200/rtl/slc_regfile.v",
  "build/fill_1200/rtl/slc_reset_ctrl.v",
  "build/fill_1200/rtl/slc_reset_sync.v",
  "build/fill_1200/rtl/slc_sbuf_mem.v",
  "build/fill_1200/rtl/slc_sequencer.v",
  "build/fill_1200/rtl/slc_skid.v",
  "build/fill_1200/rtl/slc_stream_port.v",
  "build/fill_1200/rtl/slc_switch.v",
  "build/fill_1200/rtl/slc_switch_egress.v",
  "build/fill_1200/rtl/slc_switch_stage.v",
  "build/fill_1200/rtl/slc_sync.v",
  "build/fill_1200/rtl/slc_top_regs.v",
  "build/fill_1200/rtl/slc_ucode_mem.v"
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
   "build/fill_1200/tb/models/fakeram7_256x32.v",
   "build/fill_1200/tb/models/fakeram7_128x64.v",
   "build/fill_1200/tb/models/ICGx1_ASAP7_75t_L.v",
   "build/fill_1200/tb/slc_ucode_pkg.sv",
   "build/fill_1200/tb/slc_model.sv",
   "build/fill_1200/tb/slc_tb.sv"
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
 "model": "build/fill_1200/tb/slc_model.sv",
 "macros": [
  "slc_lane",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster_1200_fill/config.tcl",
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
