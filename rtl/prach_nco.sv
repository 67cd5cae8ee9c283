module prach_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic               start,
  input  logic [15:0]        freq,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [15:0] phase;
  logic [11:0] table_cosine;
  logic [11:0] table_sine;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      phase <= '0;
    end else if (active) begin
      phase <= phase + freq;
    end
  end

  prach_nco_table nco_table (
    .index (phase[15:8]),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  // the registered entry belongs to the phase of the previous cycle
  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

endmodule
