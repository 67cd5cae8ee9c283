module prach_cic (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_user,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic               out_flag,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               busy
);

  logic [2:0]  count;
  logic [2:0]  phase;
  logic        occasion;
  logic        flag;

  logic        stage1_valid;
  logic        stage1_last;
  logic        stage1_flag;
  logic        stage2_valid;
  logic        stage2_last;
  logic        stage2_flag;
  logic        stage3_last;
  logic        stage3_flag;

  logic [24:0] integrator1_i;
  logic [24:0] integrator1_q;
  logic [24:0] integrator2_i;
  logic [24:0] integrator2_q;
  logic [24:0] integrator3_i;
  logic [24:0] integrator3_q;

  logic [24:0] previous3_i;
  logic [24:0] previous3_q;
  logic [24:0] previous1_i;
  logic [24:0] previous1_q;
  logic [24:0] previous2_i;
  logic [24:0] previous2_q;
  logic [24:0] comb1_i;
  logic [24:0] comb1_q;
  logic [24:0] comb2_i;
  logic [24:0] comb2_q;
  // only bits 24:9 of the last comb leave the filter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] comb3_i;
  logic [24:0] comb3_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // decimation phase and occasion flag
  assign phase = in_user ? 3'd0 : count;
  assign flag = (phase == 3'd0) ? in_user : occasion;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      occasion <= 1'b0;
    end else if (in_valid) begin
      count <= phase + 3'd1;
      occasion <= flag;
    end else if (clear) begin
      occasion <= 1'b0;
    end
  end

  // integrators, one stage per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_last <= in_valid & (phase == 3'd7);
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      stage3_last <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_flag <= flag;
    end
    if (stage1_valid) begin
      stage2_flag <= stage1_flag;
    end
    if (stage2_valid) begin
      stage3_flag <= stage2_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator1_i <= '0;
      integrator1_q <= '0;
    end else if (in_valid) begin
      integrator1_i <= integrator1_i + 25'(in_i);
      integrator1_q <= integrator1_q + 25'(in_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator2_i <= '0;
      integrator2_q <= '0;
    end else if (stage1_valid) begin
      integrator2_i <= integrator2_i + integrator1_i;
      integrator2_q <= integrator2_q + integrator1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator3_i <= '0;
      integrator3_q <= '0;
    end else if (stage2_valid) begin
      integrator3_i <= integrator3_i + integrator2_i;
      integrator3_q <= integrator3_q + integrator2_q;
    end
  end

  // combs at the last phase
  assign comb1_i = integrator3_i - previous3_i;
  assign comb1_q = integrator3_q - previous3_q;
  assign comb2_i = comb1_i - previous1_i;
  assign comb2_q = comb1_q - previous1_q;
  assign comb3_i = comb2_i - previous2_i;
  assign comb3_q = comb2_q - previous2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous3_i <= '0;
      previous3_q <= '0;
      previous1_i <= '0;
      previous1_q <= '0;
      previous2_i <= '0;
      previous2_q <= '0;
    end else if (stage3_last) begin
      previous3_i <= integrator3_i;
      previous3_q <= integrator3_q;
      previous1_i <= comb1_i;
      previous1_q <= comb1_q;
      previous2_i <= comb2_i;
      previous2_q <= comb2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_last) begin
      out_flag <= stage3_flag;
      out_i <= comb3_i[24:9];
      out_q <= comb3_q[24:9];
    end
  end

  assign busy = stage1_valid | stage2_valid | stage3_last | out_valid;

endmodule
