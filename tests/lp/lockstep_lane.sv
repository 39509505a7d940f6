// Lockstep bench of the lane

`timescale 1ns / 1ps

module lockstep_lane_tb;

  import lockstep_pkg::*;

  localparam [3:0] OP_NOP    = 4'd0;
  localparam [3:0] OP_MUL    = 4'd1;
  localparam [3:0] OP_MAC    = 4'd2;
  localparam [3:0] OP_MACC   = 4'd3;
  localparam [3:0] OP_MOVACC = 4'd9;
  localparam [3:0] OP_MULR   = 4'd10;
  localparam [3:0] OP_LDI    = 4'd11;
  localparam [3:0] OP_SWAP   = 4'd12;

  // lane window
  localparam [12:0] A_SBUF0     = 13'h0800;
  localparam [12:0] A_SBUF1     = 13'h1000;
  localparam [12:0] A_MODE      = 13'h1800;
  localparam [12:0] A_START_PC  = 13'h1804;
  localparam [12:0] A_STATUS    = 13'h1808;
  localparam [12:0] A_AG_BASE   = 13'h180C;
  localparam [12:0] A_AG_STRIDE = 13'h1810;
  localparam [12:0] A_AG_COUNT  = 13'h1814;
  localparam [12:0] A_AG_STEP   = 13'h1818;
  localparam [12:0] A_KBUF      = 13'h181C;
  localparam [12:0] A_FBUF      = 13'h1820;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // inputs of both copies
  logic        rst_n = 1'b0;
  logic [33:0] sw_in_data = '0;
  logic        sw_in_valid = 1'b0;
  logic        sw_out_ready = 1'b0;
  wire  [47:0] bc_in_op;
  wire         bc_in_valid;
  logic [1:0]  grp_in = 2'b00;
  logic        lane_run = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  // outputs of the base copy
  wire [3:0]  base_scan_out;
  wire        base_sw_in_ready;
  wire [33:0] base_sw_out_data;
  wire        base_sw_out_valid;
  wire [47:0] base_bc_out_op;
  wire        base_bc_out_valid;
  wire [1:0]  base_grp_out;
  wire        base_lane_running;
  wire [31:0] base_cfg_rdata;
  wire        base_cfg_ack;
  wire        base_cfg_err;
  wire        base_lane_irq;

  // outputs of the low-power copy
  wire [3:0]  lp_scan_out;
  wire        lp_sw_in_ready;
  wire [33:0] lp_sw_out_data;
  wire        lp_sw_out_valid;
  wire [47:0] lp_bc_out_op;
  wire        lp_bc_out_valid;
  wire [1:0]  lp_grp_out;
  wire        lp_lane_running;
  wire [31:0] lp_cfg_rdata;
  wire        lp_cfg_ack;
  wire        lp_cfg_err;
  wire        lp_lane_irq;

  base_slc_lane base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (base_scan_out),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (base_sw_in_ready),
    .sw_out_data  (base_sw_out_data),
    .sw_out_valid (base_sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .bc_out_op    (base_bc_out_op),
    .bc_out_valid (base_bc_out_valid),
    .bc_in_op     (bc_in_op),
    .bc_in_valid  (bc_in_valid),
    .grp_out      (base_grp_out),
    .grp_in       (grp_in),
    .lane_run     (lane_run),
    .lane_running (base_lane_running),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (base_cfg_rdata),
    .cfg_ack      (base_cfg_ack),
    .cfg_err      (base_cfg_err),
    .lane_id      (3'd5),
    .lane_irq     (base_lane_irq)
  );

  // the low-power lane, as RTL or as the routed netlist
  slc_lane lp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (lp_scan_out),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (lp_sw_in_ready),
    .sw_out_data  (lp_sw_out_data),
    .sw_out_valid (lp_sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .bc_out_op    (lp_bc_out_op),
    .bc_out_valid (lp_bc_out_valid),
    .bc_in_op     (bc_in_op),
    .bc_in_valid  (bc_in_valid),
    .grp_out      (lp_grp_out),
    .grp_in       (grp_in),
    .lane_run     (lane_run),
    .lane_running (lp_lane_running),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (lp_cfg_rdata),
    .cfg_ack      (lp_cfg_ack),
    .cfg_err      (lp_cfg_err),
    .lane_id      (3'd5),
    .lane_irq     (lp_lane_irq)
  );

  // counts of the stimulus
  int limit = 300000;
  int runs [4];
  int halts = 0;
  int stops = 0;
  int microcode_words = 0;
  int cfg_accesses = 0;
  int cfg_refused = 0;
  int samples_in = 0;
  int beats_out = 0;
  int issued [16];
  int kernel_reads = 0;
  int member_ops = 0;

  function automatic string details();
    string text;
    text = $sformatf("%0d streaming runs, %0d SIMD master runs, %0d SIMD member runs, %0d configuration episodes, %0d halts, %0d stopped early",
                     runs[0], runs[1], runs[2], runs[3], halts, stops);
    text = {text, $sformatf(", %0d microcode words, %0d configuration accesses (%0d refused), %0d samples in, %0d beats out",
                            microcode_words, cfg_accesses, cfg_refused, samples_in, beats_out)};
    text = {text, $sformatf(", %0d kernel reads, %0d member operations, operations by opcode", kernel_reads, member_ops)};
    for (int k = 0; k < 16; k++) begin
      text = {text, $sformatf(" %0d:%0d", k, issued[k])};
    end
    return text;
  endfunction

  // Compare every output of the lane at every rising edge after the first
  // reset. In the netlist scan_out is the last flop of each stitched chain,
  // which the top masks while scan_en is low, so it is compared in the RTL
  // only.
  bit started = 1'b0;
  bit netlist = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      if (!netlist) begin
        compare("scan_out", base_scan_out, lp_scan_out, 4);
      end
      compare("sw_in_ready", base_sw_in_ready, lp_sw_in_ready, 1);
      compare("sw_out_data", base_sw_out_data, lp_sw_out_data, 34);
      compare("sw_out_valid", base_sw_out_valid, lp_sw_out_valid, 1);
      compare("bc_out_op", base_bc_out_op, lp_bc_out_op, 48);
      compare("bc_out_valid", base_bc_out_valid, lp_bc_out_valid, 1);
      compare("grp_out", base_grp_out, lp_grp_out, 2);
      compare("lane_running", base_lane_running, lp_lane_running, 1);
      compare("cfg_rdata", base_cfg_rdata, lp_cfg_rdata, 32);
      compare("cfg_ack", base_cfg_ack, lp_cfg_ack, 1);
      compare("cfg_err", base_cfg_err, lp_cfg_err, 1);
      compare("lane_irq", base_lane_irq, lp_lane_irq, 1);
      if (mismatches != 0) begin
        summary(details());
        $fatal(1, "%s: outputs differ", bench);
      end
      if (base_sw_out_valid === 1'b1 && sw_out_ready) begin
        beats_out++;
      end
      if (base.u_dp.ex0_valid === 1'b1) begin
        issued[base.u_dp.ex0_op[47:44]]++;
        if (base.u_dp.ex0_kernel_read === 1'b1) begin
          kernel_reads++;
        end
      end
    end
  end

  // Count cycles at the falling edge, so that every check at a rising edge
  // names the same cycle.
  always @(negedge clk) begin
    cycle++;
  end

  // switch input: frames planned by the test, each after its delay
  logic [33:0] in_beats [$];
  int          frame_delays [$];
  int          frame_lengths [$];
  int          frame_wait = 0;
  int          valid_percent = 80;
  int          ready_percent = 100;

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

  always @(negedge clk) begin
    if (frame_lengths.size() > 0) begin
      if (frame_wait >= frame_delays[0]) begin
        if ($urandom_range(4) == 0) begin
          in_beats.push_back({2'b00, $urandom});
        end
        for (int s = 0; s < frame_lengths[0]; s++) begin
          in_beats.push_back({s == 0, s == frame_lengths[0] - 1, random_value()});
        end
        void'(frame_delays.pop_front());
        void'(frame_lengths.pop_front());
        frame_wait = 0;
      end else begin
        frame_wait++;
      end
    end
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

  task automatic plan_frames(input int count);
    for (int f = 0; f < count; f++) begin
      frame_delays.push_back($urandom_range(3) == 0 ? $urandom_range(200, 2000) : $urandom_range(0, 60));
      frame_lengths.push_back($urandom_range(9) == 0 ? $urandom_range(100, 600) : $urandom_range(1, 40));
    end
  endtask

  // Broadcast input: noise, the lane's own bc_out through two stages as in
  // the top for a SIMD master, or operations from the test for a member. The
  // group flags come back through one register.
  localparam int BC_NOISE = 0;
  localparam int BC_LOOP = 1;
  localparam int BC_DRIVE = 2;

  int          bc_source = BC_NOISE;
  logic [47:0] stage_op [2];
  logic        stage_valid [2];
  logic [47:0] drive_op = '0;
  logic        drive_valid = 1'b0;
  logic [47:0] noise_op = '0;
  logic        noise_valid = 1'b0;
  bit          grp_loop = 1'b0;

  always @(posedge clk) begin
    stage_op[0] <= base_bc_out_op;
    stage_valid[0] <= base_bc_out_valid === 1'b1;
    stage_op[1] <= stage_op[0];
    stage_valid[1] <= stage_valid[0];
    if (grp_loop) begin
      grp_in <= base_grp_out;
    end
  end

  always @(negedge clk) begin
    noise_op <= {$urandom, $urandom};
    noise_valid <= 1'($urandom);
    if (!grp_loop) begin
      grp_in <= 2'($urandom);
    end
  end

  assign bc_in_op = (bc_source == BC_LOOP) ? stage_op[1] : (bc_source == BC_DRIVE) ? drive_op : noise_op;
  assign bc_in_valid = (bc_source == BC_LOOP) ? stage_valid[1] : (bc_source == BC_DRIVE) ? drive_valid : noise_valid;

  // resets: at random times, and on request in the middle of long idle stretches
  bit resets_on = 1'b0;
  bit reset_request = 1'b0;

  task automatic pulse_reset();
    int length;
    length = $urandom_range(1, 4);
    @(negedge clk);
    resets++;
    if (base.u_dp.busy === 1'b0) begin
      idle_resets++;
    end
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic int reset_gap();
    case ($urandom_range(9))
      0, 1, 2, 3: return $urandom_range(20, 1000);
      4, 5, 6, 7: return $urandom_range(1000, 6000);
      default: return $urandom_range(6000, 20000);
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

  // configuration port: one access, answered three cycles later
  task automatic cfg(input bit write, input logic [12:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_accesses++;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 13'($urandom);
    cfg_wdata = $urandom;
    repeat (2) @(negedge clk);
    if (base_cfg_err === 1'b1) begin
      cfg_refused++;
    end
    repeat ($urandom_range(1)) @(negedge clk);
  endtask

  task automatic write_word(input logic [12:0] base_addr, input int word, input logic [63:0] value);
    cfg(1'b1, base_addr + 13'(8 * word), value[31:0]);
    cfg(1'b1, base_addr + 13'(8 * word + 4), value[63:32]);
  endtask

  // microcode
  logic [63:0] microcode [$];

  function automatic logic [63:0] u_exec(input logic [47:0] operation);
    return {16'd0, operation};
  endfunction

  function automatic logic [63:0] u_loop(input int number, input int end_address, input int count, input bit from_kbuf,
                                        input int shift);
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

  // one operation with random fields; registers 1 to 3 keep their LDI values
  function automatic logic [47:0] operation(input logic [3:0] opcode, input int acc, input bit kernel, input bit push);
    logic [47:0] op;
    if (opcode == OP_LDI) begin
      return {OP_LDI, 2'd0, 4'($urandom_range(4, 15)), 1'b1, push, 4'd0, random_value()};
    end
    op = {$urandom, $urandom};
    op[47:44] = opcode;
    op[43:42] = acc[1:0];
    op[41:38] = 4'($urandom_range(4, 15));
    op[37] = $urandom_range(1);
    op[36] = push;
    op[31] = kernel;
    return op;
  endfunction

  function automatic logic [3:0] kernel_opcode();
    case ($urandom_range(9))
      0, 1, 2: return OP_MAC;
      3, 4: return OP_MACC;
      5: return OP_MUL;
      6: return OP_MULR;
      default: return 4'($urandom_range(4, 8));
    endcase
  endfunction

  // A program at start: registers, then for each of frames buffers a MAC
  // loop over the kernel buffer, a MOVACC and a SWAP, then operations of
  // every opcode with pushes, the four accumulators and HALT.
  task automatic make_program(input int start, input int frames);
    int outer;
    int inner;
    int acc;
    microcode = {};
    for (int r = 1; r <= 3; r++) begin
      microcode.push_back(u_exec({OP_LDI, 2'd0, 4'(r), 1'b1, $urandom_range(4) == 0, 4'd0, random_value()}));
    end
    acc = $urandom_range(3);
    outer = microcode.size();
    microcode.push_back(u_loop(1, 0, frames, 1'b0, 0));
    if ($urandom_range(1)) begin
      microcode.push_back(u_exec(operation(OP_MUL, acc, 1'b0, 1'b0)));
    end
    inner = microcode.size();
    microcode.push_back(u_loop(0, 0, $urandom_range(1, 12), $urandom_range(3) != 0, $urandom_range(1)));
    repeat ($urandom_range(1, 3)) begin
      microcode.push_back(u_exec(operation(kernel_opcode(), $urandom_range(3) == 0 ? $urandom_range(3) : acc, 1'b1,
                                         $urandom_range(3) == 0)));
    end
    microcode[inner][47:40] = 8'(start + microcode.size() - 1);
    microcode.push_back(u_exec(operation(OP_MOVACC, acc, 1'b0, 1'b1)));
    microcode.push_back(u_exec(operation(OP_SWAP, 0, 1'b0, 1'b0)));
    microcode[outer][47:40] = 8'(start + microcode.size() - 1);
    repeat ($urandom_range(3, 10)) begin
      logic [3:0] opcode;
      opcode = 4'($urandom);
      if (opcode == OP_SWAP) begin
        opcode = OP_NOP;
      end
      microcode.push_back(u_exec(operation(opcode, $urandom_range(3), 1'b0, $urandom_range(2) == 0)));
    end
    if ($urandom_range(1)) begin
      microcode.push_back(u_jump(start + microcode.size() + 2));
      microcode.push_back(u_exec(operation(OP_LDI, 0, 1'b0, 1'b1)));
    end
    for (int k = 0; k < 4; k++) begin
      microcode.push_back(u_exec(operation(OP_MOVACC, k, 1'b0, 1'b1)));
    end
    microcode.push_back(u_halt());
  endtask

  task automatic load_program(input int start);
    foreach (microcode[n]) begin
      write_word(13'h0000, start + n, microcode[n]);
      microcode_words++;
    end
  endtask

  task automatic set_registers(input int mode, input int start);
    cfg(1'b1, A_MODE, mode);
    cfg(1'b1, A_START_PC, start);
    cfg(1'b1, A_AG_BASE, $urandom_range(1) ? 0 : $urandom_range(511));
    cfg(1'b1, A_AG_STRIDE, $urandom_range(2) ? 1 : $urandom_range(511));
    cfg(1'b1, A_AG_COUNT, $urandom_range(1) ? 0 : $urandom_range(1, 20));
    cfg(1'b1, A_AG_STEP, $urandom_range(1) ? 1 : $urandom_range(511));
  endtask

  task automatic sbuf_read();
    cfg(1'b0, ($urandom_range(1) ? A_SBUF1 : A_SBUF0) + 13'(8 * $urandom_range(255) + 4 * $urandom_range(1)), 0);
  endtask

  task automatic read_back(input int start);
    cfg(1'b0, A_STATUS, 0);
    cfg(1'b0, A_KBUF, 0);
    cfg(1'b0, A_FBUF, 0);
    repeat ($urandom_range(1, 4)) begin
      int word;
      word = start + $urandom_range(microcode.size() - 1);
      cfg(1'b0, 13'(8 * word + 4 * $urandom_range(1)), 0);
    end
    repeat ($urandom_range(1, 4)) begin
      sbuf_read();
    end
  endtask

  task automatic wait_stopped(input int most);
    for (int c = 0; c < most && (base_lane_running === 1'b1 || base.u_dp.busy === 1'b1); c++) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // Run the program to HALT, or stop it early, with frames coming in.
  task automatic run_program(input int most);
    int length;
    int ran;
    length = $urandom_range(4) == 0 ? $urandom_range(50, 2000) : most;
    @(negedge clk);
    lane_run = 1'b1;
    ran = 0;
    while (base_lane_irq !== 1'b1 && ran < length) begin
      @(negedge clk);
      ran++;
    end
    if (base_lane_irq === 1'b1) begin
      halts++;
    end else begin
      stops++;
    end
    lane_run = 1'b0;
    wait_stopped(300);
  endtask

  // episodes
  task automatic streaming_run();
    int start;
    int frames;
    runs[0]++;
    start = $urandom_range(180);
    frames = $urandom_range(1, 3);
    make_program(start, frames);
    set_registers(0, start);
    load_program(start);
    if ($urandom_range(3) == 0) begin
      cfg(1'b1, A_FBUF, {7'd0, 1'b1, 6'd0, 2'($urandom), 6'd0, 10'($urandom_range(1, 300))});
    end
    plan_frames(frames + $urandom_range(2));
    repeat ($urandom_range(3)) begin
      sbuf_read();
    end
    run_program(20000);
    idle($urandom_range(0, 400));
    read_back(start);
  endtask

  task automatic master_run();
    int start;
    int frames;
    runs[1]++;
    start = $urandom_range(180);
    frames = $urandom_range(1, 3);
    make_program(start, frames);
    @(negedge clk);
    bc_source = BC_LOOP;
    grp_loop = 1'b1;
    set_registers(3, start);
    load_program(start);
    plan_frames(frames + $urandom_range(2));
    run_program(20000);
    idle($urandom_range(0, 400));
    read_back(start);
    cfg(1'b1, A_MODE, 0);
    bc_source = BC_NOISE;
    grp_loop = 1'b0;
  endtask

  // A member takes operations from bc_in only: send them with gaps, and with
  // pushes only while the group has room.
  task automatic member_run();
    int count;
    runs[2]++;
    @(negedge clk);
    bc_source = BC_DRIVE;
    set_registers(1, 0);
    @(negedge clk);
    lane_run = 1'b1;
    plan_frames($urandom_range(1, 3));
    count = $urandom_range(50, 600);

    // A memory read close to the first operation meets the member's first
    // kernel read.
    fork
      begin
        idle($urandom_range(4));
        sbuf_read();
      end
    join_none
    for (int n = 0; n < count; n++) begin
      logic [47:0] op;
      @(negedge clk);
      case ($urandom_range(9))
        0: op = operation(OP_SWAP, 0, 1'b0, 1'b0);
        1, 2, 3: op = operation(OP_MAC, $urandom_range(3), 1'b1, $urandom_range(3) == 0);
        default: op = operation(4'($urandom), $urandom_range(3), $urandom_range(1), $urandom_range(3) == 0);
      endcase
      if (base_grp_out[1] !== 1'b1) begin
        op[36] = 1'b0;
      end
      drive_op = op;
      drive_valid = $urandom_range(3) != 0;
      member_ops += drive_valid;
    end
    @(negedge clk);
    drive_valid = 1'b0;
    lane_run = 1'b0;
    wait_stopped(100);
    cfg(1'b1, A_MODE, 0);
    bc_source = BC_NOISE;
  endtask

  // stream buffer words and register reads and writes, stopped
  task automatic configuration();
    runs[3]++;
    repeat ($urandom_range(1, 30)) begin
      case ($urandom_range(5))
        0: write_word($urandom_range(1) ? A_SBUF1 : A_SBUF0, $urandom_range(255), {random_value(), random_value()});
        1: sbuf_read();
        2: cfg(1'b0, 13'(8 * $urandom_range(255) + 4 * $urandom_range(1)), 0);
        3: cfg(1'b1, A_KBUF, {6'd0, 1'($urandom), 1'($urandom), 6'd0, 2'($urandom), 6'd0, 10'($urandom_range(1, 512))});
        4: cfg(1'b1, A_FBUF, {7'd0, 1'($urandom), 6'd0, 2'($urandom), 6'd0, 10'($urandom_range(0, 512))});
        default: cfg($urandom_range(1), A_MODE + 13'(4 * $urandom_range(12)), $urandom);
      endcase
    end
    cfg(1'b1, A_MODE, 0);
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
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

  // Put the inputs back to rest after an episode that a reset cut short.
  task automatic rest();
    @(negedge clk);
    lane_run = 1'b0;
    cfg_req = 1'b0;
    drive_valid = 1'b0;
    bc_source = BC_NOISE;
    grp_loop = 1'b0;
    frame_delays = {};
    frame_lengths = {};
    in_beats = {};
  endtask

  task automatic episode();
    case ($urandom_range(5))
      0: ready_percent = 100;
      1: ready_percent = 90;
      2: ready_percent = 50;
      3: ready_percent = 15;
      default: ready_percent = 100;
    endcase
    valid_percent = $urandom_range(1) ? 100 : $urandom_range(20, 90);
    case ($urandom_range(15))
      0, 1, 2, 3, 4, 5: streaming_run();
      6, 7: master_run();
      8, 9: member_run();
      10, 11: configuration();
      12, 13: long_idle();
      default: idle($urandom_range(10, 300));
    endcase
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 300000;
    end
    void'($urandom(seed));
    netlist = $test$plusargs("netlist");
    bench = netlist ? "lockstep lane netlist" : "lockstep lane";
    $display("%s: seed %0d, %0d cycles", bench, seed, limit);

    // start from reset
    rst_n = 1'b0;
    resets = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    idle(3);

    // Write every word of both stream buffers and of the microcode, so that
    // reads return known values.
    $display("%s: filling the stream buffers, microcode and registers", bench);
    for (int word = 0; word < 256; word++) begin
      write_word(A_SBUF0, word, {random_value(), random_value()});
      write_word(A_SBUF1, word, {random_value(), random_value()});
      write_word(13'h0000, word, {$urandom, $urandom});
    end

    // Write every register by a program of LDI at the top of the microcode.
    microcode = {};
    for (int r = 0; r < 16; r++) begin
      microcode.push_back(u_exec({OP_LDI, 2'd0, 4'(r), 1'b1, 1'b0, 4'd0, random_value()}));
    end
    microcode.push_back(u_halt());
    set_registers(0, 230);
    load_program(230);
    run_program(200);

    // Take in one short frame: a later FBUF write may leave the fill at an
    // odd count, whose next pair holds the sample kept from the last even one.
    in_beats.push_back({2'b10, random_value()});
    in_beats.push_back({2'b01, random_value()});
    for (int c = 0; c < 100 && in_beats.size() > 0; c++) begin
      idle(1);
    end

    $display("%s: programs, SIMD runs and idle stretches with resets", bench);
    resets_on = 1'b1;
    while (cycle < limit) begin
      int seen;
      seen = resets;
      fork
        episode();
        wait (resets != seen);
      join_any
      disable fork;
      if (resets != seen) begin
        wait (rst_n === 1'b1);
        rest();
      end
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
      $display("%s: cycle %0d, %0d resets, %0d runs to HALT", bench, cycle, resets, halts);
    end
  end

endmodule
