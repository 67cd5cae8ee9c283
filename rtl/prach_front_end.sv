module prach_front_end (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               accept,
  input  logic               user,
  input  logic [31:0]        data,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               out_valid,
  output logic [32:0]        out_data,
  output logic               busy
);

  logic               in_valid;
  logic               in_user;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic               mixer_valid;
  logic               mixer_user;
  logic signed [15:0] mixer_i;
  logic signed [15:0] mixer_q;
  logic               cic_valid;
  logic               cic_flag;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;
  logic               cic_busy;
  logic               fir_flag;
  logic signed [15:0] fir_i;
  logic signed [15:0] fir_q;
  logic               fir_busy;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_user <= user;
      in_i <= data[31:16];
      in_q <= data[15:0];
    end
  end

  prach_mixer mixer (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_user  (in_user),
    .in_i     (in_i),
    .in_q     (in_q),
    .cosine   (cosine),
    .sine     (sine),
    .out_valid(mixer_valid),
    .out_user (mixer_user),
    .out_i    (mixer_i),
    .out_q    (mixer_q)
  );

  // a start clears the flag of a decimation left unfinished by the last stop,
  // so that no flag of the old run reaches the FIFO
  prach_cic cic (
    .clk      (clk),
    .rst      (rst),
    .clear    (start),
    .in_valid (mixer_valid),
    .in_user  (mixer_user),
    .in_i     (mixer_i),
    .in_q     (mixer_q),
    .out_valid(cic_valid),
    .out_flag (cic_flag),
    .out_i    (cic_i),
    .out_q    (cic_q),
    .busy     (cic_busy)
  );

  prach_fir fir (
    .clk      (clk),
    .rst      (rst),
    .clear    (start),
    .in_valid (cic_valid),
    .in_flag  (cic_flag),
    .in_i     (cic_i),
    .in_q     (cic_q),
    .out_valid(out_valid),
    .out_flag (fir_flag),
    .out_i    (fir_i),
    .out_q    (fir_q),
    .busy     (fir_busy)
  );

  assign out_data = {fir_flag, fir_i, fir_q};
  assign busy = in_valid | mixer_valid | cic_busy | fir_busy;

endmodule
