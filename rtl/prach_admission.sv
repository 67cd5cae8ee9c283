module prach_admission #(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic [2:0] reps,
  input  logic [2:0] groups,
  input  logic [3:0] roots,
  input  logic [3:0] streams,
  input  logic [3:0] scale,
  input  logic [8:0] zone_len,
  input  logic [6:0] zones,
  input  logic [7:0] n_cs,
  output logic       admissible
);

  localparam int Passes = (256 + LANES - 1) / LANES;
  localparam int PassCycles = 256 + LANES;
  localparam logic [12:0] RootStreamCycles = 13'(Passes * PassCycles);

  logic [2:0]  stream_count;
  logic [5:0]  root_streams;
  logic [18:0] group_budget;
  logic [18:0] group_demand;
  logic [15:0] zone_span;
  logic [10:0] preamble_count;
  logic [16:0] shift_span;
  logic [16:0] zone_cover;
  logic        fields_valid;
  logic        rule_met;

  // field ranges
  assign zone_span = 16'(zones) * 16'(zone_len);
  assign preamble_count = 11'(zones) * 11'(roots);

  // a zone holds the N_CS * 256 / 139 lags of one cyclic shift, compared
  // here with both sides taken times 139
  assign shift_span = {1'b0, n_cs, 8'd0};
  assign zone_cover = 17'(zone_len) * 17'd139;
  assign fields_valid = (reps >= 3'd1) & (reps <= 3'd6)
                      & (groups != 3'd0)
                      & (roots >= 4'd1) & (roots <= 4'd8)
                      & (streams != 4'd0)
                      & (scale <= 4'd8)
                      & (zone_len >= 9'd4) & (zone_len <= 9'd256)
                      & (zones != 7'd0)
                      & (zone_span <= 16'd256)
                      & (preamble_count <= 11'd64)
                      & (shift_span <= zone_cover);

  // three-group rule
  assign stream_count = 3'(streams[0]) + 3'(streams[1]) + 3'(streams[2]) + 3'(streams[3]);
  assign root_streams = 6'(stream_count) * 6'(roots);
  assign group_budget = 19'(reps) * 19'd33333;
  assign group_demand = 19'(root_streams) * 19'(RootStreamCycles);
  assign rule_met = (groups < 3'd3) | (group_budget >= group_demand);

  // registered once, since a register is written at the end of a write's first
  // cycle and the next transfer's first cycle starts an edge later at the earliest
  always_ff @(posedge clk) begin
    admissible <= fields_valid & rule_met;
  end

endmodule
