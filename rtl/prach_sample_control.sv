module prach_sample_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        fabric_rst,
  input  logic        enable,
  input  logic        core_running,
  input  logic [15:0] cfg_freq,
  input  logic [3:0]  cfg_streams,
  output logic        running,
  output logic        start,
  output logic [15:0] freq,
  output logic [3:0]  streams
);

  logic enable_seen;
  logic enable_previous;
  logic core_running_seen;

  // enable and core running crossings
  prach_sync enable_sync (
    .clk(clk),
    .rst(rst | fabric_rst),
    .d  (enable),
    .q  (enable_seen)
  );

  prach_sync core_running_sync (
    .clk(clk),
    .rst(rst | core_rst),
    .d  (core_running),
    .q  (core_running_seen)
  );

  always_ff @(posedge clk) begin
    if (rst | fabric_rst) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable_seen;
    end
  end

  // start and stop
  assign start = enable_seen & ~enable_previous & ~running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (~enable_seen & ~core_running_seen) begin
      running <= 1'b0;
    end
  end

  // configuration copies
  always_ff @(posedge clk) begin
    if (rst) begin
      freq <= '0;
      streams <= '0;
    end else if (start) begin
      freq <= cfg_freq;
      streams <= cfg_streams;
    end
  end

endmodule
