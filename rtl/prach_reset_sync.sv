module prach_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic busy
);

  logic stage1;
  logic stage2;
  logic logic_stage1;
  logic logic_stage2;
  logic settled;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls between edges, so two more flops bring it into the clock and
  // the reset seen by the logic changes only at an edge
  always_ff @(posedge clk) begin
    logic_stage1 <= stage2;
    logic_stage2 <= logic_stage1;
  end

  // settled is high when both logic stages are, so it falls as soon as a
  // second pulse reaches logic_stage1, also in the one cycle in which
  // logic_stage2 releases between two close pulses
  always_ff @(posedge clk) begin
    settled <= stage2 & logic_stage1;
  end

  // the pin drives the reset directly in test mode
  assign rst = test_mode ? !rst_n : !logic_stage2;
  assign busy = test_mode ? !rst_n : !settled;

endmodule
