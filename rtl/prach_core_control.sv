module prach_core_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst,

  input  logic        enable,
  input  logic [2:0]  cfg_reps,
  input  logic [2:0]  cfg_groups,
  input  logic [3:0]  cfg_roots,
  input  logic [7:0]  cfg_cp_len,
  input  logic [3:0]  cfg_streams,
  input  logic [3:0]  cfg_scale,
  input  logic [8:0]  cfg_zone_len,
  input  logic [6:0]  cfg_zones,
  input  logic [7:0]  cfg_n_cs,
  input  logic [15:0] cfg_th_noise,
  input  logic [15:0] cfg_th_det,
  input  logic [31:0] cfg_det_floor,

  output logic        running,
  output logic        enable_seen,
  output logic [2:0]  reps,
  output logic [2:0]  groups,
  output logic [3:0]  roots,
  output logic [7:0]  cp_len,
  output logic [3:0]  streams,
  output logic [3:0]  scale,
  output logic [8:0]  zone_len,
  output logic [6:0]  zones,
  output logic [7:0]  n_cs,
  output logic [15:0] th_noise,
  output logic [15:0] th_det,
  output logic [31:0] det_floor,

  input  logic        occupied,
  input  logic        bank_claim,
  input  logic        bank_claim_id,
  input  logic        bank_release,
  input  logic        bank_release_id,
  input  logic        buffer_claim,
  input  logic        buffer_claim_id,
  input  logic        occasion_abort,
  input  logic        abort_buffer,
  input  logic        drop,
  input  logic        handover,
  input  logic        handover_bank,
  input  logic        handover_buffer,
  input  logic        handover_first,
  input  logic        handover_last,
  output logic [1:0]  bank_free,
  output logic [1:0]  buffer_free,

  output logic        job_start,
  output logic        job_bank,
  output logic        job_buffer,
  output logic        job_first,
  input  logic        job_busy,
  input  logic        job_end,
  input  logic        drain_end,
  input  logic        drain_buffer,

  output logic [1:0]  buffer_complete,
  input  logic        take,
  input  logic        take_buffer,
  input  logic        occasion_end,

  output logic [1:0][7:0] buffer_number,
  output logic [1:0][7:0] buffer_drops,
  output logic [31:0] occasions,
  output logic [31:0] dropped
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CLAIMED = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  logic       crossing_rst;
  logic       enable_previous;
  logic       enable_rise;
  logic       idle;

  logic [1:0] bank_busy;
  logic       active_bank;

  logic [1:0] buffer_state [2];
  logic [1:0] buffer_jobs [2];
  logic [1:0] buffer_aborted;
  logic [1:0] buffer_done;

  logic       drop_start;
  logic [7:0] number;
  logic [7:0] pending_drops;
  logic [7:0] aborted_drops;

  logic       stage1_valid;
  logic       stage1_bank;
  logic       stage1_buffer;
  logic       stage1_first;
  logic       stage2_valid;
  logic       stage2_bank;
  logic       stage2_buffer;
  logic       stage2_first;
  logic       pending_valid;

  // enable synchronizer
  assign crossing_rst = rst | fabric_rst;

  prach_sync enable_sync (
    .clk(clk),
    .rst(crossing_rst),
    .d  (enable),
    .q  (enable_seen)
  );

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable_seen;
    end
  end

  assign enable_rise = enable_seen & !enable_previous;

  // running and configuration copy
  assign idle = !occupied
              & (bank_busy == 2'b00)
              & (buffer_state[0] == FREE)
              & (buffer_state[1] == FREE);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (enable_rise && !running) begin
      running <= 1'b1;
    end else if (!enable_seen && idle) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_rise && !running) begin
      reps <= cfg_reps;
      groups <= cfg_groups;
      roots <= cfg_roots;
      cp_len <= cfg_cp_len;
      streams <= cfg_streams;
      scale <= cfg_scale;
      zone_len <= cfg_zone_len;
      zones <= cfg_zones;
      n_cs <= cfg_n_cs;
      th_noise <= cfg_th_noise;
      th_det <= cfg_th_det;
      det_floor <= cfg_det_floor;
    end
  end

  // sample-store banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_claim && bank_claim_id == b[0]) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_release && bank_release_id == b[0]) begin
          bank_busy[b] <= 1'b0;
        end else if (job_end && active_bank == b[0]) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign bank_free = ~bank_busy;

  // energy buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < 2; x++) begin
        buffer_state[x] <= FREE;
        buffer_jobs[x] <= 2'd0;
      end
      buffer_aborted <= 2'b00;
      buffer_done <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        logic       added;
        logic       drained;
        logic [1:0] jobs_next;
        logic       aborted_next;
        logic       done_next;

        added = handover && handover_buffer == x[0];
        drained = drain_end && drain_buffer == x[0];
        jobs_next = buffer_jobs[x] + {1'b0, added} - {1'b0, drained};
        aborted_next = buffer_aborted[x] | (occasion_abort && abort_buffer == x[0]);
        done_next = buffer_done[x] | (added && handover_last);

        if (buffer_claim && buffer_claim_id == x[0]) begin
          buffer_state[x] <= CLAIMED;
          buffer_jobs[x] <= 2'd0;
          buffer_aborted[x] <= 1'b0;
          buffer_done[x] <= 1'b0;
        end else begin
          buffer_jobs[x] <= jobs_next;
          buffer_aborted[x] <= aborted_next;
          buffer_done[x] <= done_next;
          case (buffer_state[x])
            CLAIMED: begin
              if (jobs_next == 2'd0 && aborted_next) begin
                buffer_state[x] <= FREE;
              end else if (jobs_next == 2'd0 && done_next) begin
                buffer_state[x] <= COMPLETE;
              end
            end
            COMPLETE: begin
              if (take && take_buffer == x[0]) begin
                buffer_state[x] <= HELD;
              end
            end
            HELD: begin
              if (occasion_end) begin
                buffer_state[x] <= FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign buffer_free[0] = buffer_state[0] == FREE;
  assign buffer_free[1] = buffer_state[1] == FREE;
  assign buffer_complete[0] = buffer_state[0] == COMPLETE;
  assign buffer_complete[1] = buffer_state[1] == COMPLETE;

  // hand-over at the third edge after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= handover;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= handover_bank;
    stage1_buffer <= handover_buffer;
    stage1_first <= handover_first;
    stage2_bank <= stage1_bank;
    stage2_buffer <= stage1_buffer;
    stage2_first <= stage1_first;
  end

  // job queue
  assign job_start = pending_valid & (!job_busy | job_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (stage2_valid) begin
      pending_valid <= 1'b1;
    end else if (job_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      job_bank <= stage2_bank;
      job_buffer <= stage2_buffer;
      job_first <= stage2_first;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      active_bank <= job_bank;
    end
  end

  // occasion numbers and pending drops
  // every flag that starts or drops an occasion takes a number, and a started
  // occasion takes the drops since the previous start into its buffer
  assign drop_start = drop & !occasion_abort;
  assign aborted_drops = buffer_drops[abort_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      number <= 8'd0;
      pending_drops <= 8'd0;
    end else begin
      if (buffer_claim || drop_start) begin
        number <= number + 8'd1;
      end
      if (buffer_claim) begin
        pending_drops <= 8'd0;
      end else if (occasion_abort) begin
        pending_drops <= (aborted_drops == 8'hff) ? 8'hff : aborted_drops + 8'd1;
      end else if (drop_start && pending_drops != 8'hff) begin
        pending_drops <= pending_drops + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_claim) begin
      buffer_number[buffer_claim_id] <= number;
      buffer_drops[buffer_claim_id] <= pending_drops;
    end
  end

  // drop and occasion counters
  always_ff @(posedge clk) begin
    if (rst) begin
      occasions <= 32'd0;
      dropped <= 32'd0;
    end else begin
      if (occasion_end) begin
        occasions <= occasions + 32'd1;
      end
      if (drop) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

endmodule
