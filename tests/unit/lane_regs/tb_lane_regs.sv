// Lane register refusal unit test

module tb_lane_regs;

  // lane window offsets
  localparam logic [12:0] A_UCODE    = 13'h0000;
  localparam logic [12:0] A_SBUF0    = 13'h0800;
  localparam logic [12:0] A_SBUF1    = 13'h1000;
  localparam logic [12:0] A_REGS     = 13'h1800;
  localparam logic [12:0] A_STATUS   = 13'h1808;
  localparam logic [12:0] A_AG_BASE  = 13'h180C;
  localparam logic [12:0] A_KBUF     = 13'h181C;
  localparam logic [12:0] A_FBUF     = 13'h1820;

  // clock and counters
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs driven by the test
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        run_command = 1'b0;
  logic        lane_running = 1'b0;
  logic        busy = 1'b0;

  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [1:0]  mode;
  wire  [7:0]  start_pc;
  wire  [8:0]  ag_base;
  wire  [8:0]  ag_stride;
  wire  [8:0]  ag_count;
  wire  [8:0]  ag_step;
  wire         kbuf_we;
  wire         fbuf_we;
  wire  [31:0] buf_wdata;
  logic [31:0] kbuf_state = '0;
  logic [31:0] fbuf_state = '0;
  wire         ucode_ce;
  wire         ucode_we;
  wire  [7:0]  ucode_addr;
  wire  [63:0] ucode_wdata;
  logic [63:0] ucode_rdata = '0;
  wire         mem_req;
  wire         mem_we;
  wire         mem_sel;
  wire  [7:0]  mem_addr;
  wire  [63:0] mem_wdata;
  logic [63:0] mem_rdata = '0;

  slc_lane_regs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_id      (3'd2),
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
    .halted       (1'b0),
    .pc           (8'h00),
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
    .ucode_ce     (ucode_ce),
    .ucode_we     (ucode_we),
    .ucode_addr   (ucode_addr),
    .ucode_wdata  (ucode_wdata),
    .ucode_rdata  (ucode_rdata),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  // Memory stand-ins: a read is valid in the cycle after its edge, as with the macros.
  logic [63:0] ucode [0:255];
  logic [63:0] sbuf [0:1][0:255];

  initial begin
    for (int w = 0; w < 256; w++) begin
      ucode[w] = {32'hA000_0000 | w, 32'h5000_0000 | w};
      sbuf[0][w] = {32'hB000_0000 | w, 32'h6000_0000 | w};
      sbuf[1][w] = {32'hC000_0000 | w, 32'h7000_0000 | w};
    end
  end

  always @(posedge clk) begin
    if (ucode_ce) begin
      ucode_rdata <= ucode[ucode_addr];
      if (ucode_we) begin
        ucode[ucode_addr] <= ucode_wdata;
      end
    end
    if (mem_req) begin
      mem_rdata <= sbuf[mem_sel][mem_addr];
      if (mem_we) begin
        sbuf[mem_sel][mem_addr] <= mem_wdata;
      end
    end
    if (kbuf_we) begin
      kbuf_state <= buf_wdata;
    end
    if (fbuf_we) begin
      fbuf_state <= buf_wdata;
    end
  end

  // Count strobes at the edge that the memories take them on. The test drives
  // its inputs at the falling edge, so a count taken there would race them.
  int ucode_strobes = 0;
  int mem_strobes = 0;
  int kbuf_strobes = 0;
  int fbuf_strobes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ucode_strobes <= ucode_strobes + int'(ucode_ce);
      mem_strobes <= mem_strobes + int'(mem_req);
      kbuf_strobes <= kbuf_strobes + int'(kbuf_we);
      fbuf_strobes <= fbuf_strobes + int'(fbuf_we);
    end
  end

  // checks
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // one configuration access, with its fixed answer latency checked
  task automatic cfg(input bit write, input logic [12:0] addr, input logic [31:0] data, output logic [31:0] rdata, output bit err);
    int sent;
    @(negedge clk);
    ucode_strobes = 0;
    mem_strobes = 0;
    kbuf_strobes = 0;
    fbuf_strobes = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    sent = cycle;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_wdata = 32'hDEAD_BEEF;
    while (!cfg_ack && cycle - sent < 10) begin
      @(negedge clk);
    end
    check(cfg_ack === 1'b1 && cycle - sent == 3, $sformatf("cfg_ack three cycles after cfg_req for 0x%04h (took %0d)", addr, cycle - sent));
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge clk);
  endtask

  // the run state as a label for messages
  function automatic string state();
    return $sformatf("run_command %0d, busy %0d, lane_running %0d", run_command, busy, lane_running);
  endfunction

  // The low half written last and accepted, which a high-half write commits with it.
  logic [31:0] hold_model = 32'h0;

  // One access that must be refused: cfg_err, a read of 0, and no strobe to any memory or buffer state.
  task automatic expect_refused(input bit write, input logic [12:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit err;
    cfg(write, addr, data, rdata, err);
    check(err, $sformatf("%s refused (%s)", what, state()));
    check(rdata == 32'd0, $sformatf("%s refused and reads 0 (%s)", what, state()));
    check(ucode_strobes == 0 && mem_strobes == 0 && kbuf_strobes == 0 && fbuf_strobes == 0,
          $sformatf("%s reaches nothing: ucode_ce %0d, mem_req %0d, kbuf_we %0d, fbuf_we %0d (%s)",
                    what, ucode_strobes, mem_strobes, kbuf_strobes, fbuf_strobes, state()));
  endtask

  // One access that must complete, with exactly the strobe its address calls for.
  task automatic expect_done(input bit write, input logic [12:0] addr, input logic [31:0] data, input string what, output logic [31:0] rdata);
    bit err;
    bit reaches_memory;
    reaches_memory = addr[12:11] != 2'd3 && (!write || addr[2]);
    cfg(write, addr, data, rdata, err);
    check(!err, $sformatf("%s accepted (%s)", what, state()));
    check(ucode_strobes == int'(reaches_memory && addr[12:11] == 2'd0)
          && mem_strobes == int'(reaches_memory && addr[12:11] != 2'd0)
          && kbuf_strobes == int'(write && addr == A_KBUF)
          && fbuf_strobes == int'(write && addr == A_FBUF),
          $sformatf("%s strobes: ucode_ce %0d, mem_req %0d, kbuf_we %0d, fbuf_we %0d (%s)",
                    what, ucode_strobes, mem_strobes, kbuf_strobes, fbuf_strobes, state()));
    if (write && addr[12:11] != 2'd3 && !addr[2]) begin
      hold_model = data;
    end
  endtask

  // Try every access that the run state guards, and the ones it does not.
  task automatic running_accesses(input logic [8:0] base_value);
    logic [31:0] rdata;
    logic [63:0] ucode_before;
    logic [63:0] sbuf_before;
    logic [31:0] kbuf_before;
    logic [31:0] fbuf_before;
    ucode_before = ucode[20];
    sbuf_before = sbuf[1][130];
    kbuf_before = kbuf_state;
    fbuf_before = fbuf_state;

    expect_refused(1'b1, A_UCODE + 8 * 20, 32'h9999_0001, "microcode low write");
    expect_refused(1'b1, A_UCODE + 8 * 20 + 4, 32'h9999_0002, "microcode high write");
    expect_refused(1'b0, A_UCODE + 8 * 20 + 4, 32'd0, "microcode read");
    expect_refused(1'b0, A_SBUF0 + 8 * 5, 32'd0, "stream buffer 0 read");
    expect_refused(1'b1, A_SBUF0 + 8 * 5 + 4, 32'h9999_0003, "stream buffer 0 high write");
    expect_refused(1'b0, A_SBUF1 + 8 * 130 + 4, 32'd0, "stream buffer 1 read");
    expect_refused(1'b1, A_SBUF1 + 8 * 130 + 4, 32'h9999_0004, "stream buffer 1 high write");
    expect_refused(1'b1, A_KBUF, 32'h0300_0111, "KBUF write");
    expect_refused(1'b1, A_FBUF, 32'h0100_0122, "FBUF write");
    check(ucode[20] == ucode_before && sbuf[1][130] == sbuf_before, $sformatf("refused writes left the memories (%s)", state()));
    check(kbuf_state == kbuf_before && fbuf_state == fbuf_before, $sformatf("refused writes left the buffer state (%s)", state()));

    // registers other than the buffer state stay open
    expect_done(1'b0, A_KBUF, 32'd0, "KBUF read", rdata);
    check(rdata == kbuf_state, $sformatf("KBUF reads 0x%08h (%s)", rdata, state()));
    expect_done(1'b1, A_AG_BASE, {23'd0, base_value}, "AG_BASE write", rdata);
    check(ag_base == base_value, $sformatf("AG_BASE written (%s)", state()));
    expect_done(1'b0, A_STATUS, 32'd0, "STATUS read", rdata);
    check(rdata[0] == lane_running && rdata[18:16] == 3'd2, $sformatf("STATUS 0x%08h (%s)", rdata, state()));
  endtask

  // The same accesses on a stopped lane: each completes and lands where its address says.
  task automatic stopped_accesses(input logic [31:0] tag);
    logic [31:0] rdata;

    // high half alone commits the low half held from the last accepted low write
    expect_done(1'b1, A_UCODE + 8 * 20 + 4, tag | 32'h01, "microcode high write", rdata);
    check(ucode[20] == {tag | 32'h01, hold_model}, $sformatf("microcode word 20 is 0x%016h, a refused low write must not reach the holding register", ucode[20]));
    expect_done(1'b1, A_UCODE + 8 * 20, tag | 32'h02, "microcode low write", rdata);
    expect_done(1'b1, A_UCODE + 8 * 20 + 4, tag | 32'h03, "microcode high write", rdata);
    check(ucode[20] == {tag | 32'h03, tag | 32'h02}, $sformatf("microcode word 20 written (0x%016h)", ucode[20]));
    expect_done(1'b0, A_UCODE + 8 * 20 + 4, 32'd0, "microcode read", rdata);
    check(rdata == (tag | 32'h03), $sformatf("microcode high half reads 0x%08h", rdata));

    expect_done(1'b0, A_SBUF0 + 8 * 5, 32'd0, "stream buffer 0 read", rdata);
    check(rdata == sbuf[0][5][31:0], $sformatf("stream buffer 0 low half reads 0x%08h", rdata));
    expect_done(1'b1, A_SBUF0 + 8 * 5, tag | 32'h04, "stream buffer 0 low write", rdata);
    expect_done(1'b1, A_SBUF0 + 8 * 5 + 4, tag | 32'h05, "stream buffer 0 high write", rdata);
    check(sbuf[0][5] == {tag | 32'h05, tag | 32'h04}, $sformatf("stream buffer 0 word 5 written (0x%016h)", sbuf[0][5]));

    expect_done(1'b1, A_SBUF1 + 8 * 130, tag | 32'h06, "stream buffer 1 low write", rdata);
    expect_done(1'b1, A_SBUF1 + 8 * 130 + 4, tag | 32'h07, "stream buffer 1 high write", rdata);
    check(sbuf[1][130] == {tag | 32'h07, tag | 32'h06} && sbuf[0][130][63:32] == 32'hB000_0082,
          $sformatf("stream buffer 1 word 130 written, buffer 0 untouched (0x%016h)", sbuf[1][130]));
    expect_done(1'b0, A_SBUF1 + 8 * 130 + 4, 32'd0, "stream buffer 1 read", rdata);
    check(rdata == (tag | 32'h07), $sformatf("stream buffer 1 high half reads 0x%08h", rdata));

    expect_done(1'b1, A_KBUF, tag | 32'h0300_0008, "KBUF write", rdata);
    check(kbuf_state == (tag | 32'h0300_0008), $sformatf("KBUF state 0x%08h", kbuf_state));
    expect_done(1'b1, A_FBUF, tag | 32'h0100_0009, "FBUF write", rdata);
    check(fbuf_state == (tag | 32'h0100_0009), $sformatf("FBUF state 0x%08h", fbuf_state));
  endtask

  // a stream buffer read with lane_running set to the given value in its decode cycle
  task automatic decode_change(input bit running_in_decode, input string what);
    int sent;
    @(negedge clk);
    lane_running = ~running_in_decode;
    mem_strobes = 0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = A_SBUF0 + 8 * 7;
    sent = cycle;
    @(negedge clk);
    cfg_req = 1'b0;
    lane_running = running_in_decode;
    repeat (2) @(negedge clk);
    check(cfg_ack === 1'b1 && cycle - sent == 3, $sformatf("%s answered three cycles after cfg_req", what));
  endtask

  // tests
  initial begin
    // reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("-- stopped lane: memories and buffer state open");
    stopped_accesses(32'h1100_0000);
    expect_refused(1'b1, A_STATUS, 32'h1, "STATUS write");
    expect_refused(1'b0, A_REGS + 13'h100, 32'd0, "unmapped offset");

    // Each run state is tried alone, lane_running last, since only it can hold
    // while run_command and busy are both low (the cycle after the drain).
    $display("-- run_command alone");
    run_command = 1'b1;
    running_accesses(9'h0A1);
    run_command = 1'b0;
    stopped_accesses(32'h2200_0000);

    $display("-- busy alone");
    busy = 1'b1;
    running_accesses(9'h0A2);
    busy = 1'b0;
    stopped_accesses(32'h3300_0000);

    $display("-- lane_running alone");
    lane_running = 1'b1;
    running_accesses(9'h0A3);
    lane_running = 1'b0;
    $display("-- lane_running low again");
    stopped_accesses(32'h4400_0000);

    // The run state is taken in the cycle after cfg_req, when the request is decoded.
    $display("-- run state taken in the decode cycle");
    decode_change(1'b1, "stream buffer 0 read with lane_running rising in decode");
    check(cfg_err && mem_strobes == 0, "stream buffer 0 read refused when lane_running rises in decode");
    decode_change(1'b0, "stream buffer 0 read with lane_running falling in decode");
    check(!cfg_err && mem_strobes == 1 && cfg_rdata == sbuf[0][7][31:0], "stream buffer 0 read done when lane_running falls in decode");
    lane_running = 1'b0;

    $display("-- summary");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane register test failed");
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
