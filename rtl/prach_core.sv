module prach_core #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sample_rst,
  input  logic             fabric_rst,
  input  logic             handshake_rst,
  input  logic             scan_en,
  input  logic [3:0]       fifo_empty,
  input  logic [3:0][32:0] fifo_data,
  output logic [3:0]       fifo_pop,
  input  logic             enable,
  input  logic [2:0]       cfg_reps,
  input  logic [2:0]       cfg_groups,
  input  logic [3:0]       cfg_roots,
  input  logic [7:0]       cfg_cp_len,
  input  logic [3:0]       cfg_streams,
  input  logic [3:0]       cfg_scale,
  input  logic [8:0]       cfg_zone_len,
  input  logic [6:0]       cfg_zones,
  input  logic [7:0]       cfg_n_cs,
  input  logic [15:0]      cfg_th_noise,
  input  logic [15:0]      cfg_th_det,
  input  logic [31:0]      cfg_det_floor,
  output logic             running,
  input  logic             root_request,
  input  logic [8:0]       root_address,
  input  logic [63:0]      root_data,
  output logic             root_acknowledge,
  output logic             root_error,
  input  logic             count_request,
  output logic             count_acknowledge,
  output logic [31:0]      occasions_held,
  output logic [31:0]      dropped_held,
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [63:0]      rpt_data
);

  logic             enable_seen;
  logic [2:0]       reps;
  logic [2:0]       groups;
  logic [3:0]       roots;
  logic [7:0]       cp_len;
  logic [3:0]       streams;
  logic [3:0]       scale;
  logic [8:0]       zone_len;
  logic [6:0]       zones;
  logic [7:0]       n_cs;
  logic [15:0]      th_noise;
  logic [15:0]      th_det;
  logic [31:0]      det_floor;

  logic             occupied;
  logic             bank_claim;
  logic             bank_claim_id;
  logic             bank_release;
  logic             bank_release_id;
  logic             buffer_claim;
  logic             buffer_claim_id;
  logic             occasion_abort;
  logic             abort_buffer;
  logic             drop;
  logic             handover;
  logic             handover_bank;
  logic             handover_buffer;
  logic             handover_first;
  logic             handover_last;
  logic [1:0]       bank_free;
  logic [1:0]       buffer_free;

  logic             job_start;
  logic             job_bank;
  logic             job_buffer;
  logic             job_first;
  logic             job_busy;
  logic             job_end;
  logic             drain_end;
  logic             drain_buffer;
  logic             store_read;
  logic             store_bank;
  logic [7:0]       store_address;
  logic [3:0][31:0] store_data;
  logic             root_write;
  logic             peak_read;
  logic             peak_buffer;
  logic [2:0]       peak_root;
  logic [7:0]       peak_lag;
  logic [33:0]      peak_data;

  logic [1:0]       buffer_complete;
  logic             take;
  logic             take_buffer;
  logic             occasion_end;
  logic [1:0][7:0]  buffer_number;
  logic [1:0][7:0]  buffer_drops;
  logic [31:0]      occasions;
  logic [31:0]      dropped;
  logic             room;
  logic             push;
  logic [63:0]      record;

  prach_core_control control (
    .clk            (clk),
    .rst            (rst),
    .fabric_rst     (fabric_rst),
    .enable         (enable),
    .cfg_reps       (cfg_reps),
    .cfg_groups     (cfg_groups),
    .cfg_roots      (cfg_roots),
    .cfg_cp_len     (cfg_cp_len),
    .cfg_streams    (cfg_streams),
    .cfg_scale      (cfg_scale),
    .cfg_zone_len   (cfg_zone_len),
    .cfg_zones      (cfg_zones),
    .cfg_n_cs       (cfg_n_cs),
    .cfg_th_noise   (cfg_th_noise),
    .cfg_th_det     (cfg_th_det),
    .cfg_det_floor  (cfg_det_floor),
    .running        (running),
    .enable_seen    (enable_seen),
    .reps           (reps),
    .groups         (groups),
    .roots          (roots),
    .cp_len         (cp_len),
    .streams        (streams),
    .scale          (scale),
    .zone_len       (zone_len),
    .zones          (zones),
    .n_cs           (n_cs),
    .th_noise       (th_noise),
    .th_det         (th_det),
    .det_floor      (det_floor),
    .occupied       (occupied),
    .bank_claim     (bank_claim),
    .bank_claim_id  (bank_claim_id),
    .bank_release   (bank_release),
    .bank_release_id(bank_release_id),
    .buffer_claim   (buffer_claim),
    .buffer_claim_id(buffer_claim_id),
    .occasion_abort (occasion_abort),
    .abort_buffer   (abort_buffer),
    .drop           (drop),
    .handover       (handover),
    .handover_bank  (handover_bank),
    .handover_buffer(handover_buffer),
    .handover_first (handover_first),
    .handover_last  (handover_last),
    .bank_free      (bank_free),
    .buffer_free    (buffer_free),
    .job_start      (job_start),
    .job_bank       (job_bank),
    .job_buffer     (job_buffer),
    .job_first      (job_first),
    .job_busy       (job_busy),
    .job_end        (job_end),
    .drain_end      (drain_end),
    .drain_buffer   (drain_buffer),
    .buffer_complete(buffer_complete),
    .take           (take),
    .take_buffer    (take_buffer),
    .occasion_end   (occasion_end),
    .buffer_number  (buffer_number),
    .buffer_drops   (buffer_drops),
    .occasions      (occasions),
    .dropped        (dropped)
  );

  prach_combiner combiner (
    .clk            (clk),
    .rst            (rst),
    .sample_rst     (sample_rst),
    .running        (running),
    .enable_seen    (enable_seen),
    .reps           (reps),
    .groups         (groups),
    .cp_len         (cp_len),
    .streams        (streams),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .bank_free      (bank_free),
    .buffer_free    (buffer_free),
    .occupied       (occupied),
    .bank_claim     (bank_claim),
    .bank_claim_id  (bank_claim_id),
    .bank_release   (bank_release),
    .bank_release_id(bank_release_id),
    .buffer_claim   (buffer_claim),
    .buffer_claim_id(buffer_claim_id),
    .occasion_abort (occasion_abort),
    .abort_buffer   (abort_buffer),
    .drop           (drop),
    .handover       (handover),
    .handover_bank  (handover_bank),
    .handover_buffer(handover_buffer),
    .handover_first (handover_first),
    .handover_last  (handover_last),
    .store_read     (store_read),
    .store_bank     (store_bank),
    .store_address  (store_address),
    .store_data     (store_data)
  );

  prach_correlator #(
    .LANES(LANES)
  ) correlator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_bank     (job_bank),
    .job_buffer   (job_buffer),
    .job_first    (job_first),
    .job_streams  (streams),
    .job_roots    (roots),
    .job_scale    (scale),
    .job_busy     (job_busy),
    .job_end      (job_end),
    .drain_end    (drain_end),
    .drain_buffer (drain_buffer),
    .store_read   (store_read),
    .store_bank   (store_bank),
    .store_address(store_address),
    .store_data   (store_data),
    .root_write   (root_write),
    .root_address (root_address),
    .root_data    (root_data),
    .peak_read    (peak_read),
    .peak_buffer  (peak_buffer),
    .peak_root    (peak_root),
    .peak_lag     (peak_lag),
    .peak_data    (peak_data)
  );

  prach_peak peak (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .roots          (roots),
    .zone_len       (zone_len),
    .zones          (zones),
    .n_cs           (n_cs),
    .th_noise       (th_noise),
    .th_det         (th_det),
    .det_floor      (det_floor),
    .buffer_complete(buffer_complete),
    .take           (take),
    .take_buffer    (take_buffer),
    .peak_read      (peak_read),
    .peak_buffer    (peak_buffer),
    .peak_root      (peak_root),
    .peak_lag       (peak_lag),
    .peak_data      (peak_data),
    .buffer_number  (buffer_number),
    .buffer_drops   (buffer_drops),
    .room           (room),
    .push           (push),
    .record         (record),
    .occasion_end   (occasion_end)
  );

  prach_report report (
    .clk      (clk),
    .rst      (rst),
    .push     (push),
    .record   (record),
    .room     (room),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data (rpt_data)
  );

  prach_core_handshake handshake (
    .clk              (clk),
    .rst              (handshake_rst),
    .fabric_rst       (fabric_rst),
    .running          (running),
    .enable_seen      (enable_seen),
    .root_request     (root_request),
    .root_write       (root_write),
    .root_acknowledge (root_acknowledge),
    .root_error       (root_error),
    .count_request    (count_request),
    .occasions        (occasions),
    .dropped          (dropped),
    .count_acknowledge(count_acknowledge),
    .occasions_held   (occasions_held),
    .dropped_held     (dropped_held)
  );

endmodule
