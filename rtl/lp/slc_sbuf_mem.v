// Stream buffer, 256 x 64 on two 128 x 64 banks, low-power version: each
// bank's clock passes only in the cycles in which the bank is enabled

module slc_sbuf_mem (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire [63:0] rdata_lo;
  wire [63:0] rdata_hi;
  wire        ce_lo = ce & ~addr[7];
  wire        ce_hi = ce & addr[7];
  wire        clk_lo;
  wire        clk_hi;
  reg         bank_sel;

  // A bank samples its inputs only at an edge with its enable high, so an
  // edge without it does nothing that a read uses: gate it off. The gates
  // pass every edge while scan shifts.
  slc_clock_gate u_cg_lo (
    .clk         (clk),
    .enable      (ce_lo),
    .test_enable (scan_en),
    .gclk        (clk_lo)
  );

  slc_clock_gate u_cg_hi (
    .clk         (clk),
    .enable      (ce_hi),
    .test_enable (scan_en),
    .gclk        (clk_hi)
  );

  // words 0 to 127
  fakeram7_128x64 u_bank0 (
    .clk     (clk_lo),
    .ce_in   (ce_lo),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_lo)
  );

  // words 128 to 255
  fakeram7_128x64 u_bank1 (
    .clk     (clk_hi),
    .ce_in   (ce_hi),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_hi)
  );

  // Hold the bank of the last read so the output stays valid until the next access.
  always @(posedge clk) begin
    if (ce && !we) begin
      bank_sel <= addr[7];
    end
  end

  assign rdata = bank_sel ? rdata_hi : rdata_lo;

endmodule
