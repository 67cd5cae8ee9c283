module prach_fir (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_flag,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic               out_flag,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               busy
);

  logic               phase;
  logic               position;
  logic               first_flag;
  logic signed [15:0] delay_i [15];
  logic signed [15:0] delay_q [15];

  logic               mac_active;
  logic [2:0]         mac_tap;
  logic               mac_flag;
  logic               pre_valid;
  logic [2:0]         pre_tap;
  logic signed [16:0] pre_i;
  logic signed [16:0] pre_q;
  logic signed [15:0] coefficient;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               sum_done;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic               result_valid;
  logic               delay_valid;

  // delay line and decimation phase
  assign position = in_flag ? 1'b0 : phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      first_flag <= 1'b0;
      for (int k = 0; k < 15; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
    end else if (in_valid) begin
      phase <= ~position;
      if (~position) begin
        first_flag <= in_flag;
      end
      delay_i[0] <= in_i;
      delay_q[0] <= in_q;
      for (int k = 1; k < 15; k++) begin
        delay_i[k] <= delay_i[k - 1];
        delay_q[k] <= delay_q[k - 1];
      end
    end else if (clear) begin
      first_flag <= 1'b0;
    end
  end

  // tap sequence over eight cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_active <= 1'b0;
      mac_tap <= '0;
    end else if (in_valid & position) begin
      mac_active <= 1'b1;
      mac_tap <= '0;
    end else if (mac_active) begin
      mac_active <= (mac_tap != 3'd7);
      mac_tap <= mac_tap + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & position) begin
      mac_flag <= first_flag | in_flag;
    end
  end

  // folded pre-add
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= mac_active;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_active) begin
      pre_tap <= mac_tap;
      if (mac_tap == 3'd7) begin
        pre_i <= 17'(delay_i[7]);
        pre_q <= 17'(delay_q[7]);
      end else begin
        pre_i <= 17'(delay_i[4'(mac_tap)]) + 17'(delay_i[4'd14 - 4'(mac_tap)]);
        pre_q <= 17'(delay_q[4'(mac_tap)]) + 17'(delay_q[4'd14 - 4'(mac_tap)]);
      end
    end
  end

  // coefficients
  always_comb begin
    case (pre_tap)
      3'd0: coefficient = -16'sd169;
      3'd1: coefficient = 16'sd20;
      3'd2: coefficient = 16'sd916;
      3'd3: coefficient = 16'sd28;
      3'd4: coefficient = -16'sd3081;
      3'd5: coefficient = -16'sd720;
      3'd6: coefficient = 16'sd10522;
      default: coefficient = 16'sd17736;
    endcase
  end

  // products
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= pre_valid;
      product_first <= pre_valid & (pre_tap == 3'd0);
      product_last <= pre_valid & (pre_tap == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      product_i <= pre_i * coefficient;
      product_q <= pre_q * coefficient;
    end
  end

  // accumulation
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        sum_i <= product_i;
        sum_q <= product_q;
      end else begin
        sum_i <= sum_i + product_i;
        sum_q <= sum_q + product_q;
      end
    end
  end

  // scaling and saturation
  assign shifted_i = 17'(sum_i >>> 15);
  assign shifted_q = 17'(sum_q >>> 15);

  always_ff @(posedge clk) begin
    if (sum_done) begin
      out_flag <= mac_flag;
      if (shifted_i[16] != shifted_i[15]) begin
        out_i <= shifted_i[16] ? -16'sh8000 : 16'sh7fff;
      end else begin
        out_i <= shifted_i[15:0];
      end
      if (shifted_q[16] != shifted_q[15]) begin
        out_q <= shifted_q[16] ? -16'sh8000 : 16'sh7fff;
      end else begin
        out_q <= shifted_q[15:0];
      end
    end
  end

  // the result register holds for at least 16 edges, so only the valid bit is
  // delayed to place the FIFO write 20 edges after the last input sample
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      delay_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      result_valid <= sum_done;
      delay_valid <= result_valid;
      out_valid <= delay_valid;
    end
  end

  assign busy = mac_active | pre_valid | product_valid | sum_done | result_valid | delay_valid | out_valid;

endmodule
