module prach_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  roots,
  input  logic [8:0]  zone_len,
  input  logic [6:0]  zones,
  input  logic [7:0]  n_cs,
  input  logic [15:0] th_noise,
  input  logic [15:0] th_det,
  input  logic [31:0] det_floor,

  input  logic [1:0]  buffer_complete,
  output logic        take,
  output logic        take_buffer,

  output logic        peak_read,
  output logic        peak_buffer,
  output logic [2:0]  peak_root,
  output logic [7:0]  peak_lag,
  input  logic [33:0] peak_data,

  input  logic [1:0][7:0] buffer_number,
  input  logic [1:0][7:0] buffer_drops,
  input  logic        room,
  output logic        push,
  output logic [63:0] record,
  output logic        occasion_end
);

  typedef enum logic [2:0] {
    IDLE,
    MEAN,
    NOISE,
    ZONE,
    FINISH
  } state_t;

  localparam logic [1:0] PHASE_MEAN = 2'd0;
  localparam logic [1:0] PHASE_NOISE = 2'd1;
  localparam logic [1:0] PHASE_ZONE = 2'd2;

  // the front end delays the signal by 3.22 decimated samples against the
  // flagged sample, so a preamble without delay peaks at lag 3
  localparam logic [7:0] FRONT_END_DELAY = 8'd3;

  logic        peak_clk;

  state_t      state;
  logic [8:0]  count;
  logic [8:0]  zone_step;
  logic [6:0]  zone;
  logic [7:0]  zone_base_next;
  logic [7:0]  shift_remainder;
  logic [2:0]  root;
  logic        held_buffer;
  logic [5:0]  index;
  logic [7:0]  occasion;
  logic [7:0]  drops;
  logic [7:0]  detections;

  logic        reading;
  logic        reading_next;
  logic        decision;
  logic        retire;
  logic        last_of_occasion;
  logic        push_detection;
  logic [1:0]  phase_now;

  logic        request_valid;
  logic [1:0]  request_phase;
  logic        request_first;
  logic        request_last;
  logic [7:0]  request_offset;
  logic        arrival_valid;
  logic [1:0]  arrival_phase;
  logic        arrival_first;
  logic        arrival_last;
  logic [7:0]  arrival_offset;

  logic        tested_valid;
  logic [1:0]  tested_phase;
  logic        tested_first;
  logic        tested_last;
  logic [33:0] energy;
  logic        below;
  logic        above_floor;
  logic        product_valid;
  logic        product_first;
  logic        product_above_floor;
  logic [41:0] product;
  logic        detect;

  logic [41:0] sum_total;
  logic [41:0] sum_noise;
  logic [8:0]  count_noise;
  logic [8:0]  count_effective;
  logic [33:0] zone_max;
  logic [7:0]  zone_lag;

  logic        start_noise_threshold;
  logic        start_detect_threshold;
  logic        multiply_busy;
  logic [1:0]  multiply_step;
  logic        multiply_detect;
  logic [41:0] multiplicand;
  logic [15:0] factor;
  logic [3:0]  digit;
  logic [57:0] threshold;

  // clock gate
  prach_clock_gate gate (
    .clk        (clk),
    .enable     (rst | (state != IDLE) | take),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  // read schedule
  assign take = (state == IDLE) & (|buffer_complete);
  assign take_buffer = !buffer_complete[0];

  assign decision = (state == ZONE) & (zone_step == zone_len + 9'd4);
  assign retire = decision & (!detect | room);
  assign last_of_occasion = (zone == zones - 7'd1) & ({1'b0, root} == roots - 4'd1);
  assign push_detection = decision & detect & room;
  assign occasion_end = (state == FINISH) & room;
  assign push = push_detection | occasion_end;

  // read strobe registered a cycle ahead, only the take read is decoded in its own cycle
  always_comb begin
    case (state)
      IDLE: begin
        reading_next = take;
      end
      MEAN, NOISE: begin
        reading_next = (count < 9'd255) | (count == 9'd263);
      end
      ZONE: begin
        if (decision) begin
          reading_next = retire & !last_of_occasion;
        end else begin
          reading_next = (zone_step + 9'd1) < zone_len;
        end
      end
      default: begin
        reading_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= reading_next;
    end
  end

  assign peak_read = take | reading;
  assign peak_buffer = (state == IDLE) ? take_buffer : held_buffer;
  assign peak_root = root;
  assign peak_lag = count[7:0];

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 9'd0;
      root <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          // the take cycle reads lag 0, so the sweep goes on from lag 1
          if (take) begin
            state <= MEAN;
            count <= 9'd1;
          end
        end
        MEAN: begin
          count <= count + 9'd1;
          if (count == 9'd263) begin
            state <= NOISE;
            count <= 9'd0;
          end
        end
        NOISE: begin
          count <= count + 9'd1;
          if (count == 9'd263) begin
            state <= ZONE;
            count <= {1'b0, FRONT_END_DELAY};
          end
        end
        ZONE: begin
          // the next zone's first lag is loaded in the idle cycles before the
          // decision, which keeps the retire term off the lag counter
          if (reading) begin
            count <= count + 9'd1;
          end else begin
            count <= {1'b0, zone_base_next};
          end
          if (retire && zone == zones - 7'd1) begin
            count <= 9'd0;
            if ({1'b0, root} == roots - 4'd1) begin
              state <= FINISH;
            end else begin
              state <= MEAN;
              root <= root + 3'd1;
            end
          end
        end
        FINISH: begin
          if (room) begin
            state <= IDLE;
            root <= 3'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // zone sequence
  always_ff @(posedge peak_clk) begin
    if (state == IDLE) begin
      held_buffer <= take_buffer;
      index <= 6'd0;
      detections <= 8'd0;
    end
    if (state == NOISE) begin
      zone_step <= 9'd0;
      zone <= 7'd0;
    end else if (decision) begin
      if (retire) begin
        zone_step <= 9'd0;
        zone <= (zone == zones - 7'd1) ? 7'd0 : zone + 7'd1;
        index <= index + 6'd1;
        detections <= detections + {7'd0, push_detection};
      end
    end else begin
      zone_step <= zone_step + 9'd1;
    end
  end

  // next zone's first lag
  // preamble v is its root advanced by v cyclic shifts and peaks
  // v * N_CS * 256 / 139 lags before it, so zone v starts at
  // 3 - floor((256 * v * N_CS + 39) / 139), wrapping at 256. The 39 rounds
  // to the nearer lag less the front end's 0.219 sample. The start moves down
  // by 256 / 139 = 1 + 117 / 139 lags in each of the first N_CS cycles of a
  // zone, with the fraction kept in 139ths, and is ready before the idle
  // cycles that load it, since admission keeps N_CS below ZONE_LEN.
  always_ff @(posedge peak_clk) begin
    if (state == NOISE) begin
      zone_base_next <= FRONT_END_DELAY;
      shift_remainder <= 8'd39;
    end else if ((state == ZONE) && (zone_step < {1'b0, n_cs})) begin
      if (shift_remainder >= 8'd22) begin
        zone_base_next <= zone_base_next - 8'd2;
        shift_remainder <= shift_remainder - 8'd22;
      end else begin
        zone_base_next <= zone_base_next - 8'd1;
        shift_remainder <= shift_remainder + 8'd117;
      end
    end
  end

  // read tags, aligned with the read register
  always_comb begin
    if (state == NOISE) begin
      phase_now = PHASE_NOISE;
    end else if (state == ZONE) begin
      phase_now = PHASE_ZONE;
    end else begin
      phase_now = PHASE_MEAN;
    end
  end

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      arrival_valid <= 1'b0;
      tested_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      request_valid <= peak_read;
      arrival_valid <= request_valid;
      tested_valid <= arrival_valid;
      product_valid <= tested_valid & (tested_phase == PHASE_ZONE);
    end
  end

  always_ff @(posedge peak_clk) begin
    request_phase <= phase_now;
    request_first <= (state == ZONE) ? (zone_step == 9'd0) : (count == 9'd0);
    request_last <= count == 9'd255;
    request_offset <= zone_step[7:0];
    arrival_phase <= request_phase;
    arrival_first <= request_first;
    arrival_last <= request_last;
    arrival_offset <= request_offset;
  end

  // first stage: mean sum, noise and floor tests, zone maximum
  always_ff @(posedge peak_clk) begin
    tested_phase <= arrival_phase;
    tested_first <= arrival_first;
    tested_last <= arrival_last;
    energy <= peak_data;
    below <= {8'd0, peak_data, 16'd0} < threshold;
    above_floor <= peak_data > {2'b00, det_floor};
    if (arrival_valid && arrival_phase == PHASE_MEAN) begin
      sum_total <= arrival_first ? {8'd0, peak_data} : sum_total + {8'd0, peak_data};
    end
    if (arrival_valid && arrival_phase == PHASE_ZONE) begin
      if (arrival_first || peak_data > zone_max) begin
        zone_max <= peak_data;
        zone_lag <= arrival_offset;
      end
    end
  end

  // second stage: noise sum, zone product
  assign count_effective = {count_noise[8] | (count_noise == 9'd0), count_noise[7:0]};

  always_ff @(posedge peak_clk) begin
    if (tested_valid && tested_phase == PHASE_NOISE) begin
      if (tested_first) begin
        sum_noise <= below ? {8'd0, energy} : 42'd0;
        count_noise <= {8'd0, below};
      end else if (below) begin
        sum_noise <= sum_noise + {8'd0, energy};
        count_noise <= count_noise + 9'd1;
      end
    end
    product_first <= tested_first;
    product_above_floor <= above_floor;
    product <= {8'd0, energy} * {33'd0, count_effective};
  end

  // third stage: detection rule
  // both tests grow with the energy, so testing every lag of the zone and
  // keeping the OR gives the decision on zmax without waiting for the maximum.
  always_ff @(posedge peak_clk) begin
    if (product_valid) begin
      detect <= (!product_first & detect) | (product_above_floor & ({8'd0, product, 8'd0} > threshold));
    end
  end

  // thresholds, one four-bit digit of the factor per cycle
  assign start_noise_threshold = arrival_valid & (arrival_phase == PHASE_MEAN) & arrival_last;
  assign start_detect_threshold = tested_valid & (tested_phase == PHASE_NOISE) & tested_last;

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      multiply_busy <= 1'b0;
      multiply_step <= 2'd0;
    end else if (start_noise_threshold || start_detect_threshold) begin
      multiply_busy <= 1'b1;
      multiply_step <= 2'd0;
    end else if (multiply_busy) begin
      multiply_step <= multiply_step + 2'd1;
      if (multiply_step == 2'd3) begin
        multiply_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (start_noise_threshold || start_detect_threshold) begin
      multiply_detect <= start_detect_threshold;
    end
  end

  // an empty noise set falls back to the mean
  assign multiplicand = (multiply_detect && count_noise != 9'd0) ? sum_noise : sum_total;
  assign factor = multiply_detect ? th_det : th_noise;
  assign digit = factor[4 * (3 - multiply_step) +: 4];

  always_ff @(posedge peak_clk) begin
    if (multiply_busy) begin
      threshold <= ((multiply_step == 2'd0) ? 58'd0 : {threshold[53:0], 4'd0}) + {16'd0, multiplicand} * {54'd0, digit};
    end
  end

  // records
  // the held buffer's tags are static until its end-of-occasion push
  assign occasion = buffer_number[held_buffer];
  assign drops = buffer_drops[held_buffer];

  always_comb begin
    if (state == FINISH) begin
      record = {2'b10, 6'd0, drops, occasion, detections, 32'd0};
    end else begin
      record = {2'b01, index, zone_lag, occasion, 6'd0, zone_max};
    end
  end

endmodule
