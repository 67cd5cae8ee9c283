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
  output logic        active,
  output logic        start,
  output logic [15:0] freq,
  output logic [3:0]  streams
);

  logic       enable_seen;
  logic       core_running_seen;
  logic       stop;
  logic [4:0] drain;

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

  // start and stop
  // the start is taken from the level, so an enable that arrives during the
  // drain starts the domain again once running has fallen
  assign start = enable_seen & ~running;
  assign stop = active & ~enable_seen & ~core_running_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop) begin
      active <= 1'b0;
    end
  end

  // running stays set for 23 edges after active falls, until the last sample
  // has left the front ends and its FIFO has been emptied by the stopped core
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 5'd0;
    end else if (stop) begin
      drain <= 5'd23;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (drain == 5'd1) begin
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
