// Lane registers and configuration slave

module slc_lane_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  lane_id,

  // configuration bus
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [12:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg  [31:0] cfg_rdata,
  output reg         cfg_ack,
  output reg         cfg_err,

  // run state
  input  wire        run_command,
  input  wire        lane_running,
  input  wire        busy,
  input  wire        halted,
  input  wire [7:0]  pc,

  // register fields
  output reg  [1:0]  mode,
  output reg  [7:0]  start_pc,
  output reg  [8:0]  ag_base,
  output reg  [8:0]  ag_stride,
  output reg  [8:0]  ag_count,
  output reg  [8:0]  ag_step,

  // kernel and fill buffer state
  output wire        kbuf_we,
  output wire        fbuf_we,
  output wire [31:0] buf_wdata,
  input  wire [31:0] kbuf_state,
  input  wire [31:0] fbuf_state,

  // microcode access
  output wire        ucode_ce,
  output wire        ucode_we,
  output wire [7:0]  ucode_addr,
  output wire [63:0] ucode_wdata,
  input  wire [63:0] ucode_rdata,

  // stream buffer access
  output wire        mem_req,
  output wire        mem_we,
  output wire        mem_sel,
  output wire [7:0]  mem_addr,
  output wire [63:0] mem_wdata,
  input  wire [63:0] mem_rdata
);

  localparam [1:0] REGION_UCODE = 2'd0;
  localparam [1:0] REGION_REGS  = 2'd3;

  localparam [5:0] REG_MODE      = 6'd0;
  localparam [5:0] REG_START_PC  = 6'd1;
  localparam [5:0] REG_STATUS    = 6'd2;
  localparam [5:0] REG_AG_BASE   = 6'd3;
  localparam [5:0] REG_AG_STRIDE = 6'd4;
  localparam [5:0] REG_AG_COUNT  = 6'd5;
  localparam [5:0] REG_AG_STEP   = 6'd6;
  localparam [5:0] REG_KBUF      = 6'd7;
  localparam [5:0] REG_FBUF      = 6'd8;

  localparam [1:0] SOURCE_REG   = 2'd0;
  localparam [1:0] SOURCE_UCODE = 2'd1;
  localparam [1:0] SOURCE_SBUF  = 2'd2;

  // register the bus
  reg         req_a;
  reg         write_a;
  reg  [12:2] addr_a;
  reg  [31:0] wdata_a;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_a <= 1'b0;
    end else begin
      req_a <= cfg_req;
    end
  end

  always @(posedge clk) begin
    if (cfg_req) begin
      write_a <= cfg_write;
      addr_a <= cfg_addr[12:2];
      wdata_a <= cfg_wdata;
    end
  end

  // byte lanes are not decoded
  wire unused_addr = &{1'b0, cfg_addr[1:0]};

  // decode
  wire [1:0] region = addr_a[12:11];
  wire [5:0] index = addr_a[7:2];
  wire       high_half = addr_a[2];
  wire       in_memory = region != REGION_REGS;
  wire       in_regs = (region == REGION_REGS) & (addr_a[10:8] == 3'd0) & (index <= REG_FBUF);
  wire       is_buffer_reg = in_regs & ((index == REG_KBUF) | (index == REG_FBUF));
  wire       is_status = in_regs & (index == REG_STATUS);
  // The datapath counts as running from the cycle in which an operation
  // enters EX0, since lane_running follows it a cycle later and a SIMD
  // member's first operation reads the kernel buffer in that cycle.
  wire       stopped = ~run_command & ~lane_running & ~busy;

  // Refuse offsets that name no register, writes to STATUS, and memory access
  // or buffer-state writes unless the lane is stopped.
  wire refuse = (~in_memory & ~in_regs) | (is_status & write_a) | (in_memory & ~stopped) | (is_buffer_reg & write_a & ~stopped);
  wire accept = req_a & ~refuse;

  // A low-half write only fills the holding register, so it reaches no memory.
  wire memory_access = accept & in_memory & (~write_a | high_half);
  wire hold_write = accept & in_memory & write_a & ~high_half;
  wire reg_write = accept & in_regs & write_a;

  reg [31:0] hold_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_low <= 32'd0;
    end else if (hold_write) begin
      hold_low <= wdata_a;
    end
  end

  // memory ports
  assign ucode_ce = memory_access & (region == REGION_UCODE);
  assign ucode_we = ucode_ce & write_a;
  assign ucode_addr = addr_a[10:3];
  assign ucode_wdata = {wdata_a, hold_low};

  assign mem_req = memory_access & (region != REGION_UCODE);
  assign mem_we = write_a;
  assign mem_sel = region[1];
  assign mem_addr = addr_a[10:3];
  assign mem_wdata = {wdata_a, hold_low};

  // buffer state writes
  assign kbuf_we = reg_write & (index == REG_KBUF);
  assign fbuf_we = reg_write & (index == REG_FBUF);
  assign buf_wdata = wdata_a;

  // register writes
  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= 2'd0;
      start_pc <= 8'd0;
      ag_base <= 9'd0;
      ag_stride <= 9'd1;
      ag_count <= 9'd1;
      ag_step <= 9'd0;
    end else if (reg_write) begin
      case (index)
        REG_MODE:      mode <= wdata_a[1:0];
        REG_START_PC:  start_pc <= wdata_a[7:0];
        REG_AG_BASE:   ag_base <= wdata_a[8:0];
        REG_AG_STRIDE: ag_stride <= wdata_a[8:0];
        REG_AG_COUNT:  ag_count <= wdata_a[8:0];
        REG_AG_STEP:   ag_step <= wdata_a[8:0];
        default:       ;
      endcase
    end
  end

  // register reads
  wire [31:0] status = {13'd0, lane_id, pc, 3'd0, fbuf_state[24], kbuf_state[24], kbuf_state[25], halted, lane_running};
  reg  [31:0] reg_rdata;

  always @(*) begin
    case (index)
      REG_MODE:      reg_rdata = {30'd0, mode};
      REG_START_PC:  reg_rdata = {24'd0, start_pc};
      REG_STATUS:    reg_rdata = status;
      REG_AG_BASE:   reg_rdata = {23'd0, ag_base};
      REG_AG_STRIDE: reg_rdata = {23'd0, ag_stride};
      REG_AG_COUNT:  reg_rdata = {23'd0, ag_count};
      REG_AG_STEP:   reg_rdata = {23'd0, ag_step};
      REG_KBUF:      reg_rdata = kbuf_state;
      REG_FBUF:      reg_rdata = fbuf_state;
      default:       reg_rdata = 32'd0;
    endcase
  end

  // Every answer waits for the memory read, so all offsets take the same latency.
  reg         req_b;
  reg         err_b;
  reg  [1:0]  source_b;
  reg         high_b;
  reg  [31:0] reg_rdata_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_b <= 1'b0;
      err_b <= 1'b0;
    end else begin
      req_b <= req_a;
      err_b <= req_a & refuse;
    end
  end

  always @(posedge clk) begin
    if (req_a) begin
      high_b <= high_half;
      if (refuse || write_a) begin
        source_b <= SOURCE_REG;
        reg_rdata_b <= 32'd0;
      end else if (in_memory) begin
        source_b <= (region == REGION_UCODE) ? SOURCE_UCODE : SOURCE_SBUF;
        reg_rdata_b <= 32'd0;
      end else begin
        source_b <= SOURCE_REG;
        reg_rdata_b <= reg_rdata;
      end
    end
  end

  // answer
  wire [31:0] ucode_half = high_b ? ucode_rdata[63:32] : ucode_rdata[31:0];
  wire [31:0] sbuf_half = high_b ? mem_rdata[63:32] : mem_rdata[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= req_b;
      cfg_err <= err_b;
      if (req_b) begin
        case (source_b)
          SOURCE_UCODE: cfg_rdata <= ucode_half;
          SOURCE_SBUF:  cfg_rdata <= sbuf_half;
          default:      cfg_rdata <= reg_rdata_b;
        endcase
      end
    end
  end

endmodule
