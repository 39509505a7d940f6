// Stream lane, low-power version: the microcode memory gates its clock

module slc_lane (
  input  wire        clk,
  input  wire        rst_n,

  // scan
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  // switch
  input  wire [33:0] sw_in_data,
  input  wire        sw_in_valid,
  output wire        sw_in_ready,
  output wire [33:0] sw_out_data,
  output wire        sw_out_valid,
  input  wire        sw_out_ready,

  // broadcast and SIMD group
  output wire [47:0] bc_out_op,
  output wire        bc_out_valid,
  input  wire [47:0] bc_in_op,
  input  wire        bc_in_valid,
  output wire [1:0]  grp_out,
  input  wire [1:0]  grp_in,

  // run control
  input  wire        lane_run,
  output wire        lane_running,

  // configuration
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [12:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_rdata,
  output wire        cfg_ack,
  output wire        cfg_err,

  // identity and interrupt
  input  wire [2:0]  lane_id,
  output wire        lane_irq
);

  // Chains are stitched in the layout, and no lane register reads the tied identity.
  assign scan_out = 4'b0000;
  wire unused_pins = &{1'b0, scan_in};

  // sequencer to registers and datapath
  wire        run_command;
  wire        halted;
  wire [7:0]  pc;
  wire [47:0] issue_op;
  wire        issue_valid;

  // lane register fields
  wire [1:0]  mode;
  wire [7:0]  start_pc;
  wire [8:0]  ag_base;
  wire [8:0]  ag_stride;
  wire [8:0]  ag_count;
  wire [8:0]  ag_step;

  // datapath status
  wire        kbuf_valid;
  wire [9:0]  kbuf_count;
  wire        fill_full;
  wire        out_credit;
  wire        grp_room;
  wire        busy;
  wire [31:0] kbuf_state;
  wire [31:0] fbuf_state;

  // buffer state and stream buffer access
  wire        kbuf_we;
  wire        fbuf_we;
  wire [31:0] buf_wdata;
  wire        mem_req;
  wire        mem_we;
  wire        mem_sel;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  // microcode port
  wire        ucode_ce;
  wire [7:0]  ucode_addr;
  wire [63:0] ucode_rdata;
  wire        cfg_ucode_ce;
  wire        cfg_ucode_we;
  wire [7:0]  cfg_ucode_addr;
  wire [63:0] cfg_ucode_wdata;

  assign grp_out = {grp_room, fill_full};

  slc_sequencer u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_run       (lane_run),
    .grp_in         (grp_in),
    .run_command    (run_command),
    .lane_running   (lane_running),
    .lane_irq       (lane_irq),
    .halted         (halted),
    .pc             (pc),
    .mode           (mode),
    .start_pc       (start_pc),
    .ucode_ce       (ucode_ce),
    .ucode_addr     (ucode_addr),
    .ucode_rdata    (ucode_rdata),
    .cfg_ucode_ce   (cfg_ucode_ce),
    .cfg_ucode_addr (cfg_ucode_addr),
    .kbuf_valid     (kbuf_valid),
    .kbuf_count     (kbuf_count),
    .out_credit     (out_credit),
    .busy           (busy),
    .issue_op       (issue_op),
    .issue_valid    (issue_valid),
    .bc_out_op      (bc_out_op),
    .bc_out_valid   (bc_out_valid)
  );

  slc_lane_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_id      (lane_id),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .run_command  (run_command),
    .lane_running (lane_running),
    .busy         (busy),
    .halted       (halted),
    .pc           (pc),
    .mode         (mode),
    .start_pc     (start_pc),
    .ag_base      (ag_base),
    .ag_stride    (ag_stride),
    .ag_count     (ag_count),
    .ag_step      (ag_step),
    .kbuf_we      (kbuf_we),
    .fbuf_we      (fbuf_we),
    .buf_wdata    (buf_wdata),
    .kbuf_state   (kbuf_state),
    .fbuf_state   (fbuf_state),
    .ucode_ce     (cfg_ucode_ce),
    .ucode_we     (cfg_ucode_we),
    .ucode_addr   (cfg_ucode_addr),
    .ucode_wdata  (cfg_ucode_wdata),
    .ucode_rdata  (ucode_rdata),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  slc_ucode_mem u_ucode (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ucode_ce),
    .we    (cfg_ucode_we),
    .addr  (ucode_addr),
    .wdata (cfg_ucode_wdata),
    .rdata (ucode_rdata)
  );

  slc_datapath u_dp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (sw_in_ready),
    .sw_out_data  (sw_out_data),
    .sw_out_valid (sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .simd         (mode[0]),
    .issue_op     (issue_op),
    .issue_valid  (issue_valid),
    .bc_op        (bc_in_op),
    .bc_valid     (bc_in_valid),
    .kbuf_valid   (kbuf_valid),
    .kbuf_count   (kbuf_count),
    .fill_full    (fill_full),
    .out_credit   (out_credit),
    .grp_room     (grp_room),
    .busy         (busy),
    .ag_base      (ag_base),
    .ag_stride    (ag_stride),
    .ag_count     (ag_count),
    .ag_step      (ag_step),
    .kbuf_we      (kbuf_we),
    .fbuf_we      (fbuf_we),
    .buf_wdata    (buf_wdata),
    .kbuf_state   (kbuf_state),
    .fbuf_state   (fbuf_state),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

endmodule
