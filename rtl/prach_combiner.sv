module prach_combiner (
  input  logic             clk,
  input  logic             rst,
  input  logic             sample_rst,

  input  logic             running,
  input  logic             enable_seen,
  input  logic [2:0]       reps,
  input  logic [2:0]       groups,
  input  logic [7:0]       cp_len,
  input  logic [3:0]       streams,

  input  logic [3:0]       fifo_empty,
  input  logic [3:0][32:0] fifo_data,
  output logic [3:0]       fifo_pop,

  input  logic [1:0]       bank_free,
  input  logic [1:0]       buffer_free,
  output logic             occupied,
  output logic             bank_claim,
  output logic             bank_claim_id,
  output logic             bank_release,
  output logic             bank_release_id,
  output logic             buffer_claim,
  output logic             buffer_claim_id,
  output logic             occasion_abort,
  output logic             abort_buffer,
  output logic             drop,
  output logic             handover,
  output logic             handover_bank,
  output logic             handover_buffer,
  output logic             handover_first,
  output logic             handover_last,

  input  logic             store_read,
  input  logic             store_bank,
  input  logic [7:0]       store_address,
  output logic [3:0][31:0] store_data
);

  logic         pop_set;
  logic         between;
  logic [3:0]   head_flagged;
  logic [3:0]   head_unflagged;
  logic         event_valid;
  logic         event_flag;
  logic [127:0] sample;

  logic [7:0]   skip;
  logic [7:0]   position;
  logic [2:0]   repetition;
  logic [2:0]   group;
  logic         bank;
  logic         buffer;
  logic         filling;

  logic         start_request;
  logic         resources;
  logic         start;
  logic         active;
  logic [7:0]   skip_now;
  logic         combine;
  logic         group_begin;
  logic         abort_claim;
  logic         abort_reset;
  logic         group_end;
  logic         last_group;
  logic         next_bank;
  logic         write_bank;
  logic         read_now;

  logic         write1_valid;
  logic         write1_first;
  logic         write1_bank;
  logic [7:0]   write1_address;
  logic         write2_valid;
  logic         write2_bank;
  logic [7:0]   write2_address;
  logic [127:0] write2_data;
  logic signed [16:0] total [8];
  logic [127:0] combined;

  logic [1:0]         macro_enable;
  logic [1:0]         combiner_access;
  logic [1:0][7:0]    macro_address;
  logic [1:0][127:0]  macro_data;
  logic               store_bank_read;
  logic [127:0]       stored;

  // fifo pops
  // between occasions an enabled stream drops unflagged entries alone, and the
  // set pops only on flags in every enabled stream, so a stream enabled at a
  // later start cannot pair a stale sample with the flagged one
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_flagged[s] = !fifo_empty[s] & fifo_data[s][32];
      head_unflagged[s] = !fifo_empty[s] & !fifo_data[s][32];
    end
  end

  assign between = running & !occupied & !event_valid;
  assign pop_set = running & (occupied ? ((fifo_empty & streams) == 4'b0000)
                                       : (between & ((~head_flagged & streams) == 4'b0000)));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fifo_pop[s] = (running & streams[s]) ? (pop_set | (between & head_unflagged[s])) : !fifo_empty[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= pop_set;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_set) begin
      event_flag <= |({fifo_data[3][32], fifo_data[2][32], fifo_data[1][32], fifo_data[0][32]} & streams);
      sample <= {fifo_data[3][31:0], fifo_data[2][31:0], fifo_data[1][31:0], fifo_data[0][31:0]};
    end
  end

  // occasion decisions
  assign start_request = running & event_valid & event_flag & enable_seen & !occupied;
  assign resources = (|buffer_free) & (|bank_free);
  assign start = start_request & resources;
  assign active = start | (event_valid & occupied);
  assign skip_now = occupied ? skip : cp_len;
  assign combine = active & (skip_now == 8'd0);
  assign group_begin = combine & (position == 8'd0) & (repetition == 3'd0) & (group != 3'd0);
  assign abort_claim = group_begin & !(|bank_free);
  assign abort_reset = sample_rst & occupied;
  assign occasion_abort = abort_claim | abort_reset;
  assign group_end = combine & !occasion_abort & (position == 8'hff) & (repetition == reps - 3'd1);
  assign last_group = group == groups - 3'd1;
  assign next_bank = !bank_free[0];

  assign drop = (start_request & !resources) | occasion_abort;
  assign bank_claim = start | (group_begin & !occasion_abort);
  assign bank_claim_id = next_bank;
  assign bank_release = occasion_abort & filling;
  assign bank_release_id = bank;
  assign buffer_claim = start;
  assign buffer_claim_id = !buffer_free[0];
  assign abort_buffer = buffer;
  assign handover = group_end;
  assign handover_bank = bank;
  assign handover_buffer = buffer;
  assign handover_first = group == 3'd0;
  assign handover_last = last_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 1'b0;
      filling <= 1'b0;
      position <= 8'd0;
      repetition <= 3'd0;
      group <= 3'd0;
    end else if (occasion_abort || (group_end && last_group)) begin
      occupied <= 1'b0;
      filling <= 1'b0;
      position <= 8'd0;
      repetition <= 3'd0;
      group <= 3'd0;
    end else if (active) begin
      occupied <= 1'b1;
      if (bank_claim) begin
        filling <= 1'b1;
      end else if (group_end) begin
        filling <= 1'b0;
      end
      if (combine) begin
        position <= position + 8'd1;
        if (position == 8'hff) begin
          if (repetition == reps - 3'd1) begin
            repetition <= 3'd0;
            group <= group + 3'd1;
          end else begin
            repetition <= repetition + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && !combine) begin
      skip <= skip_now - 8'd1;
    end else if (start) begin
      skip <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_claim) begin
      bank <= next_bank;
    end
    if (start) begin
      buffer <= buffer_claim_id;
    end
  end

  // read, add and write of the sample store
  // sample events are at least one decimated sample period apart, so the input
  // register and the bank stay untouched from the read at p+1 to the write at p+3.
  assign write_bank = bank_claim ? next_bank : bank;
  assign read_now = event_valid & occupied & (skip == 8'd0) & (repetition != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= combine & !occasion_abort;
      write2_valid <= write1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      write1_first <= repetition == 3'd0;
      write1_bank <= write_bank;
      write1_address <= position;
    end
  end

  assign stored = write1_bank ? macro_data[1] : macro_data[0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      total[k] = $signed({stored[16*k+15], stored[16*k +: 16]}) + $signed({sample[16*k+15], sample[16*k +: 16]});
      if (write1_first) begin
        combined[16*k +: 16] = sample[16*k +: 16];
      end else if (total[k][16] != total[k][15]) begin
        combined[16*k +: 16] = {total[k][16], {15{total[k][15]}}};
      end else begin
        combined[16*k +: 16] = total[k][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write1_valid) begin
      write2_bank <= write1_bank;
      write2_address <= write1_address;
      write2_data <= combined;
    end
  end

  // bank ports, shared with the correlator by ownership
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      combiner_access[b] = (read_now & (bank == b[0])) | (write2_valid & (write2_bank == b[0]));
      macro_enable[b] = combiner_access[b] | (store_read & (store_bank == b[0]));
      if (write2_valid && write2_bank == b[0]) begin
        macro_address[b] = write2_address;
      end else if (read_now && bank == b[0]) begin
        macro_address[b] = position;
      end else begin
        macro_address[b] = store_address;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : banks
    for (genvar p = 0; p < 2; p++) begin : pairs
      prach_sram_256x64 macro (
        .clk       (clk),
        .enable    (macro_enable[b]),
        .write     (write2_valid & (write2_bank == b[0])),
        .address   (macro_address[b]),
        .write_data(write2_data[64*p +: 64]),
        .read_data (macro_data[b][64*p +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      store_bank_read <= store_bank;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_data[s] = store_bank_read ? macro_data[1][32*s +: 32] : macro_data[0][32*s +: 32];
    end
  end

endmodule
