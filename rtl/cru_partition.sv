// Partition of the cluster reconstruction unit, serving 16 matrix columns.
module cru_partition
  import cru_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 test_mode,
  input  logic [PARTITION_BUSES-1:0]           hit_valid,
  input  logic [PARTITION_BUSES-1:0]           hit_hold,
  input  logic [PARTITION_BUSES*HIT_BITS-1:0]  hit_data,
  output logic [PARTITION_BUSES-1:0]           hit_ready,
  input  logic [TIME_BITS-1:0]                 frame_time,
  input  logic                                 frame_close,
  input  logic                                 frame_open,
  input  logic                                 config_write,
  input  logic                                 config_calibration,
  input  logic [8:0]                           config_address,
  input  logic [31:0]                          config_data,
  input  logic [WINDOW_BITS-1:0]               config_window,
  input  logic                                 readout_start,
  input  logic                                 readout_frame,
  output logic                                 readout_valid,
  input  logic                                 readout_ready,
  output logic [4*COUNT_BITS-1:0]              readout_data,
  output logic                                 status_ready,
  output logic                                 status_idle,
  output logic                                 status_evicted,
  output logic                                 status_late,
  output logic                                 status_dropped,
  input  logic                                 scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0]     scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0]     scan_out
);

  // SETTINGS OF BOTH FRAMES
  logic [1:0][WINDOW_BITS-1:0]               window_set;
  logic [1:0][3:0][THRESHOLD_BITS-1:0]       threshold_set;

  // TOKENS
  logic                                      token_valid;
  logic                                      token_ready;
  logic                                      token_hit;
  logic [TIME_BITS-1:0]                      token_time;
  logic                                      token_frame;
  logic [TIME_BITS-1:0]                      token_timestamp;
  logic [4:0]                                token_column;
  logic [ROW_BITS-1:0]                       token_row;
  logic [ENERGY_BITS-1:0]                    token_energy;

  // CLOSED CLUSTERS
  logic                                      close_valid;
  logic                                      close_ready;
  logic                                      close_frame;
  logic [4:0]                                close_column;
  logic [ROW_BITS-1:0]                       close_row;
  logic [SUM_BITS-1:0]                       close_sum;

  // COUNT UPDATES
  logic                                      update_valid;
  logic                                      update_frame;
  logic                                      update_bank;
  logic [7:0]                                update_address;
  logic [1:0]                                update_bin;

  cru_hit_path u_hit_path (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .hit_valid          (hit_valid),
    .hit_hold           (hit_hold),
    .hit_data           (hit_data),
    .hit_ready          (hit_ready),
    .frame_time         (frame_time),
    .frame_close        (frame_close),
    .frame_open         (frame_open),
    .config_write       (config_write),
    .config_calibration (config_calibration),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_window      (config_window),
    .accept_enable      (status_ready),
    .window_set         (window_set),
    .threshold_set      (threshold_set),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_hit          (token_hit),
    .token_time         (token_time),
    .token_frame        (token_frame),
    .token_timestamp    (token_timestamp),
    .token_column       (token_column),
    .token_row          (token_row),
    .token_energy       (token_energy),
    .status_idle        (status_idle),
    .status_late        (status_late)
  );

  cru_cluster_table u_cluster_table (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .window_set      (window_set),
    .token_valid     (token_valid),
    .token_ready     (token_ready),
    .token_hit       (token_hit),
    .token_time      (token_time),
    .token_frame     (token_frame),
    .token_timestamp (token_timestamp),
    .token_column    (token_column),
    .token_row       (token_row),
    .token_energy    (token_energy),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_frame     (close_frame),
    .close_column    (close_column),
    .close_row       (close_row),
    .close_sum       (close_sum),
    .status_evicted  (status_evicted)
  );

  cru_binning u_binning (
    .close_valid    (close_valid),
    .close_frame    (close_frame),
    .close_column   (close_column),
    .close_row      (close_row),
    .close_sum      (close_sum),
    .threshold_set  (threshold_set),
    .update_valid   (update_valid),
    .update_frame   (update_frame),
    .update_bank    (update_bank),
    .update_address (update_address),
    .update_bin     (update_bin)
  );

  // Every closed cluster waits in the queue while the histogram holds, also
  // one that binning drops, which keeps the hold free of the record's data.
  cru_histogram u_histogram (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .update_valid   (update_valid),
    .update_ready   (close_ready),
    .update_frame   (update_frame),
    .update_bank    (update_bank),
    .update_address (update_address),
    .update_bin     (update_bin),
    .frame_close    (frame_close),
    .readout_start  (readout_start),
    .readout_frame  (readout_frame),
    .readout_valid  (readout_valid),
    .readout_ready  (readout_ready),
    .readout_data   (readout_data),
    .status_ready   (status_ready),
    .status_dropped (status_dropped)
  );

  // SCAN
  // Chains are stitched after placement, so the ports are only reserved here.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
