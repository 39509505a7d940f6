// Complex multiply-accumulate and ALU, low-power version: each group of
// pipeline registers and each accumulator sits behind a clock gate that
// passes an edge only when the group takes a value that a later stage reads

module slc_cmac (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  opcode,
  input  wire [1:0]  acc_select,
  input  wire [3:0]  shamt,
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,       // Q inverted for MACC
  input  wire [15:0] operand_b_q_inv, // B.Q inverted except for MACC
  input  wire        conjugate,       // the operation is MACC
  output wire [31:0] result
);

  localparam [3:0] OP_MUL    = 4'd1;
  localparam [3:0] OP_MAC    = 4'd2;
  localparam [3:0] OP_MACC   = 4'd3;
  localparam [3:0] OP_ADD    = 4'd4;
  localparam [3:0] OP_SUB    = 4'd5;
  localparam [3:0] OP_CONJ   = 4'd6;
  localparam [3:0] OP_SHR    = 4'd7;
  localparam [3:0] OP_CMP    = 4'd8;
  localparam [3:0] OP_MOVACC = 4'd9;
  localparam [3:0] OP_MULR   = 4'd10;
  localparam [3:0] OP_LDI    = 4'd11;

  // M1 stage

  wire signed [15:0] a_i = operand_a[15:0];
  wire signed [15:0] a_q = operand_a[31:16];
  wire signed [15:0] b_i = operand_b[15:0];
  wire signed [15:0] b_q = operand_b[31:16];

  wire is_product = (opcode == OP_MUL) | (opcode == OP_MAC) | (opcode == OP_MACC) | (opcode == OP_MULR);
  wire uses_acc = (opcode == OP_MAC) | (opcode == OP_MACC) | (opcode == OP_MOVACC);
  wire writes_acc = (opcode == OP_MUL) | (opcode == OP_MAC) | (opcode == OP_MACC);
  wire rounds = writes_acc | (opcode == OP_MOVACC) | (opcode == OP_MULR);

  wire [131:0] rows_ii;
  wire [131:0] rows_qq;
  wire [131:0] rows_iq;
  wire [131:0] rows_qi;

  // A x B:       I = ii - qq, Q = iq + qi
  // A x conj(B): I = ii + qq, Q = qi - iq
  // The negated product of each pair gets the inverted B.Q from RD.
  slc_dp_mul_rows u_mul_ii (
    .multiplicand (a_i),
    .multiplier   (b_i),
    .negate       (1'b0),
    .rows         (rows_ii)
  );

  slc_dp_mul_rows u_mul_qq (
    .multiplicand (a_q),
    .multiplier   (operand_b_q_inv),
    .negate       (~conjugate),
    .rows         (rows_qq)
  );

  slc_dp_mul_rows u_mul_iq (
    .multiplicand (a_i),
    .multiplier   (b_q),
    .negate       (conjugate),
    .rows         (rows_iq)
  );

  slc_dp_mul_rows u_mul_qi (
    .multiplicand (a_q),
    .multiplier   (b_i),
    .negate       (1'b0),
    .rows         (rows_qi)
  );

  // share one adder per part between ADD, SUB and the negation in CONJ
  wire        subtract = (opcode == OP_SUB);
  wire        negate = (opcode == OP_CONJ);
  wire [16:0] wide_a_i = {a_i[15], a_i};
  wire [16:0] wide_a_q = {a_q[15], a_q};
  wire [16:0] wide_b_i = {b_i[15], b_i};
  wire [16:0] wide_b_q = {b_q[15], b_q};
  wire [16:0] addend_q = negate ? ~wide_a_q : wide_b_q ^ {17{subtract}};
  wire [16:0] augend_q = negate ? 17'd0 : wide_a_q;

  wire [16:0] sum_i = wide_a_i + (wide_b_i ^ {17{subtract}}) + {16'd0, subtract};
  wire [16:0] sum_q = augend_q + addend_q + {16'd0, subtract | negate};
  wire        arith_i = (opcode == OP_ADD) | subtract;
  wire        arith_q = arith_i | negate;

  wire [15:0] shr_i = a_i >>> shamt;
  wire [15:0] shr_q = a_q >>> shamt;
  wire        greater_i = a_i > b_i;
  wire        greater_q = a_q > b_q;

  reg [31:0] other_value;

  // select the results that need no saturation, zero for other operations
  always @(*) begin
    case (opcode)
      OP_CONJ: other_value = {16'd0, a_i};
      OP_SHR:  other_value = {shr_q, shr_i};
      OP_CMP:  other_value = {15'd0, greater_q, 15'd0, greater_i};
      OP_LDI:  other_value = operand_a;
      default: other_value = 32'd0;
    endcase
  end

  // An operation other than NOP may be in M2, M3, AC or WB. Each flag is set
  // while reset is active, so the gates after it stay open until NOP has
  // passed through every stage. A stage whose flag and whose predecessor's
  // flag are both clear holds the value that NOP gives it, and its input
  // gives the same value again, so its gate can stop its clock: the result
  // is that of the free-running pipeline in every cycle.
  reg m2_live;
  reg m3_live;
  reg ac_live;
  reg wb_live;

  always @(posedge clk) begin
    if (!rst_n) begin
      m2_live <= 1'b1;
      m3_live <= 1'b1;
      ac_live <= 1'b1;
      wb_live <= 1'b1;
    end else begin
      m2_live <= (opcode != 4'd0);
      m3_live <= m2_live;
      ac_live <= m3_live;
      wb_live <= ac_live;
    end
  end

  // Clock gates of the pipeline groups; each passes every edge while scan
  // shifts. M3 reads the product rows only after a product, and the sums
  // only after ADD, SUB or CONJ, so those load only then.
  wire clk_rows_i;
  wire clk_rows_q;
  wire clk_sums;
  wire clk_m3;
  wire clk_ac;
  wire clk_wb;

  slc_clock_gate u_cg_rows_i (
    .clk         (clk),
    .enable      (is_product),
    .test_enable (scan_en),
    .gclk        (clk_rows_i)
  );

  slc_clock_gate u_cg_rows_q (
    .clk         (clk),
    .enable      (is_product),
    .test_enable (scan_en),
    .gclk        (clk_rows_q)
  );

  slc_clock_gate u_cg_sums (
    .clk         (clk),
    .enable      (arith_q),
    .test_enable (scan_en),
    .gclk        (clk_sums)
  );

  slc_clock_gate u_cg_m3 (
    .clk         (clk),
    .enable      (m2_live | m3_live),
    .test_enable (scan_en),
    .gclk        (clk_m3)
  );

  slc_clock_gate u_cg_ac (
    .clk         (clk),
    .enable      (m3_live | ac_live),
    .test_enable (scan_en),
    .gclk        (clk_ac)
  );

  slc_clock_gate u_cg_wb (
    .clk         (clk),
    .enable      (ac_live | wb_live),
    .test_enable (scan_en),
    .gclk        (clk_wb)
  );

  reg [131:0] m2_rows_ii;
  reg [131:0] m2_rows_qq;
  reg [131:0] m2_rows_iq;
  reg [131:0] m2_rows_qi;
  reg [33:0]  m2_sums;
  reg [31:0]  m2_other;
  reg         m2_arith_i;
  reg         m2_arith_q;
  reg         m2_product;
  reg         m2_uses_acc;
  reg         m2_writes_acc;
  reg [1:0]   m2_acc_select;
  reg [3:0]   m2_shamt;

  // the I part's products
  always @(posedge clk_rows_i) begin
    m2_rows_ii <= rows_ii;
    m2_rows_qq <= rows_qq;
  end

  // the Q part's products
  always @(posedge clk_rows_q) begin
    m2_rows_iq <= rows_iq;
    m2_rows_qi <= rows_qi;
  end

  always @(posedge clk_sums) begin
    m2_sums <= {sum_q, sum_i};
  end

  always @(posedge clk) begin
    m2_other <= other_value;
    m2_arith_i <= arith_i;
    m2_arith_q <= arith_q;
    m2_product <= is_product;
    m2_uses_acc <= uses_acc;
    m2_acc_select <= acc_select;
    m2_shamt <= rounds ? shamt : 4'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      m2_writes_acc <= 1'b0;
    end else begin
      m2_writes_acc <= writes_acc;
    end
  end

  // M2 stage

  // saturate a 17-bit sum to 16 bits
  function [15:0] saturate17;
    input [16:0] wide;
    begin
      if (wide[16] != wide[15]) begin
        saturate17 = wide[16] ? 16'h8000 : 16'h7FFF;
      end else begin
        saturate17 = wide[15:0];
      end
    end
  endfunction

  // saturate the sums and pick the ALU result
  wire [15:0] alu_i = m2_arith_i ? saturate17(m2_sums[16:0]) : m2_other[15:0];
  wire [15:0] alu_q = m2_arith_q ? saturate17(m2_sums[33:17]) : m2_other[31:16];

  wire [32:0] tree_i_sum;
  wire [32:0] tree_i_carry;
  wire [32:0] tree_q_sum;
  wire [32:0] tree_q_carry;

  // reduce both products of each part to two rows
  slc_dp_reduce8 u_reduce_i (
    .rows  ({m2_rows_qq, m2_rows_ii}),
    .sum   (tree_i_sum),
    .carry (tree_i_carry)
  );

  slc_dp_reduce8 u_reduce_q (
    .rows  ({m2_rows_qi, m2_rows_iq}),
    .sum   (tree_q_sum),
    .carry (tree_q_carry)
  );

  reg [32:0] m3_i_sum;
  reg [32:0] m3_i_carry;
  reg [32:0] m3_q_sum;
  reg [32:0] m3_q_carry;
  reg        m3_uses_acc;
  reg        m3_writes_acc;
  reg [1:0]  m3_acc_select;
  reg [3:0]  m3_shamt;

  // ALU results join the product path here as a sum row with a zero carry row
  always @(posedge clk_m3) begin
    m3_i_sum <= m2_product ? tree_i_sum : {{17{alu_i[15]}}, alu_i};
    m3_i_carry <= m2_product ? tree_i_carry : 33'd0;
    m3_q_sum <= m2_product ? tree_q_sum : {{17{alu_q[15]}}, alu_q};
    m3_q_carry <= m2_product ? tree_q_carry : 33'd0;
    m3_uses_acc <= m2_uses_acc;
    m3_acc_select <= m2_acc_select;
    m3_shamt <= m2_shamt;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      m3_writes_acc <= 1'b0;
    end else begin
      m3_writes_acc <= m2_writes_acc;
    end
  end

  // M3 stage

  wire [32:0] product_i = m3_i_sum + m3_i_carry;
  wire [32:0] product_q = m3_q_sum + m3_q_carry;

  reg  [32:0] ac_product_i;
  reg  [32:0] ac_product_q;
  reg  [39:0] ac_base_i;
  reg  [39:0] ac_base_q;
  reg         ac_writes_acc;
  reg  [1:0]  ac_acc_select;
  reg  [3:0]  ac_shamt;
  wire [39:0] total_i;
  wire [39:0] total_q;
  wire [319:0] accumulators;

  // Pick the accumulator for the next AC operation now, taking the value that the
  // current AC operation writes when both name the same one. This keeps the
  // accumulator select out of the one-cycle accumulate loop.
  wire        forward = ac_writes_acc & (ac_acc_select == m3_acc_select);
  wire [39:0] stored_i = accumulators[m3_acc_select*80 +: 40];
  wire [39:0] stored_q = accumulators[m3_acc_select*80+40 +: 40];

  always @(posedge clk_ac) begin
    ac_product_i <= product_i;
    ac_product_q <= product_q;
    ac_acc_select <= m3_acc_select;
    ac_shamt <= m3_shamt;
  end

  always @(posedge clk_ac) begin
    if (!m3_uses_acc) begin
      ac_base_i <= 40'd0;
      ac_base_q <= 40'd0;
    end else if (forward) begin
      ac_base_i <= total_i;
      ac_base_q <= total_q;
    end else begin
      ac_base_i <= stored_i;
      ac_base_q <= stored_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ac_writes_acc <= 1'b0;
    end else begin
      ac_writes_acc <= m3_writes_acc;
    end
  end

  // AC stage

  slc_dp_acc_add u_add_i (
    .base    (ac_base_i),
    .product (ac_product_i),
    .total   (total_i)
  );

  slc_dp_acc_add u_add_q (
    .base    (ac_base_q),
    .product (ac_product_q),
    .total   (total_q)
  );

  // write the four accumulators
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_acc
      localparam [1:0] INDEX = k;

      reg [39:0] value_i;
      reg [39:0] value_q;
      wire       clk_acc;

      // The accumulator changes only when AC writes it or reset clears it,
      // so its gate opens for those cycles alone, and passes every edge while
      // scan shifts.
      slc_clock_gate u_cg_acc (
        .clk         (clk),
        .enable      (!rst_n || (ac_writes_acc && ac_acc_select == INDEX)),
        .test_enable (scan_en),
        .gclk        (clk_acc)
      );

      always @(posedge clk_acc) begin
        if (!rst_n) begin
          value_i <= 40'd0;
          value_q <= 40'd0;
        end else if (ac_writes_acc && ac_acc_select == INDEX) begin
          value_i <= total_i;
          value_q <= total_q;
        end
      end

      assign accumulators[k*80 +: 80] = {value_q, value_i};
    end
  endgenerate

  // Double the value and shift it by 0, 4, 8 or 12 here, where the total has
  // time to spare. WB shifts by the last 0 to 3 bits.
  wire [41:0] doubled_i = {total_i[39], total_i, 1'b0};
  wire [41:0] doubled_q = {total_q[39], total_q, 1'b0};

  reg [41:0] wb_doubled_i;
  reg [41:0] wb_doubled_q;
  reg [1:0]  wb_fine_shift;

  always @(posedge clk_wb) begin
    wb_doubled_i <= $signed(doubled_i) >>> {ac_shamt[3:2], 2'b00};
    wb_doubled_q <= $signed(doubled_q) >>> {ac_shamt[3:2], 2'b00};
    wb_fine_shift <= ac_shamt[1:0];
  end

  // WB stage

  slc_dp_round u_round_i (
    .doubled    (wb_doubled_i),
    .fine_shift (wb_fine_shift),
    .rounded    (result[15:0])
  );

  slc_dp_round u_round_q (
    .doubled    (wb_doubled_q),
    .fine_shift (wb_fine_shift),
    .rounded    (result[31:16])
  );

endmodule
