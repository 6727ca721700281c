// Cluster reconstruction unit: hit registers, configuration and readout around four partitions.
module cru
  import cru_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_link,
  input  logic                          rst_core_n,
  input  logic                          rst_link_n,

  // MATRIX
  input  logic [BUSES-1:0]              hit_valid,
  output logic [BUSES-1:0]              hit_ready,
  input  logic [BUSES*HIT_BITS-1:0]     hit_data,
  input  logic                          shutter,
  input  logic [TIME_BITS-1:0]          frame_time,

  // SERIALIZER
  input  logic                          command_valid,
  output logic                          command_ready,
  input  logic [15:0]                   command_data,
  output logic                          readout_valid,
  input  logic                          readout_ready,
  output logic [31:0]                   readout_data,

  // SCAN
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int COMMAND_FIFO_BITS = 2;
  localparam int READOUT_FIFO_BITS = 3;
  localparam int OPERATION_BITS = 45;
  localparam int WORD_BITS = 33;

  // RESETS
  // The ports and both sides of each FIFO are reset by either pin, so that
  // the two pointers of a FIFO always restart together and neither port takes
  // a transfer during a reset. Every view but readout_valid's asserts in step
  // with its clock.
  logic core_rst_n;
  logic link_rst_n;
  logic core_port_rst_n;
  logic readout_write_rst_n;
  logic link_port_rst_n;
  logic core_ready_rst_n;
  logic link_ready_rst_n;
  logic link_valid_rst_n;
  logic core_running;                            // link domain view of rst_core_n
  logic both_resets_n;

  assign both_resets_n = rst_core_n & rst_link_n;

  cru_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cru_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  cru_reset_sync u_core_port_reset (
    .clk       (clk_core),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (core_port_rst_n)
  );

  // A cleared write pointer can reach the reader as a mix of old and new bits.
  // The readout FIFO's write side therefore clears at least 17 ns after the
  // pin falls, so that the link side, two clk_link stages, is already in
  // reset when such a mix reaches its reader.
  cru_reset_sync #(.STAGES(3)) u_readout_write_reset (
    .clk       (clk_core),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (readout_write_rst_n)
  );

  cru_reset_sync u_link_port_reset (
    .clk       (clk_link),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (link_port_rst_n)
  );

  cru_reset_sync u_core_status (
    .clk       (clk_link),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // PORT HANDSHAKE VIEWS
  // A ready flop is sampled by the partner and by the unit's own port register
  // at the same edge, so it changes only just after an edge of its clock. Its
  // clear joins the views of the logic behind the port, so that it asserts no
  // later than any of them: the port refuses transfers from the edge after
  // the first of them asserts, and is released only after all of them.
  assign core_ready_rst_n = core_rst_n & core_port_rst_n;
  assign link_ready_rst_n = link_rst_n & link_port_rst_n;

  // A link reset cuts the frame on the link in any case, so readout_valid
  // falls at once while rst_link_n is low and is released in step with
  // clk_link.
  cru_reset_sync #(.AT_ONCE(1'b1)) u_link_valid_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_valid_rst_n)
  );

  // PARTITION SIGNALS
  logic [PARTITIONS-1:0][PARTITION_BUSES-1:0]            partition_hit_valid;
  logic [PARTITIONS-1:0][PARTITION_BUSES-1:0]            partition_hit_hold;
  logic [PARTITIONS-1:0][PARTITION_BUSES*HIT_BITS-1:0]   partition_hit_data;
  logic [PARTITIONS-1:0][PARTITION_BUSES-1:0]            partition_hit_ready;
  logic [PARTITIONS-1:0][TIME_BITS-1:0]                  partition_frame_time;
  logic [PARTITIONS-1:0]                                 partition_frame_close;
  logic [PARTITIONS-1:0]                                 partition_frame_open;
  logic [PARTITIONS-1:0]                                 config_write;
  logic [PARTITIONS-1:0]                                 config_calibration;
  logic [PARTITIONS-1:0][8:0]                            config_address;
  logic [PARTITIONS-1:0][31:0]                           config_data;
  logic [PARTITIONS-1:0][WINDOW_BITS-1:0]                config_window;
  logic [PARTITIONS-1:0]                                 partition_readout_start;
  logic [PARTITIONS-1:0]                                 partition_readout_frame;
  logic [PARTITIONS-1:0]                                 partition_readout_valid;
  logic [PARTITIONS-1:0]                                 partition_readout_ready;
  logic [PARTITIONS-1:0][63:0]                           partition_readout_data;
  logic [PARTITIONS-1:0]                                 status_ready;
  logic [PARTITIONS-1:0]                                 status_idle;
  logic [PARTITIONS-1:0]                                 status_evicted;
  logic [PARTITIONS-1:0]                                 status_late;
  logic [PARTITIONS-1:0]                                 status_dropped;

  // HIT REGISTERS
  // Bus 8p+j is bus j+1 of partition p. Bus 8p+7 is also bus 0 of partition
  // p+1, and bus 8p bus 9 of partition p-1.
  localparam int GUARD_DEPTH = 12;           // hits one partition can take ahead of the other

  logic             partitions_ready;
  logic [BUSES-1:0] bus_empty;
  logic             hits_empty;

  for (genvar b = 0; b < BUSES; b++) begin : g_bus
    localparam int OWNER = b / 8;
    localparam int OWN_BUS = b % 8 + 1;
    localparam bit RIGHT_EDGE = (b % 8 == 7) && (OWNER < PARTITIONS - 1);
    localparam bit LEFT_EDGE = (b % 8 == 0) && (OWNER > 0);

    if (RIGHT_EDGE || LEFT_EDGE) begin : g_guard
      localparam int NEIGHBOUR = RIGHT_EDGE ? OWNER + 1 : OWNER - 1;
      localparam int GUARD_BUS = RIGHT_EDGE ? 0 : PARTITION_BUSES - 1;

      cru_hit_register #(
        .CONSUMERS   (2),
        .GUARD_DEPTH (GUARD_DEPTH)
      ) u_hit_register (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .port_rst_n      (core_ready_rst_n),
        .test_mode       (test_mode),
        .accept          (partitions_ready),
        .hit_valid       (hit_valid[b]),
        .hit_ready       (hit_ready[b]),
        .hit_data        (hit_data[b*HIT_BITS +: HIT_BITS]),
        .partition_valid ({partition_hit_valid[NEIGHBOUR][GUARD_BUS], partition_hit_valid[OWNER][OWN_BUS]}),
        .partition_hold  ({partition_hit_hold[NEIGHBOUR][GUARD_BUS], partition_hit_hold[OWNER][OWN_BUS]}),
        .partition_data  ({partition_hit_data[NEIGHBOUR][GUARD_BUS*HIT_BITS +: HIT_BITS],
                           partition_hit_data[OWNER][OWN_BUS*HIT_BITS +: HIT_BITS]}),
        .partition_ready ({partition_hit_ready[NEIGHBOUR][GUARD_BUS], partition_hit_ready[OWNER][OWN_BUS]}),
        .empty           (bus_empty[b])
      );
    end else begin : g_single
      cru_hit_register #(.CONSUMERS(1)) u_hit_register (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .port_rst_n      (core_ready_rst_n),
        .test_mode       (test_mode),
        .accept          (partitions_ready),
        .hit_valid       (hit_valid[b]),
        .hit_ready       (hit_ready[b]),
        .hit_data        (hit_data[b*HIT_BITS +: HIT_BITS]),
        .partition_valid (partition_hit_valid[OWNER][OWN_BUS]),
        .partition_hold  (partition_hit_hold[OWNER][OWN_BUS]),
        .partition_data  (partition_hit_data[OWNER][OWN_BUS*HIT_BITS +: HIT_BITS]),
        .partition_ready (partition_hit_ready[OWNER][OWN_BUS]),
        .empty           (bus_empty[b])
      );
    end
  end

  assign hits_empty = &bus_empty;

  // Outer guards of the unit
  assign partition_hit_valid[0][0] = 1'b0;
  assign partition_hit_hold[0][0] = 1'b0;
  assign partition_hit_data[0][HIT_BITS-1:0] = '0;
  assign partition_hit_valid[PARTITIONS-1][PARTITION_BUSES-1] = 1'b0;
  assign partition_hit_hold[PARTITIONS-1][PARTITION_BUSES-1] = 1'b0;
  assign partition_hit_data[PARTITIONS-1][PARTITION_BUSES*HIT_BITS-1 -: HIT_BITS] = '0;

  logic unused_outer_ready;
  assign unused_outer_ready = partition_hit_ready[0][0] | partition_hit_ready[PARTITIONS-1][PARTITION_BUSES-1];

  // FRAME CONTROL
  logic [WINDOW_BITS-1:0] window;
  logic                   shutter_open;
  logic                   frame_active;
  logic                   readout_go;
  logic                   readout_done;
  logic                   closed_frame_bit;
  logic [15:0]            closed_frame_number;
  logic                   closed_overrun;

  cru_frame_control u_frame_control (
    .clk_core              (clk_core),
    .rst_n                 (core_rst_n),
    .shutter               (shutter),
    .frame_time            (frame_time),
    .status_ready          (status_ready),
    .partition_frame_time  (partition_frame_time),
    .partition_frame_open  (partition_frame_open),
    .partition_frame_close (partition_frame_close),
    .partitions_ready      (partitions_ready),
    .window                (window),
    .shutter_open          (shutter_open),
    .frame_active          (frame_active),
    .readout_go            (readout_go),
    .readout_done          (readout_done),
    .closed_frame_bit      (closed_frame_bit),
    .closed_frame_number   (closed_frame_number),
    .closed_overrun        (closed_overrun)
  );

  // COMMAND PATH
  logic                         core_ready;     // link domain view of partitions_ready
  logic                         operation_push;
  logic [OPERATION_BITS-1:0]    operation_in;
  logic [COMMAND_FIFO_BITS:0]   operation_used;
  logic                         operation_full;
  logic                         operation_pop;
  logic [OPERATION_BITS-1:0]    operation_out;
  logic                         operation_empty;
  logic                         malformed_clear;
  logic [7:0]                   malformed_count;

  cru_sync u_core_ready_sync (
    .clk      (clk_link),
    .rst_n    (link_port_rst_n),
    .async_in (partitions_ready),
    .sync_out (core_ready)
  );

  cru_command_decoder #(
    .FIFO_DEPTH (1 << COMMAND_FIFO_BITS),
    .USED_BITS  (COMMAND_FIFO_BITS + 1)
  ) u_command_decoder (
    .clk_link        (clk_link),
    .rst_n           (link_rst_n),
    .test_mode       (test_mode),
    .port_rst_n      (link_ready_rst_n),
    .core_ready      (core_ready),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_data    (command_data),
    .operation_push  (operation_push),
    .operation       (operation_in),
    .operation_used  (operation_used),
    .malformed_clear (malformed_clear),
    .malformed_count (malformed_count)
  );

  cru_async_fifo #(
    .WIDTH        (OPERATION_BITS),
    .ADDRESS_BITS (COMMAND_FIFO_BITS)
  ) u_command_fifo (
    .test_mode    (test_mode),
    .clk_write    (clk_link),
    .rst_write_n  (link_port_rst_n),
    .write_enable (operation_push),
    .write_data   (operation_in),
    .write_full   (operation_full),
    .write_used   (operation_used),
    .clk_read     (clk_core),
    .rst_read_n   (core_port_rst_n),
    .read_enable  (operation_pop),
    .read_data    (operation_out),
    .read_empty   (operation_empty)
  );

  // The decoder's ready already keeps a free entry for every push.
  logic unused_operation_full;
  assign unused_operation_full = operation_full;

  cru_config u_config (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .operation_empty    (operation_empty),
    .operation          (operation_out),
    .operation_pop      (operation_pop),
    .shutter_open       (shutter_open),
    .frame_active       (frame_active),
    .status_idle        (status_idle),
    .hits_empty         (hits_empty),
    .config_write       (config_write),
    .config_calibration (config_calibration),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_window      (config_window),
    .window             (window)
  );

  // READOUT PATH
  logic                        word_write;
  logic [WORD_BITS-1:0]        word_in;
  logic                        word_full;
  logic [READOUT_FIFO_BITS:0]  unused_word_used;
  logic                        word_pop;
  logic [WORD_BITS-1:0]        word_out;
  logic                        word_empty;

  cru_readout_sequencer u_readout_sequencer (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start          (readout_go),
    .frame_bit      (closed_frame_bit),
    .frame_number   (closed_frame_number),
    .overrun        (closed_overrun),
    .done           (readout_done),
    .readout_start  (partition_readout_start),
    .readout_frame  (partition_readout_frame),
    .readout_valid  (partition_readout_valid),
    .readout_ready  (partition_readout_ready),
    .readout_data   (partition_readout_data),
    .status_evicted (status_evicted),
    .status_late    (status_late),
    .status_dropped (status_dropped),
    .word_write     (word_write),
    .word           (word_in),
    .word_full      (word_full)
  );

  cru_async_fifo #(
    .WIDTH        (WORD_BITS),
    .ADDRESS_BITS (READOUT_FIFO_BITS)
  ) u_readout_fifo (
    .test_mode    (test_mode),
    .clk_write    (clk_core),
    .rst_write_n  (readout_write_rst_n),
    .write_enable (word_write),
    .write_data   (word_in),
    .write_full   (word_full),
    .write_used   (unused_word_used),
    .clk_read     (clk_link),
    .rst_read_n   (link_port_rst_n),
    .read_enable  (word_pop),
    .read_data    (word_out),
    .read_empty   (word_empty)
  );

  cru_link_framer u_link_framer (
    .clk_link        (clk_link),
    .rst_n           (link_rst_n),
    .valid_rst_n     (link_valid_rst_n),
    .test_mode       (test_mode),
    .core_running    (core_running),
    .word_empty      (word_empty),
    .word            (word_out),
    .word_pop        (word_pop),
    .readout_valid   (readout_valid),
    .readout_ready   (readout_ready),
    .readout_data    (readout_data),
    .malformed_count (malformed_count),
    .malformed_clear (malformed_clear)
  );

  // PARTITIONS
  cru_partition u_partition_0 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .hit_valid          (partition_hit_valid[0]),
    .hit_hold           (partition_hit_hold[0]),
    .hit_data           (partition_hit_data[0]),
    .hit_ready          (partition_hit_ready[0]),
    .frame_time         (partition_frame_time[0]),
    .frame_close        (partition_frame_close[0]),
    .frame_open         (partition_frame_open[0]),
    .config_write       (config_write[0]),
    .config_calibration (config_calibration[0]),
    .config_address     (config_address[0]),
    .config_data        (config_data[0]),
    .config_window      (config_window[0]),
    .readout_start      (partition_readout_start[0]),
    .readout_frame      (partition_readout_frame[0]),
    .readout_valid      (partition_readout_valid[0]),
    .readout_ready      (partition_readout_ready[0]),
    .readout_data       (partition_readout_data[0]),
    .status_ready       (status_ready[0]),
    .status_idle        (status_idle[0]),
    .status_evicted     (status_evicted[0]),
    .status_late        (status_late[0]),
    .status_dropped     (status_dropped[0])
  );

  cru_partition u_partition_1 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .hit_valid          (partition_hit_valid[1]),
    .hit_hold           (partition_hit_hold[1]),
    .hit_data           (partition_hit_data[1]),
    .hit_ready          (partition_hit_ready[1]),
    .frame_time         (partition_frame_time[1]),
    .frame_close        (partition_frame_close[1]),
    .frame_open         (partition_frame_open[1]),
    .config_write       (config_write[1]),
    .config_calibration (config_calibration[1]),
    .config_address     (config_address[1]),
    .config_data        (config_data[1]),
    .config_window      (config_window[1]),
    .readout_start      (partition_readout_start[1]),
    .readout_frame      (partition_readout_frame[1]),
    .readout_valid      (partition_readout_valid[1]),
    .readout_ready      (partition_readout_ready[1]),
    .readout_data       (partition_readout_data[1]),
    .status_ready       (status_ready[1]),
    .status_idle        (status_idle[1]),
    .status_evicted     (status_evicted[1]),
    .status_late        (status_late[1]),
    .status_dropped     (status_dropped[1])
  );

  cru_partition u_partition_2 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .hit_valid          (partition_hit_valid[2]),
    .hit_hold           (partition_hit_hold[2]),
    .hit_data           (partition_hit_data[2]),
    .hit_ready          (partition_hit_ready[2]),
    .frame_time         (partition_frame_time[2]),
    .frame_close        (partition_frame_close[2]),
    .frame_open         (partition_frame_open[2]),
    .config_write       (config_write[2]),
    .config_calibration (config_calibration[2]),
    .config_address     (config_address[2]),
    .config_data        (config_data[2]),
    .config_window      (config_window[2]),
    .readout_start      (partition_readout_start[2]),
    .readout_frame      (partition_readout_frame[2]),
    .readout_valid      (partition_readout_valid[2]),
    .readout_ready      (partition_readout_ready[2]),
    .readout_data       (partition_readout_data[2]),
    .status_ready       (status_ready[2]),
    .status_idle        (status_idle[2]),
    .status_evicted     (status_evicted[2]),
    .status_late        (status_late[2]),
    .status_dropped     (status_dropped[2])
  );

  cru_partition u_partition_3 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .hit_valid          (partition_hit_valid[3]),
    .hit_hold           (partition_hit_hold[3]),
    .hit_data           (partition_hit_data[3]),
    .hit_ready          (partition_hit_ready[3]),
    .frame_time         (partition_frame_time[3]),
    .frame_close        (partition_frame_close[3]),
    .frame_open         (partition_frame_open[3]),
    .config_write       (config_write[3]),
    .config_calibration (config_calibration[3]),
    .config_address     (config_address[3]),
    .config_data        (config_data[3]),
    .config_window      (config_window[3]),
    .readout_start      (partition_readout_start[3]),
    .readout_frame      (partition_readout_frame[3]),
    .readout_valid      (partition_readout_valid[3]),
    .readout_ready      (partition_readout_ready[3]),
    .readout_data       (partition_readout_data[3]),
    .status_ready       (status_ready[3]),
    .status_idle        (status_idle[3]),
    .status_evicted     (status_evicted[3]),
    .status_late        (status_late[3]),
    .status_dropped     (status_dropped[3])
  );

  // Chains 16 to 19 of the top are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_SCAN_CHAINS] = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in[SCAN_CHAINS-1:PARTITIONS*PARTITION_SCAN_CHAINS]};

endmodule
