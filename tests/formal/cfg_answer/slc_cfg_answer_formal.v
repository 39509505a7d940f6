// APB crossing, formal harness

module slc_cfg_answer_formal #(
  parameter PCLK_HALF    = 10,
  parameter RESET_CYCLES = 4,
  parameter N_LANES      = `FORMAL_LANES
) (
  input wire                  rst_n,
  input wire                  presetn,
  input wire                  scan_mode,
  input wire                  apb_psel,
  input wire                  apb_penable,
  input wire                  apb_pwrite,
  input wire [16:0]           apb_paddr,
  input wire [31:0]           apb_pwdata,
  input wire [3:0]            apb_pstrb,
  input wire [N_LANES-1:0]    lane_running,
  input wire [N_LANES-1:0]    lane_irq,
  input wire [N_LANES-1:0]    run_command,
  input wire [N_LANES-1:0]    lane_busy,
  input wire [N_LANES-1:0]    lane_active,
  input wire [N_LANES-1:0]    halted,
  input wire [N_LANES*8-1:0]  pc,
  input wire [N_LANES*32-1:0] kbuf_state,
  input wire [N_LANES*32-1:0] fbuf_state,
  input wire [N_LANES*64-1:0] ucode_rdata,
  input wire [N_LANES*64-1:0] mem_rdata
);

  // Each global step is half a clk period.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Run pclk with a half period of PCLK_HALF steps from any phase.
  reg  [5:0] pclk_phase;
  wire       pclk = pclk_phase < PCLK_HALF;

  always @($global_clock) begin
    pclk_phase <= (pclk_phase == 2 * PCLK_HALF - 1) ? 6'd0 : pclk_phase + 6'd1;
  end

  always @(*) begin
    assume (pclk_phase < 2 * PCLK_HALF);
  end

  // Hold each reset low over at least RESET_CYCLES rising edges of pclk,
  // from the start too, and keep scan_mode low. The minimum of 50 ns spans
  // at least four edges of a 10 ns pclk.
  reg       pclk_last = 1'b0;
  reg       rst_n_last = 1'b0;
  reg       presetn_last = 1'b0;
  reg [2:0] rst_n_edges = 3'd0;
  reg [2:0] presetn_edges = 3'd0;
  wire      pclk_rise = pclk && !pclk_last;

  always @($global_clock) begin
    pclk_last <= pclk;
    rst_n_last <= rst_n;
    presetn_last <= presetn;
    if (rst_n) begin
      rst_n_edges <= 3'd0;
    end else if (pclk_rise && rst_n_edges < RESET_CYCLES) begin
      rst_n_edges <= rst_n_edges + 3'd1;
    end
    if (presetn) begin
      presetn_edges <= 3'd0;
    end else if (pclk_rise && presetn_edges < RESET_CYCLES) begin
      presetn_edges <= presetn_edges + 3'd1;
    end
  end

  always @(*) begin
    if (rst_n && !rst_n_last) begin
      assume (rst_n_edges == RESET_CYCLES);
    end
    if (presetn && !presetn_last) begin
      assume (presetn_edges == RESET_CYCLES);
    end
    assume (!scan_mode);
  end

  // The APB block and resets, wired as in the cluster. They are elaborated
  // apart from this harness, so the proof's script must give them the same
  // N_LANES as FORMAL_LANES. A bound check stops on a mismatch.
  wire [N_LANES-1:0]    cfg_req;
  wire                  cfg_write;
  wire [12:0]           cfg_addr;
  wire [31:0]           cfg_wdata;
  wire [N_LANES*32-1:0] cfg_rdata;
  wire [N_LANES-1:0]    cfg_ack;
  wire [N_LANES-1:0]    cfg_err;
  wire [N_LANES-1:0]    lane_run;
  wire [N_LANES-1:0]    lane_hold;
  wire [N_LANES-1:0]    lane_rst_n;
  wire [N_LANES-1:0]    lane_ready;
  wire                  top_rst_n;
  wire                  core_ready_pclk;
  wire                  apb_rst_n;
  wire                  apb_ready_clk;
  wire                  req_toggle;
  wire [16:0]           req_addr;
  wire [31:0]           req_wdata;
  wire                  req_write;
  wire                  ack_toggle;
  wire [31:0]           ans_rdata;
  wire                  ans_err;
  wire                  irq_core;
  wire [31:0]           apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  wire                  irq;
  wire [2:0]            simd_master;
  wire [N_LANES-1:0]    simd_members;
  wire [(N_LANES+2)*4-1:0] route_src;
  wire [N_LANES+1:0]    route_en;
  wire                  switch_rst_n;

  slc_apb_slave u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_ready (core_ready_pclk),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .paddr      (apb_paddr),
    .pwrite     (apb_pwrite),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req_toggle (req_toggle),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .ack_toggle (ack_toggle),
    .ans_rdata  (ans_rdata),
    .ans_err    (ans_err),
    .irq_core   (irq_core),
    .irq        (irq)
  );

  slc_cfg_master u_cfg (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .apb_ready    (apb_ready_clk),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_write    (req_write),
    .ack_toggle   (ack_toggle),
    .ans_rdata    (ans_rdata),
    .ans_err      (ans_err),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .lane_ready   (lane_ready),
    .lane_running (lane_running),
    .lane_irq     (lane_irq),
    .lane_run     (lane_run),
    .lane_hold    (lane_hold),
    .simd_master  (simd_master),
    .simd_members (simd_members),
    .route_src    (route_src),
    .route_en     (route_en),
    .irq_core     (irq_core)
  );

  slc_reset_ctrl u_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .lane_hold       (lane_hold),
    .top_rst_n       (top_rst_n),
    .switch_rst_n    (switch_rst_n),
    .lane_rst_n      (lane_rst_n),
    .lane_ready      (lane_ready),
    .core_ready_pclk (core_ready_pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_ready_clk   (apb_ready_clk)
  );

  // Each lane is its configuration slave alone, with the rest of the lane left free.
  genvar i;

  generate
    for (i = 0; i < N_LANES; i = i + 1) begin : g_lane
      localparam [2:0] LANE_ID = i;

      slc_lane_regs u_regs (
        .clk          (clk),
        .rst_n        (lane_rst_n[i]),
        .lane_id      (LANE_ID),
        .cfg_req      (cfg_req[i]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata[32*i +: 32]),
        .cfg_ack      (cfg_ack[i]),
        .cfg_err      (cfg_err[i]),
        .run_command  (run_command[i]),
        .lane_running (lane_active[i]),
        .busy         (lane_busy[i]),
        .halted       (halted[i]),
        .pc           (pc[8*i +: 8]),
        .mode         (),
        .start_pc     (),
        .ag_base      (),
        .ag_stride    (),
        .ag_count     (),
        .ag_step      (),
        .kbuf_we      (),
        .fbuf_we      (),
        .buf_wdata    (),
        .kbuf_state   (kbuf_state[32*i +: 32]),
        .fbuf_state   (fbuf_state[32*i +: 32]),
        .ucode_ce     (),
        .ucode_we     (),
        .ucode_addr   (),
        .ucode_wdata  (),
        .ucode_rdata  (ucode_rdata[64*i +: 64]),
        .mem_req      (),
        .mem_we       (),
        .mem_sel      (),
        .mem_addr     (),
        .mem_wdata    (),
        .mem_rdata    (mem_rdata[64*i +: 64])
      );
    end
  endgenerate

endmodule
