module prach_report (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] record,
  output logic        room,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  logic        second_valid;
  logic [63:0] second;
  logic        leave;

  assign leave = rpt_valid & rpt_ready;
  assign room = !second_valid;

  // oldest entry drives the link
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (second_valid) begin
        rpt_valid <= 1'b1;
        second_valid <= !leave;
      end else if (rpt_valid && !leave) begin
        second_valid <= push;
      end else begin
        rpt_valid <= push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      if (leave) begin
        rpt_data <= second;
      end
    end else if (!rpt_valid || leave) begin
      if (push) begin
        rpt_data <= record;
      end
    end else if (push) begin
      second <= record;
    end
  end

endmodule
