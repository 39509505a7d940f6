// Stream port, low-power version: the stream buffers gate their banks' clocks

module slc_stream_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        simd,
  input  wire [33:0] sw_in_data,
  input  wire        sw_in_valid,
  output wire        sw_in_ready,
  output wire [33:0] sw_out_data,
  output wire        sw_out_valid,
  input  wire        sw_out_ready,
  input  wire        kernel_read,
  input  wire        kernel_swap,
  input  wire        ex0_push,
  output wire [31:0] sample,
  output wire        sample_first,
  output wire        sample_last,
  input  wire        push,
  input  wire [33:0] push_data,
  output wire        kbuf_valid,
  output wire [9:0]  kbuf_count,
  output wire        fill_full,
  output wire        out_credit,
  output wire        grp_room,
  input  wire [8:0]  ag_base,
  input  wire [8:0]  ag_stride,
  input  wire [8:0]  ag_count,
  input  wire [8:0]  ag_step,
  input  wire        kbuf_we,
  input  wire        fbuf_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 31:26, 23:18 and 15:10 of KBUF and FBUF are reserved
  input  wire [31:0] buf_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0] kbuf_state,
  output wire [31:0] fbuf_state,
  input  wire        mem_req,
  input  wire        mem_we,
  input  wire        mem_sel,
  input  wire [7:0]  mem_addr,
  input  wire [63:0] mem_wdata,
  output wire [63:0] mem_rdata
);

  // input skid
  reg         ready;
  wire        skid_ready;
  wire [33:0] head;
  wire        head_valid;
  reg         full;
  reg         owner;

  // A memory access to the fill's buffer holds the fill for that cycle, so
  // that the arriving word is not lost.
  wire        fill_blocked = mem_req & (mem_sel ^ owner);

  slc_skid #(.WIDTH(34)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (sw_in_data),
    .in_valid  (sw_in_valid & ready),
    .in_ready  (skid_ready),
    .out_data  (head),
    .out_valid (head_valid),
    .out_ready (~full & ~fill_blocked)
  );

  assign sw_in_ready = ready;

  // fill state
  reg  [9:0]  fill_count;
  reg         fill_first;
  reg         fill_last;
  reg         aligned;
  reg  [31:0] held_sample;

  wire        head_first = head[33];
  wire        head_last = head[32];
  wire [31:0] head_sample = head[31:0];
  wire        accept = head_valid & ~full & ~fill_blocked;
  wire        store = accept & (aligned | head_first);
  wire        odd = fill_count[0];
  wire        closes = head_last | (fill_count[8:0] == 9'h1FF);

  // Samples are written in pairs. A frame that ends on an even index writes its
  // last word at once, with a zero upper half.
  wire        fill_we = store & (odd | head_last);
  wire [7:0]  fill_addr = fill_count[8:1];
  wire [63:0] fill_wdata = odd ? {head_sample, held_sample} : {32'd0, head_sample};

  // kernel state
  reg         kernel_valid;
  reg  [9:0]  kernel_count;
  reg         kernel_first;
  reg         kernel_last;
  reg  [8:0]  kernel_end;

  // Swap at once on a SWAP with the fill buffer full. In streaming mode, also
  // swap whenever the kernel holds no buffer. Register writes hold the swap
  // off for a cycle.
  wire swap = full & ~kbuf_we & ~fbuf_we & (kernel_swap | (~simd & ~kernel_valid));
  wire release_kernel = kernel_swap & ~simd;

  wire full_next = fbuf_we ? buf_wdata[24] : swap ? 1'b0 : (store & closes) ? 1'b1 : full;

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= full_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 10'd0;
      fill_first <= 1'b0;
      fill_last <= 1'b0;
    end else if (fbuf_we) begin
      fill_count <= buf_wdata[9:0];
      fill_first <= buf_wdata[16];
      fill_last <= buf_wdata[17];
    end else if (swap) begin
      fill_count <= 10'd0;
      fill_first <= 1'b0;
      fill_last <= 1'b0;
    end else if (store) begin
      fill_count <= fill_count + 10'd1;
      if (fill_count == 10'd0) begin
        fill_first <= head_first;
      end
      if (closes) begin
        fill_last <= head_last;
      end
    end
  end

  always @(posedge clk) begin
    if (store & ~odd) begin
      held_sample <= head_sample;
    end
  end

  // drop beats after reset until one with tuser
  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (store) begin
      aligned <= 1'b1;
    end
  end

  // Predict the skid's spare entry so that sw_in_ready is one flop that is low
  // in reset and while the fill buffer is full. The head also stays while a
  // memory access holds the fill.
  wire take = sw_in_valid & ready;
  wire spare_next = head_valid & (full | fill_blocked) & (take | ~skid_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~spare_next & ~full_next;
    end
  end

  // hand buffers over
  always @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
      kernel_valid <= 1'b0;
      kernel_count <= 10'd0;
      kernel_first <= 1'b0;
      kernel_last <= 1'b0;
      kernel_end <= 9'h1FF;
    end else if (kbuf_we) begin
      owner <= buf_wdata[25];
      kernel_valid <= buf_wdata[24];
      kernel_count <= buf_wdata[9:0];
      kernel_first <= buf_wdata[16];
      kernel_last <= buf_wdata[17];
      kernel_end <= buf_wdata[8:0] - 9'd1;
    end else if (swap) begin
      owner <= ~owner;
      kernel_valid <= 1'b1;
      kernel_count <= fill_count;
      kernel_first <= fill_first;
      kernel_last <= fill_last;
      kernel_end <= fill_count[8:0] - 9'd1;
    end else if (release_kernel) begin
      kernel_valid <= 1'b0;
    end
  end

  // The sequencer sees the outcome of a SWAP in EX0 in the same cycle, so the
  // operation after it can read the new buffer.
  assign kbuf_valid = kernel_swap ? (full | (simd & kernel_valid)) : kernel_valid;
  assign kbuf_count = (kernel_swap & full) ? fill_count : kernel_count;
  assign fill_full = full;

  assign kbuf_state = {6'd0, owner, kernel_valid, 6'd0, kernel_last, kernel_first, 6'd0, kernel_count};
  assign fbuf_state = {7'd0, full, 6'd0, fill_last, fill_first, 6'd0, fill_count};

  // kernel address generator
  wire [8:0] index;

  slc_dp_addr_gen u_ag (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (swap | kbuf_we),
    .advance (kernel_read),
    .base    (ag_base),
    .stride  (ag_stride),
    .count   (ag_count),
    .step    (ag_step),
    .index   (index)
  );

  // note the buffer, half and frame marks of each read for RD
  reg read_owner;
  reg read_half;
  reg read_first;
  reg read_last;

  always @(posedge clk) begin
    read_owner <= owner;
    read_half <= index[0];
    read_first <= kernel_first & (index == 9'd0);
    read_last <= kernel_last & (index == kernel_end);
  end

  // route the configuration port, the kernel and the fill to the buffers
  wire        config0 = mem_req & ~mem_sel;
  wire        config1 = mem_req & mem_sel;
  wire [63:0] rdata0;
  wire [63:0] rdata1;
  reg         mem_sel_held;

  slc_sbuf_mem u_sbuf0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (config0 | (owner ? fill_we : kernel_read)),
    .we    (config0 ? mem_we : owner),
    .addr  (config0 ? mem_addr : owner ? fill_addr : index[8:1]),
    .wdata (config0 ? mem_wdata : fill_wdata),
    .rdata (rdata0)
  );

  slc_sbuf_mem u_sbuf1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (config1 | (owner ? kernel_read : fill_we)),
    .we    (config1 ? mem_we : ~owner),
    .addr  (config1 ? mem_addr : owner ? index[8:1] : fill_addr),
    .wdata (config1 ? mem_wdata : fill_wdata),
    .rdata (rdata1)
  );

  // select the kernel sample and the configuration word
  wire [63:0] kernel_word = read_owner ? rdata1 : rdata0;

  assign sample = read_half ? kernel_word[63:32] : kernel_word[31:0];
  assign sample_first = read_first;
  assign sample_last = read_last;

  always @(posedge clk) begin
    if (mem_req) begin
      mem_sel_held <= mem_sel;
    end
  end

  assign mem_rdata = mem_sel_held ? rdata1 : rdata0;

  // output queue
  slc_dp_out_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ex0_push   (ex0_push),
    .push       (push),
    .push_data  (push_data),
    .out_data   (sw_out_data),
    .out_valid  (sw_out_valid),
    .out_ready  (sw_out_ready),
    .credit     (out_credit),
    .room       (grp_room)
  );

endmodule
