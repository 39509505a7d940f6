// Lockstep comparison

package lockstep_pkg;

  string bench = "lockstep";
  int    cycle = 0;
  int    compared = 0;
  int    unknown = 0;
  int    unknown_by_output [string];
  int    unknown_last [string];
  int    mismatches = 0;
  int    first_mismatch = -1;
  int    resets = 0;
  int    idle_resets = 0;
  int    reset_checks = 0;
  int    flush_checks = 0;
  bit    rtl_checks = 1'b0;

  function automatic void fail(input string what);
    mismatches++;
    if (first_mismatch < 0) begin
      first_mismatch = cycle;
    end
    if (mismatches <= 8) begin
      $display("error: %s: cycle %0d: %s", bench, cycle, what);
    end
  endfunction

  // Compare one output of both copies. Every bit that the base drives to 0
  // or 1 must have the same value in the low-power copy. A bit that the base
  // leaves unknown is not compared, because the base SRAM model gives X after
  // an edge without chip enable where the gated bank holds its word.
  function automatic void compare(input string name, input logic [255:0] base, input logic [255:0] low_power,
                                  input int width);
    logic [255:0] shown;
    bit           differs;
    shown = (width >= 256) ? '1 : ((256'd1 << width) - 256'd1);
    compared++;
    if (!$isunknown(base)) begin
      differs = (base !== low_power);
    end else begin
      unknown++;
      unknown_by_output[name]++;
      unknown_last[name] = cycle;
      differs = 1'b0;
      for (int i = 0; i < width; i++) begin
        if ((base[i] === 1'b0 || base[i] === 1'b1) && low_power[i] !== base[i]) begin
          differs = 1'b1;
        end
      end
    end
    if (differs) begin
      fail($sformatf("%s differs: base %0h, low-power %0h", name, base & shown, low_power & shown));
    end
  endfunction

  function automatic void summary(input string details);
    if (rtl_checks && reset_checks != resets) begin
      fail($sformatf("%0d resets but %0d checks of the gated state after them", resets, reset_checks));
    end
    $display("%s: %0d cycles, %0d resets (%0d while idle), %0d output values compared, %0d with unknown base bits",
             bench, cycle, resets, idle_resets, compared, unknown);
    if (rtl_checks) begin
      $display("%s: gated state checked after %0d resets, and after the flush of NOP through M3, AC and WB after %0d",
               bench, reset_checks, flush_checks);
    end
    if (details != "") begin
      $display("%s: %s", bench, details);
    end
    foreach (unknown_by_output[name]) begin
      $display("%s: %s has unknown base bits in %0d cycles, the last %0d", bench, name, unknown_by_output[name],
               unknown_last[name]);
    end
    if (mismatches != 0) begin
      $display("%s: FAIL, %0d mismatches from cycle %0d", bench, mismatches, first_mismatch);
    end else begin
      $display("%s: PASS", bench);
    end
  endfunction

endpackage
