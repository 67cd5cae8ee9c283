module prach_registers #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        sample_rst,
  input  logic        fabric_held_rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        enable,
  output logic [2:0]  cfg_reps,
  output logic [2:0]  cfg_groups,
  output logic [3:0]  cfg_roots,
  output logic [7:0]  cfg_cp_len,
  output logic [3:0]  cfg_streams,
  output logic [15:0] cfg_freq,
  output logic [3:0]  cfg_scale,
  output logic [8:0]  cfg_zone_len,
  output logic [6:0]  cfg_zones,
  output logic [7:0]  cfg_n_cs,
  output logic [15:0] cfg_th_noise,
  output logic [15:0] cfg_th_det,
  output logic [31:0] cfg_det_floor,

  input  logic        core_running,
  input  logic        sample_running,

  output logic        root_request,
  output logic [8:0]  root_address,
  output logic [63:0] root_data,
  input  logic        root_acknowledge,
  input  logic        root_error,

  output logic        count_request,
  input  logic        count_acknowledge,
  input  logic [31:0] occasions_held,
  input  logic [31:0] dropped_held
);

  localparam logic [3:0] AddressCtrl = 4'h0;
  localparam logic [3:0] AddressStatus = 4'h1;
  localparam logic [3:0] AddressOccasion = 4'h2;
  localparam logic [3:0] AddressStreams = 4'h3;
  localparam logic [3:0] AddressFreq = 4'h4;
  localparam logic [3:0] AddressScale = 4'h5;
  localparam logic [3:0] AddressZone = 4'h6;
  localparam logic [3:0] AddressThNoise = 4'h7;
  localparam logic [3:0] AddressThDet = 4'h8;
  localparam logic [3:0] AddressDetFloor = 4'h9;
  localparam logic [3:0] AddressRootAddr = 4'ha;
  localparam logic [3:0] AddressRootDataLo = 4'hb;
  localparam logic [3:0] AddressRootDataHi = 4'hc;
  localparam logic [3:0] AddressOccasions = 4'hd;
  localparam logic [3:0] AddressDropped = 4'he;
  localparam logic [3:0] AddressLanes = 4'hf;

  typedef enum logic [2:0] {
    FIRST,
    WRITE_DONE,
    ERROR_START,
    ERROR_DONE,
    ROOT_WAIT,
    ROOT_ACK
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        taken;
  logic        taken_write;
  logic [3:0]  taken_index;
  logic        taken_mapped;
  logic        taken_word;

  logic        core_running_seen;
  logic        sample_running_seen;
  logic        running_seen;
  logic [4:0]  settle;
  logic        settling;
  logic        root_acknowledge_seen;
  logic        root_error_sample;
  logic        count_acknowledge_seen;
  logic        admissible;

  logic [31:0] root_data_low;
  logic [31:0] root_data_high;
  logic [31:0] root_held_high;
  logic [31:0] occasions;
  logic [31:0] dropped;

  logic        read_only;
  logic        configuration;
  logic        decode_error;
  logic        refuse_always;
  logic        refuse_if_set;
  logic        refuse_if_zero;
  logic        refused;
  logic        first_write;
  logic        accepted;
  logic        root_start;
  logic        root_raise;
  logic        root_done;

  // address phase
  always_ff @(posedge clk) begin
    if (hready) begin
      taken <= hsel & ((htrans == 2'b10) | (htrans == 2'b11));
      taken_write <= hwrite;
      taken_index <= haddr[5:2];
      taken_mapped <= (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0);
      taken_word <= (hsize == 3'b010);
    end
  end

  // crossings into hclk
  // the running bits reset to 1, so writes are refused after a fabric reset
  // until the true states have passed the synchronizers. The sample one is
  // held at 1 until the fabric reset has also passed through the sample
  // domain's ENABLE synchronizer.
  prach_sync #(
    .RESET_VALUE(1'b1)
  ) core_running_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_running),
    .q  (core_running_seen)
  );

  prach_sync #(
    .RESET_VALUE(1'b1)
  ) sample_running_sync (
    .clk(clk),
    .rst(fabric_held_rst),
    .d  (sample_running),
    .q  (sample_running_seen)
  );

  prach_sync root_acknowledge_sync (
    .clk(clk),
    .rst(rst | core_rst),
    .d  (root_acknowledge),
    .q  (root_acknowledge_seen)
  );

  prach_sync count_acknowledge_sync (
    .clk(clk),
    .rst(rst | core_rst),
    .d  (count_acknowledge),
    .q  (count_acknowledge_seen)
  );

  assign running_seen = core_running_seen | sample_running_seen;

  // after a CTRL write the domains' answer to the new ENABLE takes up to 13
  // cycles to come back through the RUNNING synchronizers, so writes that
  // depend on RUNNING wait 16
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 5'd0;
    end else if (accepted & (taken_index == AddressCtrl)) begin
      settle <= 5'd16;
    end else if (settling) begin
      settle <= settle - 5'd1;
    end
  end

  assign settling = (settle != 5'd0);

  // the error bit is static while the acknowledge is high, and the acknowledge
  // is seen two edges after it rises, so a plain sample of the bit is settled
  always_ff @(posedge clk) begin
    root_error_sample <= root_error;
  end

  prach_admission #(
    .LANES(LANES)
  ) admission (
    .clk       (clk),
    .reps      (cfg_reps),
    .groups    (cfg_groups),
    .roots     (cfg_roots),
    .streams   (cfg_streams),
    .scale     (cfg_scale),
    .zone_len  (cfg_zone_len),
    .zones     (cfg_zones),
    .n_cs      (cfg_n_cs),
    .admissible(admissible)
  );

  // write checks
  assign read_only = (taken_index == AddressStatus)
                   | (taken_index == AddressOccasions)
                   | (taken_index == AddressDropped)
                   | (taken_index == AddressLanes);
  assign configuration = (taken_index >= AddressOccasion) & (taken_index <= AddressDetFloor);
  assign decode_error = ~taken_mapped | ~taken_word | (taken_write & read_only);

  assign refuse_always = configuration & (enable | running_seen | settling);
  assign refuse_if_set = (taken_index == AddressCtrl) & ((~enable & (running_seen | settling)) | ~admissible);
  assign refuse_if_zero = (taken_index == AddressDetFloor);
  assign refused = refuse_always | (refuse_if_set & hwdata[0]) | (refuse_if_zero & (hwdata == 32'd0));

  assign first_write = (state == FIRST) & taken & ~rst & ~decode_error & taken_write
                     & (taken_index != AddressRootDataHi);
  assign accepted = first_write & ~refused;

  // root write handshake
  assign root_start = (state == FIRST) & taken & ~rst & ~decode_error & taken_write
                    & (taken_index == AddressRootDataHi) & ~core_rst;
  assign root_raise = (root_start | (state == ROOT_WAIT)) & ~core_rst & ~root_acknowledge_seen;
  assign root_done = (state == ROOT_ACK) & ~core_rst & root_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      root_request <= 1'b0;
    end else if (root_raise) begin
      root_request <= 1'b1;
    end else if (root_done) begin
      root_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (root_start) begin
      root_held_high <= hwdata;
    end
  end

  // data phase
  always_comb begin
    state_next = state;
    hreadyout = 1'b1;
    hresp = 1'b0;
    if (rst) begin
      hreadyout = ~taken;
    end else begin
      case (state)
        FIRST: begin
          if (taken) begin
            if (decode_error) begin
              hreadyout = 1'b0;
              hresp = 1'b1;
              state_next = ERROR_DONE;
            end else if (taken_write & (taken_index == AddressRootDataHi)) begin
              hreadyout = 1'b0;
              if (core_rst) begin
                hresp = 1'b1;
                state_next = ERROR_DONE;
              end else if (root_acknowledge_seen) begin
                state_next = ROOT_WAIT;
              end else begin
                state_next = ROOT_ACK;
              end
            end else if (taken_write) begin
              // the check of hwdata is registered before the response, so no port
              // path runs from hwdata to hresp
              hreadyout = 1'b0;
              state_next = refused ? ERROR_START : WRITE_DONE;
            end
          end
        end
        WRITE_DONE: begin
          state_next = FIRST;
        end
        ERROR_START: begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          state_next = ERROR_DONE;
        end
        ERROR_DONE: begin
          hresp = 1'b1;
          state_next = FIRST;
        end
        ROOT_WAIT: begin
          hreadyout = 1'b0;
          if (core_rst) begin
            hresp = 1'b1;
            state_next = ERROR_DONE;
          end else if (~root_acknowledge_seen) begin
            state_next = ROOT_ACK;
          end
        end
        ROOT_ACK: begin
          if (core_rst) begin
            hreadyout = 1'b0;
            hresp = 1'b1;
            state_next = ERROR_DONE;
          end else if (root_acknowledge_seen) begin
            if (root_error_sample) begin
              hreadyout = 1'b0;
              hresp = 1'b1;
              state_next = ERROR_DONE;
            end else begin
              state_next = FIRST;
            end
          end else begin
            hreadyout = 1'b0;
          end
        end
        default: begin
          state_next = FIRST;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FIRST;
    end else begin
      state <= state_next;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      cfg_reps <= 3'd6;
      cfg_groups <= 3'd1;
      cfg_roots <= 4'd8;
      cfg_cp_len <= 8'd0;
      cfg_streams <= 4'hf;
      cfg_freq <= 16'd0;
      cfg_scale <= 4'd0;
      cfg_zone_len <= 9'd32;
      cfg_zones <= 7'd8;
      cfg_n_cs <= 8'd17;
      cfg_th_noise <= 16'h0200;
      cfg_th_det <= 16'h0a00;
      cfg_det_floor <= 32'd1;
      root_address <= 9'd0;
      root_data_low <= 32'd0;
      root_data_high <= 32'd0;
    end else begin
      if (accepted) begin
        case (taken_index)
          AddressCtrl: begin
            enable <= hwdata[0];
          end
          AddressOccasion: begin
            cfg_reps <= hwdata[2:0];
            cfg_groups <= hwdata[6:4];
            cfg_roots <= hwdata[11:8];
            cfg_cp_len <= hwdata[23:16];
          end
          AddressStreams: begin
            cfg_streams <= hwdata[3:0];
          end
          AddressFreq: begin
            cfg_freq <= hwdata[15:0];
          end
          AddressScale: begin
            cfg_scale <= hwdata[3:0];
          end
          AddressZone: begin
            cfg_zone_len <= hwdata[8:0];
            cfg_zones <= hwdata[22:16];
            cfg_n_cs <= hwdata[31:24];
          end
          AddressThNoise: begin
            cfg_th_noise <= hwdata[15:0];
          end
          AddressThDet: begin
            cfg_th_det <= hwdata[15:0];
          end
          AddressDetFloor: begin
            cfg_det_floor <= hwdata;
          end
          AddressRootAddr: begin
            root_address <= hwdata[8:0];
          end
          AddressRootDataLo: begin
            root_data_low <= hwdata;
          end
          default: begin
          end
        endcase
      end
      if (root_done & ~root_error_sample) begin
        root_data_high <= root_held_high;
      end
    end
  end

  assign root_data = {root_held_high, root_data_low};

  // counter snapshots
  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      count_request <= 1'b0;
      occasions <= 32'd0;
      dropped <= 32'd0;
    end else if (~count_request & ~count_acknowledge_seen) begin
      count_request <= 1'b1;
    end else if (count_request & count_acknowledge_seen) begin
      count_request <= 1'b0;
      occasions <= occasions_held;
      dropped <= dropped_held;
    end
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    case (taken_index)
      AddressCtrl: hrdata[0] = enable;
      AddressStatus: hrdata[3:0] = {~sample_rst, ~core_rst, sample_running_seen, core_running_seen};
      AddressOccasion: hrdata = {8'd0, cfg_cp_len, 4'd0, cfg_roots, 1'b0, cfg_groups, 1'b0, cfg_reps};
      AddressStreams: hrdata[3:0] = cfg_streams;
      AddressFreq: hrdata[15:0] = cfg_freq;
      AddressScale: hrdata[3:0] = cfg_scale;
      AddressZone: hrdata = {cfg_n_cs, 1'b0, cfg_zones, 7'd0, cfg_zone_len};
      AddressThNoise: hrdata[15:0] = cfg_th_noise;
      AddressThDet: hrdata[15:0] = cfg_th_det;
      AddressDetFloor: hrdata = cfg_det_floor;
      AddressRootAddr: hrdata[8:0] = root_address;
      AddressRootDataLo: hrdata = root_data_low;
      AddressRootDataHi: hrdata = root_data_high;
      AddressOccasions: hrdata = occasions;
      AddressDropped: hrdata = dropped;
      AddressLanes: hrdata[7:0] = 8'(LANES);
    endcase
  end

endmodule
