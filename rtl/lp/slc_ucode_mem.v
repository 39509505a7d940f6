// Microcode memory, 256 x 64 on two 256 x 32 banks, low-power version: the
// banks' clock passes only in the cycles in which they are enabled

module slc_ucode_mem (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire gclk;

  // Both banks share the enable, so they share one gate. It passes every
  // edge while scan shifts.
  slc_clock_gate u_cg (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // low half, bits 31:0
  fakeram7_256x32 u_bank_lo (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (rdata[31:0])
  );

  // high half, bits 63:32
  fakeram7_256x32 u_bank_hi (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:32]),
    .rd_out  (rdata[63:32])
  );

endmodule
