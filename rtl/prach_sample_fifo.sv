module prach_sample_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write,
  input  logic [32:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        pop,
  output logic        empty,
  output logic [32:0] head
);

  logic [32:0] entries [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  read_gray_seen;
  logic        full;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic [3:0]  write_gray_seen;

  // write side
  assign write_next = write_pointer + 4'd1;
  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write & ~full) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write & ~full) begin
      entries[write_pointer[2:0]] <= write_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : read_gray_crossing
    prach_sync sync (
      .clk(write_clk),
      .rst(write_rst),
      .d  (read_gray[b]),
      .q  (read_gray_seen[b])
    );
  end

  // read side
  assign read_next = read_pointer + 4'd1;
  // the reset term keeps an entry from before a sample reset from being
  // popped in the first cycle of the reset, before the pointers clear
  assign empty = (write_gray_seen == read_gray) | read_rst;
  // the head entry is read across the clock domains; the pointers keep it
  // unchanged from its write until it is popped
  assign head = entries[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop & ~empty) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : write_gray_crossing
    prach_sync sync (
      .clk(read_clk),
      .rst(read_rst),
      .d  (write_gray[b]),
      .q  (write_gray_seen[b])
    );
  end

endmodule
