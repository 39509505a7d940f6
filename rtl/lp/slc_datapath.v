// Lane datapath, low-power version: the CMAC's operand registers load only
// for an operation, and the CMAC gates its pipeline registers

module slc_datapath (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [33:0] sw_in_data,
  input  wire        sw_in_valid,
  output wire        sw_in_ready,
  output wire [33:0] sw_out_data,
  output wire        sw_out_valid,
  input  wire        sw_out_ready,
  input  wire        simd,
  input  wire [47:0] issue_op,
  input  wire        issue_valid,
  input  wire [47:0] bc_op,
  input  wire        bc_valid,
  output wire        kbuf_valid,
  output wire [9:0]  kbuf_count,
  output wire        fill_full,
  output wire        out_credit,
  output wire        grp_room,
  output wire        busy,
  input  wire [8:0]  ag_base,
  input  wire [8:0]  ag_stride,
  input  wire [8:0]  ag_count,
  input  wire [8:0]  ag_step,
  input  wire        kbuf_we,
  input  wire        fbuf_we,
  input  wire [31:0] buf_wdata,
  output wire [31:0] kbuf_state,
  output wire [31:0] fbuf_state,
  input  wire        mem_req,
  input  wire        mem_we,
  input  wire        mem_sel,
  input  wire [7:0]  mem_addr,
  input  wire [63:0] mem_wdata,
  output wire [63:0] mem_rdata
);

  localparam [3:0] OP_MUL  = 4'd1;
  localparam [3:0] OP_MACC = 4'd3;
  localparam [3:0] OP_CMP  = 4'd8;
  localparam [3:0] OP_MULR = 4'd10;
  localparam [3:0] OP_LDI  = 4'd11;
  localparam [3:0] OP_SWAP = 4'd12;

  // EX0 stage
  reg        ex0_valid;
  reg [47:0] ex0_op;

  always @(posedge clk) begin
    if (!rst_n) begin
      ex0_valid <= 1'b0;
    end else begin
      ex0_valid <= simd ? bc_valid : issue_valid;
    end
  end

  always @(posedge clk) begin
    ex0_op <= simd ? bc_op : issue_op;
  end

  // Decode what the operation reads and produces. MOVACC, LDI, SWAP and NOP
  // read no A, so their bit 31 never reads the kernel buffer.
  wire [3:0] ex0_opcode = ex0_op[47:44];
  wire       ex0_reads_a = ((ex0_opcode >= OP_MUL) & (ex0_opcode <= OP_CMP)) | (ex0_opcode == OP_MULR);
  wire       ex0_result = (ex0_opcode >= OP_MUL) & (ex0_opcode <= OP_LDI);
  wire       ex0_kernel_read = ex0_valid & ex0_op[31] & ex0_reads_a;
  wire       ex0_swap = ex0_valid & (ex0_opcode == OP_SWAP);
  wire       ex0_push = ex0_valid & ex0_op[36] & ex0_result;
  wire       ex0_write = ex0_valid & ex0_op[37] & ex0_result;

  // RD stage
  reg        rd_valid;
  reg [3:0]  rd_opcode;
  reg [1:0]  rd_acc;
  reg [3:0]  rd_dest;
  reg [35:0] rd_fields;
  reg        rd_kernel_read;
  reg        rd_push;
  reg        rd_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_opcode <= 4'd0;
      rd_kernel_read <= 1'b0;
      rd_push <= 1'b0;
      rd_write <= 1'b0;
    end else begin
      rd_valid <= ex0_valid;
      rd_opcode <= ex0_valid ? ex0_opcode : 4'd0;
      rd_kernel_read <= ex0_kernel_read;
      rd_push <= ex0_push;
      rd_write <= ex0_write;
    end
  end

  always @(posedge clk) begin
    rd_acc <= ex0_op[43:42];
    rd_dest <= ex0_op[41:38];
    rd_fields <= ex0_op[35:0];
  end

  // read the register file
  wire [31:0] rf_a;
  wire [31:0] rf_b;
  wire        wb_write;
  wire [3:0]  wb_rd;
  wire [31:0] wb_result;

  slc_regfile u_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (wb_write),
    .write_addr   (wb_rd),
    .write_data   (wb_result),
    .read_addr_a  (rd_fields[35:32]),
    .read_data_a  (rf_a),
    .read_addr_b  (rd_fields[30:27]),
    .read_data_b  (rf_b)
  );

  // take A from the kernel buffer, the immediate of LDI or the register file
  wire [31:0] sample;
  wire        sample_first;
  wire        sample_last;
  wire [31:0] operand_a = rd_kernel_read ? sample : (rd_opcode == OP_LDI) ? rd_fields[31:0] : rf_a;

  // Collect the frame marks of the samples read since the last push. A push
  // takes them, and its own read counts.
  reg  sticky_first;
  reg  sticky_last;
  wire mark_first = sticky_first | (rd_kernel_read & sample_first);
  wire mark_last = sticky_last | (rd_kernel_read & sample_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      sticky_first <= 1'b0;
      sticky_last <= 1'b0;
    end else if (rd_push) begin
      sticky_first <= 1'b0;
      sticky_last <= 1'b0;
    end else begin
      sticky_first <= mark_first;
      sticky_last <= mark_last;
    end
  end

  // M1 operands
  reg [3:0]  m1_opcode;
  reg [1:0]  m1_acc;
  reg [3:0]  m1_shamt;
  reg [31:0] m1_a;
  reg [31:0] m1_b;
  reg [15:0] m1_b_q_inv;
  reg        m1_conjugate;

  always @(posedge clk) begin
    if (!rst_n) begin
      m1_opcode <= 4'd0;
    end else begin
      m1_opcode <= rd_opcode;
    end
  end

  // Invert B.Q here for whichever product of its pair is negated, so that
  // the multipliers in M1 start at once. Only MACC inverts the copy in m1_b,
  // which leaves it right for the ALU.
  wire rd_conjugate = (rd_opcode == OP_MACC);

  // The operands load only when RD holds an operation. With NOP in M1 the
  // CMAC takes none of them into a register that its result reads: the
  // products and sums wait behind their own gates, and the other value of
  // NOP is zero. Holding them keeps the multipliers' and adders' inputs
  // still while no operation is valid. The gate passes every edge while scan
  // shifts.
  wire clk_m1;

  slc_clock_gate u_cg_m1 (
    .clk         (clk),
    .enable      (rd_opcode != 4'd0),
    .test_enable (scan_en),
    .gclk        (clk_m1)
  );

  always @(posedge clk_m1) begin
    m1_acc <= rd_acc;
    m1_shamt <= rd_fields[26:23];
    m1_a <= operand_a;
    m1_b <= {rf_b[31:16] ^ {16{rd_conjugate}}, rf_b[15:0]};
    m1_b_q_inv <= rf_b[31:16] ^ {16{~rd_conjugate}};
    m1_conjugate <= rd_conjugate;
  end

  // carry rd, its write and push, and the frame marks alongside the CMAC
  // stages M1, M2, M3, AC and WB
  localparam TAG = 9;

  wire [TAG-1:0] rd_tag = {rd_valid, rd_write, rd_push, rd_push & mark_first, rd_push & mark_last, rd_dest};
  reg  [TAG*5-1:0] tags;

  always @(posedge clk) begin
    if (!rst_n) begin
      tags <= {(TAG*5){1'b0}};
    end else begin
      tags <= {tags[TAG*4-1:0], rd_tag};
    end
  end

  wire [TAG-1:0] wb_tag = tags[TAG*5-1 -: TAG];
  wire           wb_valid = wb_tag[8];
  wire           wb_push = wb_tag[6];
  wire           wb_first = wb_tag[5];
  wire           wb_last = wb_tag[4];

  assign wb_write = wb_tag[7];
  assign wb_rd = wb_tag[3:0];

  // M1 to WB
  slc_cmac u_cmac (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .opcode          (m1_opcode),
    .acc_select      (m1_acc),
    .shamt           (m1_shamt),
    .operand_a       (m1_a),
    .operand_b       (m1_b),
    .operand_b_q_inv (m1_b_q_inv),
    .conjugate       (m1_conjugate),
    .result          (wb_result)
  );

  // an operation is in EX0..WB
  assign busy = ex0_valid | rd_valid | tags[TAG-1] | tags[2*TAG-1] | tags[3*TAG-1] | tags[4*TAG-1] | wb_valid;

  // stream port
  slc_stream_port u_sport (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .simd         (simd),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (sw_in_ready),
    .sw_out_data  (sw_out_data),
    .sw_out_valid (sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .kernel_read  (ex0_kernel_read),
    .kernel_swap  (ex0_swap),
    .ex0_push     (ex0_push),
    .sample       (sample),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .push         (wb_push),
    .push_data    ({wb_first, wb_last, wb_result}),
    .kbuf_valid   (kbuf_valid),
    .kbuf_count   (kbuf_count),
    .fill_full    (fill_full),
    .out_credit   (out_credit),
    .grp_room     (grp_room),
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
