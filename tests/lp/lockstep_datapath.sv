// Lockstep bench of the datapath

`timescale 1ns / 1ps

module lockstep_datapath_tb;

  import lockstep_pkg::*;

  localparam [3:0] OP_MUL    = 4'd1;
  localparam [3:0] OP_MAC    = 4'd2;
  localparam [3:0] OP_MACC   = 4'd3;
  localparam [3:0] OP_CMP    = 4'd8;
  localparam [3:0] OP_MOVACC = 4'd9;
  localparam [3:0] OP_MULR   = 4'd10;
  localparam [3:0] OP_LDI    = 4'd11;
  localparam [3:0] OP_SWAP   = 4'd12;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // inputs of both copies
  logic        rst_n = 1'b0;
  logic [33:0] sw_in_data = '0;
  logic        sw_in_valid = 1'b0;
  logic        sw_out_ready = 1'b0;
  logic        simd = 1'b0;
  logic [47:0] issue_op = '0;
  logic        issue_valid = 1'b0;
  logic [47:0] bc_op = '0;
  logic        bc_valid = 1'b0;
  logic [8:0]  ag_base = 9'd0;
  logic [8:0]  ag_stride = 9'd1;
  logic [8:0]  ag_count = 9'd0;
  logic [8:0]  ag_step = 9'd1;
  logic        kbuf_we = 1'b0;
  logic        fbuf_we = 1'b0;
  logic [31:0] buf_wdata = '0;
  logic        mem_req = 1'b0;
  logic        mem_we = 1'b0;
  logic        mem_sel = 1'b0;
  logic [7:0]  mem_addr = '0;
  logic [63:0] mem_wdata = '0;

  // outputs of the base copy
  wire        base_sw_in_ready;
  wire [33:0] base_sw_out_data;
  wire        base_sw_out_valid;
  wire        base_kbuf_valid;
  wire [9:0]  base_kbuf_count;
  wire        base_fill_full;
  wire        base_out_credit;
  wire        base_grp_room;
  wire        base_busy;
  wire [31:0] base_kbuf_state;
  wire [31:0] base_fbuf_state;
  wire [63:0] base_mem_rdata;

  // outputs of the low-power copy
  wire        lp_sw_in_ready;
  wire [33:0] lp_sw_out_data;
  wire        lp_sw_out_valid;
  wire        lp_kbuf_valid;
  wire [9:0]  lp_kbuf_count;
  wire        lp_fill_full;
  wire        lp_out_credit;
  wire        lp_grp_room;
  wire        lp_busy;
  wire [31:0] lp_kbuf_state;
  wire [31:0] lp_fbuf_state;
  wire [63:0] lp_mem_rdata;

  base_slc_datapath base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (base_sw_in_ready),
    .sw_out_data  (base_sw_out_data),
    .sw_out_valid (base_sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .simd         (simd),
    .issue_op     (issue_op),
    .issue_valid  (issue_valid),
    .bc_op        (bc_op),
    .bc_valid     (bc_valid),
    .kbuf_valid   (base_kbuf_valid),
    .kbuf_count   (base_kbuf_count),
    .fill_full    (base_fill_full),
    .out_credit   (base_out_credit),
    .grp_room     (base_grp_room),
    .busy         (base_busy),
    .ag_base      (ag_base),
    .ag_stride    (ag_stride),
    .ag_count     (ag_count),
    .ag_step      (ag_step),
    .kbuf_we      (kbuf_we),
    .fbuf_we      (fbuf_we),
    .buf_wdata    (buf_wdata),
    .kbuf_state   (base_kbuf_state),
    .fbuf_state   (base_fbuf_state),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (base_mem_rdata)
  );

  slc_datapath lp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (lp_sw_in_ready),
    .sw_out_data  (lp_sw_out_data),
    .sw_out_valid (lp_sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .simd         (simd),
    .issue_op     (issue_op),
    .issue_valid  (issue_valid),
    .bc_op        (bc_op),
    .bc_valid     (bc_valid),
    .kbuf_valid   (lp_kbuf_valid),
    .kbuf_count   (lp_kbuf_count),
    .fill_full    (lp_fill_full),
    .out_credit   (lp_out_credit),
    .grp_room     (lp_grp_room),
    .busy         (lp_busy),
    .ag_base      (ag_base),
    .ag_stride    (ag_stride),
    .ag_count     (ag_count),
    .ag_step      (ag_step),
    .kbuf_we      (kbuf_we),
    .fbuf_we      (fbuf_we),
    .buf_wdata    (buf_wdata),
    .kbuf_state   (lp_kbuf_state),
    .fbuf_state   (lp_fbuf_state),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (lp_mem_rdata)
  );

  // counts of the stimulus
  int limit = 200000;
  int opcodes [16];
  int kernel_reads = 0;
  int pushes = 0;
  int writes = 0;
  int simd_ops = 0;
  int chain_ops = 0;
  int mem_accesses = 0;
  int buffer_writes = 0;
  int samples_in = 0;
  int beats_out = 0;

  function automatic string details();
    string text;
    text = "operations by opcode";
    for (int k = 0; k < 16; k++) begin
      text = {text, $sformatf(" %0d:%0d", k, opcodes[k])};
    end
    return {text, $sformatf(", %0d kernel reads, %0d pushes, %0d register writes, %0d SIMD operations, %0d in MAC chains, %0d configuration accesses, %0d KBUF or FBUF writes, %0d samples in, %0d beats out",
                            kernel_reads, pushes, writes, simd_ops, chain_ops, mem_accesses, buffer_writes, samples_in,
                            beats_out)};
  endfunction

  // Compare every output of the datapath and of the changed units inside it
  // at every rising edge after the first reset.
  bit started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      compare("sw_in_ready", base_sw_in_ready, lp_sw_in_ready, 1);
      compare("sw_out_data", base_sw_out_data, lp_sw_out_data, 34);
      compare("sw_out_valid", base_sw_out_valid, lp_sw_out_valid, 1);
      compare("kbuf_valid", base_kbuf_valid, lp_kbuf_valid, 1);
      compare("kbuf_count", base_kbuf_count, lp_kbuf_count, 10);
      compare("fill_full", base_fill_full, lp_fill_full, 1);
      compare("out_credit", base_out_credit, lp_out_credit, 1);
      compare("grp_room", base_grp_room, lp_grp_room, 1);
      compare("busy", base_busy, lp_busy, 1);
      compare("kbuf_state", base_kbuf_state, lp_kbuf_state, 32);
      compare("fbuf_state", base_fbuf_state, lp_fbuf_state, 32);
      compare("mem_rdata", base_mem_rdata, lp_mem_rdata, 64);
      compare("u_cmac.result", base.u_cmac.result, lp.u_cmac.result, 32);
      compare("u_sport.sample", {base.u_sport.sample_first, base.u_sport.sample_last, base.u_sport.sample},
              {lp.u_sport.sample_first, lp.u_sport.sample_last, lp.u_sport.sample}, 34);
      compare("u_sport.u_sbuf0.rdata", base.u_sport.u_sbuf0.rdata, lp.u_sport.u_sbuf0.rdata, 64);
      compare("u_sport.u_sbuf1.rdata", base.u_sport.u_sbuf1.rdata, lp.u_sport.u_sbuf1.rdata, 64);
      if (mismatches != 0) begin
        summary(details());
        $fatal(1, "%s: outputs differ", bench);
      end
      if (base_sw_out_valid === 1'b1 && sw_out_ready) begin
        beats_out++;
      end
    end
  end

  // Count cycles at the falling edge, so that every check at a rising edge
  // names the same cycle.
  always @(negedge clk) begin
    cycle++;
  end

  // switch input: frames queued by the test, with gaps
  logic [33:0] in_beats [$];
  int          valid_percent = 80;
  int          ready_percent = 100;

  always @(negedge clk) begin
    sw_out_ready <= ($urandom_range(99) < ready_percent);
    if (in_beats.size() > 0 && $urandom_range(99) < valid_percent) begin
      sw_in_valid <= 1'b1;
      sw_in_data <= in_beats[0];
    end else begin
      sw_in_valid <= 1'b0;
      sw_in_data <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (sw_in_valid && base_sw_in_ready === 1'b1) begin
      void'(in_beats.pop_front());
      samples_in++;
    end
  end

  task automatic send_frame(input int length);
    if (in_beats.size() > 3000) begin
      return;
    end
    if ($urandom_range(4) == 0) begin
      in_beats.push_back({2'b00, $urandom});
    end
    for (int s = 0; s < length; s++) begin
      in_beats.push_back({s == 0, s == length - 1, random_value()});
    end
  endtask

  // resets: at random times, and on request in the middle of long idle stretches
  bit resets_on = 1'b0;
  bit reset_request = 1'b0;

  task automatic pulse_reset();
    int length;
    length = $urandom_range(1, 4);
    @(negedge clk);
    resets++;
    if (base_busy === 1'b0) begin
      idle_resets++;
    end
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic int reset_gap();
    case ($urandom_range(9))
      0, 1, 2, 3: return $urandom_range(20, 400);
      4, 5, 6, 7: return $urandom_range(400, 4000);
      default: return $urandom_range(4000, 15000);
    endcase
  endfunction

  initial begin
    wait (resets_on);
    forever begin
      int gap;
      gap = reset_gap();
      for (int c = 0; c < gap && !reset_request; c++) begin
        @(negedge clk);
      end
      reset_request = 1'b0;
      pulse_reset();
    end
  end

  // operations
  function automatic logic [15:0] random_part();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'hFFFF;
      4: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_value();
    return {random_part(), random_part()};
  endfunction

  function automatic bit reads_a(input logic [3:0] opcode);
    return (opcode >= OP_MUL && opcode <= OP_CMP) || opcode == OP_MULR;
  endfunction

  function automatic bit has_result(input logic [3:0] opcode);
    return opcode >= OP_MUL && opcode <= OP_LDI;
  endfunction

  function automatic logic [47:0] make_op(input logic [3:0] opcode, input int acc, input bit kernel, input bit push);
    logic [47:0] op;
    if (opcode == OP_LDI) begin
      return {OP_LDI, 2'($urandom), 4'($urandom), $urandom_range(9) < 8, push, 4'($urandom), random_value()};
    end
    op = {$urandom, $urandom};
    op[47:44] = opcode;
    op[43:42] = acc[1:0];
    op[37] = $urandom_range(9) < 7;
    op[36] = push;
    op[31] = kernel;
    return op;
  endfunction

  // Drive idle inputs with noise: the base loads the operation fields of an
  // idle cycle where the low-power copy holds them.
  task automatic quiet();
    issue_op = {$urandom, $urandom};
    bc_op = {$urandom, $urandom};
    issue_valid = simd ? 1'($urandom) : 1'b0;
    bc_valid = simd ? 1'b0 : 1'($urandom);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      quiet();
    end
  endtask

  // Send one operation in the next cycle. A kernel read without a valid
  // buffer and a push without room are taken out, as the sequencer would
  // hold them.
  task automatic issue(input logic [47:0] op);
    logic [3:0] opcode;
    @(negedge clk);
    quiet();
    opcode = op[47:44];
    if (!simd && base_kbuf_valid !== 1'b1) begin
      op[31] = 1'b0;
    end
    if (!(simd ? base_grp_room : base_out_credit)) begin
      op[36] = 1'b0;
    end
    opcodes[opcode]++;
    if (reads_a(opcode) && op[31]) begin
      kernel_reads++;
    end
    if (has_result(opcode) && op[36]) begin
      pushes++;
    end
    if (has_result(opcode) && op[37]) begin
      writes++;
    end
    if (simd) begin
      bc_op = op;
      bc_valid = 1'b1;
      simd_ops++;
    end else begin
      issue_op = op;
      issue_valid = 1'b1;
    end
  endtask

  function automatic int gap();
    case ($urandom_range(19))
      0, 1, 2: return $urandom_range(1, 3);
      3: return $urandom_range(4, 40);
      default: return 0;
    endcase
  endfunction

  // configuration port
  task automatic mem_access(input bit buffer, input int word, input bit write, input logic [63:0] value);
    @(negedge clk);
    quiet();
    mem_req = 1'b1;
    mem_we = write;
    mem_sel = buffer;
    mem_addr = word[7:0];
    mem_wdata = value;
    mem_accesses++;
    @(negedge clk);
    quiet();
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_wdata = {$urandom, $urandom};
  endtask

  task automatic buffer_write(input bit kernel, input logic [31:0] value);
    @(negedge clk);
    quiet();
    kbuf_we = kernel;
    fbuf_we = !kernel;
    buf_wdata = value;
    buffer_writes++;
    @(negedge clk);
    quiet();
    kbuf_we = 1'b0;
    fbuf_we = 1'b0;
    buf_wdata = $urandom;
  endtask

  // episodes
  task automatic random_operations();
    int count;
    count = $urandom_range(20, 300);
    for (int n = 0; n < count; n++) begin
      issue(make_op(4'($urandom), $urandom_range(3), $urandom_range(2) == 0, $urandom_range(3) == 0));
      idle(gap());
    end
  endtask

  // MUL or MAC then a run of MAC and MACC on one accumulator, back to back
  // so that AC forwards its total, closed by MOVACC or MULR with a push
  task automatic mac_chain();
    int acc;
    int count;
    acc = $urandom_range(3);
    count = $urandom_range(4, 80);
    issue(make_op($urandom_range(1) ? OP_MUL : OP_MAC, acc, $urandom_range(1), $urandom_range(3) == 0));
    chain_ops++;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(19))
        0: issue(make_op(OP_MAC, $urandom_range(3), $urandom_range(1), 1'b0));
        1: issue(make_op(OP_MULR, acc, $urandom_range(1), 1'b1));
        2: issue(make_op(OP_MOVACC, acc, 1'b0, 1'b1));
        3, 4, 5, 6: issue(make_op(OP_MACC, acc, $urandom_range(1), $urandom_range(5) == 0));
        default: issue(make_op(OP_MAC, acc, $urandom_range(1), $urandom_range(5) == 0));
      endcase
      chain_ops++;
      if ($urandom_range(9) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    issue(make_op($urandom_range(1) ? OP_MOVACC : OP_MULR, acc, 1'b0, 1'b1));
    idle($urandom_range(0, 20));
  endtask

  task automatic long_idle();
    int count;
    count = $urandom_range(300, 5000);
    idle(count / 2);
    if ($urandom_range(1)) begin
      reset_request = 1'b1;
    end
    idle(count - count / 2);
  endtask

  // The lane refuses memory and buffer state access while an operation is
  // in flight, so wait for the pipeline to empty. An access beside a kernel
  // read would leave the base SRAM output unknown from then on.
  task automatic configuration();
    int count;
    for (int c = 0; c < 200 && base_busy !== 1'b0; c++) begin
      idle(1);
    end
    count = $urandom_range(1, 20);
    for (int n = 0; n < count; n++) begin
      mem_access($urandom_range(1), $urandom_range(255), $urandom_range(2) == 0, {$urandom, $urandom});
      idle($urandom_range(2));
    end
    if ($urandom_range(3) == 0) begin
      buffer_write(1'b1, {6'd0, 1'($urandom), 1'($urandom), 6'd0, 2'($urandom), 6'd0, 10'($urandom_range(1, 512))});
    end
    if ($urandom_range(3) == 0) begin
      buffer_write(1'b0, {7'd0, 1'($urandom), 6'd0, 2'($urandom), 6'd0, 10'($urandom_range(0, 512))});
    end
    if ($urandom_range(1)) begin
      ag_base = $urandom_range(1) ? 9'd0 : 9'($urandom);
      ag_stride = $urandom_range(2) ? 9'd1 : 9'($urandom);
      ag_count = $urandom_range(1) ? 9'd0 : 9'($urandom_range(1, 20));
      ag_step = $urandom_range(1) ? 9'd1 : 9'($urandom);
    end
  endtask

  task automatic frames();
    int count;
    count = $urandom_range(1, 3);
    for (int f = 0; f < count; f++) begin
      case ($urandom_range(9))
        0: send_frame($urandom_range(400, 700));
        1, 2, 3: send_frame($urandom_range(41, 300));
        default: send_frame($urandom_range(1, 40));
      endcase
    end
  endtask

  // Switch the mode together with the valid bits, so that no operation of
  // the noise slips in.
  task automatic simd_run();
    int count;
    idle(2);
    @(negedge clk);
    simd = 1'b1;
    quiet();
    count = $urandom_range(30, 300);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(9))
        0: issue(make_op(OP_SWAP, 0, 1'b0, 1'b0));
        1, 2, 3: issue(make_op(OP_MAC, $urandom_range(3), 1'b1, $urandom_range(3) == 0));
        default: issue(make_op(4'($urandom), $urandom_range(3), $urandom_range(1), $urandom_range(3) == 0));
      endcase
      idle(gap());
    end
    idle(2);
    @(negedge clk);
    simd = 1'b0;
    quiet();
  endtask

  task automatic load_registers(input int count);
    for (int n = 0; n < count; n++) begin
      issue({OP_LDI, 2'd0, 4'($urandom), 1'b1, 1'b0, 4'd0, random_value()});
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 200000;
    end
    void'($urandom(seed));
    bench = "lockstep datapath";
    $display("%s: seed %0d, %0d cycles", bench, seed, limit);

    // start from reset
    quiet();
    rst_n = 1'b0;
    resets = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;

    // Write every word of both stream buffers and every register, so that
    // reads return known values.
    $display("%s: filling the stream buffers and registers", bench);
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int word = 0; word < 256; word++) begin
        mem_access(buffer[0], word, 1'b1, {random_value(), random_value()});
      end
    end
    for (int r = 0; r < 16; r++) begin
      issue({OP_LDI, 2'd0, 4'(r), 1'b1, 1'b0, 4'd0, random_value()});
    end

    // Take in one short frame: a later FBUF write may leave the fill at an
    // odd count, whose next pair holds the sample kept from the last even one.
    in_beats.push_back({2'b10, random_value()});
    in_beats.push_back({2'b01, random_value()});
    for (int c = 0; c < 100 && in_beats.size() > 0; c++) begin
      idle(1);
    end
    idle(10);

    $display("%s: random episodes with resets", bench);
    resets_on = 1'b1;
    while (cycle < limit) begin
      case ($urandom_range(5))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 10;
        4: ready_percent = $urandom_range(1) ? 0 : 100;
        default: ready_percent = 100;
      endcase
      valid_percent = $urandom_range(1) ? 100 : $urandom_range(20, 90);
      case ($urandom_range(19))
        0, 1, 2, 3, 4: random_operations();
        5, 6, 7, 8: mac_chain();
        9, 10: long_idle();
        11, 12: configuration();
        13, 14: frames();
        15, 16: simd_run();
        17: load_registers($urandom_range(1, 8));
        18: issue(make_op(OP_SWAP, 0, 1'b0, 1'b0));
        default: idle($urandom_range(10, 200));
      endcase
    end
    summary(details());
    if (mismatches != 0) begin
      $fatal(1, "%s: outputs differ", bench);
    end
    $finish;
  end

  // Stop a run that no longer advances towards its end.
  initial begin
    wait (cycle > limit + 100000);
    fail("watchdog: the run did not end");
    summary(details());
    $fatal(1, "%s: watchdog", bench);
  end

  // report progress
  always @(posedge clk) begin
    if (cycle % 50000 == 0 && cycle > 0) begin
      $display("%s: cycle %0d, %0d resets, %0d operations", bench, cycle, resets, opcodes.sum());
    end
  end

endmodule
