// Lane access proof harness

module slc_lane_access_formal #(
  parameter N_LANES = `FORMAL_LANES
) (
  input wire                   clk,
  input wire                   top_rst_n,
  input wire                   lane_rst_n,

  // APB side of the crossing
  input wire                   apb_ready,
  input wire                   req_toggle,
  input wire [16:0]            req_addr,
  input wire [31:0]            req_wdata,
  input wire                   req_write,

  // lane 0 surroundings
  input wire [33:0]            sw_in_data,
  input wire                   sw_in_valid,
  input wire                   sw_out_ready,
  input wire [47:0]            bc_in_op,
  input wire                   bc_in_valid,
  input wire [1:0]             grp_in,

  // the other lanes
  input wire [32*N_LANES-33:0] other_rdata,
  input wire [N_LANES-2:0]     other_ack,
  input wire [N_LANES-2:0]     other_err,
  input wire [N_LANES-2:0]     other_running,
  input wire [N_LANES-2:0]     other_irq,
  input wire [N_LANES-1:0]     lane_ready
);

  // Start from both resets; afterwards either one may be asserted in any cycle.
  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!top_rst_n && !lane_rst_n);
    end
  end

  wire [N_LANES-1:0] cfg_req;
  wire               cfg_write;
  wire [12:0]        cfg_addr;
  wire [31:0]        cfg_wdata;
  wire [31:0]        cfg_rdata;
  wire               cfg_ack;
  wire               cfg_err;
  wire [N_LANES-1:0] lane_run;
  wire               lane_running;
  wire               lane_irq;

  slc_cfg_master #(
    .N_LANES (N_LANES)
  ) u_cfg (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .apb_ready    (apb_ready),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_write    (req_write),
    .ack_toggle   (),
    .ans_rdata    (),
    .ans_err      (),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    ({other_rdata, cfg_rdata}),
    .cfg_ack      ({other_ack, cfg_ack}),
    .cfg_err      ({other_err, cfg_err}),
    .lane_ready   (lane_ready),
    .lane_running ({other_running, lane_running}),
    .lane_irq     ({other_irq, lane_irq}),
    .lane_run     (lane_run),
    .lane_hold    (),
    .simd_master  (),
    .simd_members (),
    .route_src    (),
    .route_en     (),
    .irq_core     ()
  );

  slc_lane u_lane (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (),
    .sw_out_data  (),
    .sw_out_valid (),
    .sw_out_ready (sw_out_ready),
    .bc_out_op    (),
    .bc_out_valid (),
    .bc_in_op     (bc_in_op),
    .bc_in_valid  (bc_in_valid),
    .grp_out      (),
    .grp_in       (grp_in),
    .lane_run     (lane_run[0]),
    .lane_running (lane_running),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .lane_id      (3'd0),
    .lane_irq     (lane_irq)
  );

endmodule
