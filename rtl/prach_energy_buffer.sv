module prach_energy_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        peak_select,
  input  logic [2:0]  peak_root,
  input  logic [7:0]  peak_lag,
  input  logic [7:0]  job_enable,
  input  logic        job_write,
  input  logic [2:0]  job_root,
  input  logic [7:0]  job_lag,
  input  logic        write_only,
  input  logic [31:0] energy,
  output logic [33:0] read_data
);

  logic [7:0]       bank_enable;
  logic [7:0]       address;
  logic             write;
  logic             read;
  logic [2:0]       root;
  logic [33:0]      write_data;
  logic [7:0][33:0] bank_data;

  logic             read_pending;
  logic [2:0]       read_bank;
  logic [3:0][33:0] level_1;
  logic [1:0][33:0] level_2;
  logic [33:0]      level_3;

  logic [33:0]      old_energy;
  logic [34:0]      sum;

  // port, the peak unit only reads a buffer that no job writes
  assign bank_enable = peak_select ? 8'(1) << peak_root : job_enable;
  assign address = peak_select ? peak_lag : job_lag;
  assign write = !peak_select && job_write;
  assign read = peak_select || (|job_enable && !job_write);
  assign root = peak_select ? peak_root : job_root;

  for (genvar m = 0; m < 8; m++) begin : g_bank
    prach_sram_256x34 u_sram (
      .clk       (clk),
      .enable    (bank_enable[m]),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (bank_data[m])
    );
  end

  // bank select registered with the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= root;
  end

  // three levels of 2:1 multiplexers
  for (genvar m = 0; m < 4; m++) begin : g_level_1
    assign level_1[m] = read_bank[0] ? bank_data[2 * m + 1] : bank_data[2 * m];
  end

  for (genvar m = 0; m < 2; m++) begin : g_level_2
    assign level_2[m] = read_bank[1] ? level_1[2 * m + 1] : level_1[2 * m];
  end

  assign level_3 = read_bank[2] ? level_2[1] : level_2[0];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= level_3;
    end
  end

  // saturating accumulation
  assign old_energy = write_only ? 34'd0 : read_data;
  assign sum = {1'b0, old_energy} + 35'(energy);
  assign write_data = sum[34] ? {34{1'b1}} : sum[33:0];

`ifndef SYNTHESIS
  logic       write_pending;
  logic [2:0] pending_root;
  logic [7:0] pending_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (!peak_select && |job_enable) begin
      write_pending <= !job_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!peak_select && |job_enable && !job_write) begin
      pending_root <= job_root;
      pending_lag <= job_lag;
    end
  end

  // the logic reset is unknown for the first edges after power-up, and the
  // checks wait for it as for an asserted one
  read_after_pending_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read && write_pending |-> root != pending_root || address != pending_lag);

  port_shared: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(peak_select && |job_enable));

  one_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(job_enable));
`endif

endmodule
