module prach_energy (
  input  logic        clk,
  input  logic [33:0] result,
  output logic [31:0] energy
);

  logic signed [16:0] result_i;
  logic signed [16:0] result_q;
  logic        [30:0] square_i;
  logic        [30:0] square_q;

  assign result_i = result[33:17];
  assign result_q = result[16:0];

  // squares, at most 2^30 each
  always_ff @(posedge clk) begin
    square_i <= 31'(34'(result_i) * 34'(result_i));
    square_q <= 31'(34'(result_q) * 34'(result_q));
  end

  always_ff @(posedge clk) begin
    energy <= 32'(square_i) + 32'(square_q);
  end

endmodule
