// Hit path of a partition: input FIFOs, time-sorted merge and calibration.
module cru_hit_path (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 test_mode,
  input  logic [9:0]           hit_valid,
  input  logic [9:0]           hit_hold,
  input  logic [259:0]         hit_data,
  output logic [9:0]           hit_ready,
  input  logic [11:0]          frame_time,
  input  logic                 frame_close,
  input  logic                 frame_open,
  input  logic                 config_write,
  input  logic                 config_calibration,
  input  logic [8:0]           config_address,
  input  logic [31:0]          config_data,
  input  logic [2:0]           config_window,
  input  logic                 accept_enable,

  // SETTINGS OF BOTH FRAMES
  output logic [1:0][2:0]       window_set,
  output logic [1:0][3:0][14:0] threshold_set,

  // TOKENS TO THE CLUSTER TABLE
  output logic                 token_valid,
  input  logic                 token_ready,
  output logic                 token_hit,
  output logic [11:0]          token_time,
  output logic                 token_frame,
  output logic [11:0]          token_timestamp,
  output logic [4:0]           token_column,
  output logic [4:0]           token_row,
  output logic [11:0]          token_energy,
  output logic                 status_idle,
  output logic                 status_late
);

  import cru_pkg::*;

  localparam int N = PARTITION_BUSES;

  // INPUT FIFOS
  logic [N-1:0]                pop;
  logic [N-1:0]                push;
  logic [N-1:0]                present;
  logic [N-1:0]                has_one;
  logic [N-1:0]                has_two;
  logic [N-1:0][HIT_BITS-1:0]  head;
  logic [N-1:0][TIME_BITS-1:0] second_timestamp;
  logic [N-1:0][TIME_BITS-1:0] port_timestamp;
  logic [N-1:0]                taken_known;
  logic [N-1:0][TIME_BITS-1:0] taken_timestamp;
  logic [N-1:0]                port_ahead;
  logic [N-1:0]                taken_ahead;
  logic                        time_wrap;

  assign time_wrap = frame_time == '0;

  for (genvar j = 0; j < N; j++) begin : g_bus
    cru_input_fifo #(
      .GUARD       (j == 0 || j == N - 1),
      .KEEP_COLUMN (j == 0)
    ) u_fifo (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .test_mode        (test_mode),
      .accept_enable    (accept_enable),
      .time_wrap        (time_wrap),
      .hit_valid        (hit_valid[j]),
      .hit_hold         (hit_hold[j]),
      .hit_data         (hit_data[HIT_BITS*j +: HIT_BITS]),
      .hit_ready        (hit_ready[j]),
      .pop              (pop[j]),
      .port_ahead       (port_ahead[j]),
      .taken_ahead      (taken_ahead[j]),
      .push             (push[j]),
      .present          (present[j]),
      .has_one          (has_one[j]),
      .has_two          (has_two[j]),
      .head             (head[j]),
      .second_timestamp (second_timestamp[j]),
      .taken_known      (taken_known[j]),
      .taken_timestamp  (taken_timestamp[j])
    );

    assign port_timestamp[j] = hit_data[HIT_BITS*j + TIME_LSB +: TIME_BITS];
  end

  // REGISTER SETS
  cru_partition_config u_config (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .frame_close    (frame_close),
    .frame_open     (frame_open),
    .config_write   (config_write),
    .config_address (config_address[1:0]),
    .config_data    (config_data[THRESHOLD_BITS-1:0]),
    .config_window  (config_window),
    .window_set     (window_set),
    .threshold_set  (threshold_set)
  );

  // MERGE
  // The merge starts only once the partition takes hits. A hit that waits on
  // a matrix bus through a core reset is shown a few cycles after the
  // release, and a merge running before then would send markers past it,
  // which closes the cluster of every such hit at once.
  logic                 merge_enable;
  logic                 release_advance;
  logic                 release_valid;
  logic                 release_hit;
  logic [TIME_BITS-1:0] release_time;
  logic                 release_frame;
  logic [TIME_BITS-1:0] release_timestamp;
  logic [4:0]           release_column;
  logic [ROW_BITS-1:0]  release_row;
  logic [TOT_BITS-1:0]  release_tot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      merge_enable <= 1'b0;
    end else begin
      merge_enable <= accept_enable;
    end
  end

  cru_merge u_merge (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .enable             (merge_enable),
    .frame_time         (frame_time),
    .frame_close        (frame_close),
    .window_set         (window_set),
    .has_one            (has_one),
    .has_two            (has_two),
    .push               (push),
    .present            (present),
    .head               (head),
    .second_timestamp   (second_timestamp),
    .port_timestamp     (port_timestamp),
    .taken_known        (taken_known),
    .taken_timestamp    (taken_timestamp),
    .pop                (pop),
    .port_ahead         (port_ahead),
    .taken_ahead        (taken_ahead),
    .release_advance    (release_advance),
    .release_valid      (release_valid),
    .release_hit        (release_hit),
    .release_time       (release_time),
    .release_frame      (release_frame),
    .release_timestamp  (release_timestamp),
    .release_column     (release_column),
    .release_row        (release_row),
    .release_tot        (release_tot),
    .status_late        (status_late)
  );

  // CALIBRATION
  logic calibration_busy;

  cru_calibration u_calibration (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .config_calibration (config_calibration),
    .config_address     (config_address),
    .config_data        (config_data),
    .release_valid      (release_valid),
    .release_hit        (release_hit),
    .release_time       (release_time),
    .release_frame      (release_frame),
    .release_timestamp  (release_timestamp),
    .release_column     (release_column),
    .release_row        (release_row),
    .release_tot        (release_tot),
    .release_advance    (release_advance),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_hit          (token_hit),
    .token_time         (token_time),
    .token_frame        (token_frame),
    .token_timestamp    (token_timestamp),
    .token_column       (token_column),
    .token_row          (token_row),
    .token_energy       (token_energy),
    .busy               (calibration_busy)
  );

  // IDLE
  assign status_idle = ~|has_one & ~release_hit & ~calibration_busy;

endmodule
