module prach_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_user,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               out_valid,
  output logic               out_user,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_qc;
  logic signed [27:0] product_is;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  // rotation by exp(-j phase)
  assign product_ic = in_i * cosine;
  assign product_qs = in_q * sine;
  assign product_qc = in_q * cosine;
  assign product_is = in_i * sine;
  assign sum_i = 29'(product_ic) + 29'(product_qs);
  assign sum_q = 29'(product_qc) - 29'(product_is);
  assign shifted_i = 18'(sum_i >>> 11);
  assign shifted_q = 18'(sum_q >>> 11);

  // saturation to 16 bits
  always_comb begin
    if (shifted_i > 18'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (shifted_i < -18'sd32768) begin
      saturated_i = -16'sh8000;
    end else begin
      saturated_i = shifted_i[15:0];
    end
    if (shifted_q > 18'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (shifted_q < -18'sd32768) begin
      saturated_q = -16'sh8000;
    end else begin
      saturated_q = shifted_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_user <= in_user;
      out_i <= saturated_i;
      out_q <= saturated_q;
    end
  end

endmodule
