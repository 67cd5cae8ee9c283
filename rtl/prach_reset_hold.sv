module prach_reset_hold (
  input  logic clk,
  input  logic rst,
  input  logic watched_busy,
  output logic held_rst
);

  logic seen;
  logic waiting;
  logic armed;

  prach_sync watched_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (watched_busy),
    .q  (seen)
  );

  // the half stays in reset until the watched synchronizer has been seen busy
  // and then idle again
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b1;
      armed <= seen;
    end else if (waiting && armed && !seen) begin
      waiting <= 1'b0;
      armed <= 1'b0;
    end else if (waiting && seen) begin
      armed <= 1'b1;
    end
  end

  assign held_rst = rst | waiting;

endmodule
