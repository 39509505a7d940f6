{
 "top": "slc_cluster",
 "files": [
  "build/eco/rtl/slc_apb_slave.v",
  "build/eco/rtl/slc_bcast.v",
  "build/eco/rtl/slc_cfg_master.v",
  "build/eco/rtl/slc_clock_gate.v",
  "build/eco/rtl/slc_cluster.v",
  "build/eco/rtl/slc_cmac.v",
  "build/eco/rtl/slc_datapath.v",
  "build/eco/rtl/slc_dp_acc_add.v",
  "build/eco/rtl/slc_dp_addr_gen.v",
  "build/eco/rtl/slc_dp_csa.v",
  "build/eco/rtl/slc_dp_mul_rows.v",
  "build/eco/rtl/slc_dp_out_queue.v",
  "build/eco/rtl/slc_dp_reduce8.v",
  "build/eco/rtl/slc_dp_round.v",
  "build/eco/rtl/slc_lane.v",
  "build/eco/rtl/slc_lane_regs.v",
  "build/eco/rtl/slc_regfile.v",
  "build/eco/rtl/slc_reset_ctrl.v",
  "build/eco/rtl/slc_reset_sync.v",
  "build/eco/rtl/slc_sbuf_mem.v",
  "build/eco/rtl/slc_sequencer.v",
  "build/eco/rtl/slc_skid.v",
  "build/eco/rtl/slc_stream_port.v",
  "build/eco/rtl/slc_switch.v",
  "build/eco/rtl/slc_switch_egress.v",
  "build/eco/rtl/slc_switch_stage.v",
  "build/eco/rtl/slc_sync.v",
  "build/eco/rtl/slc_top_regs.v",
  "build/eco/rtl/slc_ucode_mem.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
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
   "build/eco/tb/models/fakeram7_256x32.v",
   "build/eco/tb/models/fakeram7_128x64.v",
   "build/eco/tb/models/ICGx1_ASAP7_75t_L.v",
   "build/eco/tb/slc_ucode_pkg.sv",
   "build/eco/tb/slc_model.sv",
   "build/eco/tb/slc_tb.sv"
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
 "model": "build/eco/tb/slc_model.sv",
 "macros": [
  "slc_lane",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster/config.tcl",
  "sdc": [
   "constraints/cluster_func.sdc",
   "constraints/cluster_shift.sdc"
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
