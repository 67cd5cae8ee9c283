module prach_correlator #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic             job_bank,
  input  logic             job_buffer,
  input  logic             job_first,
  input  logic [3:0]       job_streams,
  input  logic [3:0]       job_roots,
  input  logic [3:0]       job_scale,
  output logic             job_busy,
  output logic             job_end,
  output logic             drain_end,
  output logic             drain_buffer,
  output logic             store_read,
  output logic             store_bank,
  output logic [7:0]       store_address,
  input  logic [3:0][31:0] store_data,
  input  logic             root_write,
  input  logic [8:0]       root_address,
  input  logic [63:0]      root_data,
  input  logic             peak_read,
  input  logic             peak_buffer,
  input  logic [2:0]       peak_root,
  input  logic [7:0]       peak_lag,
  output logic [33:0]      peak_data
);

  localparam int GROUPS = (LANES + 3) / 4;

  logic             drain_active;
  logic [1:0]       stream;
  logic [3:0]       scale;
  logic             replica_read;
  logic [2:0]       replica_root;
  logic [7:0]       replica_index;
  logic             hold_load;
  logic             hold_shift;
  logic [1:0][7:0]  energy_enable;
  logic             energy_write;
  logic [2:0]       energy_root;
  logic [7:0]       energy_lag;
  logic             write_only;

  logic             data_valid;
  logic             data_first;
  logic             selected_valid;
  logic             selected_first;
  logic [31:0]      selected;

  logic             broadcast_first;
  logic             broadcast_load;
  logic             broadcast_shift;
  logic [7:0]       broadcast_i;
  logic [7:0]       broadcast_q;

  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_load;
  logic [GROUPS-1:0]       group_shift;
  logic [GROUPS-1:0][7:0]  group_i;
  logic [GROUPS-1:0][7:0]  group_q;

  // the last lane's replica output has no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0][15:0]    replica;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES:0][33:0]    result;
  logic [LANES-1:0]        lane_clk;
  logic                    lane_enable;

  logic                    energy_clk;
  logic                    energy_clock_enable;
  logic [31:0]             energy;

  logic [1:0][33:0]        read_data;
  logic [1:0]              peak_select;
  logic                    peak_pending_buffer;
  logic                    peak_data_buffer;

  function automatic logic [7:0] scale_sample(input logic signed [15:0] x, input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = x >>> shift;
    if (shifted > 16'sd127) begin
      return 8'h7f;
    end else if (shifted < -16'sd128) begin
      return 8'h80;
    end else begin
      return shifted[7:0];
    end
  endfunction

  prach_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .job_start    (job_start),
    .job_bank     (job_bank),
    .job_buffer   (job_buffer),
    .job_first    (job_first),
    .job_streams  (job_streams),
    .job_roots    (job_roots),
    .job_scale    (job_scale),
    .job_busy     (job_busy),
    .job_end      (job_end),
    .drain_end    (drain_end),
    .drain_buffer (drain_buffer),
    .drain_active (drain_active),
    .store_read   (store_read),
    .store_bank   (store_bank),
    .store_address(store_address),
    .stream       (stream),
    .scale        (scale),
    .replica_read (replica_read),
    .replica_root (replica_root),
    .replica_index(replica_index),
    .hold_load    (hold_load),
    .hold_shift   (hold_shift),
    .energy_enable(energy_enable),
    .energy_write (energy_write),
    .energy_root  (energy_root),
    .energy_lag   (energy_lag),
    .write_only   (write_only)
  );

  if (LANES < 12 || LANES > 16) begin : g_lanes_range
    $error("LANES must be 12 to 16");
  end

  // sample store data and stream selection
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      selected_valid <= 1'b0;
      selected_first <= 1'b0;
    end else begin
      data_valid <= store_read;
      data_first <= store_read && store_address == 8'd0;
      selected_valid <= data_valid;
      selected_first <= data_first;
    end
  end

  always_ff @(posedge clk) begin
    selected <= store_data[stream];
  end

  // scaling and broadcast
  // zeros between passes leave each finished sum in the accumulators until the holding registers take it
  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_first <= 1'b0;
      broadcast_load <= 1'b0;
      broadcast_shift <= 1'b0;
    end else begin
      broadcast_first <= selected_first;
      broadcast_load <= hold_load;
      broadcast_shift <= hold_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (selected_valid) begin
      broadcast_i <= scale_sample(selected[31:16], scale);
      broadcast_q <= scale_sample(selected[15:0], scale);
    end else begin
      broadcast_i <= 8'd0;
      broadcast_q <= 8'd0;
    end
  end

  // one copy for every four lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      group_first <= '0;
      group_load <= '0;
      group_shift <= '0;
    end else begin
      group_first <= {GROUPS{broadcast_first}};
      group_load <= {GROUPS{broadcast_load}};
      group_shift <= {GROUPS{broadcast_shift}};
    end
  end

  always_ff @(posedge clk) begin
    group_i <= {GROUPS{broadcast_i}};
    group_q <= {GROUPS{broadcast_q}};
  end

  // replica store
  prach_replica_store u_replica_store (
    .clk         (clk),
    .rst         (rst),
    .root_write  (root_write),
    .root_address(root_address),
    .root_data   (root_data),
    .read        (replica_read),
    .read_root   (replica_root),
    .read_index  (replica_index),
    .sample      (replica[0])
  );

  // lanes
  assign lane_enable = rst || job_busy || drain_active;
  assign result[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    prach_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[l])
    );

    prach_lane u_lane (
      .clk         (lane_clk[l]),
      .sample_first(group_first[l / 4]),
      .sample_i    (group_i[l / 4]),
      .sample_q    (group_q[l / 4]),
      .hold_load   (group_load[l / 4]),
      .hold_shift  (group_shift[l / 4]),
      .replica_in  (replica[l]),
      .replica_out (replica[l + 1]),
      .result_in   (result[l + 1]),
      .result      (result[l])
    );
  end

  // energy unit
  assign energy_clock_enable = rst || drain_active;

  prach_clock_gate u_energy_clock_gate (
    .clk        (clk),
    .enable     (energy_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (energy_clk)
  );

  prach_energy u_energy (
    .clk   (energy_clk),
    .result(result[0]),
    .energy(energy)
  );

  // energy buffers A and B
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign peak_select[b] = peak_read && peak_buffer == 1'(b);

    prach_energy_buffer u_buffer (
      .clk        (clk),
      .rst        (rst),
      .peak_select(peak_select[b]),
      .peak_root  (peak_root),
      .peak_lag   (peak_lag),
      .job_enable (energy_enable[b]),
      .job_write  (energy_write),
      .job_root   (energy_root),
      .job_lag    (energy_lag),
      .write_only (write_only),
      .energy     (energy),
      .read_data  (read_data[b])
    );
  end

  // peak read data, one register stage behind the read
  always_ff @(posedge clk) begin
    peak_pending_buffer <= peak_buffer;
    peak_data_buffer <= peak_pending_buffer;
  end

  assign peak_data = read_data[peak_data_buffer];

endmodule
