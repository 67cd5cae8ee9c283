module prach_sample (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_rst,
  input  logic              fabric_rst,
  input  logic              scan_en,
  input  logic [3:0]        smp_tvalid,
  input  logic [127:0]      smp_tdata,
  input  logic [3:0]        smp_tuser,
  input  logic              enable,
  input  logic              core_running,
  input  logic [15:0]       cfg_freq,
  input  logic [3:0]        cfg_streams,
  output logic              running,
  output logic [3:0]        fifo_write,
  output logic [3:0][32:0]  fifo_data
);

  logic               active;
  logic               start;
  logic [15:0]        freq;
  logic [3:0]         streams;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  prach_sample_control control (
    .clk         (clk),
    .rst         (rst),
    .core_rst    (core_rst),
    .fabric_rst  (fabric_rst),
    .enable      (enable),
    .core_running(core_running),
    .cfg_freq    (cfg_freq),
    .cfg_streams (cfg_streams),
    .running     (running),
    .active      (active),
    .start       (start),
    .freq        (freq),
    .streams     (streams)
  );

  prach_nco nco (
    .clk    (clk),
    .rst    (rst),
    .active (active),
    .start  (start),
    .freq   (freq),
    .cosine (cosine),
    .sine   (sine)
  );

  // front ends, each behind its own clock gate
  for (genvar s = 0; s < 4; s++) begin : stream
    logic gated_clk;
    logic busy;

    // the gate also stays open while samples are in flight, so that a stream
    // dropped from the mask by a new start still completes its last output
    prach_clock_gate gate (
      .clk        (clk),
      .enable     (streams[s] | rst | start | busy),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    prach_front_end front_end (
      .clk      (gated_clk),
      .rst      (rst),
      .start    (start),
      .accept   (smp_tvalid[s] & ~core_rst & active & streams[s]),
      .user     (smp_tuser[s]),
      .data     (smp_tdata[32 * s +: 32]),
      .cosine   (cosine),
      .sine     (sine),
      .out_valid(fifo_write[s]),
      .out_data (fifo_data[s]),
      .busy     (busy)
    );
  end

endmodule
