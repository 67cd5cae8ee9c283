module prach_core_handshake (
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst,
  input  logic        running,
  input  logic        enable_seen,

  input  logic        root_request,
  output logic        root_write,
  output logic        root_acknowledge,
  output logic        root_error,

  input  logic        count_request,
  input  logic [31:0] occasions,
  input  logic [31:0] dropped,
  output logic        count_acknowledge,
  output logic [31:0] occasions_held,
  output logic [31:0] dropped_held
);

  logic crossing_rst;
  logic root_seen;
  logic root_previous;
  logic root_rise;
  logic count_seen;
  logic count_previous;
  logic count_rise;

  assign crossing_rst = rst | fabric_rst;

  // root load
  prach_sync root_sync (
    .clk(clk),
    .rst(crossing_rst),
    .d  (root_request),
    .q  (root_seen)
  );

  assign root_rise = root_seen & !root_previous;
  assign root_write = root_rise & !running & !enable_seen;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      root_previous <= 1'b0;
      root_acknowledge <= 1'b0;
      root_error <= 1'b0;
    end else begin
      root_previous <= root_seen;
      if (root_rise) begin
        root_acknowledge <= 1'b1;
        root_error <= running | enable_seen;
      end else if (!root_seen) begin
        root_acknowledge <= 1'b0;
      end
    end
  end

  // counter copies
  prach_sync count_sync (
    .clk(clk),
    .rst(crossing_rst),
    .d  (count_request),
    .q  (count_seen)
  );

  assign count_rise = count_seen & !count_previous;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      count_previous <= 1'b0;
      count_acknowledge <= 1'b0;
    end else begin
      count_previous <= count_seen;
      if (count_rise) begin
        count_acknowledge <= 1'b1;
      end else if (!count_seen) begin
        count_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_rise) begin
      occasions_held <= occasions;
      dropped_held <= dropped;
    end
  end

endmodule
