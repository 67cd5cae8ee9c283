module prach_lane (
  input  logic                clk,
  input  logic                sample_first,
  input  logic signed [7:0]   sample_i,
  input  logic signed [7:0]   sample_q,
  input  logic                hold_load,
  input  logic                hold_shift,
  input  logic        [15:0]  replica_in,
  output logic        [15:0]  replica_out,
  input  logic        [33:0]  result_in,
  output logic        [33:0]  result
);

  logic               input_first;
  logic signed [7:0]  input_i;
  logic signed [7:0]  input_q;
  logic signed [7:0]  replica_i;
  logic signed [7:0]  replica_q;

  logic               product_first;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  logic signed [24:0] base_i;
  logic signed [24:0] base_q;
  logic signed [24:0] accumulator_i;
  logic signed [24:0] accumulator_q;

  logic signed [16:0] holding_i;
  logic signed [16:0] holding_q;

  // input and replica registers
  always_ff @(posedge clk) begin
    input_first <= sample_first;
    input_i <= sample_i;
    input_q <= sample_q;
    replica_i <= replica_in[15:8];
    replica_q <= replica_in[7:0];
  end

  assign replica_out = {replica_i, replica_q};

  // products
  always_ff @(posedge clk) begin
    product_first <= input_first;
    product_ii <= 16'(input_i) * 16'(replica_i);
    product_qq <= 16'(input_q) * 16'(replica_q);
    product_qi <= 16'(input_q) * 16'(replica_i);
    product_iq <= 16'(input_i) * 16'(replica_q);
  end

  // accumulators, restarted by the first sample of a pass
  assign base_i = product_first ? 25'sd0 : accumulator_i;
  assign base_q = product_first ? 25'sd0 : accumulator_q;

  always_ff @(posedge clk) begin
    accumulator_i <= base_i + 25'(product_ii) + 25'(product_qq);
    accumulator_q <= base_q + 25'(product_qi) - 25'(product_iq);
  end

  // holding registers, drained towards lane 0
  always_ff @(posedge clk) begin
    if (hold_load) begin
      holding_i <= accumulator_i[24:8];
      holding_q <= accumulator_q[24:8];
    end else if (hold_shift) begin
      holding_i <= result_in[33:17];
      holding_q <= result_in[16:0];
    end
  end

  assign result = {holding_i, holding_q};

endmodule
