// Lane control unit test

module tb_lane_ctl;

  // lane window offsets
  localparam logic [12:0] A_SBUF1    = 13'h1000;
  localparam logic [12:0] A_MODE     = 13'h1800;
  localparam logic [12:0] A_START_PC = 13'h1804;
  localparam logic [12:0] A_STATUS   = 13'h1808;
  localparam logic [12:0] A_AG_BASE  = 13'h180C;
  localparam logic [12:0] A_AG_STRIDE = 13'h1810;
  localparam logic [12:0] A_AG_COUNT = 13'h1814;
  localparam logic [12:0] A_KBUF     = 13'h181C;
  localparam logic [12:0] A_FBUF     = 13'h1820;

  localparam logic [3:0] OP_MUL    = 4'd1;
  localparam logic [3:0] OP_MOVACC = 4'd9;
  localparam logic [3:0] OP_LDI    = 4'd11;
  localparam logic [3:0] OP_SWAP   = 4'd12;

  // clock and counters
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #5 clk = ~clk;

  // lane pins driven by the test
  logic        lane_run = 1'b0;
  logic [1:0]  grp_in = 2'b11;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire         cfg_err;

  // datapath stand-in state driven by the test
  logic        kbuf_valid = 1'b1;
  logic [9:0]  kbuf_count = 10'd1;
  logic        out_credit = 1'b1;
  logic [31:0] kbuf_state = '0;
  logic [31:0] fbuf_state = '0;

  // control side
  wire        run_command;
  wire        lane_running;
  wire        lane_irq;
  wire        halted;
  wire [7:0]  pc;
  wire [1:0]  mode;
  wire [7:0]  start_pc;
  wire [8:0]  ag_base;
  wire [8:0]  ag_stride;
  wire [8:0]  ag_count;
  wire [8:0]  ag_step;
  wire        kbuf_we;
  wire        fbuf_we;
  wire [31:0] buf_wdata;
  wire        mem_req;
  wire        mem_we;
  wire        mem_sel;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  wire        ucode_ce;
  wire [7:0]  ucode_addr;
  wire [63:0] ucode_rdata;
  wire        cfg_ucode_ce;
  wire        cfg_ucode_we;
  wire [7:0]  cfg_ucode_addr;
  wire [63:0] cfg_ucode_wdata;
  wire [47:0] issue_op;
  wire        issue_valid;
  wire [47:0] bc_out_op;
  wire        bc_out_valid;
  logic       busy;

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
    .lane_id      (3'd5),
    .clk          (clk),
    .rst_n        (rst_n),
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
    .ce    (ucode_ce),
    .we    (cfg_ucode_we),
    .addr  (ucode_addr),
    .wdata (cfg_ucode_wdata),
    .rdata (ucode_rdata)
  );

  // Datapath stand-in: seven execute stages for busy, two broadcast
  // stages as in the top, and two stream buffers behind mem_*.
  logic [6:0]  ex_pipe = '0;
  logic [1:0]  bc_stage_valid = '0;
  logic [63:0] sbuf [0:1][0:255];

  assign busy = |ex_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      ex_pipe <= '0;
      bc_stage_valid <= '0;
    end else begin
      ex_pipe <= {ex_pipe[5:0], mode[0] ? bc_stage_valid[1] : issue_valid};
      bc_stage_valid <= {bc_stage_valid[0], bc_out_valid};
    end
  end

  always @(posedge clk) begin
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

  // checks
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // operation log, one entry per operation leaving decode (local) or on bc_out (master)
  int          log_cycle [$];
  logic [47:0] log_op [$];
  int          irq_cycles [$];
  logic [1:0]  grp_history [0:1];
  int          last_bc_swap = -100;
  int          rule_errors = 0;

  // operations that take A, and so read the kernel buffer with bit 31
  function automatic bit reads_kernel(input logic [47:0] operation);
    return operation[31] && operation[47:44] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd10};
  endfunction

  // The fetch check: a word presented to the microcode at one edge must be in the IR after the next.
  logic [7:0]  fetch_addr_1;
  logic        fetch_seq_1 = 1'b0;
  logic [7:0]  fetch_addr_2;
  logic        fetch_seq_2 = 1'b0;
  logic        fetch_stall_2 = 1'b0;
  int          fetch_checks = 0;
  int          fetch_errors = 0;
  int          port_conflicts = 0;

  always @(posedge clk) begin
    if (issue_valid) begin
      log_cycle.push_back(cycle);
      log_op.push_back(issue_op);
      if (!mode[0]) begin
        if (reads_kernel(issue_op) && !kbuf_valid) begin
          rule_errors++;
          $display("FAIL at cycle %0d: kernel read left decode while the kernel buffer is not valid", cycle);
        end
        if (issue_op[36] && !out_credit) begin
          rule_errors++;
          $display("FAIL at cycle %0d: push left decode without output credit", cycle);
        end
      end
    end
    if (bc_out_valid) begin
      log_cycle.push_back(cycle);
      log_op.push_back(bc_out_op);
      // decode was one cycle earlier and saw grp_in as it stood one cycle before that
      if (bc_out_op[36] && !grp_history[1][1]) begin
        rule_errors++;
        $display("FAIL at cycle %0d: master push sent while grp_in[1] was low", cycle);
      end
      if (bc_out_op[47:44] == OP_SWAP) begin
        if (!grp_history[1][0] || cycle - last_bc_swap < 9) begin
          rule_errors++;
          $display("FAIL at cycle %0d: master SWAP sent too early", cycle);
        end
        last_bc_swap = cycle;
      end
    end
    if (lane_irq) begin
      irq_cycles.push_back(cycle);
    end
    if (issue_valid && mode[0]) begin
      rule_errors++;
      $display("FAIL at cycle %0d: local operation in SIMD mode", cycle);
    end
    if (cfg_ucode_ce && (run_command || lane_running)) begin
      port_conflicts++;
    end
    grp_history[1] <= grp_history[0];
    grp_history[0] <= grp_in;

    fetch_addr_1 <= ucode_addr;
    fetch_seq_1 <= u_seq.start | u_seq.fetching;
    fetch_addr_2 <= fetch_addr_1;
    fetch_seq_2 <= fetch_seq_1;
    fetch_stall_2 <= u_seq.stall;
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && fetch_seq_2 && !fetch_stall_2) begin
      fetch_checks++;
      if (loaded[fetch_addr_2] && u_seq.ir_op !== prog[fetch_addr_2][47:0]) begin
        fetch_errors++;
        $display("FAIL at cycle %0d: IR does not hold the word at 0x%02h", cycle, fetch_addr_2);
      end
    end
  end

  // microcode image, and the words of it loaded so far
  logic [63:0] prog [0:255];
  bit          loaded [0:255];

  function automatic logic [63:0] u_exec(input logic [47:0] operation);
    return {16'd0, operation};
  endfunction

  function automatic logic [47:0] op(input logic [3:0] opcode, input logic [15:0] tag, input bit kread = 1'b0, input bit push = 1'b0);
    logic [47:0] word;
    word = '0;
    word[47:44] = opcode;
    word[36] = push;
    word[31] = kread;
    word[15:0] = tag;
    return word;
  endfunction

  function automatic logic [63:0] u_loop(input int number, input int end_address, input int count, input bit from_kbuf = 1'b0, input int shift = 0);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[57:56] = number[1:0];
    word[55] = from_kbuf;
    word[54:52] = shift[2:0];
    word[47:40] = end_address[7:0];
    word[15:0] = count[15:0];
    return word;
  endfunction

  function automatic logic [63:0] u_jump(input int target);
    return {4'd2, 52'd0, target[7:0]};
  endfunction

  function automatic logic [63:0] u_halt();
    return {4'd3, 60'd0};
  endfunction

  // Reference sequence: walk the program as the interface description defines it.
  function automatic void expected_ops(input int start, output logic [47:0] ops [$]);
    int pc_model;
    int next;
    int count_loop [0:3];
    int start_loop [0:3];
    int end_loop [0:3];
    int steps;
    int raw;
    logic [63:0] w;
    ops = {};
    for (int k = 0; k < 4; k++) begin
      count_loop[k] = 0;
      start_loop[k] = 0;
      end_loop[k] = -1;
    end
    pc_model = start;
    for (steps = 0; steps < 20000; steps++) begin
      w = prog[pc_model];
      if (w[63:60] == 4'd3) begin
        break;
      end
      if (w[63:60] == 4'd0) begin
        ops.push_back(w[47:0]);
      end
      if (w[63:60] == 4'd1) begin
        raw = w[55] ? int'({22'd0, kbuf_count} >> w[54:52]) : int'(w[15:0]);
        count_loop[w[57:56]] = (raw == 0) ? 1 : raw;
        start_loop[w[57:56]] = (pc_model + 1) % 256;
        end_loop[w[57:56]] = int'(w[47:40]);
      end
      next = (pc_model + 1) % 256;
      for (int k = 3; k >= 0; k--) begin
        if (count_loop[k] > 1 && end_loop[k] == pc_model) begin
          count_loop[k]--;
          next = start_loop[k];
          break;
        end
      end
      if (w[63:60] == 4'd2) begin
        next = int'(w[7:0]);
      end
      pc_model = next;
    end
  endfunction

  // one configuration access, with its fixed answer latency checked
  task automatic cfg(input bit write, input logic [12:0] addr, input logic [31:0] data, output logic [31:0] rdata, output bit err);
    int sent;
    @(negedge clk);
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
  endtask

  task automatic cfg_write_ok(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    cfg(1'b1, addr, data, rdata, err);
    check(!err, $sformatf("write to 0x%04h accepted", addr));
  endtask

  task automatic cfg_read_ok(input logic [12:0] addr, output logic [31:0] rdata);
    bit err;
    cfg(1'b0, addr, 32'd0, rdata, err);
    check(!err, $sformatf("read of 0x%04h accepted", addr));
  endtask

  // load words lo..hi of the image as low then high halves
  task automatic load_program(input int lo, input int hi);
    for (int a = lo; a <= hi; a++) begin
      cfg_write_ok(13'(8 * a), prog[a][31:0]);
      cfg_write_ok(13'(8 * a + 4), prog[a][63:32]);
      loaded[a] = 1'b1;
    end
  endtask

  task automatic clear_log();
    log_cycle = {};
    log_op = {};
    irq_cycles = {};
  endtask

  task automatic wait_stopped(input int limit);
    int waited;
    waited = 0;
    while ((lane_running || busy) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  // start at pc, run until HALT and the drain, then drop lane_run
  task automatic run_to_halt(input int start, input int limit, output int run_cycle);
    logic [31:0] rdata;
    cfg_write_ok(A_START_PC, start);
    clear_log();
    @(negedge clk);
    lane_run = 1'b1;
    run_cycle = cycle;
    while (irq_cycles.size() == 0 && cycle - run_cycle < limit) begin
      @(negedge clk);
    end
    check(irq_cycles.size() == 1, "lane_irq after HALT");
    wait_stopped(200);
    cfg_read_ok(A_STATUS, rdata);
    check(rdata[1] == 1'b1 && rdata[0] == 1'b0, $sformatf("STATUS halted and not running (0x%08h)", rdata));
    lane_run = 1'b0;
    @(negedge clk);
  endtask

  function automatic void compare_ops(input string name);
    logic [47:0] want [$];
    int same;
    expected_ops(int'(start_pc), want);
    same = (want.size() == log_op.size()) ? 1 : 0;
    for (int i = 0; i < want.size() && i < log_op.size(); i++) begin
      if (want[i] !== log_op[i]) begin
        same = 0;
      end
    end
    check(same == 1, $sformatf("%s: %0d operations sent, %0d expected, in order", name, log_op.size(), want.size()));
  endfunction

  // gaps between operations, in cycles
  function automatic int gap(input int i);
    return log_cycle[i + 1] - log_cycle[i];
  endfunction

  function automatic bit gaps_are_one(input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (gap(i) != 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // tests
  initial begin
    logic [31:0] rdata;
    bit err;
    int run_cycle;
    int base;
    int stop_cycle;
    int busy_low_cycle;

    for (int a = 0; a < 256; a++) begin
      prog[a] = u_halt();
      loaded[a] = 1'b0;
    end

    // reset
    repeat (3) @(negedge clk);
    check(bc_out_valid === 1'b0 && lane_running === 1'b0 && lane_irq === 1'b0, "outputs low in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("-- reset values and register access");
    cfg_read_ok(A_AG_STRIDE, rdata);
    check(rdata == 32'd1, "AG_STRIDE resets to 1");
    cfg_read_ok(A_AG_COUNT, rdata);
    check(rdata == 32'd1, "AG_COUNT resets to 1");
    cfg_read_ok(A_MODE, rdata);
    check(rdata == 32'd0, "MODE resets to 0");
    cfg_write_ok(A_AG_BASE, 32'hFFFF_F1A5);
    cfg_read_ok(A_AG_BASE, rdata);
    check(rdata == 32'h0000_01A5, "AG_BASE keeps bits 8:0");
    cfg(1'b0, 13'h1900, 32'd0, rdata, err);
    check(err && rdata == 32'd0, "unmapped offset refused");
    cfg(1'b0, 13'h1830, 32'd0, rdata, err);
    check(err && rdata == 32'd0, "offset without a register refused");
    cfg(1'b1, A_STATUS, 32'hFFFF_FFFF, rdata, err);
    check(err, "STATUS write refused");

    // write timing: request at the pin in cycle c, register changes at the edge that ends cycle c + 1
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = A_START_PC;
    cfg_wdata = 32'h0000_0042;
    @(negedge clk);
    cfg_req = 1'b0;
    check(start_pc != 8'h42, "START_PC unchanged one edge after the request");
    @(negedge clk);
    check(start_pc == 8'h42, "START_PC written in the cycle after the request reaches the lane");
    repeat (3) @(negedge clk);

    $display("-- microcode 64-bit writes");
    cfg_write_ok(13'h0000 + 8 * 200, 32'h1111_1111);
    cfg_write_ok(13'h0000 + 8 * 200 + 4, 32'h2222_2222);
    cfg_read_ok(13'h0000 + 8 * 200, rdata);
    check(rdata == 32'h1111_1111, "microcode low half read back");
    cfg_read_ok(13'h0000 + 8 * 200 + 4, rdata);
    check(rdata == 32'h2222_2222, "microcode high half read back");
    cfg_write_ok(13'h0000 + 8 * 201, 32'hAAAA_0001);
    cfg_write_ok(13'h0000 + 8 * 201, 32'hAAAA_0002);
    cfg_write_ok(13'h0000 + 8 * 201 + 4, 32'hBBBB_0002);
    check(u_ucode.u_bank_lo.mem[201] == 32'hAAAA_0002 && u_ucode.u_bank_hi.mem[201] == 32'hBBBB_0002, "two low writes in a row keep the second");
    cfg_write_ok(13'h0000 + 8 * 202 + 4, 32'hCCCC_0003);
    check(u_ucode.u_bank_lo.mem[202] == 32'hAAAA_0002 && u_ucode.u_bank_hi.mem[202] == 32'hCCCC_0003, "high write commits the held low half");
    cfg_write_ok(13'h0000 + 8 * 200, 32'h3333_3333);
    check(u_ucode.u_bank_lo.mem[200] == 32'h1111_1111 && u_ucode.u_bank_hi.mem[200] == 32'h2222_2222, "low write alone does not touch the memory");

    $display("-- stream buffer access");
    cfg_write_ok(A_SBUF1 + 8 * 130, 32'h5555_0130);
    cfg_write_ok(A_SBUF1 + 8 * 130 + 4, 32'h6666_0130);
    check(sbuf[1][130] == 64'h6666_0130_5555_0130, "stream buffer 1 word written with both halves");
    cfg_read_ok(A_SBUF1 + 8 * 130 + 4, rdata);
    check(rdata == 32'h6666_0130, "stream buffer high half read back");
    cfg_read_ok(A_SBUF1 + 8 * 130, rdata);
    check(rdata == 32'h5555_0130, "stream buffer low half read back");
    cfg_write_ok(13'h0800 + 8 * 3, 32'h7777_0003);
    cfg_write_ok(13'h0800 + 8 * 3 + 4, 32'h8888_0003);
    check(sbuf[0][3] == 64'h8888_0003_7777_0003, "stream buffer 0 word written");

    $display("-- buffer state registers");
    cfg_write_ok(A_KBUF, 32'h0301_0040);
    check(kbuf_state == 32'h0301_0040, "KBUF write reaches the datapath");
    cfg_write_ok(A_FBUF, 32'h0102_0200);
    cfg_read_ok(A_FBUF, rdata);
    check(rdata == 32'h0102_0200, "FBUF reads the datapath state");
    cfg_read_ok(A_STATUS, rdata);
    check(rdata[4:2] == 3'b111 && rdata[1:0] == 2'b00, $sformatf("STATUS buffer bits (0x%08h)", rdata));
    kbuf_state = 32'd0;
    fbuf_state = 32'd0;

    $display("-- sequential run");
    base = 'h10;
    for (int i = 0; i < 8; i++) begin
      prog[base + i] = u_exec(op(OP_MUL, 16'h0100 + 16'(i)));
    end
    prog[base + 8] = u_halt();
    load_program(base, base + 8);
    run_to_halt(base, 100, run_cycle);
    compare_ops("sequential");
    check(log_cycle.size() == 8 && log_cycle[0] - run_cycle == 3, "first operation leaves decode three cycles after lane_run");
    check(log_cycle.size() == 8 && gaps_are_one(0, 7), "sequential operations leave decode back to back");
    check(irq_cycles.size() == 1 && irq_cycles[0] == log_cycle[7] + 2, "lane_irq one cycle after HALT decode");
    check(fetch_errors == 0 && fetch_checks > 8, $sformatf("one-cycle fetch (%0d words checked)", fetch_checks));
    check(pc == 8'(base + 8), "STATUS PC holds the HALT address");

    $display("-- halted lane waits for a new rising edge");
    clear_log();
    lane_run = 1'b1;
    @(negedge clk);
    lane_run = 1'b0;
    repeat (2) @(negedge clk);
    lane_run = 1'b1;
    repeat (20) @(negedge clk);
    check(log_op.size() == 8, "rising edge restarts after HALT");
    clear_log();
    repeat (20) @(negedge clk);
    check(log_op.size() == 0 && !lane_running, "no restart while lane_run stays high");
    lane_run = 1'b0;
    repeat (2) @(negedge clk);

    $display("-- JUMP");
    base = 'h20;
    prog[base + 0] = u_exec(op(OP_MUL, 16'h0201));
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0202));
    prog[base + 2] = u_jump(base + 6);
    prog[base + 3] = u_exec(op(OP_MUL, 16'h02FF));
    prog[base + 4] = u_exec(op(OP_MUL, 16'h02FE));
    prog[base + 5] = u_halt();
    prog[base + 6] = u_exec(op(OP_MUL, 16'h0203));
    prog[base + 7] = u_exec(op(OP_MUL, 16'h0204));
    prog[base + 8] = u_halt();
    load_program(base, base + 8);
    run_to_halt(base, 100, run_cycle);
    compare_ops("jump");
    check(log_cycle.size() == 4 && gap(0) == 1 && gap(1) == 3 && gap(2) == 1, "JUMP costs its own slot and one bubble");

    $display("-- LOOP counts 0, 1, 2, 5");
    for (int n = 0; n < 4; n++) begin
      int count_value;
      count_value = (n == 0) ? 0 : (n == 1) ? 1 : (n == 2) ? 2 : 5;
      base = 'h30;
      prog[base + 0] = u_exec(op(OP_MUL, 16'h0300));
      prog[base + 1] = u_loop(2, base + 4, count_value);
      prog[base + 2] = u_exec(op(OP_MUL, 16'h0301));
      prog[base + 3] = u_exec(op(OP_MUL, 16'h0302));
      prog[base + 4] = u_exec(op(OP_MUL, 16'h0303));
      prog[base + 5] = u_exec(op(OP_MUL, 16'h0304));
      prog[base + 6] = u_halt();
      load_program(base, base + 6);
      run_to_halt(base, 200, run_cycle);
      compare_ops($sformatf("loop count %0d", count_value));
      check(log_cycle.size() == 2 + 3 * ((count_value == 0) ? 1 : count_value) && gap(0) == 2 && gaps_are_one(1, log_cycle.size() - 1), $sformatf("loop count %0d: LOOP takes one slot, loop back costs none", count_value));
    end

    $display("-- one-instruction body");
    base = 'h40;
    prog[base + 0] = u_loop(1, base + 1, 5);
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0401));
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0402));
    prog[base + 3] = u_halt();
    load_program(base, base + 3);
    run_to_halt(base, 100, run_cycle);
    compare_ops("one-instruction body");
    check(log_cycle.size() == 6 && gaps_are_one(0, 5), "one-instruction body repeats with no bubble");

    $display("-- nested loops sharing an end address");
    base = 'h48;
    prog[base + 0] = u_loop(0, base + 3, 3);
    prog[base + 1] = u_loop(3, base + 3, 2);
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0481));
    prog[base + 3] = u_exec(op(OP_MUL, 16'h0482));
    prog[base + 4] = u_exec(op(OP_MUL, 16'h0483));
    prog[base + 5] = u_loop(1, base + 7, 2);
    prog[base + 6] = u_loop(2, base + 7, 3);
    prog[base + 7] = u_exec(op(OP_MUL, 16'h0484));
    prog[base + 8] = u_halt();
    load_program(base, base + 8);
    run_to_halt(base, 200, run_cycle);
    compare_ops("nested loops");
    check(log_op.size() == 3 * 4 + 1 + 6, $sformatf("nested loops: %0d operations", log_op.size()));

    $display("-- loop corner cases");
    base = 'h50;
    prog[base + 0] = u_loop(3, base + 2, 2);
    prog[base + 1] = u_loop(1, base + 2, 3);
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0501));
    prog[base + 3] = u_exec(op(OP_MUL, 16'h0502));
    prog[base + 4] = u_loop(0, base + 6, 3);
    prog[base + 5] = u_loop(0, base + 7, 2);
    prog[base + 6] = u_exec(op(OP_MUL, 16'h0503));
    prog[base + 7] = u_exec(op(OP_MUL, 16'h0504));
    prog[base + 8] = u_halt();
    load_program(base, base + 8);
    run_to_halt(base, 200, run_cycle);
    compare_ops("loop armed under a higher one, and a counter re-armed at its old end");
    check(log_op.size() == 5 + 4, $sformatf("loop corner cases: %0d operations", log_op.size()));

    $display("-- LOOP count from the kernel buffer");
    base = 'h58;
    prog[base + 0] = u_loop(0, base + 2, 0, 1'b1, 2);
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0581));
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0582));
    prog[base + 3] = u_loop(3, base + 4, 7, 1'b1, 0);
    prog[base + 4] = u_exec(op(OP_MUL, 16'h0583));
    prog[base + 5] = u_halt();
    load_program(base, base + 5);
    kbuf_count = 10'd100;
    run_to_halt(base, 400, run_cycle);
    compare_ops("count 100 >> 2 and 100 >> 0");
    check(log_op.size() == 50 + 100, $sformatf("kernel-buffer loop counts (%0d operations)", log_op.size()));
    kbuf_count = 10'd3;
    run_to_halt(base, 100, run_cycle);
    compare_ops("count 3 >> 2 counts as 1");
    check(log_op.size() == 2 + 3, "shifted count of 0 runs once");
    kbuf_count = 10'd512;
    prog[base + 0] = u_loop(0, base + 2, 0, 1'b1, 7);
    load_program(base, base);
    run_to_halt(base, 1000, run_cycle);
    compare_ops("count 512 >> 7");
    check(log_op.size() == 8 + 512, "512 >> 7 runs four times");

    $display("-- kernel-buffer LOOP waits for a valid buffer");
    kbuf_count = 10'd8;
    kbuf_valid = 1'b0;
    cfg_write_ok(A_START_PC, base);
    clear_log();
    @(negedge clk);
    lane_run = 1'b1;
    repeat (30) @(negedge clk);
    check(log_op.size() == 0 && pc == 8'(base), "LOOP held in decode while the kernel buffer is not valid");
    kbuf_valid = 1'b1;
    repeat (60) @(negedge clk);
    lane_run = 1'b0;
    wait_stopped(100);
    compare_ops("held kernel-buffer LOOP");

    $display("-- stalls on the kernel buffer and output credit");
    base = 'h60;
    prog[base + 0] = u_loop(0, base + 9, 12);
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0601, 1'b1, 1'b0));
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0602, 1'b0, 1'b1));
    prog[base + 3] = u_loop(1, base + 4, 3);
    prog[base + 4] = u_exec(op(OP_MUL, 16'h0603, 1'b1, 1'b1));
    prog[base + 5] = u_exec(op(OP_LDI, 16'h0604, 1'b1, 1'b0));
    prog[base + 6] = u_exec(op(OP_MOVACC, 16'h0605, 1'b1, 1'b0));
    prog[base + 7] = u_loop(2, base + 9, 2);
    prog[base + 8] = u_exec(op(OP_MUL, 16'h0606, 1'b1, 1'b0));
    prog[base + 9] = u_exec(op(OP_MUL, 16'h0607, 1'b0, 1'b1));
    prog[base + 10] = u_halt();
    load_program(base, base + 10);
    for (int trial = 0; trial < 4; trial++) begin
      int stalled_cycles;
      cfg_write_ok(A_START_PC, base);
      clear_log();
      stalled_cycles = 0;
      @(negedge clk);
      lane_run = 1'b1;
      run_cycle = cycle;
      while (irq_cycles.size() == 0 && cycle - run_cycle < 3000) begin
        @(negedge clk);
        kbuf_valid = ($urandom_range(0, 3) != 0) || trial == 0;
        out_credit = ($urandom_range(0, 2) != 0) || trial == 0;
        if (u_seq.stall) begin
          stalled_cycles++;
        end
      end
      kbuf_valid = 1'b1;
      out_credit = 1'b1;
      wait_stopped(100);
      lane_run = 1'b0;
      @(negedge clk);
      compare_ops($sformatf("random stalls, trial %0d", trial));
      check(trial == 0 || stalled_cycles > 20, $sformatf("trial %0d stalled %0d cycles", trial, stalled_cycles));
    end
    check(rule_errors == 0, "no kernel read without a valid buffer and no push without credit");
    check(fetch_errors == 0, "instruction register correct across stalls");

    $display("-- kernel read straight after a SWAP");
    base = 'h70;
    prog[base + 0] = u_exec(op(OP_SWAP, 16'h0701));
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0702, 1'b1));
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0703, 1'b1));
    prog[base + 3] = u_halt();
    load_program(base, base + 3);
    run_to_halt(base, 100, run_cycle);
    compare_ops("swap then kernel read");
    check(log_cycle.size() == 3 && gaps_are_one(0, 2), "kernel read follows a SWAP with no bubble while kbuf_valid stays high");

    $display("-- lane_run falls mid-program");
    base = 'h78;
    prog[base + 0] = u_loop(0, base + 2, 1000);
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0781));
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0782));
    prog[base + 3] = u_halt();
    load_program(base, base + 3);
    cfg_write_ok(A_START_PC, base);
    clear_log();
    @(negedge clk);
    lane_run = 1'b1;
    repeat (40) @(negedge clk);
    lane_run = 1'b0;
    stop_cycle = cycle;
    busy_low_cycle = -1;
    while (lane_running && cycle - stop_cycle < 50) begin
      @(negedge clk);
      if (!busy && busy_low_cycle < 0) begin
        busy_low_cycle = cycle;
      end
    end
    check(log_cycle[log_cycle.size() - 1] <= stop_cycle, "no operation after lane_run falls");
    check(busy_low_cycle > 0 && cycle - busy_low_cycle <= 1, "lane_running drops once the operations in flight are done");
    check(irq_cycles.size() == 0 && !halted, "no lane_irq and not halted after a stop");
    begin
      logic [47:0] want [$];
      int same;
      expected_ops(base, want);
      same = 1;
      for (int i = 0; i < log_op.size(); i++) begin
        if (want[i] !== log_op[i]) begin
          same = 0;
        end
      end
      check(same == 1 && log_op.size() > 30, "stopped run sent a prefix of the program");
    end
    prog[base + 0] = u_loop(0, base + 2, 3);
    load_program(base, base);
    run_to_halt(base, 100, run_cycle);
    compare_ops("restart from START_PC");

    $display("-- HALT drain");
    base = 'h80;
    prog[base + 0] = u_exec(op(OP_MUL, 16'h0801));
    prog[base + 1] = u_halt();
    load_program(base, base + 1);
    cfg_write_ok(A_START_PC, base);
    clear_log();
    @(negedge clk);
    lane_run = 1'b1;
    while (irq_cycles.size() == 0) begin
      @(negedge clk);
    end
    check(lane_running && busy, "lane_running high while the last operation drains");
    busy_low_cycle = -1;
    while (lane_running && cycle - irq_cycles[0] < 30) begin
      @(negedge clk);
      if (!busy && busy_low_cycle < 0) begin
        busy_low_cycle = cycle;
      end
      check(!lane_irq, "lane_irq is a single pulse");
    end
    check(!lane_running && busy_low_cycle > 0 && cycle - busy_low_cycle <= 1, "lane_running falls after the drain");
    lane_run = 1'b0;
    repeat (2) @(negedge clk);

    $display("-- refusal while running");
    base = 'h88;
    prog[base + 0] = u_loop(0, base + 1, 2000);
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0881));
    prog[base + 2] = u_halt();
    load_program(base, base + 2);
    cfg_write_ok(13'h0000 + 8 * 210, 32'h1234_0001);
    cfg_write_ok(A_START_PC, base);
    @(negedge clk);
    lane_run = 1'b1;
    repeat (5) @(negedge clk);
    cfg(1'b1, 13'h0000 + 8 * 210, 32'h9999_9999, rdata, err);
    check(err, "microcode low write refused while running");
    cfg(1'b1, 13'h0000 + 8 * 210 + 4, 32'h9999_9999, rdata, err);
    check(err && u_ucode.u_bank_hi.mem[210] !== 32'h9999_9999, "microcode high write refused while running");
    cfg(1'b0, 13'(8 * (base + 1)), 32'd0, rdata, err);
    check(err && rdata == 32'd0, "microcode read refused and returns 0");
    cfg(1'b0, A_SBUF1 + 8 * 130, 32'd0, rdata, err);
    check(err && rdata == 32'd0, "stream buffer read refused");
    cfg(1'b1, A_SBUF1 + 8 * 130 + 4, 32'h0, rdata, err);
    check(err && sbuf[1][130] == 64'h6666_0130_5555_0130, "stream buffer write refused");
    cfg(1'b1, A_KBUF, 32'h0100_0010, rdata, err);
    check(err && kbuf_state == 32'd0, "KBUF write refused");
    cfg(1'b1, A_FBUF, 32'h0100_0010, rdata, err);
    check(err && fbuf_state == 32'd0, "FBUF write refused");
    cfg(1'b0, A_KBUF, 32'd0, rdata, err);
    check(!err, "KBUF read allowed while running");
    cfg_write_ok(A_AG_BASE, 32'h0000_0033);
    check(ag_base == 9'h033, "AG_BASE written while running");
    cfg_read_ok(A_STATUS, rdata);
    check(rdata[0] && !rdata[1] && rdata[15:8] == 8'(base + 1), $sformatf("STATUS running at the body (0x%08h)", rdata));
    lane_run = 1'b0;
    // still draining: refuse
    cfg(1'b0, 13'h0000, 32'd0, rdata, err);
    check(err, "microcode read refused while operations drain");
    wait_stopped(50);
    cfg_write_ok(13'h0000 + 8 * 210 + 4, 32'h5678_0002);
    check(u_ucode.u_bank_lo.mem[210] == 32'h1234_0001 && u_ucode.u_bank_hi.mem[210] == 32'h5678_0002, "refused low write left the holding register");
    check(port_conflicts == 0, "configuration never used the microcode while the lane ran");

    $display("-- SIMD master");
    cfg_write_ok(A_MODE, 32'd3);
    base = 'h90;
    prog[base + 0] = u_exec(op(OP_MUL, 16'h0901));
    prog[base + 1] = u_exec(op(OP_MUL, 16'h0902, 1'b1, 1'b1));
    prog[base + 2] = u_exec(op(OP_SWAP, 16'h0903));
    prog[base + 3] = u_exec(op(OP_SWAP, 16'h0904));
    prog[base + 4] = u_exec(op(OP_MUL, 16'h0905, 1'b0, 1'b1));
    prog[base + 5] = u_halt();
    load_program(base, base + 5);
    kbuf_valid = 1'b0;
    out_credit = 1'b0;
    run_to_halt(base, 100, run_cycle);
    compare_ops("master, group ready");
    check(log_cycle.size() == 5 && log_cycle[0] - run_cycle == 4, "master op on bc_out one cycle after decode");
    check(log_cycle.size() == 5 && gap(0) == 1 && gap(1) == 1 && gap(2) == 9 && gap(3) == 1, "SWAP hold-off of eight cycles after bc_out, kernel buffer and credit ignored");

    // group not ready: pushes and SWAP wait
    cfg_write_ok(A_START_PC, base);
    clear_log();
    grp_in = 2'b00;
    @(negedge clk);
    lane_run = 1'b1;
    run_cycle = cycle;
    repeat (20) @(negedge clk);
    check(log_op.size() == 1, "master holds the push while grp_in[1] is low");
    grp_in = 2'b10;
    repeat (20) @(negedge clk);
    check(log_op.size() == 2, "master holds SWAP while grp_in[0] is low");
    grp_in = 2'b01;
    repeat (20) @(negedge clk);
    check(log_op.size() == 4, "SWAPs go when grp_in[0] rises, the push still waits");
    grp_in = 2'b11;
    while (irq_cycles.size() == 0 && cycle - run_cycle < 200) begin
      @(negedge clk);
    end
    check(lane_running, "lane_running covers operations in the broadcast stages");
    wait_stopped(50);
    lane_run = 1'b0;
    @(negedge clk);
    compare_ops("master, group stalls");
    check(rule_errors == 0, "master never sent against grp_in");

    // a kernel-buffer LOOP in the master waits for the SWAP hold-off
    base = 'hA0;
    prog[base + 0] = u_exec(op(OP_SWAP, 16'h0A01));
    prog[base + 1] = u_loop(0, base + 2, 0, 1'b1, 1);
    prog[base + 2] = u_exec(op(OP_MUL, 16'h0A02));
    prog[base + 3] = u_halt();
    load_program(base, base + 3);
    kbuf_count = 10'd6;
    run_to_halt(base, 100, run_cycle);
    compare_ops("master, kernel-buffer LOOP after SWAP");
    check(log_cycle.size() == 4 && gap(0) == 10 && gaps_are_one(1, 3), "master LOOP from the kernel buffer waits out the hold-off");

    $display("-- SIMD member");
    cfg_write_ok(A_MODE, 32'd1);
    base = 'hB0;
    prog[base + 0] = u_exec(op(OP_MUL, 16'h0B01));
    prog[base + 1] = u_halt();
    load_program(base, base + 1);
    cfg_write_ok(A_START_PC, base);
    clear_log();
    @(negedge clk);
    lane_run = 1'b1;
    repeat (3) @(negedge clk);
    begin
      int fetches;
      fetches = 0;
      repeat (30) begin
        @(negedge clk);
        if (ucode_ce) begin
          fetches++;
        end
      end
      check(fetches == 0, "member fetches no microcode");
    end
    check(log_op.size() == 0 && irq_cycles.size() == 0, "member sends nothing and never halts");
    check(lane_running, "member reports running while lane_run is high");
    lane_run = 1'b0;
    repeat (3) @(negedge clk);
    check(!lane_running && !halted, "member stops with lane_run");

    cfg_write_ok(A_MODE, 32'd0);
    kbuf_valid = 1'b1;
    out_credit = 1'b1;

    $display("-- summary");
    check(rule_errors == 0, "no operation sent against a stall condition in any test");
    check(fetch_errors == 0, $sformatf("one-cycle fetch held throughout (%0d words checked)", fetch_checks));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane control test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
