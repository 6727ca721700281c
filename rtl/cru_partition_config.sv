// Window and threshold registers of the partition, staged and kept per frame.
module cru_partition_config (
  input  logic                                          clk_core,
  input  logic                                          rst_core_n,
  input  logic                                          frame_close,
  input  logic                                          frame_open,
  input  logic                                          config_write,
  input  logic [1:0]                                    config_address,
  input  logic [cru_pkg::THRESHOLD_BITS-1:0]            config_data,
  input  logic [cru_pkg::WINDOW_BITS-1:0]               config_window,
  output logic [1:0][cru_pkg::WINDOW_BITS-1:0]          window_set,
  output logic [1:0][3:0][cru_pkg::THRESHOLD_BITS-1:0]  threshold_set
);

  import cru_pkg::*;

  localparam logic [WINDOW_BITS-1:0] WINDOW_RESET = 3'd4;
  localparam logic [3:0][THRESHOLD_BITS-1:0] THRESHOLD_RESET = {15'd1024, 15'd512, 15'd256, 15'd64};

  logic [3:0][THRESHOLD_BITS-1:0] staging;
  logic                           open_frame;   // set of the open frame, or of the next one between frames
  logic [WINDOW_BITS-1:0]         window_taken;

  // STAGING COPIES
  // Reset-valued registers use enables rather than a clock gate, because
  // a simulator may apply an asynchronous reset only at an edge, and a
  // gated branch sees none while reset is held.
  for (genvar r = 0; r < 4; r++) begin : g_staging
    logic [THRESHOLD_BITS-1:0] stored;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stored <= THRESHOLD_RESET[r];
      end else if (config_write && config_address == 2'(r)) begin
        stored <= config_data;
      end
    end

    assign staging[r] = stored;
  end

  // FRAME SETS
  // Between frames the set of the next frame bit serves the hits stamped
  // after the close, so it takes the staging copy at the close as well as
  // at the open. Its previous frame has been read out by then, because a
  // close is accepted only after the readout before it has finished.
  logic [1:0] set_load;

  assign window_taken = (config_window == '0) ? 3'd1 : config_window;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_frame <= 1'b0;
    end else if (frame_close) begin
      open_frame <= ~open_frame;
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_set
    logic [WINDOW_BITS-1:0]         window;
    logic [3:0][THRESHOLD_BITS-1:0] threshold;

    assign set_load[f] = (frame_open && open_frame == 1'(f)) || (frame_close && open_frame != 1'(f));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        window <= WINDOW_RESET;
        threshold <= THRESHOLD_RESET;
      end else if (set_load[f]) begin
        window <= window_taken;
        threshold <= staging;
      end
    end

    assign window_set[f] = window;
    assign threshold_set[f] = threshold;
  end

endmodule
