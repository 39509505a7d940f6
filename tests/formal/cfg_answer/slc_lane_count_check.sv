// Absent lane checks

module slc_apb_window_check #(
  parameter N_LANES  = 8,
  parameter EXPECTED = 8
) (
  input wire        pclk,
  input wire        rst_n,
  input wire        core_ready,
  input wire        start,
  input wire [16:0] paddr,
  input wire        pwrite,
  input wire [3:0]  pstrb,
  input wire [31:0] prdata,
  input wire        pready,
  input wire        pslverr,
  input wire        req_toggle
);

  // stop on a slave elaborated at another lane count than the list's
  if (N_LANES != EXPECTED) begin : g_lane_count
    $fatal(1, "slc_apb_slave has %0d lanes, the file list %0d", N_LANES, EXPECTED);
  end

  // decode the lane windows
  wire [2:0] lane    = paddr[15:13];
  wire [5:0] word    = paddr[7:2];
  wire       window  = !paddr[16];
  wire       absent  = window && lane >= N_LANES;
  wire       mapped  = (paddr[12:11] != 2'b11) || (paddr[10:8] == 3'd0 && word <= 6'd8);
  wire       strobes = !pwrite || pstrb == 4'b1111;

  // Judge nothing until a reset has reached the module.
  reg armed = 1'b0;
  reg refused = 1'b0;
  reg forwarded = 1'b0;
  reg toggle_before = 1'b0;
  reg ready_before = 1'b0;

  always @(posedge pclk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    refused       <= rst_n && start && absent;
    forwarded     <= rst_n && start && window && !absent && mapped && strobes && core_ready;
    toggle_before <= req_toggle;
    ready_before  <= core_ready;
  end

  // An access to the window of an absent lane ends at the next edge with
  // an error and never reaches the crossing. One to a present lane does.
  always @(posedge pclk) begin
    if (armed && refused) begin
      absent_lane_refused: assert (pready && pslverr && prdata == 32'd0 && req_toggle == (toggle_before && ready_before));
    end
    if (armed && forwarded) begin
      present_lane_forwarded: assert (!pready && req_toggle != toggle_before);
    end
  end

endmodule

module slc_top_regs_check #(
  parameter       N_LANES  = 8,
  parameter       EXPECTED = 8,
  parameter [7:0] REVISION = 8'd0
) (
  input wire                     clk,
  input wire                     rst_n,
  input wire                     write,
  input wire [5:0]               word,
  input wire [8:0]               wdata,
  input wire [31:0]              rdata,
  input wire [N_LANES-1:0]       lane_running,
  input wire [N_LANES-1:0]       lane_irq,
  input wire [N_LANES-1:0]       running,
  input wire [N_LANES-1:0]       lane_run,
  input wire [N_LANES-1:0]       lane_hold,
  input wire [2:0]               simd_master,
  input wire [N_LANES-1:0]       simd_members,
  input wire [(N_LANES+2)*4-1:0] route_src,
  input wire [N_LANES+1:0]       route_en,
  input wire                     irq
);

  localparam [5:0] SIMD_MASTER_WORD  = 6'h10;
  localparam [5:0] SIMD_MEMBERS_WORD = 6'h11;
  localparam [5:0] LANE_RUN_WORD     = 6'h12;
  localparam [5:0] LANE_RESET_WORD   = 6'h13;
  localparam [5:0] LANE_STATUS_WORD  = 6'h14;
  localparam [5:0] IRQ_STATUS_WORD   = 6'h15;
  localparam [5:0] IRQ_MASK_WORD     = 6'h16;
  localparam [5:0] ID_WORD           = 6'h17;
  localparam [7:0] LANES             = N_LANES;

  // stop on registers elaborated at another lane count than the list's
  if (N_LANES != EXPECTED) begin : g_lane_count
    $fatal(1, "slc_top_regs has %0d lanes, the file list %0d", N_LANES, EXPECTED);
  end

  // Model every register from the writes alone. Only the route entries of
  // present lanes and of the two external ports (8 and 9) take a write, and
  // the lane words keep one bit per present lane.
  reg               armed = 1'b0;
  reg [39:0]        sources;
  reg [9:0]         enables;
  reg [2:0]         master_model;
  reg [N_LANES-1:0] members_model;
  reg [N_LANES-1:0] run_model;
  reg [N_LANES-1:0] hold_model;
  reg [N_LANES-1:0] mask_model;
  reg [N_LANES-1:0] running_model;
  reg [N_LANES-1:0] pulse_model;
  reg [N_LANES-1:0] status_model;
  reg               irq_model;
  reg [31:0]        expected;

  wire [N_LANES-1:0] cleared = (write && word == IRQ_STATUS_WORD) ? wdata[N_LANES-1:0] : {N_LANES{1'b0}};

  integer e;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sources       <= 40'd0;
      enables       <= 10'd0;
      master_model  <= 3'd0;
      members_model <= {N_LANES{1'b0}};
      run_model     <= {N_LANES{1'b0}};
      hold_model    <= {N_LANES{1'b0}};
      mask_model    <= {N_LANES{1'b0}};
      running_model <= {N_LANES{1'b0}};
      pulse_model   <= {N_LANES{1'b0}};
      status_model  <= {N_LANES{1'b0}};
      irq_model     <= 1'b0;
    end else begin
      for (e = 0; e < 10; e = e + 1) begin
        if (write && word == e && (e < N_LANES || e >= 8)) begin
          sources[4*e +: 4] <= wdata[3:0];
          enables[e]        <= wdata[8];
        end
      end
      if (write && word == SIMD_MASTER_WORD) begin
        master_model <= wdata[2:0];
      end
      if (write && word == SIMD_MEMBERS_WORD) begin
        members_model <= wdata[N_LANES-1:0];
      end
      if (write && word == LANE_RUN_WORD) begin
        run_model <= wdata[N_LANES-1:0];
      end
      if (write && word == LANE_RESET_WORD) begin
        hold_model <= wdata[N_LANES-1:0];
      end
      if (write && word == IRQ_MASK_WORD) begin
        mask_model <= wdata[N_LANES-1:0];
      end
      running_model <= lane_running;
      pulse_model   <= lane_irq;
      status_model  <= (status_model & ~cleared) | pulse_model;
      irq_model     <= |(status_model & mask_model);
    end
  end

  // Give the answer of each word. Absent route entries, words 10 to 15 and
  // every lane bit from N_LANES up read 0.
  always @(*) begin
    expected = 32'd0;
    if (word < 6'd10) begin
      for (e = 0; e < 10; e = e + 1) begin
        if (word == e && (e < N_LANES || e >= 8)) begin
          expected[3:0] = sources[4*e +: 4];
          expected[8]   = enables[e];
        end
      end
    end else begin
      case (word)
        SIMD_MASTER_WORD:  expected[2:0]         = master_model;
        SIMD_MEMBERS_WORD: expected[N_LANES-1:0] = members_model;
        LANE_RUN_WORD:     expected[N_LANES-1:0] = run_model;
        LANE_RESET_WORD:   expected[N_LANES-1:0] = hold_model;
        LANE_STATUS_WORD:  expected[N_LANES-1:0] = running_model;
        IRQ_STATUS_WORD:   expected[N_LANES-1:0] = status_model;
        IRQ_MASK_WORD:     expected[N_LANES-1:0] = mask_model;
        ID_WORD:           expected              = {16'h5C1A, REVISION, LANES};
        default:           expected              = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      read_answer: assert (rdata == expected);
      lane_outputs: assert (simd_master == master_model && simd_members == members_model && lane_run == run_model
                            && lane_hold == hold_model && running == running_model && irq == irq_model);
    end
  end

  // Translate each route entry onto its switch port: lanes keep their
  // number and the external ports follow the last lane. An entry whose
  // source is an absent lane or no port at all disables its egress.
  genvar p;

  generate
    for (p = 0; p < N_LANES + 2; p = p + 1) begin : g_port
      localparam integer ENTRY = (p < N_LANES) ? p : p - N_LANES + 8;

      wire [3:0] source = sources[4*ENTRY +: 4];
      wire       usable = source < N_LANES || source == 4'd8 || source == 4'd9;
      wire [3:0] port   = (source == 4'd8) ? LANES[3:0] : (source == 4'd9) ? LANES[3:0] + 4'd1 : source;

      always @(posedge clk) begin
        if (armed) begin
          route_enable: assert (route_en[p] == (enables[ENTRY] && usable));
          if (route_en[p]) begin
            route_port: assert (route_src[4*p +: 4] == port);
          end
        end
      end
    end
  endgenerate

endmodule

bind slc_apb_slave slc_apb_window_check #(
  .N_LANES  (N_LANES),
  .EXPECTED (`FORMAL_LANES)
) u_window_check (
  .pclk       (pclk),
  .rst_n      (rst_n),
  .core_ready (core_ready),
  .start      (start),
  .paddr      (paddr),
  .pwrite     (pwrite),
  .pstrb      (pstrb),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .req_toggle (req_toggle)
);

bind slc_top_regs slc_top_regs_check #(
  .N_LANES  (N_LANES),
  .EXPECTED (`FORMAL_LANES),
  .REVISION (`FORMAL_ID_REVISION)
) u_regs_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .write        (write),
  .word         (word),
  .wdata        (wdata),
  .rdata        (rdata),
  .lane_running (lane_running),
  .lane_irq     (lane_irq),
  .running      (running),
  .lane_run     (lane_run),
  .lane_hold    (lane_hold),
  .simd_master  (simd_master),
  .simd_members (simd_members),
  .route_src    (route_src),
  .route_en     (route_en),
  .irq          (irq)
);
