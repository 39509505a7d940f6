// Configuration answer check

module slc_cfg_answer_check (
  input wire clk,
  input wire rst_n,
  input wire stage_valid,
  input wire answer_wanted
);

  // Judge nothing until a reset has reached the module.
  reg armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Fail when an access ends after presetn dropped its answer. Sign-off's
  // coverage excludes that branch as unreachable, so the exclusion would no
  // longer hold.
  always @(posedge clk) begin
    if (armed && rst_n) begin
      answer_wanted_when_staged: assert (!stage_valid || answer_wanted)
        else $error("excluded branch reached: an access in the core ended after presetn dropped its answer");
    end
  end

endmodule

bind slc_cfg_master slc_cfg_answer_check u_answer_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .stage_valid   (stage_valid),
  .answer_wanted (answer_wanted)
);
