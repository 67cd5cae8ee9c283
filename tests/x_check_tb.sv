`timescale 1ns/1ps

module x_check_tb;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LANES = 12'h03C;

  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic data_phase = 1'b0;

  wire [3:0] smp_tready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hready = data_phase ? hreadyout : 1'b1;
  wire hresp;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire [15:0] scan_out;

  prach dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sample_clk  (sample_clk),
    .sample_rst_n(sample_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .smp_tvalid  (4'b0),
    .smp_tdata   (128'b0),
    .smp_tuser   (4'b0),
    .smp_tready  (smp_tready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'b0),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .rpt_data    (rpt_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // func clocks, started out of phase
  initial begin
    #0.3;
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    #1.1;
    forever #4.069 sample_clk = !sample_clk;
  end

  initial begin
    #0.7;
    forever #1.25 hclk = !hclk;
  end

  // control outputs, each sampled at the falling edge of its clock
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string name, logic [3:0] value, int bits);
    if (!checking) begin
      return;
    end
    samples++;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("x_check_tb: %s bit %0d is %b at %0t", name, bit_index, value[bit_index], $realtime);
        end
      end
    end
  endtask

  always @(negedge sample_clk) sample("smp_tready", smp_tready, 4);
  always @(negedge hclk) sample("hreadyout", {3'b0, hreadyout}, 1);
  always @(negedge hclk) sample("hresp", {3'b0, hresp}, 1);
  always @(negedge core_clk) sample("rpt_valid", {3'b0, rpt_valid}, 1);

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    int waited = 0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    data_phase = 1'b1;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        $fatal(1, "x_check_tb: read of 0x%03h had no answer after %0d wait states", address, waited);
      end
    end
    data = hrdata;
    response = hresp;
    #0.1;
    data_phase = 1'b0;
    $display("x_check_tb: read 0x%03h gives %h, response %b, %0d wait states", address, data, response, waited);
  endtask

  logic [31:0] data;
  logic response;
  int before_reset;

  // the first clock edge comes at 0.8 ns, so at 0.2 ns no flop has been
  // clocked or reset yet and the outputs show the start state
  initial begin
    #0.2;
    before_reset = $countones({$isunknown(smp_tready), $isunknown(hreadyout), $isunknown(hresp),
                               $isunknown(rpt_valid)});
    $display("x_check_tb: %0d of 4 control output groups unknown before reset", before_reset);
    if (before_reset == 0) begin
      $error("x_check_tb: no control output is unknown before reset, so the start state was not X");
    end

    // resets with their clocks running
    core_rst_n = 1'b0;
    #3.3 sample_rst_n = 1'b0;
    #1.9 hresetn = 1'b0;
    #100;
    checking = 1'b1;
    #30.2 hresetn = 1'b1;
    #7.7 core_rst_n = 1'b1;
    #11.3 sample_rst_n = 1'b1;

    #200;
    ahb_read(STATUS, data, response);
    if ($isunknown(data) || response !== 1'b0) begin
      $error("x_check_tb: STATUS read gave %h with response %b", data, response);
    end
    ahb_read(LANES, data, response);
    if ($isunknown(data) || response !== 1'b0) begin
      $error("x_check_tb: LANES read gave %h with response %b", data, response);
    end

    // idle bus and no samples
    #3000;
    $display("x_check_tb: %0d samples of the control outputs, %0d unknown bits", samples, unknowns);
    if (unknowns != 0) begin
      $error("x_check_tb: control outputs were unknown after reset");
    end else begin
      $display("x_check_tb: no control output unknown after reset");
    end
    $finish;
  end

endmodule
