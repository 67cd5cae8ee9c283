`timescale 1ns/1ps

module scan_flush_tb;

  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wire [3:0] smp_tready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire rpt_valid;
  wire [63:0] rpt_data;

  prach dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .sample_clk  (sample_clk),
    .sample_rst_n(1'b1),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .smp_tvalid  (4'b0),
    .smp_tdata   (128'b0),
    .smp_tuser   (4'b0),
    .smp_tready  (smp_tready),
    .hsel        (1'b0),
    .haddr       (12'b0),
    .htrans      (2'b0),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'b0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .rpt_data    (rpt_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clocks, all three in phase at 100 MHz
  always #5 core_clk = !core_clk;
  always #5 sample_clk = !sample_clk;
  always #5 hclk = !hclk;

  int cycles;
  int trace;
  logic [31:0] lfsr [16];

  // one line per cycle, written at the falling edge: the outputs as the last
  // rising edge left them, then the inputs that the next rising edge takes
  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path)) begin
      $fatal(1, "scan_flush_tb: +cycles=N and +trace=FILE are required");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", path);
    end

    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0ace * chain;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      $fdisplay(trace, "%b %b", scan_out, scan_in);
    end

    $fclose(trace);
    $display("scan_flush_tb: %0d shift cycles written", cycles);
    $finish;
  end

endmodule
