module prach_replica_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        root_write,
  input  logic [8:0]  root_address,
  input  logic [63:0] root_data,
  input  logic        read,
  input  logic [2:0]  read_root,
  input  logic [7:0]  read_index,
  output logic [15:0] sample
);

  logic [1:0]       macro_enable;
  logic [7:0]       macro_address;
  logic [1:0][63:0] macro_data;

  logic             read_valid;
  logic             read_macro;
  logic [1:0]       read_position;
  logic [63:0]      read_word;

  // port sharing, writes only while the correlator is idle
  always_comb begin
    if (root_write) begin
      macro_enable = root_address[8] ? 2'b10 : 2'b01;
      macro_address = root_address[7:0];
    end else begin
      macro_enable = read ? (read_root[2] ? 2'b10 : 2'b01) : 2'b00;
      macro_address = {read_root[1:0], read_index[7:2]};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    prach_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (macro_enable[m]),
      .write     (root_write),
      .address   (macro_address),
      .write_data(root_data),
      .read_data (macro_data[m])
    );
  end

  // sample selection
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read && !root_write;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_root[2];
    read_position <= read_index[1:0];
  end

  assign read_word = macro_data[read_macro];

  // zero outside reads keeps unknown macro outputs out of the lanes
  assign sample = read_valid ? read_word[16 * read_position +: 16] : 16'd0;

`ifndef SYNTHESIS
  // the logic reset is unknown for the first edges after power-up, and the
  // checks wait for it as for an asserted one
  write_while_reading: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(root_write && read));
`endif

endmodule
