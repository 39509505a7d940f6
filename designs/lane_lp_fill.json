{
 "top": "slc_lane",
 "files": [
  "build/fill_lp/rtl/slc_clock_gate.v",
  "build/fill_lp/rtl/lp/slc_cmac.v",
  "build/fill_lp/rtl/lp/slc_datapath.v",
  "build/fill_lp/rtl/slc_dp_acc_add.v",
  "build/fill_lp/rtl/slc_dp_addr_gen.v",
  "build/fill_lp/rtl/slc_dp_csa.v",
  "build/fill_lp/rtl/slc_dp_mul_rows.v",
  "build/fill_lp/rtl/slc_dp_out_queue.v",
  "build/fill_lp/rtl/slc_dp_reduce8.v",
  "build/fill_lp/rtl/slc_dp_round.v",
  "build/fill_lp/rtl/lp/slc_lane.v",
  "build/fill_lp/rtl/slc_lane_regs.v",
  "build/fill_lp/rtl/slc_regfile.v",
  "build/fill_lp/rtl/lp/slc_sbuf_mem.v",
  "build/fill_lp/rtl/slc_sequencer.v",
  "build/fill_lp/rtl/slc_skid.v",
  "build/fill_lp/rtl/lp/slc_stream_port.v",
  "build/fill_lp/rtl/lp/slc_ucode_mem.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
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
   "build/fill_lp/rtl/slc_apb_slave.v",
   "build/fill_lp/rtl/slc_bcast.v",
   "build/fill_lp/rtl/slc_cfg_master.v",
   "build/fill_lp/rtl/slc_cluster.v",
   "build/fill_lp/rtl/slc_reset_ctrl.v",
   "build/fill_lp/rtl/slc_reset_sync.v",
   "build/fill_lp/rtl/slc_switch.v",
   "build/fill_lp/rtl/slc_switch_egress.v",
   "build/fill_lp/rtl/slc_switch_stage.v",
   "build/fill_lp/rtl/slc_sync.v",
   "build/fill_lp/rtl/slc_top_regs.v",
   "build/fill_lp/tb/models/fakeram7_256x32.v",
   "build/fill_lp/tb/models/fakeram7_128x64.v",
   "build/fill_lp/tb/models/ICGx1_ASAP7_75t_L.v",
   "build/fill_lp/tb/slc_ucode_pkg.sv",
   "build/fill_lp/tb/slc_model.sv",
   "build/fill_lp/tb/slc_tb.sv"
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
 "model": "build/fill_lp/tb/slc_model.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane_lp_fill/config.tcl",
  "sdc": [
   "constraints/lane_func.sdc",
   "constraints/lane_shift.sdc"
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
