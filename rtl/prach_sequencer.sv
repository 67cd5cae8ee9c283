module prach_sequencer #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            job_start,
  input  logic            job_bank,
  input  logic            job_buffer,
  input  logic            job_first,
  input  logic [3:0]      job_streams,
  input  logic [3:0]      job_roots,
  input  logic [3:0]      job_scale,
  output logic            job_busy,
  output logic            job_end,
  output logic            drain_end,
  output logic            drain_buffer,
  output logic            drain_active,
  output logic            store_read,
  output logic            store_bank,
  output logic [7:0]      store_address,
  output logic [1:0]      stream,
  output logic [3:0]      scale,
  output logic            replica_read,
  output logic [2:0]      replica_root,
  output logic [7:0]      replica_index,
  output logic            hold_load,
  output logic            hold_shift,
  output logic [1:0][7:0] energy_enable,
  output logic            energy_write,
  output logic [2:0]      energy_root,
  output logic [7:0]      energy_lag,
  output logic            write_only
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int PASS_CYCLES = 256 + LANES;
  localparam int READ_FIRST = LANES - 4;

  logic       active;
  logic [8:0] pass_cycle;
  logic [4:0] pass;
  logic [8:0] lag_base;
  logic [2:0] root;
  logic       stream_first;
  logic       bank;
  logic       buffer;
  logic       first;
  logic [3:0] streams;
  logic [3:0] roots;

  logic [3:0] higher_streams;
  logic [1:0] next_stream;
  logic       pass_end;
  logic       last_pass;
  logic       last_root;
  logic       last_stream;
  logic       job_last;

  logic       drain_wait;
  logic [2:0] wait_count;
  logic       drain_slots;
  logic [1:0] phase;
  logic [3:0] lane;
  logic [8:0] drain_lag;
  logic [2:0] drain_root;
  logic       drain_last;
  logic       last_lane;
  logic       masked;
  logic       slots_start;
  logic       read_slot;
  logic       write_slot;

  // lowest set stream of a mask that is not zero
  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // pass order by stream, root and pass
  assign higher_streams = streams & (4'b1110 << stream);
  assign next_stream = lowest(higher_streams[2:0]);
  assign pass_end = active && pass_cycle == 9'(PASS_CYCLES - 1);
  assign last_pass = pass == 5'(PASSES - 1);
  assign last_root = {1'b0, root} == roots - 4'd1;
  assign last_stream = higher_streams == 4'd0;
  assign job_last = last_pass && last_root && last_stream;
  assign job_end = pass_end && job_last;
  assign job_busy = active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (job_start) begin
      active <= 1'b1;
    end else if (job_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      bank <= job_bank;
      buffer <= job_buffer;
      first <= job_first;
      streams <= job_streams;
      roots <= job_roots;
      scale <= job_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      pass_cycle <= 9'd0;
      pass <= 5'd0;
      lag_base <= 9'd0;
      root <= 3'd0;
      stream <= lowest(job_streams[2:0]);
      stream_first <= 1'b1;
      replica_index <= 8'(-LANES);
    end else if (pass_end) begin
      pass_cycle <= 9'd0;
      if (last_pass) begin
        pass <= 5'd0;
        lag_base <= 9'd0;
        replica_index <= 8'(-LANES);
        if (last_root) begin
          root <= 3'd0;
          stream <= next_stream;
          stream_first <= 1'b0;
        end else begin
          root <= root + 3'd1;
        end
      end else begin
        pass <= pass + 5'd1;
        lag_base <= lag_base + 9'(LANES);
        replica_index <= replica_index + 8'(1 - 2 * LANES);
      end
    end else if (active) begin
      pass_cycle <= pass_cycle + 9'd1;
      replica_index <= replica_index + 8'd1;
    end
  end

  // replica reads, one sample a cycle from the start of the pre-roll
  assign replica_read = active;
  assign replica_root = root;

  // sample reads, sample n at edge A + LANES - 2 + n
  always_ff @(posedge clk) begin
    if (rst) begin
      store_read <= 1'b0;
    end else begin
      store_read <= active && pass_cycle >= 9'(READ_FIRST) && pass_cycle < 9'(READ_FIRST + 256);
    end
  end

  always_ff @(posedge clk) begin
    store_address <= 8'(pass_cycle - 9'(READ_FIRST));
    store_bank <= bank;
  end

  // drain context of the finished pass
  always_ff @(posedge clk) begin
    if (pass_end) begin
      drain_root <= root;
      drain_buffer <= buffer;
      drain_last <= job_last;
      write_only <= first && stream_first;
    end
  end

  // drain schedule, holding registers loaded at HR = end of pass + 8
  assign slots_start = drain_wait && wait_count == 3'd6;
  assign last_lane = lane == 4'(LANES - 1);
  assign masked = drain_lag[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_wait <= 1'b0;
      drain_slots <= 1'b0;
    end else begin
      if (pass_end) begin
        drain_wait <= 1'b1;
      end else if (slots_start) begin
        drain_wait <= 1'b0;
      end
      if (slots_start) begin
        drain_slots <= 1'b1;
      end else if (drain_slots && phase == 2'd2 && last_lane) begin
        drain_slots <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      wait_count <= 3'd0;
    end else if (drain_wait) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slots_start) begin
      phase <= 2'd0;
      lane <= 4'd0;
    end else if (drain_slots) begin
      if (phase == 2'd2) begin
        phase <= 2'd0;
        lane <= lane + 4'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      drain_lag <= lag_base;
    end else if (drain_slots && phase == 2'd2) begin
      drain_lag <= drain_lag + 9'd1;
    end
  end

  assign drain_active = drain_wait || drain_slots;

  // lane controls, three register stages ahead of the lanes
  assign hold_load = drain_wait && wait_count == 3'd5;
  assign hold_shift = drain_slots && phase == 2'd1 && !last_lane;

  // energy accesses, read at HR + 3l + 1 and write at HR + 3l + 3
  assign read_slot = drain_slots && phase == 2'd0 && !masked;
  assign write_slot = drain_slots && phase == 2'd2 && !masked;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_enable <= '0;
      drain_end <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 8; m++) begin
          energy_enable[b][m] <= (read_slot || write_slot) && drain_buffer == 1'(b) && drain_root == 3'(m);
        end
      end
      drain_end <= drain_slots && phase == 2'd2 && last_lane && drain_last;
    end
  end

  always_ff @(posedge clk) begin
    energy_write <= write_slot;
    energy_root <= drain_root;
    energy_lag <= drain_lag[7:0];
  end

`ifndef SYNTHESIS
  // the logic reset is unknown for the first edges after power-up, and the
  // checks wait for it as for an asserted one
  start_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    job_start |-> !active || job_end);

  job_settings: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    job_start |-> job_streams != 4'd0 && job_roots >= 4'd1 && job_roots <= 4'd8 && job_scale <= 4'd8);
`endif

endmodule
