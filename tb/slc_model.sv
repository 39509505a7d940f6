// Reference model of the stream lane cluster

package slc_model_pkg;

  import slc_ucode_pkg::*;

  // latencies in clk cycles
  localparam int HOP_CYCLES = 4;
  localparam int WRITEBACK_CYCLES = 6;
  localparam int PUSH_CYCLES = 7;

  // A one-sample frame accepted at sw_in in cycle c meets a waiting kernel read in EX0 at c + 4.
  localparam int FILL_TO_EX0_CYCLES = 4;
  localparam int LANE_CYCLES = FILL_TO_EX0_CYCLES + PUSH_CYCLES;
  localparam int THROUGH_CYCLES = HOP_CYCLES + LANE_CYCLES + HOP_CYCLES;

  // a beat is {tuser, tlast, tdata}
  typedef bit [33:0] beat_t;

  typedef struct {
    bit        err;
    bit [31:0] rdata;
    bit [31:0] mask;
  } apb_result_t;

  typedef struct {
    longint    due;
    int        index;
    bit [31:0] value;
  } rf_write_t;

  localparam int FETCH_READY = 0;
  localparam int FETCH_BLOCKED = 1;
  localparam int FETCH_STOPPED = 2;
  localparam int FETCH_SPIN = 3;
  localparam int FETCH_HALTED = 4;

  localparam longint ACC_MAX = 64'sd549755813887;
  localparam longint ACC_MIN = -64'sd549755813887;

  int errors = 0;

  // Beats are kept in fifo objects reached through handles, never in arrays of queues: Verilator 5.046
  // loses or repeats entries of an array of queues that is indexed inside a loop.

  function automatic void model_error(string text);
    errors++;
    $display("MODEL ERROR %s", text);
  endfunction

  class beat_fifo;

    beat_t items [$];

    function void put(beat_t b);
      items.push_back(b);
    endfunction

    function beat_t get();
      beat_t b;
      b = items[0];
      items.delete(0);
      return b;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

  endclass

  class cycle_log;

    longint items [$];

    function void put(longint value);
      items.push_back(value);
    endfunction

    function longint at(int n);
      return items[n];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

  endclass

  // Handshakes at the switch side of each lane's ports. Only a monitor bound into the lanes fills them, in a
  // build of its own, because the sign-off bench sees the cluster at its ports alone.
  bit       lane_monitor_present = 1'b0;
  bit       lane_log_on = 1'b0;
  cycle_log lane_in_log [8];
  cycle_log lane_out_log [8];

  function automatic beat_t make_beat(bit [31:0] data, bit first, bit last);
    return {first, last, data};
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("%08h%s%s", b[31:0], b[33] ? " tuser" : "", b[32] ? " tlast" : "");
  endfunction

  // arithmetic
  function automatic longint part_i(bit [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint part_q(bit [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  function automatic bit [15:0] sat16(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic longint sat40(longint value);
    if (value > ACC_MAX) begin
      return ACC_MAX;
    end
    if (value < ACC_MIN) begin
      return ACC_MIN;
    end
    return value;
  endfunction

  function automatic bit [15:0] round_sat(longint value, int shamt);
    longint rounded;
    if (shamt == 0) begin
      rounded = value;
    end else begin
      rounded = (value + (64'sd1 <<< (shamt - 1))) >>> shamt;
    end
    return sat16(rounded);
  endfunction

  function automatic bit [31:0] pack(bit [15:0] i_part, bit [15:0] q_part);
    return {q_part, i_part};
  endfunction

  function automatic bit uses_a(bit [3:0] opcode);
    return opcode inside {OP_MUL, OP_MAC, OP_MACC, OP_ADD, OP_SUB, OP_CONJ, OP_SHR, OP_CMP, OP_MULR};
  endfunction

  function automatic bit uses_b(bit [3:0] opcode);
    return opcode inside {OP_MUL, OP_MAC, OP_MACC, OP_ADD, OP_SUB, OP_CMP, OP_MULR};
  endfunction

  function automatic bit reads_kbuf(bit [47:0] operation);
    return operation[31] && uses_a(operation[47:44]);
  endfunction

  function automatic bit has_result(bit [3:0] opcode);
    return opcode inside {OP_MUL, OP_MAC, OP_MACC, OP_ADD, OP_SUB, OP_CONJ, OP_SHR, OP_CMP,
                          OP_MOVACC, OP_MULR, OP_LDI};
  endfunction

  class slc_lane_model;

    int index;

    // memories
    bit [63:0] ucode [256];
    bit [31:0] sbuf [2][512];
    bit        known [2][512];
    bit [31:0] low_hold;

    // registers
    bit [1:0] mode;
    bit [7:0] start_pc;
    bit [8:0] ag_base;
    bit [8:0] ag_stride;
    bit [8:0] ag_count;
    bit [8:0] ag_step;

    // buffers
    bit kowner;
    bit kvalid;
    int kcount;
    bit kfirst;
    bit klast;
    bit ffull;
    int fcount;
    bit ffirst;
    bit flast;
    bit synced;
    bit in_reset;

    // address generator
    int ag_outer;
    int ag_inner;
    int ag_reads;

    // sequencer
    bit active;
    bit halted;
    int pc;
    bit loop_on [4];
    int loop_left [4];
    int loop_start [4];
    int loop_end [4];

    // datapath
    bit [31:0] rf [16];
    rf_write_t rf_pending [$];
    longint acc_i [4];
    longint acc_q [4];
    longint op_time;
    bit seen_first;
    bit seen_last;
    bit allow_hazard;

    beat_fifo in_q;
    beat_fifo out_q;
    int pushes;
    int push_limit;
    int halts;

    function new(int lane_index);
      index = lane_index;
      in_q = new();
      out_q = new();
      for (int w = 0; w < 256; w++) begin
        ucode[w] = '0;
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 512; s++) begin
          sbuf[b][s] = '0;
          known[b][s] = 1'b0;
        end
      end
      for (int r = 0; r < 16; r++) begin
        rf[r] = '0;
      end
      for (int a = 0; a < 4; a++) begin
        acc_i[a] = 0;
        acc_q[a] = 0;
      end
      push_limit = 1 << 30;
      reset();
    endfunction

    // Return every register and state machine to its reset value; memories keep their words.
    function void reset();
      mode = 0;
      start_pc = 0;
      ag_base = 0;
      ag_stride = 1;
      ag_count = 1;
      ag_step = 0;
      kowner = 0;
      kvalid = 0;
      kcount = 0;
      kfirst = 0;
      klast = 0;
      ffull = 0;
      fcount = 0;
      ffirst = 0;
      flast = 0;
      synced = 0;
      ag_outer = 0;
      ag_inner = 0;
      ag_reads = 0;
      active = 0;
      halted = 0;
      pc = 0;
      for (int k = 0; k < 4; k++) begin
        loop_on[k] = 0;
        loop_left[k] = 0;
        loop_start[k] = 0;
        loop_end[k] = 0;
      end
      commit_all();
      seen_first = 0;
      seen_last = 0;
      low_hold = '0;
      in_q.clear();
      out_q.clear();
    endfunction

    // Forget the stream buffer contents, used where a reset cut a fill at an unknown sample.
    function void forget_buffers();
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 512; s++) begin
          known[b][s] = 1'b0;
        end
      end
    endfunction

    function bit running();
      return active;
    endfunction

    // run control
    function void start();
      active = 1;
      halted = 0;
      pc = start_pc;
      for (int k = 0; k < 4; k++) begin
        loop_on[k] = 0;
      end
    endfunction

    function void stop();
      active = 0;
    endfunction

    // fill side
    function void swap_now();
      kowner = !kowner;
      kvalid = 1;
      kcount = fcount;
      kfirst = ffirst;
      klast = flast;
      ffull = 0;
      fcount = 0;
      ffirst = 0;
      flast = 0;
      ag_outer = ag_base;
      ag_inner = 0;
      ag_reads = 0;
    endfunction

    function bit fill_take();
      beat_t b;
      bit moved;
      int phys;
      moved = 0;
      forever begin
        if (mode[0] == 1'b0 && !kvalid && ffull) begin
          swap_now();
          moved = 1;
        end
        if (ffull || in_q.size() == 0) begin
          break;
        end
        b = in_q.get();
        moved = 1;
        if (!synced && !b[33]) begin
          continue;
        end
        synced = 1;
        phys = kowner ? 0 : 1;
        if (fcount == 0) begin
          ffirst = b[33];
        end
        sbuf[phys][fcount] = b[31:0];
        known[phys][fcount] = 1'b1;
        fcount++;
        if (b[32] || fcount == 512) begin
          ffull = 1;
          flast = b[32];
        end
      end
      return moved;
    endfunction

    // kernel side
    function bit [31:0] kernel_read();
      int address;
      int count;
      bit [31:0] value;
      address = (ag_outer + ag_inner) % 512;
      value = sbuf[kowner][address];
      if (!known[kowner][address]) begin
        model_error($sformatf("lane %0d reads kernel sample %0d of buffer %0d (count %0d, valid %0d, mode %0d), which the model does not know",
                              index, address, kowner, kcount, kvalid, mode));
      end
      if (kfirst && address == 0) begin
        seen_first = 1;
      end
      if (klast && address == kcount - 1) begin
        seen_last = 1;
      end
      ag_inner = (ag_inner + ag_stride) % 512;
      ag_reads++;
      count = (ag_count == 0) ? 1 : ag_count;
      if (ag_reads >= count) begin
        ag_reads = 0;
        ag_inner = 0;
        ag_outer = (ag_outer + ag_step) % 512;
      end
      return value;
    endfunction

    function void commit_due();
      while (rf_pending.size() > 0 && rf_pending[0].due <= op_time) begin
        rf[rf_pending[0].index] = rf_pending[0].value;
        rf_pending.delete(0);
      end
    endfunction

    function void commit_all();
      while (rf_pending.size() > 0) begin
        rf[rf_pending[0].index] = rf_pending[0].value;
        rf_pending.delete(0);
      end
    endfunction

    function bit [31:0] rf_read(int r);
      foreach (rf_pending[n]) begin
        if (rf_pending[n].index == r && !allow_hazard) begin
          model_error($sformatf("lane %0d microcode reads r%0d less than %0d operations after its write",
                                index, r, WRITEBACK_CYCLES));
        end
      end
      return rf[r];
    endfunction

    // Execute one operation in this lane's datapath.
    function void execute(bit [47:0] operation);
      bit [3:0] opcode;
      int accumulator;
      int rd;
      int shamt;
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] result;
      longint product_i;
      longint product_q;
      opcode = operation[47:44];
      accumulator = operation[43:42];
      rd = operation[41:38];
      shamt = operation[26:23];
      commit_due();
      a = '0;
      b = '0;
      result = '0;
      if (operation[31] && !uses_a(opcode) && opcode != OP_LDI) begin
        model_error($sformatf("lane %0d: opcode %0d with the kernel-buffer bit is outside the model", index, opcode));
      end
      if (uses_a(opcode)) begin
        a = operation[31] ? kernel_read() : rf_read(operation[35:32]);
      end
      if (uses_b(opcode)) begin
        b = rf_read(operation[30:27]);
      end
      if ((operation[37] || operation[36]) && !has_result(opcode)) begin
        model_error($sformatf("lane %0d: opcode %0d has no result to write or push", index, opcode));
      end
      case (opcode)
        OP_MUL, OP_MAC, OP_MACC, OP_MULR: begin
          if (opcode == OP_MACC) begin
            product_i = part_i(a) * part_i(b) + part_q(a) * part_q(b);
            product_q = part_q(a) * part_i(b) - part_i(a) * part_q(b);
          end else begin
            product_i = part_i(a) * part_i(b) - part_q(a) * part_q(b);
            product_q = part_i(a) * part_q(b) + part_q(a) * part_i(b);
          end
          if (opcode == OP_MULR) begin
            result = pack(round_sat(product_i, shamt), round_sat(product_q, shamt));
          end else begin
            if (opcode == OP_MUL) begin
              acc_i[accumulator] = sat40(product_i);
              acc_q[accumulator] = sat40(product_q);
            end else begin
              acc_i[accumulator] = sat40(acc_i[accumulator] + product_i);
              acc_q[accumulator] = sat40(acc_q[accumulator] + product_q);
            end
            result = pack(round_sat(acc_i[accumulator], shamt), round_sat(acc_q[accumulator], shamt));
          end
        end
        OP_ADD: begin
          result = pack(sat16(part_i(a) + part_i(b)), sat16(part_q(a) + part_q(b)));
        end
        OP_SUB: begin
          result = pack(sat16(part_i(a) - part_i(b)), sat16(part_q(a) - part_q(b)));
        end
        OP_CONJ: begin
          result = pack(a[15:0], sat16(-part_q(a)));
        end
        OP_SHR: begin
          result = pack(16'(part_i(a) >>> shamt), 16'(part_q(a) >>> shamt));
        end
        OP_CMP: begin
          result = pack((part_i(a) > part_i(b)) ? 16'd1 : 16'd0, (part_q(a) > part_q(b)) ? 16'd1 : 16'd0);
        end
        OP_MOVACC: begin
          result = pack(round_sat(acc_i[accumulator], shamt), round_sat(acc_q[accumulator], shamt));
        end
        OP_LDI: begin
          result = operation[31:0];
        end
        OP_SWAP: begin
          if (mode[0]) begin
            if (ffull) begin
              swap_now();
            end
          end else begin
            kvalid = 0;
          end
        end
        default: begin
        end
      endcase
      if (operation[37] && has_result(opcode)) begin
        rf_pending.push_back('{due: op_time + WRITEBACK_CYCLES, index: rd, value: result});
      end
      if (operation[36] && has_result(opcode)) begin
        out_q.put(make_beat(result, seen_first, seen_last));
        seen_first = 0;
        seen_last = 0;
        pushes++;
      end
      op_time++;
    endfunction

    // Step the sequencer to the next operation without issuing it.
    function int fetch(output bit [47:0] operation);
      bit [63:0] instruction;
      int count;
      int k;
      operation = '0;
      for (int guard = 0; guard < 4096; guard++) begin
        if (!active) begin
          return FETCH_STOPPED;
        end
        instruction = ucode[pc];
        case (instruction[63:60])
          CL_LOOP: begin
            if (instruction[55]) begin
              // A count taken from the kernel buffer waits for a valid buffer, as a kernel read does.
              if (mode[0] == 1'b0 && !kvalid) begin
                return FETCH_BLOCKED;
              end
              count = kcount >> instruction[54:52];
            end else begin
              count = instruction[15:0];
            end
            if (count == 0) begin
              count = 1;
            end
            k = instruction[57:56];
            loop_on[k] = 1;
            loop_left[k] = count;
            loop_start[k] = (pc + 1) % 256;
            loop_end[k] = instruction[47:40];
            pc = (pc + 1) % 256;
          end
          CL_JUMP: begin
            pc = instruction[7:0];
          end
          CL_HALT: begin
            active = 0;
            halted = 1;
            halts++;
            return FETCH_HALTED;
          end
          CL_EXEC: begin
            operation = instruction[47:0];
            return FETCH_READY;
          end
          default: begin
            operation = '0;
            return FETCH_READY;
          end
        endcase
      end
      return FETCH_SPIN;
    endfunction

    function void advance();
      for (int k = 3; k >= 0; k--) begin
        if (loop_on[k] && loop_end[k] == pc) begin
          if (loop_left[k] > 1) begin
            loop_left[k]--;
            pc = loop_start[k];
            return;
          end
          loop_on[k] = 0;
        end
      end
      pc = (pc + 1) % 256;
    endfunction

    // Run a streaming lane until it waits for input, stops or uses its budget.
    function bit run_stream(int budget);
      bit [47:0] operation;
      bit moved;
      int status;
      moved = fill_take();
      if (in_reset || mode[0]) begin
        return moved;
      end
      for (int n = 0; n < budget; n++) begin
        if (pushes >= push_limit) begin
          break;
        end
        status = fetch(operation);
        if (status != FETCH_READY) begin
          if (status == FETCH_HALTED) begin
            moved = 1;
          end
          break;
        end
        if (reads_kbuf(operation) && !kvalid) begin
          break;
        end
        execute(operation);
        advance();
        moved = 1;
        void'(fill_take());
      end
      return moved;
    endfunction

    // register view
    function bit [31:0] status_word();
      return {13'd0, 3'(index), 8'(pc), 3'd0, ffull, kvalid, kowner, halted, active};
    endfunction

    function bit [31:0] kbuf_word();
      return {6'd0, kowner, kvalid, 6'd0, klast, kfirst, 6'd0, 10'(kcount)};
    endfunction

    function bit [31:0] fbuf_word();
      return {7'd0, ffull, 6'd0, flast, ffirst, 6'd0, 10'(fcount)};
    endfunction

  endclass

  class slc_cluster_model;

    int n_lanes;
    slc_lane_model lanes [8];

    // top registers
    bit [8:0] route_reg [10];
    bit [2:0] simd_master;
    bit [7:0] simd_members;
    bit [7:0] lane_run;
    bit [7:0] lane_reset;
    bit [7:0] irq_status;
    bit [7:0] irq_mask;
    bit core_reset;

    // switch
    int  active_src [10];
    bit  active_en [10];
    bit  pend_valid [10];
    bit [8:0] pend_route [10];
    bit  in_frame [10];
    bit  discard [10];
    beat_fifo ingress_q [10];
    beat_fifo expect_q [2];

    function new(int lanes_in_design);
      n_lanes = lanes_in_design;
      for (int k = 0; k < 8; k++) begin
        lanes[k] = new(k);
      end
      for (int e = 0; e < 10; e++) begin
        ingress_q[e] = new();
      end
      expect_q[0] = new();
      expect_q[1] = new();
      reset_core();
    endfunction

    function bit [7:0] lane_mask();
      return 8'((1 << n_lanes) - 1);
    endfunction

    // rst_n: everything in the core domain returns to reset
    function void reset_core();
      for (int e = 0; e < 10; e++) begin
        route_reg[e] = '0;
        active_src[e] = 0;
        active_en[e] = 0;
        pend_valid[e] = 0;
        pend_route[e] = '0;
        in_frame[e] = 0;
        discard[e] = 0;
        ingress_q[e].clear();
      end
      expect_q[0].clear();
      expect_q[1].clear();
      simd_master = 0;
      simd_members = 0;
      lane_run = 0;
      lane_reset = 0;
      irq_status = 0;
      irq_mask = 0;
      for (int k = 0; k < 8; k++) begin
        lanes[k].reset();
        lanes[k].in_reset = 0;
      end
    endfunction

    // switch
    function void apply_route(int e, bit [8:0] value);
      active_src[e] = value[3:0];
      active_en[e] = value[8];
      pend_valid[e] = 0;
      discard[e] = 1;
    endfunction

    function void write_route(int e, bit [8:0] value);
      route_reg[e] = value;
      if (in_frame[e]) begin
        pend_valid[e] = 1;
        pend_route[e] = value;
      end else begin
        apply_route(e, value);
      end
    endfunction

    function void egress_take(int e, beat_t b);
      if (discard[e]) begin
        if (!b[33]) begin
          return;
        end
        discard[e] = 0;
      end
      if (e >= 8) begin
        expect_q[e - 8].put(b);
      end else begin
        lanes[e].in_q.put(b);
      end
      in_frame[e] = !b[32];
      if (!in_frame[e] && pend_valid[e]) begin
        apply_route(e, pend_route[e]);
      end
    endfunction

    function bit egress_exists(int e);
      return (e >= 8) || (e < n_lanes);
    endfunction

    function bit switch_move();
      bit moved;
      bit named;
      beat_t b;
      moved = 0;
      for (int s = 0; s < 10; s++) begin
        while (ingress_q[s].size() > 0) begin
          named = 0;
          for (int e = 0; e < 10; e++) begin
            if (egress_exists(e) && active_en[e] && active_src[e] == s) begin
              named = 1;
            end
          end
          if (!named) begin
            break;
          end
          b = ingress_q[s].get();
          for (int e = 0; e < 10; e++) begin
            if (egress_exists(e) && active_en[e] && active_src[e] == s) begin
              egress_take(e, b);
            end
          end
          moved = 1;
        end
      end
      return moved;
    endfunction

    // Beat accepted at s_axis0 (port 0) or s_axis1 (port 1).
    function void stream_in(int port, beat_t b);
      ingress_q[8 + port].put(b);
      settle();
    endfunction

    // SIMD group
    function bit is_member(int k);
      return k < n_lanes && simd_members[k] && lanes[k].mode[0] && !lane_reset[k];
    endfunction

    function bit group_fills_full();
      for (int k = 0; k < n_lanes; k++) begin
        if (simd_members[k]) begin
          if (lane_reset[k] || !lanes[k].ffull) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit run_group(int budget);
      slc_lane_model master;
      bit [47:0] operation;
      bit moved;
      int status;
      moved = 0;
      if (simd_master >= n_lanes || lane_reset[simd_master]) begin
        return 0;
      end
      master = lanes[simd_master];
      if (master.mode != 2'd3) begin
        return 0;
      end
      for (int n = 0; n < budget; n++) begin
        if (master.pushes >= master.push_limit) begin
          break;
        end
        status = master.fetch(operation);
        if (status != FETCH_READY) begin
          if (status == FETCH_HALTED) begin
            moved = 1;
          end
          break;
        end
        if (operation[47:44] == OP_SWAP && !group_fills_full()) begin
          break;
        end
        for (int k = 0; k < n_lanes; k++) begin
          if (is_member(k)) begin
            lanes[k].execute(operation);
          end
        end
        if (!is_member(simd_master) && operation[36] && has_result(operation[47:44])) begin
          master.pushes++;
        end
        master.advance();
        moved = 1;
      end
      return moved;
    endfunction

    // Move beats and run lanes until nothing changes.
    function void settle();
      bit moved;
      for (int round = 0; round < 100000; round++) begin
        moved = switch_move();
        for (int k = 0; k < n_lanes; k++) begin
          if (!lane_reset[k]) begin
            if (lanes[k].run_stream(20000)) begin
              moved = 1;
            end
          end
        end
        if (run_group(20000)) begin
          moved = 1;
        end
        for (int k = 0; k < n_lanes; k++) begin
          while (lanes[k].out_q.size() > 0) begin
            ingress_q[k].put(lanes[k].out_q.get());
            moved = 1;
          end
          if (lanes[k].halts > 0) begin
            irq_status[k] = 1'b1;
            lanes[k].halts = 0;
          end
        end
        if (!moved) begin
          break;
        end
      end
    endfunction

    // Lane held in reset by LANE_RESET; its open frames at the egresses are closed.
    function void hold_lane(int k);
      for (int e = 0; e < 10; e++) begin
        if (egress_exists(e) && active_en[e] && active_src[e] == k && in_frame[e]) begin
          if (e >= 8) begin
            expect_q[e - 8].put(make_beat(32'd0, 1'b0, 1'b1));
          end else begin
            lanes[e].in_q.put(make_beat(32'd0, 1'b0, 1'b1));
          end
          in_frame[e] = 0;
          if (pend_valid[e]) begin
            apply_route(e, pend_route[e]);
          end
        end
      end
      if (ingress_q[k].size() > 0) begin
        model_error($sformatf("lane %0d reset with %0d beats still in the switch, outside the model",
                              k, ingress_q[k].size()));
      end
      lanes[k].reset();
      lanes[k].in_reset = 1;
      lanes[k].forget_buffers();
    endfunction

    // Beats that waited in the switch reach the fill after the release, which drops them until tuser.
    function void release_lane(int k);
      lanes[k].in_reset = 0;
    endfunction

    // APB
    function apb_result_t apb(bit [16:0] paddr, bit write, bit [31:0] wdata, bit [3:0] strb, bit quiet);
      apb_result_t r;
      int address;
      int lane;
      int offset;
      r.err = 0;
      r.rdata = '0;
      r.mask = '1;
      address = {paddr[16:2], 2'b00};
      if (core_reset || (write && strb != 4'hf)) begin
        r.err = 1;
        r.mask = '1;
        return r;
      end
      if (address >= 'h10000) begin
        offset = address - 'h10000;
        r = top_access(offset, write, wdata, quiet);
      end else begin
        lane = address >> 13;
        offset = address & 'h1fff;
        if (lane >= n_lanes || lane_reset[lane]) begin
          r.err = 1;
        end else begin
          r = lane_access(lane, offset, write, wdata, quiet);
        end
      end
      if (r.err) begin
        r.rdata = '0;
        r.mask = '1;
      end
      settle();
      return r;
    endfunction

    function apb_result_t top_access(int offset, bit write, bit [31:0] wdata, bit quiet);
      apb_result_t r;
      bit [7:0] rising;
      bit [7:0] falling;
      bit [7:0] value;
      r.err = 0;
      r.rdata = '0;
      r.mask = '1;
      value = wdata[7:0] & lane_mask();
      if (offset < 'h28) begin
        if (write) begin
          if (egress_exists(offset / 4)) begin
            write_route(offset / 4, {wdata[8], 4'd0, wdata[3:0]});
          end
        end else begin
          r.rdata = {23'd0, route_reg[offset / 4]};
        end
        return r;
      end
      case (offset)
        'h40: begin
          if (write) begin
            simd_master = wdata[2:0];
          end
          r.rdata = {29'd0, simd_master};
        end
        'h44: begin
          if (write) begin
            simd_members = value;
          end
          r.rdata = {24'd0, simd_members};
        end
        'h48: begin
          if (write) begin
            rising = value & ~lane_run;
            falling = ~value & lane_run;
            lane_run = value;
            for (int k = 0; k < n_lanes; k++) begin
              if (lane_reset[k]) begin
                continue;
              end
              if (rising[k]) begin
                lanes[k].start();
              end
              if (falling[k]) begin
                lanes[k].stop();
              end
            end
          end
          r.rdata = {24'd0, lane_run};
        end
        'h4c: begin
          if (write) begin
            rising = value & ~lane_reset;
            falling = ~value & lane_reset;
            for (int k = 0; k < n_lanes; k++) begin
              if (rising[k]) begin
                lane_reset[k] = 1'b1;
                hold_lane(k);
              end
              if (falling[k]) begin
                lane_reset[k] = 1'b0;
                release_lane(k);
                if (lane_run[k]) begin
                  model_error($sformatf("lane %0d released from reset with its run bit set, outside the model", k));
                end
              end
            end
          end
          r.rdata = {24'd0, lane_reset};
        end
        'h50: begin
          for (int k = 0; k < n_lanes; k++) begin
            r.rdata[k] = lanes[k].running();
          end
          if (!quiet) begin
            r.mask = '0;
          end
        end
        'h54: begin
          if (write) begin
            irq_status = irq_status & ~value;
          end
          r.rdata = {24'd0, irq_status};
          if (!quiet) begin
            r.mask = '0;
          end
        end
        'h58: begin
          if (write) begin
            irq_mask = value;
          end
          r.rdata = {24'd0, irq_mask};
        end
        'h5c: begin
          r.rdata = {16'h5c1a, 8'd0, 8'(n_lanes)};
        end
        default: begin
          r.err = 1;
        end
      endcase
      return r;
    endfunction

    function apb_result_t lane_access(int k, int offset, bit write, bit [31:0] wdata, bit quiet);
      apb_result_t r;
      slc_lane_model l;
      int word;
      int buffer;
      bit busy;
      l = lanes[k];
      r.err = 0;
      r.rdata = '0;
      r.mask = '1;
      busy = lane_run[k] || l.running();
      if (offset < 'h1800) begin
        if (busy) begin
          r.err = 1;
          return r;
        end
        word = (offset & 'h7ff) >> 3;
        if (offset < 'h800) begin
          if (write) begin
            if (offset[2]) begin
              l.ucode[word] = {wdata, l.low_hold};
            end else begin
              l.low_hold = wdata;
            end
          end
          r.rdata = offset[2] ? l.ucode[word][63:32] : l.ucode[word][31:0];
        end else begin
          buffer = (offset < 'h1000) ? 0 : 1;
          if (write) begin
            if (offset[2]) begin
              l.sbuf[buffer][2 * word] = l.low_hold;
              l.sbuf[buffer][2 * word + 1] = wdata;
              l.known[buffer][2 * word] = 1'b1;
              l.known[buffer][2 * word + 1] = 1'b1;
            end else begin
              l.low_hold = wdata;
            end
          end
          r.rdata = l.sbuf[buffer][2 * word + offset[2]];
          if (!l.known[buffer][2 * word + offset[2]]) begin
            r.mask = '0;
          end
        end
        return r;
      end
      case (offset)
        'h1800: begin
          if (write) begin
            l.mode = wdata[1:0];
          end
          r.rdata = {30'd0, l.mode};
        end
        'h1804: begin
          if (write) begin
            l.start_pc = wdata[7:0];
          end
          r.rdata = {24'd0, l.start_pc};
        end
        'h1808: begin
          if (write) begin
            r.err = 1;
          end
          r.rdata = l.status_word();
          // Compare the PC only after HALT, where it holds the HALT's address; elsewhere it depends on timing.
          r.mask = quiet ? (l.halted ? 32'h0007_ff1f : 32'h0007_001f) : 32'h0007_0000;
        end
        'h180c: begin
          if (write) begin
            l.ag_base = wdata[8:0];
          end
          r.rdata = {23'd0, l.ag_base};
        end
        'h1810: begin
          if (write) begin
            l.ag_stride = wdata[8:0];
          end
          r.rdata = {23'd0, l.ag_stride};
        end
        'h1814: begin
          if (write) begin
            l.ag_count = wdata[8:0];
          end
          r.rdata = {23'd0, l.ag_count};
        end
        'h1818: begin
          if (write) begin
            l.ag_step = wdata[8:0];
          end
          r.rdata = {23'd0, l.ag_step};
        end
        'h181c: begin
          if (write) begin
            if (busy) begin
              r.err = 1;
              return r;
            end
            l.kcount = wdata[9:0];
            l.kfirst = wdata[16];
            l.klast = wdata[17];
            l.kvalid = wdata[24];
            l.kowner = wdata[25];
          end
          r.rdata = l.kbuf_word();
          if (!quiet) begin
            r.mask = '0;
          end
        end
        'h1820: begin
          if (write) begin
            if (busy) begin
              r.err = 1;
              return r;
            end
            l.fcount = wdata[9:0];
            l.ffirst = wdata[16];
            l.flast = wdata[17];
            l.ffull = wdata[24];
          end
          r.rdata = l.fbuf_word();
          if (!quiet) begin
            r.mask = '0;
          end
        end
        default: begin
          r.err = 1;
        end
      endcase
      return r;
    endfunction

  endclass

endpackage
