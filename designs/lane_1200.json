{
 "top": "slc_lane",
 "files": [
  "rtl/slc_clock_gate.v",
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
  "rtl/slc_sbuf_mem.v",
  "rtl/slc_sequencer.v",
  "rtl/slc_skid.v",
  "rtl/slc_stream_port.v",
  "rtl/slc_ucode_mem.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "slc_tb",
  "files": [
   "rtl/slc_apb_slave.v",
   "rtl/slc_bcast.v",
   "rtl/slc_cfg_master.v",
   "rtl/slc_cluster.v",
   "rtl/slc_reset_ctrl.v",
   "rtl/slc_reset_sync.v",
   "rtl/slc_switch.v",
   "rtl/slc_switch_egress.v",
   "rtl/slc_switch_stage.v",
   "rtl/slc_sync.v",
   "rtl/slc_top_regs.v",
   "tb/models/fakeram7_256x32.v",
   "tb/models/fakeram7_128x64.v",
   "tb/models/ICGx1_ASAP7_75t_L.v",
   "tb/slc_ucode_pkg.sv",
   "tb/slc_model.sv",
   "tb/slc_tb.sv"
  ],
  "instance": "dut.g_lane[0].u_lane",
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
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane_1200/config.tcl",
  "sdc": [
   "constraints/grade_1200/lane_func.sdc",
   "constraints/grade_1200/lane_shift.sdc"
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
