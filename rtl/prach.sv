module prach #(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [3:0]   smp_tvalid,
  input  logic [127:0] smp_tdata,
  input  logic [3:0]   smp_tuser,
  output logic [3:0]   smp_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic              sample_reset_sample;
  logic              core_reset_sample;
  logic              fabric_reset_sample;
  logic              core_reset_core;
  logic              sample_reset_core;
  logic              fabric_reset_core;
  logic              fabric_reset_fabric;
  logic              core_reset_fabric;
  logic              sample_reset_fabric;
  logic              sample_reset_core_until_sample;
  logic              core_reset_core_until_sample;
  logic              fabric_reset_core_until_fabric;
  logic              core_reset_core_until_fabric;
  logic              fabric_reset_fabric_until_sample;
  logic              sample_reset_sample_busy;
  logic              core_reset_sample_busy;
  logic              fabric_reset_sample_busy;
  logic              fabric_reset_fabric_busy;
  logic              core_reset_fabric_busy;

  logic              enable;
  logic [2:0]        cfg_reps;
  logic [2:0]        cfg_groups;
  logic [3:0]        cfg_roots;
  logic [7:0]        cfg_cp_len;
  logic [3:0]        cfg_streams;
  logic [15:0]       cfg_freq;
  logic [3:0]        cfg_scale;
  logic [8:0]        cfg_zone_len;
  logic [6:0]        cfg_zones;
  logic [7:0]        cfg_n_cs;
  logic [15:0]       cfg_th_noise;
  logic [15:0]       cfg_th_det;
  logic [31:0]       cfg_det_floor;

  logic              core_running;
  logic              sample_running;
  logic              root_request;
  logic [8:0]        root_address;
  logic [63:0]       root_data;
  logic              root_acknowledge;
  logic              root_error;
  logic              count_request;
  logic              count_acknowledge;
  logic [31:0]       occasions_held;
  logic [31:0]       dropped_held;

  logic [3:0]        fifo_write;
  logic [3:0][32:0]  fifo_write_data;
  logic [3:0]        fifo_empty;
  logic [3:0][32:0]  fifo_head;
  logic [3:0]        fifo_pop;

  // reset synchronizers, named by pin and receiving domain
  prach_reset_sync rs_s (
    .clk      (sample_clk),
    .rst_n    (sample_rst_n),
    .test_mode(test_mode),
    .rst      (sample_reset_sample),
    .busy     (sample_reset_sample_busy)
  );

  prach_reset_sync rs_c (
    .clk      (sample_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_reset_sample),
    .busy     (core_reset_sample_busy)
  );

  prach_reset_sync rs_h (
    .clk      (sample_clk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .rst      (fabric_reset_sample),
    .busy     (fabric_reset_sample_busy)
  );

  prach_reset_sync rc_c (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_reset_core),
    .busy     ()
  );

  prach_reset_sync rc_s (
    .clk      (core_clk),
    .rst_n    (sample_rst_n),
    .test_mode(test_mode),
    .rst      (sample_reset_core),
    .busy     ()
  );

  prach_reset_sync rc_h (
    .clk      (core_clk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .rst      (fabric_reset_core),
    .busy     ()
  );

  prach_reset_sync rh_h (
    .clk      (hclk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .rst      (fabric_reset_fabric),
    .busy     (fabric_reset_fabric_busy)
  );

  prach_reset_sync rh_c (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_reset_fabric),
    .busy     (core_reset_fabric_busy)
  );

  prach_reset_sync rh_s (
    .clk      (hclk),
    .rst_n    (sample_rst_n),
    .test_mode(test_mode),
    .rst      (sample_reset_fabric),
    .busy     ()
  );

  // reset holds
  // a short pulse can release the fast domain's half of a crossing before
  // the slow domain's half has entered reset, so the fast half stays in
  // reset until the slow domain's synchronizer of the same pin has been busy
  // and has settled. Busy rather than the synchronized reset is watched,
  // because the latter releases for a cycle between two close pulses.
  prach_reset_hold hc_s (
    .clk         (core_clk),
    .rst         (sample_reset_core),
    .watched_busy(sample_reset_sample_busy),
    .held_rst    (sample_reset_core_until_sample)
  );

  prach_reset_hold hc_c (
    .clk         (core_clk),
    .rst         (core_reset_core),
    .watched_busy(core_reset_sample_busy),
    .held_rst    (core_reset_core_until_sample)
  );

  prach_reset_hold hc_h (
    .clk         (core_clk),
    .rst         (fabric_reset_core),
    .watched_busy(fabric_reset_fabric_busy),
    .held_rst    (fabric_reset_core_until_fabric)
  );

  prach_reset_hold hc_f (
    .clk         (core_clk),
    .rst         (core_reset_core),
    .watched_busy(core_reset_fabric_busy),
    .held_rst    (core_reset_core_until_fabric)
  );

  prach_reset_hold hh_s (
    .clk         (hclk),
    .rst         (fabric_reset_fabric),
    .watched_busy(fabric_reset_sample_busy),
    .held_rst    (fabric_reset_fabric_until_sample)
  );

  // sample domain
  assign smp_tready = {4{~sample_reset_sample & ~core_reset_sample}};

  prach_sample sample (
    .clk         (sample_clk),
    .rst         (sample_reset_sample),
    .core_rst    (core_reset_sample),
    .fabric_rst  (fabric_reset_sample),
    .scan_en     (scan_en),
    .smp_tvalid  (smp_tvalid),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .enable      (enable),
    .core_running(core_running),
    .cfg_freq    (cfg_freq),
    .cfg_streams (cfg_streams),
    .running     (sample_running),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_write_data)
  );

  // sample FIFOs
  for (genvar s = 0; s < 4; s++) begin : stream
    prach_sample_fifo fifo (
      .write_clk (sample_clk),
      .write_rst (sample_reset_sample | core_reset_sample),
      .write     (fifo_write[s]),
      .write_data(fifo_write_data[s]),
      .read_clk  (core_clk),
      .read_rst  (core_reset_core_until_sample | sample_reset_core_until_sample),
      .pop       (fifo_pop[s]),
      .empty     (fifo_empty[s]),
      .head      (fifo_head[s])
    );
  end

  // core domain
  prach_core #(
    .LANES(LANES)
  ) core (
    .clk              (core_clk),
    .rst              (core_reset_core),
    .sample_rst       (sample_reset_core),
    .fabric_rst       (fabric_reset_core_until_fabric),
    .handshake_rst    (core_reset_core_until_fabric),
    .scan_en          (scan_en),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_head),
    .fifo_pop         (fifo_pop),
    .enable           (enable),
    .cfg_reps         (cfg_reps),
    .cfg_groups       (cfg_groups),
    .cfg_roots        (cfg_roots),
    .cfg_cp_len       (cfg_cp_len),
    .cfg_streams      (cfg_streams),
    .cfg_scale        (cfg_scale),
    .cfg_zone_len     (cfg_zone_len),
    .cfg_zones        (cfg_zones),
    .cfg_n_cs         (cfg_n_cs),
    .cfg_th_noise     (cfg_th_noise),
    .cfg_th_det       (cfg_th_det),
    .cfg_det_floor    (cfg_det_floor),
    .running          (core_running),
    .root_request     (root_request),
    .root_address     (root_address),
    .root_data        (root_data),
    .root_acknowledge (root_acknowledge),
    .root_error       (root_error),
    .count_request    (count_request),
    .count_acknowledge(count_acknowledge),
    .occasions_held   (occasions_held),
    .dropped_held     (dropped_held),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data)
  );

  // registers
  prach_registers #(
    .LANES(LANES)
  ) registers (
    .clk              (hclk),
    .rst              (fabric_reset_fabric),
    .core_rst         (core_reset_fabric),
    .sample_rst       (sample_reset_fabric),
    .fabric_held_rst  (fabric_reset_fabric_until_sample),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .enable           (enable),
    .cfg_reps         (cfg_reps),
    .cfg_groups       (cfg_groups),
    .cfg_roots        (cfg_roots),
    .cfg_cp_len       (cfg_cp_len),
    .cfg_streams      (cfg_streams),
    .cfg_freq         (cfg_freq),
    .cfg_scale        (cfg_scale),
    .cfg_zone_len     (cfg_zone_len),
    .cfg_zones        (cfg_zones),
    .cfg_n_cs         (cfg_n_cs),
    .cfg_th_noise     (cfg_th_noise),
    .cfg_th_det       (cfg_th_det),
    .cfg_det_floor    (cfg_det_floor),
    .core_running     (core_running),
    .sample_running   (sample_running),
    .root_request     (root_request),
    .root_address     (root_address),
    .root_data        (root_data),
    .root_acknowledge (root_acknowledge),
    .root_error       (root_error),
    .count_request    (count_request),
    .count_acknowledge(count_acknowledge),
    .occasions_held   (occasions_held),
    .dropped_held     (dropped_held)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
