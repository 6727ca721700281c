// Core side of configuration: register staging and the configuration ports of the partitions.
module cru_config
  import cru_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     rst_n,
  input  logic                                     test_mode,

  // OPERATIONS FROM THE LINK
  input  logic                                     operation_empty,
  input  logic [44:0]                              operation,
  output logic                                     operation_pop,

  // QUIET CONDITION FOR CALIBRATION LOADS
  input  logic                                     shutter_open,     // registered shutter
  input  logic                                     frame_active,
  input  logic [PARTITIONS-1:0]                    status_idle,
  input  logic                                     hits_empty,

  // PARTITIONS
  output logic [PARTITIONS-1:0]                    config_write,
  output logic [PARTITIONS-1:0]                    config_calibration,
  output logic [PARTITIONS-1:0][8:0]               config_address,
  output logic [PARTITIONS-1:0][31:0]              config_data,
  output logic [PARTITIONS-1:0][WINDOW_BITS-1:0]   config_window,

  // STAGING WINDOW FOR THE FRAME CONTROL
  output logic [WINDOW_BITS-1:0]                   window
);

  localparam logic [2:0] TARGET_ALL = 3'd4;
  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam logic [WINDOW_BITS-1:0] WINDOW_RESET = 3'd4;

  logic       calibration;
  logic [2:0] target;
  logic [8:0] address;
  logic [31:0] data;

  assign calibration = operation[44];
  assign target = operation[43:41];
  assign address = operation[40:32];
  assign data = operation[31:0];

  // QUIET CONDITION
  // The partitions report idle a cycle or two after taking a hit, so the
  // condition must hold for four cycles in a row before a load is issued.
  // A frame stays open through an ignored shutter fall, so the frame state
  // is checked as well as the shutter.
  logic [PARTITIONS-1:0] idle;
  logic                  hits_empty_seen;
  logic [1:0]            quiet_cycles;
  logic                  quiet;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '0;
      hits_empty_seen <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      idle <= status_idle;
      hits_empty_seen <= hits_empty;
      if (shutter_open || frame_active || !(&idle) || !hits_empty_seen) begin
        quiet_cycles <= '0;
      end else if (!quiet) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
    end
  end

  assign quiet = (quiet_cycles == 2'd3);

  // ISSUE
  assign operation_pop = ~operation_empty & (~calibration | quiet);

  logic [PARTITIONS-1:0] selected;
  logic                  top_write;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_select
    assign selected[p] = operation_pop & (target == 3'(p) || target == TARGET_ALL);
  end

  assign top_write = operation_pop & ~calibration & (target == TARGET_TOP);

  // PARTITION PORTS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic        port_clk;
    logic [8:0]  port_address;
    logic [31:0] port_data;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        config_write[p] <= 1'b0;
        config_calibration[p] <= 1'b0;
      end else begin
        config_write[p] <= selected[p] & ~calibration;
        config_calibration[p] <= selected[p] & calibration;
      end
    end

    cru_clock_gate u_port_gate (
      .clk         (clk_core),
      .enable      (selected[p]),
      .test_enable (test_mode),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_address <= address;
      port_data <= data;
    end

    assign config_address[p] = port_address;
    assign config_data[p] = port_data;
  end

  // WINDOW
  // A top write lands one cycle after the pop, at the end of the cycle in
  // which a partition write of the same pop shows its pulse, so that both
  // meet frame_open the same way.
  logic                   window_write;
  logic [WINDOW_BITS-1:0] window_value;
  logic [WINDOW_BITS-1:0] window_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      window_value <= WINDOW_RESET;
    end else begin
      window_write <= top_write;
      if (top_write) begin
        window_value <= data[WINDOW_BITS-1:0];
      end
    end
  end

  // A window of 0 is taken as 1
  assign window_next = (window_value == '0) ? 3'd1 : window_value;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
      config_window <= {PARTITIONS{WINDOW_RESET}};
    end else if (window_write) begin
      window <= window_next;
      config_window <= {PARTITIONS{window_next}};
    end
  end

endmodule
