// Cluster testbench

`timescale 1ns/1ps

module slc_tb;

  import slc_ucode_pkg::*;
  import slc_model_pkg::*;

  // register offsets
  localparam int TOP = 'h10000;
  localparam int SIMD_MASTER = 'h40;
  localparam int SIMD_MEMBERS = 'h44;
  localparam int LANE_RUN = 'h48;
  localparam int LANE_RESET = 'h4c;
  localparam int LANE_STATUS = 'h50;
  localparam int IRQ_STATUS = 'h54;
  localparam int IRQ_MASK = 'h58;
  localparam int ID = 'h5c;
  localparam int MODE = 'h1800;
  localparam int START_PC = 'h1804;
  localparam int STATUS = 'h1808;
  localparam int AG_BASE = 'h180c;
  localparam int AG_STRIDE = 'h1810;
  localparam int AG_COUNT = 'h1814;
  localparam int AG_STEP = 'h1818;
  localparam int KBUF = 'h181c;
  localparam int FBUF = 'h1820;
  localparam int SBUF0 = 'h800;
  localparam int SBUF1 = 'h1000;

  // clocks
  real    period_ns = 1.0;
  real    pclk_half_ns = 5.0;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;

  initial begin
    real offset_ns;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // Start pclk at a random offset so that its edges fall at every phase of clk.
    offset_ns = 0.001 * $urandom_range(9973, 137);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(offset_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_half_ns);
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;
  bit   bench_started = 1'b0;
  bit   core_quiet_check = 1'b0;
  int   lost_in_reset = 0;
  longint release_cycle = -100;


  // streams
  logic [31:0] s_tdata [2];
  logic [1:0]  s_tuser = '0;
  logic [1:0]  s_tlast = '0;
  logic [1:0]  s_tvalid = '0;
  wire  [1:0]  s_tready;
  wire  [31:0] m_tdata [2];
  wire  [1:0]  m_tuser;
  wire  [1:0]  m_tlast;
  wire  [1:0]  m_tvalid;
  logic [1:0]  m_tready = '0;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [16:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [36:0] scan_out;

  initial begin
    s_tdata[0] = '0;
    s_tdata[1] = '0;
  end

  slc_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis0_tdata  (s_tdata[0]),
    .s_axis0_tuser  (s_tuser[0]),
    .s_axis0_tlast  (s_tlast[0]),
    .s_axis0_tvalid (s_tvalid[0]),
    .s_axis0_tready (s_tready[0]),
    .s_axis1_tdata  (s_tdata[1]),
    .s_axis1_tuser  (s_tuser[1]),
    .s_axis1_tlast  (s_tlast[1]),
    .s_axis1_tvalid (s_tvalid[1]),
    .s_axis1_tready (s_tready[1]),
    .m_axis0_tdata  (m_tdata[0]),
    .m_axis0_tuser  (m_tuser[0]),
    .m_axis0_tlast  (m_tlast[0]),
    .m_axis0_tvalid (m_tvalid[0]),
    .m_axis0_tready (m_tready[0]),
    .m_axis1_tdata  (m_tdata[1]),
    .m_axis1_tuser  (m_tuser[1]),
    .m_axis1_tlast  (m_tlast[1]),
    .m_axis1_tvalid (m_tvalid[1]),
    .m_axis1_tready (m_tready[1]),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (37'd0),
    .scan_out       (scan_out)
  );

  // checking
  slc_cluster_model model;
  int    n_lanes = 8;
  int    errors = 0;
  bit [3:0] quiet_reported = '0;
  int    quiet_faults = 0;
  string test_name;
  string reset_kind;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + slc_model_pkg::errors;
    if (quiet_faults > 0) begin
      $display("%s: ports open in %0d cycles of core reset, %0d beats taken and lost", test_name, quiet_faults,
               lost_in_reset);
    end
    $display("%s: %0d errors at cycle %0d", test_name, total, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that has gone astray before it hides the first error under a flood of others.
  always @(negedge clk) begin
    if (errors + slc_model_pkg::errors > 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // watchdog
  longint watchdog_cycles = 400000;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // The switch leaves reset at the fifth clk edge after rst_n rises: two synchroniser stages and two registers.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    model.core_reset = 1'b1;
    fork
      begin
        wait_cycles(5);
        if (!rst_n) begin
          core_quiet_check = 1'b1;
        end
      end
    join_none
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    release_cycle = cycle;
    model.reset_core();
    for (int k = 0; k < 8; k++) begin
      model.lanes[k].forget_buffers();
    end
    fork
      begin
        wait_cycles(2);
        core_quiet_check = 1'b0;
      end
    join_none
  endtask

  // stream sources
  beat_fifo send_q [2];
  int     send_pct [2] = '{100, 100};
  bit     send_hold [2] = '{0, 0};
  bit     s_fired [2] = '{0, 0};
  int     accepted [2] = '{0, 0};
  bit     log_on = 1'b0;
  cycle_log s_log [2];

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (s_fired[p]) begin
        s_tvalid[p] = 1'b0;
        s_fired[p] = 1'b0;
      end
      if (!s_tvalid[p] && !send_hold[p] && send_q[p].size() > 0 && $urandom_range(99) < send_pct[p]) begin
        {s_tuser[p], s_tlast[p], s_tdata[p]} = send_q[p].get();
        s_tvalid[p] = 1'b1;
      end
      if (s_tvalid[p] && s_tready[p] === 1'b1) begin
        s_fired[p] = 1'b1;
        accepted[p]++;
        if (log_on) begin
          s_log[p].put(cycle + 1);
        end
        // A beat taken while the core is in reset is lost; the port check has already failed for it.
        if (!rst_n || cycle + 1 <= release_cycle + 4) begin
          lost_in_reset++;
        end else begin
          model.stream_in(p, {s_tuser[p], s_tlast[p], s_tdata[p]});
        end
      end
    end
  end

  // stream sinks
  int     recv_pct [2] = '{100, 100};
  bit     m_pending [2] = '{0, 0};
  longint m_valid_start [2];
  int     received [2] = '{0, 0};
  cycle_log m_log [2];
  cycle_log m_xfer [2];

  always @(negedge clk) begin
    beat_t seen;
    beat_t expected;
    for (int p = 0; p < 2; p++) begin
      m_tready[p] = ($urandom_range(99) < recv_pct[p]);
      // Outputs are judged only once the power-on reset has acted.
      if (!bench_started) begin
        continue;
      end
      if (m_tvalid[p] === 1'b1) begin
        if (!m_pending[p]) begin
          m_pending[p] = 1'b1;
          m_valid_start[p] = cycle + 1;
        end
        if (m_tready[p]) begin
          seen = {m_tuser[p], m_tlast[p], m_tdata[p]};
          m_pending[p] = 1'b0;
          received[p]++;
          if (log_on) begin
            m_log[p].put(m_valid_start[p]);
            m_xfer[p].put(cycle + 1);
          end
          if (model.expect_q[p].size() == 0) begin
            fail($sformatf("m_axis%0d: unexpected beat %s", p, beat_text(seen)));
          end else begin
            expected = model.expect_q[p].get();
            if (seen !== expected) begin
              fail($sformatf("m_axis%0d beat %0d: got %s, model %s", p, received[p], beat_text(seen),
                             beat_text(expected)));
            end
          end
        end
      end else if (m_tvalid[p] !== 1'b0 && rst_n) begin
        fail($sformatf("m_axis%0d_tvalid is %b", p, m_tvalid[p]));
      end
    end
  end

  // Check that scan_out stays low, since the RTL drives it low until the layout stitches the chains.
  bit scan_reported = 1'b0;

  always @(negedge clk) begin
    if (bench_started && scan_out !== '0 && !scan_reported) begin
      fail($sformatf("scan_out is %h", scan_out));
      scan_reported = 1'b1;
    end
  end

  // ports in reset, each fault reported once a run and counted
  always @(negedge clk) begin
    if (core_quiet_check) begin
      for (int p = 0; p < 2; p++) begin
        if (s_tready[p] !== 1'b0) begin
          quiet_faults++;
          if (!quiet_reported[p]) begin
            fail($sformatf("s_axis%0d_tready is %b while the core is in reset", p, s_tready[p]));
            quiet_reported[p] = 1'b1;
          end
        end
        if (m_tvalid[p] !== 1'b0) begin
          quiet_faults++;
          if (!quiet_reported[2 + p]) begin
            fail($sformatf("m_axis%0d_tvalid is %b while the core is in reset", p, m_tvalid[p]));
            quiet_reported[2 + p] = 1'b1;
          end
        end
      end
    end
  end

  // APB master
  int apb_limit_cycles = 400;

  // One APB access. An access cut by presetn is dropped and reported as aborted.
  task automatic apb_raw(input bit write, input bit [16:0] address, input bit [31:0] wdata, input bit [3:0] strb,
                         output bit err, output bit [31:0] rdata, output bit aborted);
    int waited;
    err = 1'b0;
    rdata = '0;
    aborted = 1'b0;
    @(negedge pclk);
    while (!presetn) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = strb;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1) begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        waited++;
        if (waited > apb_limit_cycles) begin
          fail($sformatf("APB %s at %05h: no pready after %0d pclk cycles", write ? "write" : "read", address, waited));
          aborted = 1'b1;
          break;
        end
      end
      if (!aborted) begin
        err = apb_pslverr;
        rdata = apb_prdata;
        if (^{apb_pslverr, apb_prdata} === 1'bx) begin
          fail($sformatf("APB answer at %05h has unknown bits", address));
        end
        @(negedge pclk);
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An access checked against the model.
  task automatic apb_check(input bit write, input bit [16:0] address, input bit [31:0] wdata, input bit [3:0] strb,
                           input bit quiet, output bit [31:0] rdata, output bit err);
    apb_result_t expected;
    bit aborted;
    // Apply the access to the model first: the core acts on it before pready returns through the synchroniser.
    expected = model.apb(address, write, wdata, strb, quiet);
    apb_raw(write, address, wdata, strb, err, rdata, aborted);
    if (aborted) begin
      fail($sformatf("APB access at %05h did not complete", address));
      return;
    end
    if (err !== expected.err) begin
      fail($sformatf("APB %s at %05h: pslverr %b, model %b", write ? "write" : "read", address, err, expected.err));
    end else if (write && address < TOP && rdata != 0) begin
      fail($sformatf("APB write at %05h answered prdata %08h", address, rdata));
    end else if (!write && ((rdata ^ expected.rdata) & expected.mask) != 0) begin
      fail($sformatf("APB read at %05h: %08h, model %08h (compared bits %08h)", address, rdata, expected.rdata,
                     expected.mask));
    end
  endtask

  task automatic wr(input int address, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    apb_check(1'b1, 17'(address), data, 4'hf, 1'b1, rdata, err);
  endtask

  task automatic rd(input int address, input bit quiet = 1'b1);
    bit [31:0] rdata;
    bit err;
    apb_check(1'b0, 17'(address), 32'd0, 4'h0, quiet, rdata, err);
  endtask

  task automatic rd_value(input int address, output bit [31:0] rdata);
    bit err;
    apb_check(1'b0, 17'(address), 32'd0, 4'h0, 1'b0, rdata, err);
  endtask

  function automatic int lane_addr(int k, int offset);
    return k * 'h2000 + offset;
  endfunction

  // configuration tasks
  task automatic load_program(input int k, input int base, input bit [63:0] program_words[$]);
    foreach (program_words[n]) begin
      wr(lane_addr(k, 8 * (base + n)), program_words[n][31:0]);
      wr(lane_addr(k, 8 * (base + n) + 4), program_words[n][63:32]);
    end
  endtask

  // Write the address generator registers that differ from what the lane holds.
  task automatic set_ag(input int k, input int base, input int stride, input int count, input int step);
    if (model.lanes[k].ag_base != base) begin
      wr(lane_addr(k, AG_BASE), base);
    end
    if (model.lanes[k].ag_stride != stride) begin
      wr(lane_addr(k, AG_STRIDE), stride);
    end
    if (model.lanes[k].ag_count != count) begin
      wr(lane_addr(k, AG_COUNT), count);
    end
    if (model.lanes[k].ag_step != step) begin
      wr(lane_addr(k, AG_STEP), step);
    end
  endtask

  // Egress e takes source src; a negative source disables it.
  task automatic route(input int e, input int src);
    wr(TOP + 4 * e, (src < 0) ? 0 : ('h100 | src));
  endtask

  task automatic identify();
    bit [31:0] id;
    bit err;
    bit aborted;
    apb_raw(1'b0, 17'(TOP + ID), 32'd0, 4'h0, err, id, aborted);
    if (err || aborted || id[31:16] != 16'h5c1a || id[7:0] < 1 || id[7:0] > 8) begin
      fail($sformatf("ID register reads %08h (pslverr %b)", id, err));
      n_lanes = 8;
    end else begin
      n_lanes = id[7:0];
    end
    model.n_lanes = n_lanes;
    $display("FIGURE lanes %0d", n_lanes);
  endtask

  // stimulus
  function automatic bit [31:0] random_sample(int bits);
    int span;
    int i_part;
    int q_part;
    span = 1 << bits;
    i_part = int'($urandom_range(span - 1)) - span / 2;
    q_part = int'($urandom_range(span - 1)) - span / 2;
    return sample(i_part, q_part);
  endfunction

  task automatic queue_frame(input int port, input int length, input int bits = 16, input bit first = 1'b1,
                             input bit last = 1'b1);
    for (int n = 0; n < length; n++) begin
      send_q[port].put(make_beat(random_sample(bits), first && n == 0, last && n == length - 1));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Print what the lanes report, without checking it, after a stream stops short.
  task automatic dump_lanes();
    bit [31:0] value [3];
    bit err;
    bit aborted;
    for (int k = 0; k < n_lanes; k++) begin
      for (int n = 0; n < 3; n++) begin
        apb_raw(1'b0, 17'(lane_addr(k, (n == 0) ? STATUS : (n == 1) ? KBUF : FBUF)), 32'd0, 4'h0, err, value[n], aborted);
      end
      $display("  lane %0d: STATUS %08h KBUF %08h FBUF %08h, model %08h %08h %08h", k, value[0], value[1], value[2],
               model.lanes[k].status_word(), model.lanes[k].kbuf_word(), model.lanes[k].fbuf_word());
    end
  endtask

  // Wait until every queued beat is sent and every beat the model expects has arrived.
  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (send_q[0].size() > 0 || send_q[1].size() > 0 || s_tvalid != 2'b00 || model.expect_q[0].size() > 0
           || model.expect_q[1].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (to send %0d/%0d, expected %0d/%0d)", what, limit,
                       send_q[0].size(), send_q[1].size(), model.expect_q[0].size(), model.expect_q[1].size()));
        dump_lanes();
        send_q[0].clear();
        send_q[1].clear();
        model.expect_q[0].clear();
        model.expect_q[1].clear();
        break;
      end
    end
  endtask

  task automatic wait_expected(input int port, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (model.expect_q[port].size() > count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d beats still expected at m_axis%0d after %0d cycles", what,
                       model.expect_q[port].size(), port, limit));
        model.expect_q[port].clear();
        break;
      end
    end
  endtask

  task automatic clear_logs();
    for (int p = 0; p < 2; p++) begin
      s_log[p].clear();
      m_log[p].clear();
      m_xfer[p].clear();
    end
  endtask

  // reset sequences
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(60);
    rst_n = 1'b1;
    presetn = 1'b1;
    model.core_reset = 1'b0;
    wait_cycles(8);
    bench_started = 1'b1;
    wait_core_ready(2000);
  endtask

  // Poll ID until the APB block answers without pslverr, that is until core_ready has crossed.
  task automatic wait_core_ready(input int limit);
    bit [31:0] id;
    bit err;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      apb_raw(1'b0, 17'(TOP + ID), 32'd0, 4'h0, err, id, aborted);
      tries++;
      if (tries * 10 > limit) begin
        fail("core_ready never reached the APB block");
        break;
      end
    end while (err || aborted);
  endtask

  // Assert rst_n for length_ns; the model forgets the core domain when it is released.
  task automatic core_reset(input real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  // programs

  // One operation per sample of a constant-length frame.
  function automatic void prog_block(ref bit [63:0] words[$], input bit [47:0] operation, input int length);
    words.delete();
    words.push_back(u_loop(0, 1, length));
    words.push_back(u_exec(operation));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_jump(0));
  endfunction

  // One operation per sample, frame length from the kernel buffer.
  function automatic void prog_frame(ref bit [63:0] words[$], input bit [47:0] operation, input int base = 0);
    words.delete();
    words.push_back(u_loop(0, base + 1, 0, 1'b1, 0));
    words.push_back(u_exec(operation));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_jump(base));
  endfunction

  // streaming stage: a constant in r1, then an endless frame loop
  function automatic void prog_stage(ref bit [63:0] words[$], input bit [47:0] operation, input bit [31:0] constant,
                                     input int length, input int base);
    words.delete();
    words.push_back(u_exec(op_ldi(1, constant)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_loop(0, base + 10, 65535));
    words.push_back(u_loop(1, base + 9, length));
    words.push_back(u_exec(operation));
    words.push_back(u_exec(op(OP_SWAP)));
  endfunction

  function automatic bit [47:0] stage_op(int k);
    case (k % 4)
      0: return op(OP_ADD, KB, 1, -1, 1'b1);
      1: return op(OP_CONJ, KB, 0, -1, 1'b1);
      2: return op(OP_SUB, KB, 1, -1, 1'b1);
      default: return op(OP_SHR, KB, 0, -1, 1'b1, 0, 1);
    endcase
  endfunction

  // Echo one sample per frame; the kernel waits at its read between frames.
  function automatic void prog_echo(ref bit [63:0] words[$]);
    words.delete();
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_jump(0));
  endfunction

  // Put every lane back to its reset state.
  task automatic reset_lanes();
    wr(TOP + LANE_RUN, 0);
    wr(TOP + LANE_RESET, model.lane_mask());
    wr(TOP + LANE_RESET, 0);
  endtask

  // workload

  task automatic test_workload();
    bit [63:0] words[$];
    bit [7:0] mask;
    int half;
    int source;
    longint window_start;
    longint window_cycles;
    longint span;
    int count;
    real rate;
    real lowest;
    mask = model.lane_mask();

    // SIMD correlation: eight taps in r0 to r7, every sample of a 512-sample frame in each position
    $display("workload: SIMD correlation on %0d lanes", n_lanes);
    words.push_back(u_exec(op_ldi(15, 0)));
    for (int t = 0; t < 8; t++) begin
      words.push_back(u_exec(op_ldi(t, random_sample(12))));
    end
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_exec(op(OP_MUL, 15, 15)));
    words.push_back(u_loop(0, 19, 512));
    for (int t = 0; t < 8; t++) begin
      words.push_back(u_exec(op(OP_MAC, KB, t)));
    end
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 14)));
    words.push_back(u_jump(9));
    load_program(0, 0, words);
    for (int k = 0; k < n_lanes; k++) begin
      wr(lane_addr(k, MODE), (k == 0) ? 3 : 1);
      set_ag(k, 0, 1, 8, 1);
      route(k, 8);
    end
    route(8, 0);
    route(9, 1);
    wr(TOP + SIMD_MASTER, 0);
    wr(TOP + SIMD_MEMBERS, mask);
    clear_logs();
    log_on = 1'b1;
    wr(TOP + LANE_RUN, 1);
    for (int f = 0; f < 3; f++) begin
      queue_frame(0, 512, 12);
    end
    count = 0;
    while (m_log[0].size() < 3 && count < 20000) begin
      wait_cycles(100);
      count += 100;
      if (count % 2000 == 0) begin
        $display("workload: cycle %0d, %0d SIMD results", cycle, m_log[0].size());
      end
    end
    if (m_log[0].size() < 3) begin
      fail("workload: SIMD results missing");
    end else begin
      span = m_log[0].at(2) - m_log[0].at(0);
      rate = 2.0 * 4096.0 * n_lanes * 1000.0 / span;
      $display("workload: %0d cycles between the first and third frame's results", span);
      $display("FIGURE simd_cmacs_per_kcycle %.1f", rate);
    end

    // Drain the lanes whose results wait behind an unrouted ingress.
    wait_expected(1, 0, 2000, "workload lane 1");
    for (int k = 2; k < n_lanes; k++) begin
      route(9, k);
      wait_expected(1, 0, 2000, $sformatf("workload lane %0d", k));
    end
    wait_drained(2000, "workload SIMD");
    log_on = 1'b0;
    reset_lanes();

    // streaming chains: s_axis0 through the first half of the lanes, s_axis1 through the rest
    half = n_lanes / 2;
    $display("workload: two streaming chains of %0d and %0d lanes", half, n_lanes - half);
    for (int k = 0; k < n_lanes; k++) begin
      prog_stage(words, stage_op(k), random_sample(16), 512, 32);
      load_program(k, 32, words);
      wr(lane_addr(k, START_PC), 32);
      set_ag(k, 0, 1, 1, 1);
      source = (k == 0) ? 8 : (k == half) ? 9 : k - 1;
      route(k, source);
    end
    route(8, half - 1);
    route(9, n_lanes - 1);
    wr(TOP + LANE_RUN, mask);
    clear_logs();
    log_on = 1'b1;
    for (int f = 0; f < 24; f++) begin
      queue_frame(0, 512);
      queue_frame(1, 512);
    end
    while (m_log[0].size() == 0 || m_log[1].size() == 0) begin
      wait_cycles(100);
      if (cycle > watchdog_cycles - 20000) begin
        break;
      end
    end
    window_start = cycle + 600;
    window_cycles = 4000;
    wait_cycles(600 + 4000 + 10);
    lowest = 1.0e9;
    for (int p = 0; p < 2; p++) begin
      count = 0;
      for (int n = 0; n < s_log[p].size(); n++) begin
        if (s_log[p].at(n) >= window_start && s_log[p].at(n) < window_start + window_cycles) begin
          count++;
        end
      end
      rate = count * 1000.0 / window_cycles;
      $display("workload: s_axis%0d %.1f samples per 1000 cycles", p, rate);
      lowest = (rate < lowest) ? rate : lowest;
      count = 0;
      for (int n = 0; n < m_xfer[p].size(); n++) begin
        if (m_xfer[p].at(n) >= window_start && m_xfer[p].at(n) < window_start + window_cycles) begin
          count++;
        end
      end
      rate = count * 1000.0 / window_cycles;
      $display("workload: m_axis%0d %.1f samples per 1000 cycles", p, rate);
      lowest = (rate < lowest) ? rate : lowest;
    end
    $display("FIGURE stream_samples_per_kcycle %.1f", lowest);

    // Close both outputs long enough for each chain to back up to its first lane, so that every lane's
    // output queue fills to its last entry while results keep arriving.
    for (int hold = 0; hold < 2; hold++) begin
      recv_pct = '{0, 0};
      wait_cycles(3000);
      $display("workload: outputs closed for 3000 cycles, %0d and %0d samples taken at s_axis", accepted[0],
               accepted[1]);
      recv_pct = '{100, 100};
      wait_cycles(400);
    end
    wait_drained(20000, "workload streaming");
    log_on = 1'b0;
    $display("workload: %0d and %0d samples checked at m_axis0 and m_axis1", received[0], received[1]);
  endtask

  // hop and lane latencies, write-back timing, broadcast skew

  localparam int WEST_EAST = 0;
  localparam int WEST_LANE = 1;
  localparam int LANE_LANE = 2;
  localparam int LANE_EAST = 3;

  string hop_kind_name [4] = '{"west to east", "west to lane", "lane to lane", "lane to east"};
  int    hop_kind_max [4] = '{0, 0, 0, 0};
  int    hop_kind_min [4] = '{1000, 1000, 1000, 1000};
  int    hop_kind_count [4] = '{0, 0, 0, 0};
  int    hop_max = 0;
  int    hop_min = 1000;

  // Note one hop of a kind; a hop seen at both of its boundaries must take exactly HOP_CYCLES.
  function automatic void note_hop(int kind, int value, bit seen, string what);
    hop_max = (value > hop_max) ? value : hop_max;
    hop_min = (value < hop_min) ? value : hop_min;
    hop_kind_max[kind] = (value > hop_kind_max[kind]) ? value : hop_kind_max[kind];
    hop_kind_min[kind] = (value < hop_kind_min[kind]) ? value : hop_kind_min[kind];
    hop_kind_count[kind]++;
    if (seen && value != HOP_CYCLES) begin
      fail($sformatf("%s: %s hop of %0d cycles, model %0d", what, hop_kind_name[kind], value, HOP_CYCLES));
    end
  endfunction

  // Compare each beat's arrival at m_axis out_port with its acceptance at s_axis in_port.
  task automatic check_latency(input int in_port, input int out_port, input int expected, input string what,
                               output int measured);
    measured = -1;
    if (s_log[in_port].size() != m_log[out_port].size() || s_log[in_port].size() == 0) begin
      fail($sformatf("%s: %0d beats in, %0d out", what, s_log[in_port].size(), m_log[out_port].size()));
      return;
    end
    for (int n = 0; n < s_log[in_port].size(); n++) begin
      measured = int'(m_log[out_port].at(n) - s_log[in_port].at(n));
      if (measured != expected) begin
        fail($sformatf("%s: beat %0d took %0d cycles, model %0d", what, n, measured, expected));
      end
    end
  endtask

  // Take each beat's hop from the cycle it was accepted at its source to its first valid cycle at its destination.
  task automatic check_hops(input int kind, cycle_log from, cycle_log to, input string what);
    if (from.size() != to.size() || from.size() == 0) begin
      fail($sformatf("%s: %s hop seen on %0d beats at its source and %0d at its destination", what,
                     hop_kind_name[kind], from.size(), to.size()));
      return;
    end
    for (int n = 0; n < from.size(); n++) begin
      note_hop(kind, int'(to.at(n) - from.at(n)), 1'b1, what);
    end
  endtask

  task automatic clear_lane_logs();
    for (int k = 0; k < 8; k++) begin
      lane_in_log[k].clear();
      lane_out_log[k].clear();
    end
  endtask

  task automatic test_latency();
    bit [63:0] words[$];
    bit [7:0] mask;
    int measured;
    int lane_hop_sum [8];
    int p;
    int a;
    int b;
    int skew;
    int skew_max;
    longint t0;
    longint t1;
    string how;
    mask = model.lane_mask();
    if (lane_monitor_present) begin
      $display("latency: every hop measured at the lane ports");
    end else begin
      $display("latency: lane ports not visible, west to lane and lane to east seen as their sum at the stream ports");
    end

    // west to east, straight and crossed
    for (int crossed = 0; crossed < 2; crossed++) begin
      route(8, crossed ? 9 : 8);
      route(9, crossed ? 8 : 9);
      clear_logs();
      log_on = 1'b1;
      queue_frame(0, 24);
      queue_frame(1, 24);
      wait_drained(500, "west to east");
      for (int q = 0; q < 2; q++) begin
        check_latency(q, crossed ? 1 - q : q, HOP_CYCLES, $sformatf("s_axis%0d to m_axis%0d", q, crossed ? 1 - q : q),
                      measured);
        for (int n = 0; n < s_log[q].size() && n < m_log[crossed ? 1 - q : q].size(); n++) begin
          note_hop(WEST_EAST, int'(m_log[crossed ? 1 - q : q].at(n) - s_log[q].at(n)), 1'b0, "");
        end
        $display("latency: s_axis%0d to m_axis%0d %0d cycles", q, crossed ? 1 - q : q, measured);
      end
      log_on = 1'b0;
    end
    route(8, -1);
    route(9, -1);

    // one lane: s_axis to m_axis through a kernel waiting at its read
    prog_echo(words);
    for (int k = 0; k < n_lanes; k++) begin
      load_program(k, 0, words);
      set_ag(k, 0, 1, 1, 1);
    end
    wr(TOP + LANE_RUN, mask);
    for (int k = 0; k < n_lanes; k++) begin
      p = k % 2;
      route(k, 8 + p);
      route(8 + p, k);
      clear_logs();
      clear_lane_logs();
      log_on = 1'b1;
      lane_log_on = 1'b1;
      for (int f = 0; f < 3; f++) begin
        queue_frame(p, 1);
        wait_drained(500, $sformatf("lane %0d", k));
        wait_cycles(20);
      end
      lane_log_on = 1'b0;
      check_latency(p, p, THROUGH_CYCLES, $sformatf("s_axis%0d to lane %0d to m_axis%0d", p, k, p), measured);
      lane_hop_sum[k] = measured - LANE_CYCLES;
      $display("latency: s_axis%0d to lane %0d to m_axis%0d %0d cycles", p, k, p, measured);
      if (lane_monitor_present) begin
        check_hops(WEST_LANE, s_log[p], lane_in_log[k], $sformatf("s_axis%0d to lane %0d", p, k));
        check_hops(LANE_EAST, lane_out_log[k], m_log[p], $sformatf("lane %0d to m_axis%0d", k, p));
      end else begin
        // Split the sum of the two outer hops evenly, the lower half to west to lane.
        note_hop(WEST_LANE, lane_hop_sum[k] / 2, 1'b0, "");
        note_hop(LANE_EAST, lane_hop_sum[k] - lane_hop_sum[k] / 2, 1'b0, "");
      end
      log_on = 1'b0;
      if (k == 0) begin
        check_writeback();
      end
      route(k, -1);
    end

    // two lanes: without the lane ports the hop between them is what is left after both lanes and their outer hops
    for (int pair = 0; pair < n_lanes; pair++) begin
      a = pair;
      b = (pair + 3) % n_lanes;
      p = pair % 2;
      route(a, 8 + p);
      route(b, a);
      route(8 + p, b);
      clear_logs();
      clear_lane_logs();
      log_on = 1'b1;
      lane_log_on = 1'b1;
      for (int f = 0; f < 2; f++) begin
        queue_frame(p, 1);
        wait_drained(500, $sformatf("lanes %0d and %0d", a, b));
        wait_cycles(20);
      end
      lane_log_on = 1'b0;
      check_latency(p, p, 3 * HOP_CYCLES + 2 * LANE_CYCLES, $sformatf("lane %0d to lane %0d", a, b), measured);
      if (lane_monitor_present) begin
        check_hops(WEST_LANE, s_log[p], lane_in_log[a], $sformatf("s_axis%0d to lane %0d", p, a));
        check_hops(LANE_LANE, lane_out_log[a], lane_in_log[b], $sformatf("lane %0d to lane %0d", a, b));
        check_hops(LANE_EAST, lane_out_log[b], m_log[p], $sformatf("lane %0d to m_axis%0d", b, p));
      end else if (measured > 0) begin
        note_hop(LANE_LANE, measured - 2 * LANE_CYCLES - lane_hop_sum[a] / 2 - (lane_hop_sum[b] - lane_hop_sum[b] / 2),
                 1'b0, "");
      end
      $display("latency: s_axis%0d to lane %0d to lane %0d to m_axis%0d %0d cycles", p, a, b, p, measured);
      log_on = 1'b0;
      route(a, -1);
      route(b, -1);
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (hop_kind_count[kind] == 0) begin
        fail($sformatf("latency: no %s hop measured", hop_kind_name[kind]));
        continue;
      end
      how = (kind == WEST_EAST || lane_monitor_present) ? "beats" : "hops taken from sums at the stream ports";
      $display("latency: %s hop min %0d max %0d cycles over %0d %s", hop_kind_name[kind], hop_kind_min[kind],
               hop_kind_max[kind], hop_kind_count[kind], how);
    end
    $display("FIGURE hop_latency_max_cycles %0d", hop_max);
    $display("FIGURE hop_latency_min_cycles %0d", hop_min);

    // broadcast skew: each lane in turn is the master, its result at m_axis0 against the next lane's at m_axis1
    reset_lanes();
    words.delete();
    words.push_back(u_exec(op_ldi(0, 0)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_nop());
    words.push_back(u_exec(op(OP_ADD, KB, 0, -1, 1'b1)));
    words.push_back(u_jump(96 + 7));
    for (int k = 0; k < n_lanes; k++) begin
      load_program(k, 96, words);
      wr(lane_addr(k, START_PC), 96);
      wr(lane_addr(k, MODE), 1);
      set_ag(k, 0, 1, 1, 1);
      route(k, 8);
    end
    wr(TOP + SIMD_MEMBERS, mask);
    skew_max = 0;
    for (int k = 0; k < n_lanes; k++) begin
      b = (k + 1) % n_lanes;
      if (k > 0) begin
        wr(TOP + LANE_RUN, 0);
        wr(lane_addr(k - 1, MODE), 1);
      end
      wr(lane_addr(k, MODE), 3);
      wr(TOP + SIMD_MASTER, k);
      route(8, k);
      route(9, b);
      wait_drained(1000, $sformatf("backlog of lanes %0d and %0d", k, b));
      wr(TOP + LANE_RUN, 1 << k);
      clear_logs();
      log_on = 1'b1;
      queue_frame(0, 1);
      wait_drained(1000, $sformatf("SIMD result of master %0d and member %0d", k, b));
      log_on = 1'b0;
      if (m_log[0].size() != 1 || m_log[1].size() != 1) begin
        fail($sformatf("broadcast: %0d and %0d results for master %0d", m_log[0].size(), m_log[1].size(), k));
        continue;
      end
      skew = int'(m_log[1].at(0) - m_log[0].at(0));
      skew = (skew < 0) ? -skew : skew;
      skew_max = (skew > skew_max) ? skew : skew_max;
      $display("latency: SIMD frame to master %0d %0d cycles, to member %0d %0d cycles", k,
               m_log[0].at(0) - s_log[0].at(0), b, m_log[1].at(0) - s_log[0].at(0));
      if (skew != 0) begin
        fail($sformatf("broadcast: member %0d executes %0d cycles away from master %0d", b, skew, k));
      end
    end
    $display("FIGURE broadcast_skew_cycles %0d", skew_max);
    wr(TOP + LANE_RUN, 0);
  endtask

  // An operation at EX0 in cycle t writes rd at the end of t + 6: readers at t + 5 and t + 6 see the old value, at t + 7 the new.
  task automatic check_writeback();
    bit [63:0] words[$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    old_value = random_sample(16);
    new_value = random_sample(16);
    wr(TOP + LANE_RUN, model.lane_run & ~8'd1);
    words.push_back(u_exec(op_ldi(0, 0)));
    words.push_back(u_exec(op_ldi(1, old_value)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op_ldi(1, new_value)));
    for (int n = 0; n < 4; n++) begin
      words.push_back(u_nop());
    end
    for (int n = 0; n < 3; n++) begin
      words.push_back(u_exec(op(OP_ADD, 1, 0, -1, 1'b1)));
    end
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_jump(0));
    load_program(0, 64, words);
    wr(lane_addr(0, START_PC), 64);
    model.lanes[0].allow_hazard = 1'b1;
    clear_logs();
    log_on = 1'b1;
    wr(TOP + LANE_RUN, model.lane_run | 8'd1);
    wait_expected(0, 0, 500, "write-back");
    log_on = 1'b0;
    model.lanes[0].allow_hazard = 1'b0;
    if (m_xfer[0].size() == 3 && m_xfer[0].at(2) - m_xfer[0].at(0) != 2) begin
      fail($sformatf("write-back: pushes of consecutive operations %0d cycles apart", m_xfer[0].at(2) - m_xfer[0].at(0)));
    end
    $display("latency: register written at t + 6, read back at t + 5, t + 6 and t + 7");
    queue_frame(0, 1);
    wait_drained(500, "write-back frame");
    wr(lane_addr(0, START_PC), 0);
  endtask

  // resets

  real apb_complete_time = 0.0;

  task automatic check_reset_values(input bit lanes_too);
    for (int e = 0; e < 10; e++) begin
      rd(TOP + 4 * e);
    end
    rd(TOP + SIMD_MASTER);
    rd(TOP + SIMD_MEMBERS);
    rd(TOP + LANE_RUN);
    rd(TOP + LANE_RESET);
    rd(TOP + LANE_STATUS);
    rd(TOP + IRQ_STATUS);
    rd(TOP + IRQ_MASK);
    rd(TOP + ID);
    if (lanes_too) begin
      for (int k = 0; k < n_lanes; k++) begin
        for (int offset = MODE; offset <= FBUF; offset += 4) begin
          rd(lane_addr(k, offset));
        end
      end
    end
  endtask

  // Streams through three lanes with random handshakes, left running.
  task automatic random_start(input int samples = 1200);
    bit [63:0] words[$];
    int length;
    int a;
    int b;
    int c;
    int chosen [3];
    length = $urandom_range(40, 8);
    a = $urandom_range(n_lanes - 1);
    b = (a + 1 + $urandom_range(n_lanes - 2)) % n_lanes;
    do begin
      c = $urandom_range(n_lanes - 1);
    end while (c == a || c == b);
    $display("%s: random traffic, frames of %0d, s_axis0 to lanes %0d and %0d, s_axis1 to lane %0d", test_name, length,
             a, b, c);
    chosen[0] = a;
    chosen[1] = b;
    chosen[2] = c;
    foreach (chosen[n]) begin
      prog_stage(words, stage_op($urandom_range(3)), random_sample(16), length, 0);
      load_program(chosen[n], 0, words);
      set_ag(chosen[n], 0, 1, 1, 1);
    end
    route(a, 8);
    route(b, a);
    route(8, b);
    route(c, 9);
    route(9, c);
    wr(TOP + LANE_RUN, (1 << a) | (1 << b) | (1 << c));
    for (int p = 0; p < 2; p++) begin
      send_pct[p] = $urandom_range(100, 40);
      recv_pct[p] = $urandom_range(100, 40);
      for (int f = 0; f < samples / length; f++) begin
        queue_frame(p, length);
      end
    end
  endtask

  // Let the held and the remaining beats pass straight through after a core reset.
  task automatic recover_streams();
    route(8, 8);
    route(9, 9);
    send_pct = '{100, 100};
    recv_pct = '{100, 100};
    wait_drained(20000, "streams after reset");
  endtask

  // An access started in the first pclk cycle after rst_n rises may be refused; a refused one has no effect.
  task automatic access_after_core_reset(input bit [7:0] value);
    bit err;
    bit aborted;
    bit [31:0] rdata;
    apb_raw(1'b1, 17'(TOP + IRQ_MASK), {24'd0, value}, 4'hf, err, rdata, aborted);
    wait_core_ready(3000);
    model.core_reset = 1'b0;
    if (!err && !aborted) begin
      void'(model.apb(17'(TOP + IRQ_MASK), 1'b1, {24'd0, value}, 4'hf, 1'b1));
    end
    $display("%s: access in the first pclk cycle after rst_n: pslverr %b", test_name, err);
    rd(TOP + IRQ_MASK);
  endtask

  // One access with rst_n, presetn or both asserted at a given time after its setup edge.
  task automatic access_with_reset(input int kind, input bit write, input int address, input bit [31:0] wdata,
                                   input real delay_ns, output bit err, output bit [31:0] rdata, output bit aborted,
                                   output real assert_time);
    real start;
    bit e;
    bit x;
    bit [31:0] r;
    @(negedge pclk);
    start = $realtime;
    assert_time = start + 2.0 * pclk_half_ns + delay_ns;
    fork
      begin
        apb_raw(write, 17'(address), wdata, 4'hf, e, r, x);
        apb_complete_time = $realtime - pclk_half_ns;
      end
      begin
        #(2.0 * pclk_half_ns + delay_ns);
        if (kind != 1) begin
          core_reset_begin();
        end
        if (kind != 0) begin
          presetn = 1'b0;
        end
        #(50.0);
        if (kind != 0) begin
          presetn = 1'b1;
        end
        if (kind != 1) begin
          core_reset_end();
        end
      end
    join
    err = e;
    rdata = r;
    aborted = x;
  endtask

  // Time one ordinary access, so that a sweep covers all of it.
  task automatic access_time(output real duration);
    real start;
    @(negedge pclk);
    start = $realtime;
    rd(TOP + ID);
    duration = $realtime - start;
  endtask

  task automatic test_reset_core();
    real duration;
    real assert_time;
    bit err;
    bit aborted;
    bit [31:0] rdata;
    int steps;
    int kind;
    int address;
    bit write;

    // rst_n alone in the middle of traffic, with an access during it
    random_start();
    wait_cycles($urandom_range(900, 200));
    $display("resets: rst_n for 50 ns at cycle %0d", cycle);
    fork
      core_reset(50.0);
      begin
        #(25.0);
        apb_raw(1'b0, 17'(TOP + ID), 32'd0, 4'h0, err, rdata, aborted);
        if (!err || rdata != 0) begin
          fail($sformatf("read during rst_n: pslverr %b, data %08h", err, rdata));
        end
      end
    join
    access_after_core_reset(8'h5a & model.lane_mask());
    check_reset_values(1'b1);
    recover_streams();

    // sweep rst_n over every clk cycle of an access
    access_time(duration);
    steps = int'((duration + 30.0) / period_ns);
    $display("resets: access takes %.1f ns, sweeping rst_n over %0d start times", duration, steps);
    for (int s = 0; s < steps; s++) begin
      kind = s % 3;
      address = (kind == 0) ? TOP + IRQ_MASK : (kind == 1) ? lane_addr(1, START_PC) : TOP + ID;
      write = (kind != 2);
      access_with_reset(0, write, address, 32'(s + 1), s * period_ns + 0.25, err, rdata, aborted, assert_time);
      if (aborted) begin
        fail($sformatf("sweep %0d: access did not complete", s));
      end else if (assert_time + 30.0 <= apb_complete_time && !err) begin
        fail($sformatf("sweep %0d: access completed without pslverr although rst_n fell %.1f ns before its end", s,
                       apb_complete_time - assert_time));
      end else if (assert_time >= apb_complete_time && (err || (!write && rdata[31:16] != 16'h5c1a))) begin
        fail($sformatf("sweep %0d: access ended before rst_n but answered pslverr %b, data %08h", s, err, rdata));
      end
      if (err && !write && rdata != 0) begin
        fail($sformatf("sweep %0d: refused read returned %08h", s, rdata));
      end
      wait_core_ready(3000);
      model.core_reset = 1'b0;
      if (s % 8 == 0) begin
        rd(TOP + IRQ_MASK);
        rd(lane_addr(1, START_PC));
        $display("resets: sweep step %0d of %0d", s, steps);
      end
    end
    check_reset_values(1'b0);
  endtask

  task automatic test_reset_apb();
    real duration;
    real assert_time;
    bit err;
    bit aborted;
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit [31:0] value;
    int steps;
    int kind;
    int address;
    int check_address;

    // known values to read back after each presetn
    wr(TOP + SIMD_MEMBERS, 8'ha5 & model.lane_mask());
    wr(lane_addr(2, AG_STEP), 'h1a5);
    wr(TOP + IRQ_MASK, 8'h3c & model.lane_mask());
    random_start(12000);
    wait_cycles($urandom_range(900, 200));

    // presetn alone during a write, then a read in the first pclk cycle after it
    access_time(duration);
    steps = int'((duration + 20.0) / period_ns);
    $display("resets: access takes %.1f ns, sweeping presetn over %0d start times during traffic", duration, steps);
    for (int s = 0; s < steps; s++) begin
      kind = s % 3;
      address = (kind == 1) ? lane_addr(1, START_PC) : TOP + IRQ_MASK;
      check_address = (s % 2) ? TOP + SIMD_MEMBERS : lane_addr(2, AG_STEP);
      old_value = (kind == 1) ? model.lanes[1].start_pc : model.irq_mask;
      value = 32'($urandom_range(255)) & ((kind == 1) ? 32'hff : 32'(model.lane_mask()));
      access_with_reset(1, kind != 2, address, value, s * period_ns + 0.25, err, rdata, aborted, assert_time);
      if (!aborted) begin
        if (kind != 2) begin
          if (err) begin
            fail($sformatf("presetn sweep %0d: completed write answered pslverr", s));
          end
          void'(model.apb(17'(address), 1'b1, value, 4'hf, 1'b1));
        end else if (err || rdata != model.irq_mask) begin
          fail($sformatf("presetn sweep %0d: completed read gave %08h, pslverr %b", s, rdata, err));
        end
      end
      rd(check_address);
      if (kind != 2) begin
        apb_raw(1'b0, 17'(address), 32'd0, 4'h0, err, rdata, aborted);
        if (err || aborted || (rdata != old_value && rdata != value)) begin
          fail($sformatf("presetn sweep %0d: register reads %08h, neither %08h nor %08h", s, rdata, old_value, value));
        end else begin
          void'(model.apb(17'(address), 1'b1, rdata, 4'hf, 1'b1));
        end
      end
      if (s % 8 == 0) begin
        $display("resets: sweep step %0d of %0d, %0d and %0d samples checked", s, steps, received[0], received[1]);
      end
    end
    wait_drained(30000, "traffic across presetn");
    check_reset_values(1'b1);
    $display("resets: %0d and %0d samples checked at m_axis0 and m_axis1", received[0], received[1]);
  endtask

  task automatic test_reset_both();
    real duration;
    real assert_time;
    bit err;
    bit aborted;
    bit [31:0] rdata;
    int steps;

    for (int round = 0; round < 3; round++) begin
      random_start();
      wait_cycles($urandom_range(900, 100));
      $display("resets: round %0d, both resets at cycle %0d", round, cycle);
      access_with_reset(2, 1'b1, TOP + IRQ_MASK, 32'h0f, 0.1 * $urandom_range(600), err, rdata, aborted, assert_time);
      access_after_core_reset(8'h96 & model.lane_mask());
      check_reset_values(round == 0);
      recover_streams();
    end

    // sweep both over an access
    access_time(duration);
    steps = int'((duration + 30.0) / (3.0 * period_ns));
    $display("resets: sweeping both resets over %0d start times", steps);
    for (int s = 0; s < steps; s++) begin
      access_with_reset(2, s % 2, (s % 2) ? TOP + IRQ_MASK : TOP + ID, 32'h33, 3.0 * s * period_ns + 0.4, err, rdata,
                        aborted, assert_time);
      wait_core_ready(3000);
      model.core_reset = 1'b0;
      rd(TOP + IRQ_MASK);
    end

    // scan_mode passes rst_n around the synchronisers
    wr(TOP + IRQ_MASK, 8'h11 & model.lane_mask());
    scan_mode = 1'b1;
    core_reset(50.0);
    wait_cycles(10);
    scan_mode = 1'b0;
    wait_core_ready(3000);
    model.core_reset = 1'b0;
    rd(TOP + IRQ_MASK);
    $display("resets: rst_n with scan_mode set clears the core as well");
  endtask

  // slow kernel, long frames, address generator

  task automatic test_frames();
    bit [63:0] words[$];
    int lengths [7] = '{512, 512, 512, 600, 1100, 37, 512};
    int total;

    // lane 0: three operations a sample, frame length from the kernel buffer
    words.push_back(u_exec(op_ldi(1, random_sample(16))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_loop(0, 10, 0, 1'b1, 0));
    words.push_back(u_exec(op(OP_MUL, KB, 1, -1, 1'b0, 1)));
    words.push_back(u_nop());
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 1, 6)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_jump(7));
    load_program(0, 0, words);
    set_ag(0, 0, 1, 1, 1);

    // lane 1: half of each frame through a strided address pattern
    prog_frame(words, op(OP_CONJ, KB, 0, -1, 1'b1));
    words[0] = u_loop(0, 1, 0, 1'b1, 1);
    load_program(1, 0, words);
    set_ag(1, 0, 3, 4, 7);
    route(0, 8);
    route(8, 0);
    route(1, 9);
    route(9, 1);
    wr(TOP + LANE_RUN, 3);
    recv_pct = '{70, 60};
    total = 0;
    foreach (lengths[n]) begin
      queue_frame(0, lengths[n]);
      total += lengths[n];
    end
    for (int f = 0; f < 4; f++) begin
      queue_frame(1, 512);
    end
    $display("frames: %0d samples in frames of 512, 600, 1100 and 37 through a kernel of 3 cycles a sample", total);
    while (send_q[0].size() > 0) begin
      wait_cycles(1000);
      $display("frames: cycle %0d, %0d samples in, %0d out", cycle, accepted[0], received[0]);
    end
    wait_drained(20000, "frames");
    if (received[0] != total) begin
      fail($sformatf("frames: %0d samples out of lane 0, %0d in", received[0], total));
    end
    $display("frames: %0d and %0d results checked", received[0], received[1]);
    rd(lane_addr(0, KBUF), 1'b1);
    rd(lane_addr(0, FBUF), 1'b1);
    rd(lane_addr(1, STATUS), 1'b1);
  endtask

  // Drop and raise tready in bursts until stop_bursts is set.
  bit stop_bursts = 1'b0;

  task automatic ready_bursts();
    stop_bursts = 1'b0;
    fork
      begin
        while (!stop_bursts) begin
          for (int p = 0; p < 2; p++) begin
            if ($urandom_range(3) == 0) begin
              recv_pct[p] = ($urandom_range(1) == 0) ? 0 : ($urandom_range(1) == 0) ? 100 : 50;
            end
          end
          wait_cycles($urandom_range(40, 1));
        end
        recv_pct = '{100, 100};
      end
    join_none
  endtask

  // SIMD group with output backpressure and fills that complete at different times

  task automatic test_simd_backpressure();
    bit [63:0] words[$];
    int master;
    int skew;

    master = 1;
    words.push_back(u_exec(op_ldi(1, random_sample(16))));
    words.push_back(u_exec(op_ldi(2, random_sample(16))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_nop());
    words.push_back(u_loop(0, 13, 32));
    words.push_back(u_exec(op(OP_MUL, KB, 1)));
    words.push_back(u_exec(op(OP_MACC, KB, 2)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 5)));
    words.push_back(u_jump(8));
    load_program(master, 0, words);

    // members 0 to 3; lanes 4 and 5 take the results of members 2 and 3 and drop them
    prog_frame(words, op(OP_SHR, KB, 0));
    for (int k = 4; k < 6; k++) begin
      load_program(k, 0, words);
      set_ag(k, 0, 1, 1, 1);
    end
    for (int k = 0; k < 4; k++) begin
      wr(lane_addr(k, MODE), (k == master) ? 3 : 1);
      set_ag(k, 0, 1, 1, 1);
      route(k, 8 + k % 2);
    end
    route(4, 2);
    route(5, 3);
    route(8, 0);
    route(9, 1);
    wr(TOP + SIMD_MASTER, master);
    wr(TOP + SIMD_MEMBERS, 8'h0f);
    wr(TOP + LANE_RUN, (1 << master) | 8'h30);

    // s_axis1 is slower, so members 1 and 3 fill late
    send_pct = '{100, 35};
    ready_bursts();
    for (int f = 0; f < 12; f++) begin
      queue_frame(0, 64);
      queue_frame(1, 64);
    end
    $display("simd_backpressure: 12 frames to each member, s_axis1 at a third of the rate, tready in bursts");
    while (send_q[1].size() > 0) begin
      wait_cycles(1000);
      $display("simd_backpressure: cycle %0d, %0d and %0d results", cycle, received[0], received[1]);
    end
    wait_drained(20000, "simd last frame");
    stop_bursts = 1'b1;
    wait_cycles(50);

    // one more frame with the outputs open: both members' results leave in the same cycle
    send_pct = '{100, 100};
    clear_logs();
    log_on = 1'b1;
    queue_frame(0, 64);
    queue_frame(1, 64);
    wait_drained(2000, "simd skew frame");
    log_on = 1'b0;
    if (m_xfer[0].size() != 32 || m_xfer[1].size() != 32) begin
      fail($sformatf("simd_backpressure: %0d and %0d results of the last frame", m_xfer[0].size(), m_xfer[1].size()));
    end else begin
      skew = int'(m_xfer[1].at(31) - m_xfer[0].at(31));
      $display("simd_backpressure: members 0 and 1 finish %0d cycles apart", skew);
      if (skew != 0) begin
        fail($sformatf("simd_backpressure: broadcast skew %0d cycles", skew));
      end
    end
    $display("simd_backpressure: %0d and %0d results checked", received[0], received[1]);
  endtask

  // SIMD group on lanes 0 to 5 while lane 7 is reset, reloaded and run; run control

  bit group_feed_done = 1'b0;

  task automatic test_simd_group();
    bit [63:0] words[$];
    bit [31:0] status;
    int last_count;
    int idle;
    int group_lanes;

    group_lanes = (n_lanes >= 8) ? 6 : n_lanes - 2;
    words.push_back(u_exec(op_ldi(15, 0)));
    words.push_back(u_exec(op_ldi(0, random_sample(14))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_exec(op(OP_MUL, 15, 15)));
    words.push_back(u_loop(2, 11, 128));
    words.push_back(u_exec(op(OP_MAC, KB, 0)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 10)));
    words.push_back(u_jump(8));
    load_program(0, 0, words);
    for (int k = 0; k < group_lanes; k++) begin
      wr(lane_addr(k, MODE), (k == 0) ? 3 : 1);
      set_ag(k, 0, 1, 1, 1);
      route(k, 8);
    end
    route(8, 0);
    wr(TOP + SIMD_MASTER, 0);
    wr(TOP + SIMD_MEMBERS, (1 << group_lanes) - 1);
    wr(TOP + LANE_RUN, 1);
    $display("simd_group: SIMD group on lanes 0 to %0d, a frame every 700 cycles", group_lanes - 1);
    group_feed_done = 1'b0;
    fork
      begin
        for (int f = 0; f < 10; f++) begin
          queue_frame(0, 128);
          wait_cycles(700);
        end
        group_feed_done = 1'b1;
      end
    join_none

    // the master's memories are closed while it runs
    rd(lane_addr(0, 8));
    wr(lane_addr(0, SBUF0), 32'h1234);
    wr(lane_addr(0, KBUF), 0);

    // lane 7 held in reset refuses every access
    wr(TOP + LANE_RESET, 8'h80);
    rd(lane_addr(7, MODE));
    wr(lane_addr(7, START_PC), 5);
    wr(lane_addr(7, 0), 32'h1);
    wr(TOP + LANE_RESET, 0);
    wr(lane_addr(7, START_PC), 0);
    rd(lane_addr(7, START_PC));

    // reload lane 7: one frame starts an endless counter
    words.delete();
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    words.push_back(u_exec(op_ldi(1, 1)));
    words.push_back(u_exec(op_ldi(2, 0)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_ADD, 2, 1, 2, 1'b1)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_jump(9));
    load_program(7, 0, words);
    for (int n = 0; n < words.size(); n++) begin
      rd(lane_addr(7, 8 * n));
      rd(lane_addr(7, 8 * n + 4));
    end
    set_ag(7, 0, 1, 1, 1);
    route(7, 9);
    route(9, 7);
    model.lanes[7].push_limit = 2000;
    wr(TOP + LANE_RUN, 8'h81);
    queue_frame(1, 1);

    // while lane 7 runs: memories and buffer state refused, registers open
    rd(lane_addr(7, 8));
    wr(lane_addr(7, 8), 32'h0);
    wr(lane_addr(7, SBUF1 + 16), 32'h0);
    rd(lane_addr(7, SBUF0));
    wr(lane_addr(7, KBUF), 32'h0100_0001);
    wr(lane_addr(7, FBUF), 32'h0100_0001);
    rd(lane_addr(7, KBUF), 1'b0);
    wr(lane_addr(7, AG_BASE), 0);
    rd(lane_addr(7, AG_STRIDE));
    wr(lane_addr(7, START_PC), 0);
    wr(lane_addr(7, MODE), 0);
    rd(lane_addr(7, MODE));
    rd_value(TOP + LANE_STATUS, status);
    if (!status[7]) begin
      fail("simd_group: LANE_STATUS shows lane 7 stopped while it runs");
    end
    wait_cycles(600);

    // clearing LANE_RUN stops the endless loop; the results so far must be a prefix of the model's
    wr(TOP + LANE_RUN, 8'h01);
    last_count = received[1];
    idle = 0;
    while (idle < 100) begin
      wait_cycles(10);
      idle = (received[1] == last_count) ? idle + 10 : 0;
      last_count = received[1];
    end
    $display("simd_group: lane 7 stopped after %0d counter values", received[1] - 1);
    if (received[1] < 20) begin
      fail($sformatf("simd_group: lane 7 gave only %0d results", received[1]));
    end
    model.expect_q[1].clear();
    model.lanes[7].push_limit = 1 << 30;
    rd_value(TOP + LANE_STATUS, status);
    if (status[7]) begin
      fail("simd_group: LANE_STATUS shows lane 7 running after LANE_RUN was cleared");
    end
    rd(lane_addr(7, 8 * 9));
    rd(lane_addr(7, STATUS), 1'b0);

    // lane 7's frame at m_axis1 is open: its reset closes it with one zero beat
    wr(TOP + LANE_RESET, 8'h80);
    wait_expected(1, 0, 500, "group frame close");
    wr(TOP + LANE_RESET, 0);
    rd(lane_addr(7, START_PC));

    // the group went on throughout
    while (!group_feed_done) begin
      wait_cycles(200);
    end
    wait_drained(4000, "group master");
    for (int k = 1; k < group_lanes; k++) begin
      route(9, k);
      wait_expected(1, 0, 2000, $sformatf("group member %0d", k));
    end
    $display("simd_group: %0d results from the master, %0d from the members and lane 7", received[0], received[1]);

    // members on s_axis1 fill late: the master waits for them, then the last frame is processed
    route(7, -1);
    for (int k = group_lanes / 2; k < group_lanes; k++) begin
      route(k, 9);
    end
    send_hold[1] = 1'b1;
    for (int f = 0; f < 2; f++) begin
      queue_frame(0, 128);
      queue_frame(1, 128);
    end
    last_count = received[0];
    wait_cycles(800);
    if (received[0] != last_count) begin
      fail("simd_group: the master sent SWAP before every member's fill buffer was full");
    end
    send_hold[1] = 1'b0;
    wait_drained(4000, "simd_group last frames");
    $display("simd_group: members filled 800 cycles apart, %0d master results in all", received[0]);
    wr(TOP + LANE_RUN, 0);

    // Let lane 0 swap on every one-sample frame as master and sole member, and add each other lane to the
    // group for a moment. A SWAP already on its way then reaches the new member with its fill buffer empty,
    // which must leave its kernel buffer valid.
    for (int k = 1; k < group_lanes; k++) begin
      route(9, k);
      wait_expected(1, 0, 2000, $sformatf("group member %0d before the joins", k));
    end
    wr(TOP + SIMD_MEMBERS, 0);
    reset_lanes();
    for (int k = 1; k < n_lanes; k++) begin
      route(k, -1);
    end
    route(8, -1);
    route(9, -1);
    load_program(0, 0, '{u_exec(op(OP_SWAP)), u_jump(0)});
    for (int k = 0; k < n_lanes; k++) begin
      wr(lane_addr(k, MODE), (k == 0) ? 3 : 1);
    end
    route(0, 8);
    wr(TOP + SIMD_MASTER, 0);
    wr(TOP + SIMD_MEMBERS, 1);
    wr(TOP + LANE_RUN, 1);
    group_feed_done = 1'b0;
    fork
      begin
        while (!group_feed_done) begin
          if (send_q[0].size() < 8) begin
            queue_frame(0, 1);
          end
          @(negedge clk);
        end
      end
    join_none
    for (int t = 0; t < 6 * (n_lanes - 1); t++) begin
      last_count = 1 + t % (n_lanes - 1);
      wr(lane_addr(last_count, KBUF), (1 << 24) | (1 << 16) | 1);
      wr(TOP + SIMD_MEMBERS, 1 | (1 << last_count));
      wr(TOP + SIMD_MEMBERS, 1);
      rd(lane_addr(last_count, KBUF));
    end
    group_feed_done = 1'b1;
    wait_drained(2000, "master swapping alone");
    $display("simd_group: %0d lanes joined the group while SWAPs were on their way", 6 * (n_lanes - 1));

    // Time lane 2's join against the master's SWAP, one cycle at a time, so that a join meets a SWAP for certain.
    join_swap_sweep();
    wr(TOP + LANE_RUN, 0);

    member_read_sweep();
  endtask

  // Lane 2 joins the group for one APB write, and a one-sample frame sent the given number of cycles after the
  // pclk edge before that write lets the master's SWAP go.
  task automatic join_on_swap(input int offset);
    bit [31:0] rdata;
    bit err [2];
    bit aborted [2];
    wait_cycles(100);
    @(negedge pclk);
    fork
      apb_raw(1'b1, 17'(TOP + SIMD_MEMBERS), 32'h5, 4'hf, err[0], rdata, aborted[0]);
      begin
        repeat (offset) begin
          @(negedge clk);
        end
        #(0.25 * period_ns);
        queue_frame(0, 1);
      end
    join
    apb_raw(1'b1, 17'(TOP + SIMD_MEMBERS), 32'h1, 4'hf, err[1], rdata, aborted[1]);
    if (err[0] || err[1] || aborted[0] || aborted[1]) begin
      fail($sformatf("simd_group: a SIMD_MEMBERS write for lane 2's join at offset %0d failed", offset));
    end
  endtask

  // The master's SWAP reaches a joining lane if it leaves the master at most two cycles before the join takes
  // effect, and leaves only while the group does not yet see the joining lane, which is four cycles in all. With
  // lane 2's fill buffer preloaded full, the first offset at which lane 2 swaps is the first of those four. At that
  // offset and the next three, the SWAP reaches lane 2 with its fill buffer empty and must leave its kernel buffer
  // valid and unchanged.
  task automatic join_swap_sweep();
    bit [31:0] kbuf_value;
    bit [31:0] swapped;
    bit [31:0] seen;
    bit err;
    bit aborted;
    int first;
    kbuf_value = (1 << 24) | (1 << 16) | 1;
    swapped = (1 << 25) | kbuf_value;
    first = -1;

    // find the first offset at which the SWAP reaches lane 2
    for (int offset = 0; offset < 40 && first < 0; offset++) begin
      wr(lane_addr(2, KBUF), kbuf_value);
      wr(lane_addr(2, FBUF), (1 << 24) | (1 << 16) | 1);
      join_on_swap(offset);
      apb_raw(1'b0, 17'(lane_addr(2, KBUF)), 32'd0, 4'h0, err, seen, aborted);
      if (err || aborted) begin
        fail("simd_group: lane 2's KBUF read after a join failed");
      end else if (seen == swapped) begin
        first = offset;
      end
    end
    if (first < 0) begin
      fail("simd_group: no SWAP reached lane 2 during its join at any offset from 0 to 39 cycles");
      return;
    end

    // the same SWAPs with lane 2's fill buffer empty
    wr(lane_addr(2, FBUF), 0);
    for (int offset = first; offset < first + 4; offset++) begin
      wr(lane_addr(2, KBUF), kbuf_value);
      join_on_swap(offset);
      rd(lane_addr(2, KBUF));
      rd(lane_addr(2, FBUF));
    end
    $display("simd_group: SWAPs reached lane 2 at join offsets from %0d cycles, 4 of them with its fill buffer empty",
             first);
  endtask

  // SIMD member 0, whose LANE_RUN bit is clear, has a burst of kernel reads begin while an APB read of its kernel
  // buffer crosses. The burst moves one cycle against the read per offset, so the read meets every cycle around the
  // member turning busy. It may be refused or complete, but a completed read returns the stored word, and the
  // member's results must not change.
  task automatic member_read_sweep();
    bit [63:0] words[$];
    bit [31:0] marker [2];
    bit [31:0] rdata;
    bit err;
    bit aborted;
    int buffer;
    string pattern;

    wr(TOP + SIMD_MEMBERS, 0);
    reset_lanes();
    for (int e = 0; e < 10; e++) begin
      if (model.egress_exists(e)) begin
        route(e, -1);
      end
    end

    // mark word 200 of both stream buffers, beyond every frame
    marker[0] = sample(4660, -1234);
    marker[1] = sample(-3000, 2500);
    for (int b = 0; b < 2; b++) begin
      wr(lane_addr(0, (b == 0 ? SBUF0 : SBUF1) + 8 * 200), marker[b]);
      wr(lane_addr(0, (b == 0 ? SBUF0 : SBUF1) + 8 * 200 + 4), ~marker[b]);
    end

    // Load master lane 1: SWAP, then 20 fetched words that are not broadcast, then eight kernel reads. The first
    // kernel read is the member's first operation, so one offset checks the read in the EX0 cycle of that read.
    words.push_back(u_exec(op_ldi(1, sample(1, 0))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_SWAP)));
    for (int n = 0; n < 20; n++) begin
      words.push_back({4'd4, 60'd0});
    end
    words.push_back(u_exec(op(OP_MUL, KB, 1)));
    for (int n = 0; n < 7; n++) begin
      words.push_back(u_exec(op(OP_MAC, KB, 1)));
    end
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1)));
    words.push_back(u_jump(7));
    load_program(1, 0, words);
    wr(lane_addr(0, MODE), 1);
    wr(lane_addr(1, MODE), 3);
    wr(lane_addr(3, MODE), 1);
    set_ag(0, 0, 1, 1, 1);
    set_ag(3, 0, 1, 1, 1);
    route(0, 8);
    route(3, 9);
    route(8, 0);
    route(9, 3);
    wr(TOP + SIMD_MASTER, 1);
    wr(TOP + SIMD_MEMBERS, 8'h09);
    wr(TOP + LANE_RUN, 8'h02);

    // Lane 0's frame is in place early. The last beat of lane 3's frame lets the SWAP go, and the read starts
    // at the fifth pclk edge after the one that the offset counts from.
    pattern = "";
    for (int offset = 0; offset < 60; offset++) begin
      queue_frame(0, 8, 10);
      queue_frame(1, 7, 10, 1'b1, 1'b0);
      wait_cycles(100);
      buffer = model.lanes[0].kowner ? 0 : 1;
      @(negedge pclk);
      fork
        begin
          repeat (4) begin
            @(negedge pclk);
          end
          apb_raw(1'b0, 17'(lane_addr(0, (buffer == 0 ? SBUF0 : SBUF1) + 8 * 200)), 32'd0, 4'h0, err, rdata, aborted);
        end
        begin
          repeat (offset) begin
            @(negedge clk);
          end
          #(0.25 * period_ns);
          send_q[1].put(make_beat(random_sample(10), 1'b0, 1'b1));
        end
      join
      if (aborted) begin
        fail($sformatf("simd_group: member read at offset %0d did not complete", offset));
      end else if (err) begin
        pattern = {pattern, "R"};
      end else begin
        pattern = {pattern, "A"};
        if (rdata != marker[buffer]) begin
          fail($sformatf("simd_group: member read at offset %0d returned %08h, stored %08h", offset, rdata,
                         marker[buffer]));
        end
      end
      wait_drained(1000, $sformatf("member results at offset %0d", offset));
    end
    $display("simd_group: member reads by offset (R refused, A completed): %s", pattern);

    // The sweep must cross the cycle in which the member turns busy: a refused read followed by a completed one.
    if (!has_refused_then_completed(pattern)) begin
      fail("simd_group: the member read sweep never went from a refused read to a completed one");
    end
    wr(TOP + LANE_RUN, 0);
    wr(TOP + SIMD_MEMBERS, 0);
    for (int e = 0; e < 10; e++) begin
      if (model.egress_exists(e)) begin
        route(e, -1);
      end
    end
  endtask

  function automatic bit has_refused_then_completed(string pattern);
    for (int n = 0; n + 1 < pattern.len(); n++) begin
      if (pattern[n] == "R" && pattern[n + 1] == "A") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // registers, refusals, stream-buffer preload

  task automatic check_irq_pin(input string what);
    bit expected;
    repeat (3) begin
      @(negedge pclk);
    end
    expected = |(model.irq_status & model.irq_mask);
    if (irq !== expected) begin
      fail($sformatf("irq is %b with IRQ_STATUS %02h and IRQ_MASK %02h (%s)", irq, model.irq_status, model.irq_mask,
                     what));
    end
  endtask

  task automatic test_apb();
    bit [63:0] words[$];
    int word;
    bit [31:0] rdata;
    bit err;
    bit aborted;
    bit [7:0] mask;
    int bad [10];
    mask = model.lane_mask();

    // top registers
    for (int e = 0; e < 10; e++) begin
      wr(TOP + 4 * e, $urandom);
    end
    for (int e = 0; e < 10; e++) begin
      rd(TOP + 4 * e);
    end
    for (int e = 0; e < 10; e++) begin
      wr(TOP + 4 * e, 0);
    end
    for (int v = 0; v < 3; v++) begin
      wr(TOP + SIMD_MASTER, $urandom);
      rd(TOP + SIMD_MASTER);
      wr(TOP + SIMD_MEMBERS, $urandom);
      rd(TOP + SIMD_MEMBERS);
      wr(TOP + IRQ_MASK, $urandom);
      rd(TOP + IRQ_MASK);
    end
    wr(TOP + SIMD_MEMBERS, 0);
    wr(TOP + IRQ_MASK, 0);

    // check that writes to LANE_STATUS and ID are ignored and a STATUS write is refused
    wr(TOP + LANE_STATUS, 32'hffff_ffff);
    wr(TOP + ID, 32'h0);
    rd(TOP + LANE_STATUS);
    rd(TOP + ID);
    wr(lane_addr(1, STATUS), 32'hffff_ffff);
    rd(lane_addr(1, STATUS));
    $display("apb: top registers written and read back");

    // every lane halts at once: lane_irq, IRQ_STATUS and irq
    for (int k = 0; k < n_lanes; k++) begin
      load_program(k, 0, '{u_halt()});
    end
    wr(TOP + LANE_RUN, mask);
    wait_cycles(60);
    rd(TOP + LANE_RUN);
    rd(TOP + LANE_STATUS);
    rd(TOP + IRQ_STATUS);
    check_irq_pin("masked");
    wr(TOP + IRQ_MASK, 8'h05 & mask);
    check_irq_pin("two lanes unmasked");
    wr(TOP + IRQ_STATUS, 8'h01);
    rd(TOP + IRQ_STATUS);
    check_irq_pin("lane 0 cleared");
    wr(TOP + IRQ_STATUS, 8'h04);
    check_irq_pin("lane 2 cleared");
    for (int k = 0; k < n_lanes; k++) begin
      rd(lane_addr(k, STATUS));
    end
    wr(TOP + IRQ_STATUS, mask);
    rd(TOP + IRQ_STATUS);
    wr(TOP + LANE_RUN, 0);
    $display("apb: HALT, lane_irq, IRQ_STATUS and irq checked");

    // lane registers of every lane
    for (int k = 0; k < n_lanes; k++) begin
      for (int offset = MODE; offset <= FBUF; offset += 4) begin
        if (offset == STATUS) begin
          continue;
        end
        wr(lane_addr(k, offset), $urandom);
        rd(lane_addr(k, offset));
      end
      wr(lane_addr(k, MODE), 0);
      wr(lane_addr(k, KBUF), 0);
      wr(lane_addr(k, FBUF), 0);
      rd(lane_addr(k, KBUF));
      rd(lane_addr(k, FBUF));
    end
    $display("apb: lane registers written and read back");

    // both stream buffers and the microcode of every lane, the same word in each
    for (int k = 0; k < n_lanes; k++) begin
      for (int n = 0; n < 3; n++) begin
        word = (n == 0) ? 0 : (n == 1) ? 255 : $urandom_range(254, 1);
        for (int h = 0; h < 2; h++) begin
          wr(lane_addr(k, SBUF0 + 8 * word + 4 * h), $urandom);
          wr(lane_addr(k, SBUF1 + 8 * word + 4 * h), $urandom);
          wr(lane_addr(k, 8 * word + 4 * h), $urandom);
        end
        for (int h = 0; h < 2; h++) begin
          rd(lane_addr(k, SBUF0 + 8 * word + 4 * h));
          rd(lane_addr(k, SBUF1 + 8 * word + 4 * h));
          rd(lane_addr(k, 8 * word + 4 * h));
        end
      end
    end
    $display("apb: stream buffers and microcode of every lane written and read back");

    // refusals: unmapped, partial strobes
    bad = '{TOP + 'h28, TOP + 'h3c, TOP + 'h60, TOP + 'hfc, 'h10100, 'h1fffc, lane_addr(1, 'h1824),
            lane_addr(2, 'h18fc), lane_addr(3, 'h1900), lane_addr(4, 'h1ffc)};
    foreach (bad[n]) begin
      rd(bad[n]);
      wr(bad[n], 32'hffff_ffff);
    end
    for (int k = n_lanes; k < 8; k++) begin
      rd(lane_addr(k, MODE));
      wr(lane_addr(k, 0), 0);
    end
    // Give the word that the partial write aims at a known value first, since memories start unknown.
    wr(lane_addr(2, 16), 32'h1234_5678);
    wr(lane_addr(2, 20), 32'h9abc_def0);
    apb_check(1'b1, 17'(TOP + IRQ_MASK), 32'hff, 4'b0111, 1'b1, rdata, err);
    apb_check(1'b1, 17'(lane_addr(2, START_PC)), 32'h33, 4'b1110, 1'b1, rdata, err);
    apb_check(1'b1, 17'(lane_addr(2, 16)), 32'h33, 4'b0001, 1'b1, rdata, err);
    rd(TOP + IRQ_MASK);
    rd(lane_addr(2, START_PC));
    rd(lane_addr(2, 16));
    $display("apb: unmapped addresses and partial strobes refused");

    // a lane held in reset, and the first access after its release
    wr(TOP + LANE_RESET, 8'h0a & mask);
    rd(TOP + LANE_RESET);
    rd(lane_addr(1, START_PC));
    wr(lane_addr(3, START_PC), 9);
    wr(lane_addr(1, SBUF1), 9);
    rd(lane_addr(3, 0));
    rd(lane_addr(2, START_PC));
    wr(TOP + LANE_RESET, 0);
    wr(lane_addr(3, START_PC), 21);
    rd(lane_addr(3, START_PC));
    $display("apb: accesses to lanes in reset refused");

    // stream buffers preloaded over APB, 64-bit words in two halves
    for (int w = 0; w < 150; w++) begin
      wr(lane_addr(3, SBUF0 + 8 * w), random_sample(16));
      wr(lane_addr(3, SBUF0 + 8 * w + 4), random_sample(16));
    end
    for (int w = 0; w < 100; w++) begin
      wr(lane_addr(3, SBUF1 + 8 * w), random_sample(16));
      wr(lane_addr(3, SBUF1 + 8 * w + 4), random_sample(16));
    end
    apb_check(1'b1, 17'(lane_addr(3, SBUF0 + 8 * 5 + 4)), 32'hdead_beef, 4'b1100, 1'b1, rdata, err);
    wr(lane_addr(3, SBUF1 + 8 * 120), 32'h1111_1111);
    wr(lane_addr(3, SBUF1 + 8 * 120), 32'h2222_2222);
    wr(lane_addr(3, SBUF1 + 8 * 120 + 4), 32'h3333_3333);
    for (int w = 0; w < 8; w++) begin
      rd(lane_addr(3, SBUF0 + 8 * w));
      rd(lane_addr(3, SBUF0 + 8 * w + 4));
      rd(lane_addr(3, SBUF1 + 8 * (w + 93)));
      rd(lane_addr(3, SBUF1 + 8 * (w + 93) + 4));
    end
    rd(lane_addr(3, SBUF1 + 8 * 120));
    rd(lane_addr(3, SBUF1 + 8 * 120 + 4));
    $display("apb: stream buffers written in halves and read back");

    // run the preloaded buffers: 300 samples owned by the kernel, 200 waiting in the fill
    prog_frame(words, op(OP_CONJ, KB, 0, -1, 1'b1));
    load_program(3, 0, words);
    for (int n = 0; n < words.size(); n++) begin
      rd(lane_addr(3, 8 * n));
      rd(lane_addr(3, 8 * n + 4));
    end
    wr(lane_addr(3, START_PC), 0);
    set_ag(3, 0, 1, 1, 1);
    wr(lane_addr(3, KBUF), (1 << 24) | (1 << 16) | 300);
    wr(lane_addr(3, FBUF), (1 << 24) | (1 << 17) | 200);
    rd(lane_addr(3, KBUF));
    rd(lane_addr(3, FBUF));
    rd(lane_addr(3, STATUS));
    route(8, 3);
    wr(TOP + LANE_RUN, 8'h08);
    wr(lane_addr(3, SBUF0 + 8), 0);
    rd(lane_addr(3, 0));
    wr(lane_addr(3, KBUF), 0);
    wait_drained(3000, "preloaded buffers");
    $display("apb: %0d preloaded samples came out of lane 3", received[0]);
    if (received[0] != 500) begin
      fail($sformatf("apb: %0d samples from the preloaded buffers, 500 expected", received[0]));
    end
    wr(TOP + LANE_RUN, 0);
    wait_cycles(30);
    rd(lane_addr(3, STATUS));
    rd(lane_addr(3, KBUF), 1'b0);
    rd(lane_addr(3, FBUF));

    // an access while rst_n is low is refused
    fork
      core_reset(50.0);
      begin
        #(30.0);
        apb_raw(1'b1, 17'(TOP + IRQ_MASK), 32'h7, 4'hf, err, rdata, aborted);
        if (!err) begin
          fail("write during rst_n completed without pslverr");
        end
      end
    join
    wait_core_ready(3000);
    model.core_reset = 1'b0;
    rd(TOP + IRQ_MASK);
    $display("apb: access during rst_n refused");

    fill_access_sweep();
  endtask

  // Stopped lane 0 takes a five-sample frame while an APB access to word 200 of its fill buffer crosses the
  // fill, one clk cycle later per offset, first as reads and then as writes. The access must complete, and
  // every sample of the frame must be in the buffer afterwards and come out of the lane when it runs.
  task automatic fill_access_sweep();
    bit [63:0] words[$];
    bit [31:0] rdata;
    bit err;
    int buffer;
    int address;
    int length;
    int earlier;
    length = 5;
    earlier = received[0];

    // echo each frame to m_axis0, started again for every frame
    prog_frame(words, op(OP_SHR, KB, 0, -1, 1'b1));
    load_program(0, 0, words);
    wr(lane_addr(0, START_PC), 0);
    wr(lane_addr(0, MODE), 0);
    set_ag(0, 0, 1, 1, 1);
    wr(lane_addr(0, KBUF), 0);
    wr(lane_addr(0, FBUF), 0);
    for (int b = 0; b < 2; b++) begin
      wr(lane_addr(0, (b == 0 ? SBUF0 : SBUF1) + 8 * 200), random_sample(16));
      wr(lane_addr(0, (b == 0 ? SBUF0 : SBUF1) + 8 * 200 + 4), random_sample(16));
    end
    route(0, 8);
    route(8, 0);

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 30; offset < 70; offset++) begin
        buffer = model.lanes[0].kowner ? 0 : 1;
        address = lane_addr(0, (buffer == 0 ? SBUF0 : SBUF1) + 8 * 200);
        if (pass == 1) begin
          wr(address, random_sample(16));
        end

        // The access starts at the fifth pclk edge after the one that the offset counts from and reaches the
        // lane about 60 cycles after it, so the frame's fill writes cross it within these offsets.
        @(negedge pclk);
        fork
          begin
            repeat (4) begin
              @(negedge pclk);
            end
            apb_check(pass == 1, 17'(address + 4), random_sample(16), pass == 1 ? 4'hf : 4'h0, 1'b1, rdata, err);
          end
          begin
            repeat (offset) begin
              @(negedge clk);
            end
            #(0.25 * period_ns);
            queue_frame(0, length);
          end
        join
        wait_cycles(20);

        // the frame has moved to the kernel side: read it back, then run the lane over it
        for (int n = 0; n < length; n++) begin
          rd(lane_addr(0, (buffer == 0 ? SBUF0 : SBUF1) + 8 * (n / 2) + 4 * (n % 2)));
        end
        if (pass == 1) begin
          rd(address);
          rd(address + 4);
        end
        wr(TOP + LANE_RUN, 1);
        wait_drained(500, $sformatf("fill access sweep at offset %0d", offset));
        wr(TOP + LANE_RUN, 0);
      end
    end
    $display("apb: 80 frames filled a stopped lane across APB reads and writes of its fill buffer, %0d samples out",
             received[0] - earlier);
    route(8, -1);
    route(0, -1);
  endtask

  // random tvalid and tready at all four ports

  task automatic test_stream_random();
    bit [63:0] words[$];
    int earlier;

    // pass-through: first the pattern 1,1,0,1,1 on tready, then random handshakes
    route(8, 8);
    route(9, 9);
    recv_pct = '{0, 0};
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          @(negedge clk);
          m_tready = (n % 5 == 2) ? 2'b00 : 2'b11;
        end
      end
    join_none
    queue_frame(0, 300);
    queue_frame(1, 300);
    wait_cycles(420);
    recv_pct = '{100, 100};
    wait_drained(2000, "tready pattern");
    for (int round = 0; round < 4; round++) begin
      send_pct = '{$urandom_range(100, 20), $urandom_range(100, 20)};
      recv_pct = '{$urandom_range(100, 20), $urandom_range(100, 20)};
      for (int f = 0; f < 6; f++) begin
        queue_frame(0, $urandom_range(80, 1));
        queue_frame(1, $urandom_range(80, 1));
      end
      wait_drained(8000, "pass-through");
    end
    $display("stream_random: pass-through, %0d and %0d beats checked", received[0], received[1]);

    // multicast from s_axis0 to both outputs while s_axis1 has no egress
    ready_bursts();
    route(9, 8);
    for (int f = 0; f < 8; f++) begin
      queue_frame(0, $urandom_range(120, 10));
    end
    queue_frame(1, 40);
    wait_cycles(300);
    earlier = accepted[1];
    wait_cycles(300);
    if (accepted[1] != earlier) begin
      fail("stream_random: s_axis1 goes on accepting with no egress naming it");
    end
    while (send_q[0].size() > 0 || s_tvalid[0] || model.expect_q[0].size() > 0 || model.expect_q[1].size() > 0) begin
      wait_cycles(10);
    end
    route(9, 9);
    wait_drained(4000, "multicast");
    stop_bursts = 1'b1;
    wait_cycles(50);
    $display("stream_random: multicast, %0d and %0d beats checked", received[0], received[1]);

    // chains through lanes: lane 0 feeds lane 1 and m_axis1, lane 1 feeds m_axis0
    prog_block(words, op(OP_SUB, KB, 0, -1, 1'b1), 24);
    load_program(0, 0, words);
    prog_block(words, op(OP_SHR, KB, 0, -1, 1'b1, 0, 3), 24);
    load_program(1, 0, words);
    for (int k = 0; k < 2; k++) begin
      set_ag(k, 0, 1, 1, 1);
    end
    words.delete();
    words.push_back(u_exec(op_ldi(0, random_sample(16))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    load_program(0, 4, words);
    words.delete();
    words.push_back(u_jump(0));
    load_program(0, 11, words);
    wr(lane_addr(0, START_PC), 4);
    route(0, 8);
    route(1, 0);
    route(8, 1);
    route(9, 0);
    wr(TOP + LANE_RUN, 8'h03);
    ready_bursts();
    for (int round = 0; round < 3; round++) begin
      send_pct = '{$urandom_range(100, 30), 0};
      for (int f = 0; f < 8; f++) begin
        queue_frame(0, 24);
      end
      wait_drained(8000, "lane chain");
    end
    stop_bursts = 1'b1;
    $display("stream_random: lane chain and lane multicast, %0d and %0d beats checked", received[0], received[1]);
  endtask

  // route changes and lane resets in the middle of frames

  task automatic test_routes();
    bit [63:0] words[$];
    int earlier;
    int p;
    longint start;

    // external ports: egress 8 moves from s_axis0 to s_axis1 in the middle of a 600-beat frame
    route(8, 8);
    route(9, 9);
    queue_frame(0, 600);
    queue_frame(1, 1000);
    queue_frame(1, 50);
    queue_frame(1, 50);
    while (accepted[0] < 100) begin
      wait_cycles(5);
    end
    route(8, 9);
    queue_frame(0, 64);
    wait_cycles(1200);
    earlier = accepted[0];
    wait_cycles(200);
    if (accepted[0] != earlier || accepted[0] > 600 + 16) begin
      fail($sformatf("routes: s_axis0 accepted %0d beats with no egress naming it", accepted[0] - 600));
    end
    wait_expected(0, 0, 2000, "route to s_axis1");
    wait_expected(1, 0, 2000, "route to s_axis1");
    route(8, 8);
    wait_drained(2000, "route back to s_axis0");
    $display("routes: egress 8 moved at a frame end, %0d and %0d beats checked", received[0], received[1]);

    // a source number above 9 disables the egress
    route(8, 12);
    queue_frame(0, 20);
    wait_cycles(200);
    if (model.expect_q[0].size() != 0) begin
      fail("routes: the model passes beats through a disabled egress");
    end
    route(8, 8);
    wait_drained(1000, "route enabled again");

    // lane 2's source moves from lane 3 to lane 4 in the middle of a frame
    prog_block(words, op(OP_SHR, KB, 0, -1, 1'b1), 400);
    load_program(3, 0, words);
    load_program(4, 0, words);
    prog_block(words, op(OP_CONJ, KB, 0, -1, 1'b1), 400);
    load_program(2, 0, words);
    for (int k = 2; k < 5; k++) begin
      set_ag(k, 0, 1, 1, 1);
    end
    route(3, 8);
    route(4, 9);
    route(2, 3);
    route(8, 2);
    route(9, -1);
    wr(TOP + LANE_RUN, 8'h1c);
    for (int f = 0; f < 3; f++) begin
      queue_frame(0, 400);
    end
    queue_frame(1, 400);
    queue_frame(1, 400);
    start = cycle;
    while (accepted[0] < 1) begin
      wait_cycles(1);
    end
    start = cycle;
    wait_cycles(1000);
    route(2, 4);
    wait_cycles(3000);
    wait_expected(0, 0, 3000, "lane 2 from lane 4");
    $display("routes: lane 2 moved from lane 3 to lane 4 at a frame end, %0d beats checked", received[0]);

    // take lane 3's held frame at m_axis1 before the lanes are reset
    route(9, 3);
    wait_drained(3000, "lane 3 held frame");

    // a lane reset in the middle of a frame closes the frame at the egress
    wr(TOP + LANE_RUN, 0);
    for (int k = 2; k < 5; k++) begin
      route(k, -1);
    end
    reset_lanes();
    prog_frame(words, op(OP_SHR, KB, 0, -1, 1'b1));
    load_program(5, 0, words);
    set_ag(5, 0, 1, 1, 1);
    route(5, 9);
    route(9, 5);
    wr(TOP + LANE_RUN, 8'h20);
    queue_frame(1, 600);
    for (int n = 0; n < 40; n++) begin
      void'(send_q[1].items.pop_back());
    end
    wait_expected(1, 0, 3000, "first buffer of lane 5");
    wait_cycles(50);
    wr(TOP + LANE_RUN, 0);
    wr(TOP + LANE_RESET, 8'h20);
    wait_expected(1, 0, 500, "frame closed by the lane reset");
    queue_frame(1, 40, 16, 1'b0, 1'b1);
    wait_cycles(100);
    wr(TOP + LANE_RESET, 0);
    set_ag(5, 0, 1, 1, 1);
    wr(TOP + LANE_RUN, 8'h20);
    queue_frame(1, 100);
    wait_drained(2000, "lane 5 after its reset");
    $display("routes: lane reset closed the open frame, %0d beats checked at m_axis1", received[1]);

    // Hold each lane in reset while a frame is offered to it. The frame must wait in the switch and
    // come out once the lane is released and run.
    wr(TOP + LANE_RUN, 0);
    route(5, -1);
    route(9, -1);
    prog_frame(words, op(OP_SHR, KB, 0, -1, 1'b1));
    for (int k = 0; k < n_lanes; k++) begin
      load_program(k, 0, words);
    end
    for (int k = 0; k < n_lanes; k++) begin
      p = k % 2;
      wr(TOP + LANE_RESET, 1 << k);
      route(k, 8 + p);
      route(8 + p, k);
      queue_frame(p, 24);
      wait_cycles(150);
      wr(TOP + LANE_RESET, 0);
      set_ag(k, 0, 1, 1, 1);
      wr(TOP + LANE_RUN, 1 << k);
      wait_drained(2000, $sformatf("frame offered to lane %0d in reset", k));
      wr(TOP + LANE_RUN, 0);
      route(k, -1);
    end
    $display("routes: a frame offered to each lane in reset waited for its release");

    // Reset each lane with four beats of an open frame held at its closed output, which fill the egress
    // stage and skid, then restart it. The new frame's tuser beat must wait behind the pending closing
    // beat instead of being dropped.
    words.delete();
    words.push_back(u_exec(op_ldi(0, random_sample(16))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    for (int n = 0; n < 3; n++) begin
      words.push_back(u_exec(op(OP_SHR, 0, 0, -1, 1'b1)));
    end
    words.push_back(u_jump(11));
    for (int k = 0; k < n_lanes; k++) begin
      p = k % 2;
      load_program(k, 0, words);
      set_ag(k, 0, 1, 1, 1);
      route(k, 8 + p);
      route(8 + p, k);
      recv_pct[p] = 0;
      wr(TOP + LANE_RUN, 1 << k);
      queue_frame(p, 2);
      wait_cycles(100);
      wr(TOP + LANE_RUN, 0);
      wr(TOP + LANE_RESET, 1 << k);
      wr(TOP + LANE_RESET, 0);
      set_ag(k, 0, 1, 1, 1);
      wr(TOP + LANE_RUN, 1 << k);
      queue_frame(p, 2);
      wait_cycles(100);
      recv_pct[p] = 100;
      wait_expected(p, 0, 1000, $sformatf("lane %0d restarted behind its closing beat", k));
      wr(TOP + LANE_RUN, 0);
      wr(TOP + LANE_RESET, 1 << k);
      wait_expected(p, 0, 500, $sformatf("lane %0d second closing beat", k));
      wr(TOP + LANE_RESET, 0);
      route(k, -1);
    end
    $display("routes: %0d and %0d beats checked after closing beats held at the outputs", received[0], received[1]);

    // Fill the output stages of egress 8, then of egress 9, with a four-beat frame while its port is closed, then
    // move it to lane 0. The egress discards until tuser, and lane 0's tuser beat must wait for room instead of
    // entering a full stage.
    prog_frame(words, op(OP_SHR, KB, 0, -1, 1'b1));
    load_program(0, 0, words);
    for (int q = 0; q < 2; q++) begin
      tuser_behind_full_egress(q);
    end
    $display("routes: lane 0 waited behind the full stages of a discarding egress, %0d and %0d beats checked",
             received[0], received[1]);

    // Multicast lane 0 to both outputs, with one egress moved to lane 0 in the middle of a frame while its stages
    // are full behind a closed port. That egress discards the rest of the frame, which must go on at the other port.
    for (int q = 0; q < 2; q++) begin
      multicast_past_discard(q);
    end
    $display("routes: lane 0's frames went on past a discarding egress with full stages, %0d and %0d beats checked",
             received[0], received[1]);
  endtask

  // Egress 8 + q holds a closed frame from s_axis q in its full stages when it moves to lane 0.
  task automatic tuser_behind_full_egress(input int q);
    route(9 - q, -1);
    route(0, 9 - q);
    route(8 + q, 8 + q);
    recv_pct[q] = 0;
    queue_frame(q, 4);
    wait_cycles(50);
    route(8 + q, 0);
    set_ag(0, 0, 1, 1, 1);
    wr(TOP + LANE_RUN, 8'h01);
    queue_frame(1 - q, 8);
    wait_cycles(200);
    recv_pct[q] = 100;
    wait_drained(2000, $sformatf("lane 0 behind a full egress %0d", 8 + q));
    wr(TOP + LANE_RUN, 0);
    route(0, -1);
    route(8 + q, -1);
  endtask

  // Egress 8 + q discards lane 0's frame behind its closed port while egress 9 - q carries it.
  task automatic multicast_past_discard(input int q);
    int open_port;
    int mark;
    int waited;
    open_port = 1 - q;
    route(8 + q, 8 + q);
    recv_pct[q] = 0;
    queue_frame(q, 4);
    wait_cycles(50);
    route(0, 8 + open_port);
    route(8 + open_port, 0);
    set_ag(0, 0, 1, 1, 1);
    wr(TOP + LANE_RUN, 8'h01);

    // move the closed egress once the frame has begun at the open port
    mark = received[open_port];
    queue_frame(open_port, 300);
    waited = 0;
    while (received[open_port] < mark + 20 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    route(8 + q, 0);
    wait_expected(open_port, 0, 1000, $sformatf("m_axis%0d while egress %0d discards behind m_axis%0d", open_port,
                                                8 + q, q));

    // the next frame's tuser beat waits for room at the closed port, then both ports take the frame
    queue_frame(open_port, 4);
    wait_cycles(100);
    recv_pct[q] = 100;
    wait_drained(2000, $sformatf("lane 0 multicast after egress %0d discarded", 8 + q));
    wr(TOP + LANE_RUN, 0);
    route(0, -1);
    route(8, -1);
    route(9, -1);
  endtask

  // every operation, accumulator saturation, loops, HALT

  task automatic queue_constant(input int port, input int length, input bit [31:0] value);
    for (int n = 0; n < length; n++) begin
      send_q[port].put(make_beat(value, n == 0, n == length - 1));
    end
  endtask

  // Random straight-line and looped code over one 512-sample frame, ending with HALT.
  function automatic void prog_random(ref bit [63:0] words[$], input bit opener = 1'b0);
    int ready_at [16];
    int placed;
    int reads;
    int count;
    int inner;
    bit [47:0] operation;
    bit [3:0] opcode;
    int ra;
    int rb;
    int rd;
    words.delete();
    placed = 0;
    reads = 0;
    for (int r = 0; r < 16; r++) begin
      ready_at[r] = 0;
    end

    // A one-sample frame read at sample 0 opens the egress, so that results pass it whatever AG_BASE is.
    if (opener) begin
      words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
      words.push_back(u_exec(op(OP_SWAP)));
    end

    // first read marks the frame start
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    placed++;
    reads++;
    // Load every register and clear every accumulator: what a reset leaves in them is not specified.
    for (int r = 0; r < 16; r++) begin
      words.push_back(u_exec(op_ldi(r, $urandom)));
      placed++;
      ready_at[r] = placed + 6;
    end
    for (int a = 0; a < 4; a++) begin
      words.push_back(u_exec(op(OP_MUL, a, a + 1, -1, 1'b0, a)));
      placed++;
    end
    for (int n = 0; n < 4; n++) begin
      words.push_back(u_nop());
      placed++;
    end
    for (int n = 0; n < 60; n++) begin
      // a loop of one to three operations without register writes
      if ($urandom_range(5) == 0) begin
        count = $urandom_range(4);
        inner = $urandom_range(3, 1);
        words.push_back(u_loop($urandom_range(3), words.size() + inner, count));
        for (int m = 0; m < inner; m++) begin
          do begin
            opcode = $urandom_range(10, 1);
          end while (opcode == OP_LDI);
          do begin
            ra = $urandom_range(9);
          end while (ready_at[ra] > placed);
          do begin
            rb = $urandom_range(9);
          end while (ready_at[rb] > placed);
          ra = ($urandom_range(1) == 0 && uses_a(opcode)) ? KB : ra;
          words.push_back(u_exec(op(opcode, ra, rb, -1, has_result(opcode) && $urandom_range(3) != 0,
                                    $urandom_range(3), $urandom_range(15))));
          reads += (ra == KB) ? ((count == 0) ? 1 : count) : 0;
        end
        placed += inner;
        continue;
      end
      opcode = $urandom_range(15);
      if ($urandom_range(3) == 0) begin
        opcode = OP_MULR;
      end
      do begin
        ra = $urandom_range(15);
      end while (ready_at[ra] > placed);
      do begin
        rb = $urandom_range(15);
      end while (ready_at[rb] > placed);
      if (uses_a(opcode) && $urandom_range(2) == 0) begin
        ra = KB;
        reads++;
      end
      rd = (has_result(opcode) && $urandom_range(2) == 0) ? $urandom_range(15, 10) : -1;
      if (opcode == OP_LDI) begin
        operation = op_ldi((rd < 0) ? 10 : rd, $urandom, $urandom_range(1));
        rd = (rd < 0) ? 10 : rd;
      end else begin
        operation = op(opcode, uses_a(opcode) ? ra : 0, uses_b(opcode) ? rb : 0, rd,
                       has_result(opcode) && $urandom_range(3) != 0, $urandom_range(3), $urandom_range(15));
      end
      if ($urandom_range(15) == 0) begin
        // classes 4 to 15 run as no operation
        words.push_back({4'($urandom_range(15, 4)), 12'($urandom), 48'(operation)});
      end else begin
        words.push_back(u_exec(operation));
        if (rd >= 0) begin
          ready_at[rd] = placed + 7;
        end
      end
      placed++;
      if ($urandom_range(20) == 0) begin
        words.push_back(u_jump(words.size() + 2));
        words.push_back(u_exec(op(OP_SWAP)));
      end
    end

    // nested loops sharing their end, and a count taken from the kernel buffer
    words.push_back(u_loop(0, words.size() + 3, 2));
    words.push_back(u_loop(3, words.size() + 2, 3));
    words.push_back(u_exec(op(OP_ADD, 0, 1, -1, 1'b1)));
    words.push_back(u_exec(op(OP_MACC, KB, 2, -1, 1'b1, 3, 9)));
    reads += 6;
    words.push_back(u_loop(1, words.size() + 1, 0, 1'b1, 6));
    words.push_back(u_exec(op(OP_CONJ, KB, 0, -1, 1'b1)));
    reads += 8;

    // read the rest of the frame so that the last result carries tlast
    if (reads < 511) begin
      words.push_back(u_loop(2, words.size() + 1, 511 - reads));
      words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b0)));
    end
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1, 0, 2)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_halt());
  endfunction


  // Wait until the lane's run bits and buffer flags in STATUS agree with the model's, since the model runs ahead.
  task automatic wait_lane_state(input int k, input int limit);
    bit [31:0] status;
    int waited;
    waited = 0;
    forever begin
      rd_value(lane_addr(k, STATUS), status);
      if ((status & 32'h1f) == (model.lanes[k].status_word() & 32'h1f)) begin
        break;
      end
      wait_cycles(50);
      waited += 50;
      if (waited > limit) begin
        fail($sformatf("lane %0d: STATUS %08h, model %08h after %0d cycles", k, status, model.lanes[k].status_word(),
                       limit));
        break;
      end
    end
  endtask

  bit random_base = 1'b0;

  task automatic random_programs(input bit base_random, input int first = 0, input int last = 7);
    bit [63:0] words[$];
    int b;
    bit [7:0] pair;
    int counts [8] = '{1, 256, 256, 37, 300, 256, 511, 2};
    for (int a = first; a <= last && a < n_lanes; a += 2) begin
      b = (a + 1 < n_lanes) ? a + 1 : a;
      pair = (1 << a) | (1 << b);
      reset_lanes();
      for (int k = a; k <= b; k++) begin
        prog_random(words, base_random);
        load_program(k, 0, words);
        if (base_random) begin
          set_ag(k, 0, 1, 1, 0);
        end else begin
          set_ag(k, 0, $urandom_range(511), counts[k % 8], $urandom_range(511));
        end
        route(k, 8 + k % 2);
        route(8 + k % 2, k);
      end
      ready_bursts();
      wr(TOP + LANE_RUN, pair);
      if (base_random) begin
        queue_frame(0, 1);
        if (b != a) begin
          queue_frame(1, 1);
        end
        wait_drained(2000, $sformatf("opening frames of lanes %0d and %0d", a, b));
        for (int k = a; k <= b; k++) begin
          set_ag(k, $urandom_range(511), $urandom_range(511), counts[k % 8], $urandom_range(511));
        end
      end
      for (int k = a; k <= b; k++) begin
        $display("alu: random program of %0d words on lane %0d, AG_BASE %0d, AG_STRIDE %0d, AG_COUNT %0d, AG_STEP %0d",
                 words.size(), k, model.lanes[k].ag_base, model.lanes[k].ag_stride, model.lanes[k].ag_count,
                 model.lanes[k].ag_step);
      end
      queue_frame(0, 512);
      if (b != a) begin
        queue_frame(1, 512);
      end
      wait_drained(8000, $sformatf("random programs on lanes %0d and %0d", a, b));
      stop_bursts = 1'b1;
      wait_cycles(50);
      wait_lane_state(a, 4000);
      wait_lane_state(b, 4000);
      rd(TOP + IRQ_STATUS);
      rd(lane_addr(a, STATUS));
      rd(lane_addr(b, STATUS));
      wr(TOP + IRQ_STATUS, 8'hff);
      wr(TOP + LANE_RUN, 0);
      route(a, -1);
      route(b, -1);
      $display("alu: %0d and %0d results checked so far", received[0], received[1]);
    end
  endtask

  task automatic test_alu();
    bit [63:0] words[$];
    int b;
    bit [7:0] pair;
    int counts [8] = '{1, 256, 256, 37, 300, 256, 511, 2};
    bit [31:0] values [16];

    // accumulator saturation: 256, 257 and 512 full-scale terms, then down by exactly 2^39, then negative
    words.push_back(u_exec(op_ldi(1, sample(-32768, 0))));
    words.push_back(u_exec(op_ldi(2, sample(16384, -16384))));
    words.push_back(u_exec(op_ldi(3, sample(32767, -32768))));
    words.push_back(u_exec(op_ldi(15, 0)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_MUL, 15, 15)));
    words.push_back(u_loop(0, 12, 256));
    words.push_back(u_exec(op(OP_MAC, KB, 1)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 15)));
    words.push_back(u_exec(op(OP_MAC, KB, 1)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 15)));
    words.push_back(u_loop(0, 17, 255));
    words.push_back(u_exec(op(OP_MAC, KB, 1)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 15)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 0)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_exec(op(OP_MUL, 15, 15, -1, 1'b0, 1)));
    words.push_back(u_loop(1, 23, 512));
    words.push_back(u_exec(op(OP_MAC, KB, 2)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 0, 0)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_loop(2, 27, 512));
    words.push_back(u_exec(op(OP_MAC, KB, 3, -1, 1'b0, 1)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 1, 15)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 1, 1)));
    words.push_back(u_exec(op(OP_MUL, 1, 1, -1, 1'b1, 2, 15)));
    words.push_back(u_exec(op(OP_MULR, 3, 3, -1, 1'b1, 0, 15)));

    // Land each part of an accumulator on exactly -2^39 from a base with bit 20 set, which must saturate to
    // -(2^39 - 1), then add 2^39 back so that the saturation shows as a final 1.
    words.push_back(u_exec(op_ldi(4, sample(-32768, 0))));
    words.push_back(u_exec(op_ldi(5, sample(32736, 0))));
    words.push_back(u_exec(op_ldi(6, sample(32, 0))));
    words.push_back(u_exec(op_ldi(7, sample(0, 32736))));
    words.push_back(u_exec(op_ldi(8, sample(0, 32))));
    words.push_back(u_exec(op_ldi(9, sample(-32768, -32768))));
    words.push_back(u_exec(op_ldi(10, sample(16384, -16384))));
    words.push_back(u_exec(op_ldi(11, sample(16384, 16384))));
    words.push_back(u_exec(op_ldi(12, sample(0, -32768))));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_MUL, 15, 15, -1, 1'b0, 2)));
    words.push_back(u_exec(op(OP_MUL, 15, 15, -1, 1'b0, 3)));
    words.push_back(u_loop(3, words.size() + 2, 511));
    words.push_back(u_exec(op(OP_MAC, 9, 10, -1, 1'b0, 2)));
    words.push_back(u_exec(op(OP_MAC, 9, 11, -1, 1'b0, 3)));
    words.push_back(u_exec(op(OP_MAC, 4, 5, -1, 1'b0, 2)));
    words.push_back(u_exec(op(OP_MAC, 4, 7, -1, 1'b0, 3)));
    words.push_back(u_exec(op(OP_MAC, 4, 6, -1, 1'b0, 2)));
    words.push_back(u_exec(op(OP_MAC, 4, 8, -1, 1'b0, 3)));
    words.push_back(u_loop(3, words.size() + 2, 512));
    words.push_back(u_exec(op(OP_MAC, 4, 4, -1, 1'b0, 2)));
    words.push_back(u_exec(op(OP_MAC, 4, 12, -1, 1'b0, 3)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 2, 0)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 3, 0)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_halt());
    for (int a = 0; a < n_lanes; a += 2) begin
      b = (a + 1 < n_lanes) ? a + 1 : a;
      pair = (1 << a) | (1 << b);
      reset_lanes();
      for (int k = a; k <= b; k++) begin
        load_program(k, 0, words);
        set_ag(k, 0, 1, 1, 1);
        route(k, 8 + k % 2);
        route(8 + k % 2, k);
      end
      wr(TOP + IRQ_MASK, pair);
      wr(TOP + LANE_RUN, pair);
      for (int p = 0; p < 2; p++) begin
        if (p == 0 || b != a) begin
          queue_constant(p, 512, sample(-32768, 0));
          queue_constant(p, 512, sample(-32768, -32768));
          queue_constant(p, 512, sample(-32768, -32768));
        end
      end
      wait_drained(8000, $sformatf("accumulator saturation in lanes %0d and %0d", a, b));
      wait_cycles(40);
      rd(TOP + IRQ_STATUS);
      check_irq_pin("after HALT");
      rd(lane_addr(a, STATUS));
      rd(lane_addr(b, STATUS));
      $display("alu: 256, 257 and 512 full-scale terms in lanes %0d and %0d, %0d and %0d results checked", a, b,
               received[0], received[1]);
      if (a > 0) begin
        wr(TOP + IRQ_STATUS, 8'hff);
        wr(TOP + LANE_RUN, 0);
        route(a, -1);
        route(b, -1);
        continue;
      end

      // a halted lane waits for the next rising edge of its run bit
      queue_frame(0, 512);
      wait_cycles(200);
      if (model.expect_q[0].size() != 0) begin
        fail("alu: the model restarted a halted lane");
      end
      wr(TOP + IRQ_STATUS, 8'h01);
      check_irq_pin("after clearing");
      wr(TOP + LANE_RUN, 0);
      wr(TOP + LANE_RUN, 8'h01);
      queue_frame(0, 512);
      queue_frame(0, 512);
      wait_drained(8000, "second run");
      wr(TOP + IRQ_STATUS, 8'hff);
      wr(TOP + LANE_RUN, 0);
      route(a, -1);
      route(b, -1);
    end
    wr(TOP + IRQ_MASK, 0);

    random_programs(1'b0);
    random_programs(1'b1, 4, 5);

    // Write every register twice, ascending and then descending with the complement, and push each
    // value back. A one-sample frame read at the start and at the end frames the results.
    for (int a = 0; a < n_lanes; a += 2) begin
      b = (a + 1 < n_lanes) ? a + 1 : a;
      pair = (1 << a) | (1 << b);
      reset_lanes();
      for (int k = a; k <= b; k++) begin
        words.delete();
        words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
        for (int r = 0; r < 16; r++) begin
          values[r] = $urandom;
          words.push_back(u_exec(op_ldi(r, values[r])));
        end
        for (int r = 0; r < 16; r++) begin
          words.push_back(u_exec(op(OP_SHR, r, 0, -1, 1'b1)));
        end
        for (int r = 15; r >= 0; r--) begin
          words.push_back(u_exec(op_ldi(r, ~values[r])));
        end
        for (int r = 15; r >= 0; r--) begin
          words.push_back(u_exec(op(OP_SHR, r, 0, -1, 1'b1)));
        end
        words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
        words.push_back(u_halt());
        load_program(k, 0, words);
        route(k, 8 + k % 2);
        route(8 + k % 2, k);
      end
      wr(TOP + LANE_RUN, pair);
      queue_frame(0, 1);
      if (b != a) begin
        queue_frame(1, 1);
      end
      wait_drained(2000, $sformatf("register file of lanes %0d and %0d", a, b));
      wr(TOP + LANE_RUN, 0);
      wr(TOP + IRQ_STATUS, 8'hff);

      // Read each 512-sample frame 768 times, so that the inner count of the address generator wraps twice.
      reset_lanes();
      words.delete();
      words.push_back(u_loop(0, 81, 768));
      words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
      words.push_back(u_exec(op(OP_SWAP)));
      words.push_back(u_jump(80));
      for (int k = a; k <= b; k++) begin
        load_program(k, 80, words);
        wr(lane_addr(k, START_PC), 80);
        set_ag(k, 0, $urandom_range(511, 1), (k % 2 == 0) ? 256 : $urandom_range(511, 257), $urandom_range(511, 1));
      end
      wr(TOP + LANE_RUN, pair);
      queue_frame(0, 512);
      if (b != a) begin
        queue_frame(1, 512);
      end
      wait_drained(4000, $sformatf("address patterns of lanes %0d and %0d", a, b));
      wr(TOP + LANE_RUN, 0);
      route(a, -1);
      route(b, -1);
      $display("alu: register file and address generator of lanes %0d and %0d, %0d and %0d results checked", a, b,
               received[0], received[1]);
    end

    // Stall a LOOP that counts from the kernel buffer while the word after it is a LOOP of another number, so
    // that the stalled LOOP must keep its own counter. Then run loop 3 4,097 times, a count with bit 12 set.
    words.delete();
    words.push_back(u_loop(1, 3, 0, 1'b1, 1));
    words.push_back(u_loop(0, 2, 2));
    words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
    words.push_back(u_nop());
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_exec(op_ldi(1, sample(1, 0))));
    words.push_back(u_exec(op_ldi(15, 0)));
    for (int n = 0; n < 6; n++) begin
      words.push_back(u_nop());
    end
    words.push_back(u_exec(op(OP_MUL, 15, 15, -1, 1'b0, 3)));
    words.push_back(u_loop(3, words.size() + 2, 4097));
    words.push_back(u_exec(op(OP_MAC, 1, 1, -1, 1'b0, 3)));
    words.push_back(u_exec(op(OP_MAC, 1, 1, -1, 1'b0, 3)));
    words.push_back(u_exec(op(OP_SHR, KB, 0)));
    words.push_back(u_exec(op(OP_MOVACC, 0, 0, -1, 1'b1, 3, 0)));
    words.push_back(u_exec(op(OP_SWAP)));
    words.push_back(u_halt());
    for (int a = 0; a < n_lanes; a += 2) begin
      b = (a + 1 < n_lanes) ? a + 1 : a;
      pair = (1 << a) | (1 << b);
      reset_lanes();
      for (int k = a; k <= b; k++) begin
        load_program(k, 0, words);
        set_ag(k, 0, 1, 1, 1);
        route(k, 8 + k % 2);
        route(8 + k % 2, k);
      end
      wr(TOP + LANE_RUN, pair);
      for (int p = 0; p < 2; p++) begin
        if (p == 0 || b != a) begin
          queue_frame(p, 16);
          queue_frame(p, 1);
        end
      end
      wait_drained(12000, $sformatf("loop counters of lanes %0d and %0d", a, b));
      wait_lane_state(a, 1000);
      wait_lane_state(b, 1000);
      wr(TOP + IRQ_STATUS, 8'hff);
      wr(TOP + LANE_RUN, 0);
      route(a, -1);
      route(b, -1);
      $display("alu: loop counters of lanes %0d and %0d, %0d and %0d results checked", a, b, received[0], received[1]);
    end
  endtask

  // test selection
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    reset_kind = "core";
    void'($value$plusargs("reset=%s", reset_kind));
    random_base = $test$plusargs("ag_base=random");
    model = new(8);
    model.core_reset = 1'b1;
    for (int k = 0; k < 8; k++) begin
      lane_in_log[k] = new();
      lane_out_log[k] = new();
    end
    for (int p = 0; p < 2; p++) begin
      send_q[p] = new();
      s_log[p] = new();
      m_log[p] = new();
      m_xfer[p] = new();
    end
    $display("test %s, clk period %.3f ns", test_name, period_ns);
    // Allow each run about twice its own length, so that a hung run costs little.
    case (test_name)
      "frames", "simd_backpressure", "stream_random": watchdog_cycles = 40000;
      "latency", "routes", "resets": watchdog_cycles = 80000;
      "simd_group": watchdog_cycles = 100000;
      "workload": watchdog_cycles = 120000;
      "alu": watchdog_cycles = 700000;
      default: watchdog_cycles = 400000;
    endcase
    power_on();
    identify();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": begin
        case (reset_kind)
          "core": test_reset_core();
          "apb": test_reset_apb();
          "both": test_reset_both();
          default: fail($sformatf("unknown reset %s", reset_kind));
        endcase
      end
      "frames": test_frames();
      "simd_backpressure": test_simd_backpressure();
      "simd_group": test_simd_group();
      "apb": test_apb();
      "stream_random": test_stream_random();
      "routes": test_routes();
      "alu": test_alu();
      "random_programs": random_programs(random_base);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
