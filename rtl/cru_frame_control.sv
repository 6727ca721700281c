// Frame sequencing: shutter close, frame bit and number, and the readout start time.
module cru_frame_control
  import cru_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     rst_n,

  // MATRIX PORTS
  input  logic                                     shutter,
  input  logic [TIME_BITS-1:0]                     frame_time,

  // PARTITIONS
  input  logic [PARTITIONS-1:0]                    status_ready,
  output logic [PARTITIONS-1:0][TIME_BITS-1:0]     partition_frame_time,
  output logic [PARTITIONS-1:0]                    partition_frame_open,
  output logic [PARTITIONS-1:0]                    partition_frame_close,
  output logic                                     partitions_ready,

  // SETTINGS
  input  logic [WINDOW_BITS-1:0]                   window,           // staging value
  output logic                                     shutter_open,
  output logic                                     frame_active,     // from frame_open to the accepted close

  // READOUT
  output logic                                     readout_go,
  input  logic                                     readout_done,
  output logic                                     closed_frame_bit,
  output logic [15:0]                              closed_frame_number,
  output logic                                     closed_overrun
);

  localparam logic [WINDOW_BITS-1:0] WINDOW_RESET = 3'd4;

  // PORT REGISTERS
  logic                 shutter_last;
  logic [TIME_BITS-1:0] time_sampled;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      shutter_open <= 1'b0;
      shutter_last <= 1'b0;
    end else begin
      shutter_open <= shutter;
      shutter_last <= shutter_open;
    end
  end

  always_ff @(posedge clk_core) begin
    time_sampled <= frame_time;
  end

  // PARTITION STATUS
  logic [PARTITIONS-1:0] ready_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      partitions_ready <= 1'b0;
    end else begin
      ready_seen <= status_ready;
      partitions_ready <= &ready_seen;
    end
  end

  // OPEN AND CLOSE DECISIONS
  // A frame opens when shutter is seen high with no frame open and the
  // partitions ready, which covers a rise after a close and a shutter that
  // is already high when the clear after reset ends. A fall while a readout
  // is pending or running is ignored and flagged, and the frame stays open.
  logic shutter_fall;
  logic busy;
  logic open;
  logic close;
  logic opening;
  logic closing;

  assign shutter_fall = shutter_last & ~shutter_open;
  assign open = shutter_open & partitions_ready & ~frame_active;
  assign close = shutter_fall & frame_active & ~busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      partition_frame_open <= '0;
      partition_frame_close <= '0;
      opening <= 1'b0;
      closing <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      partition_frame_open <= {PARTITIONS{open}};
      partition_frame_close <= {PARTITIONS{close}};
      opening <= open;
      closing <= close;
      if (open) begin
        frame_active <= 1'b1;
      end else if (close) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    partition_frame_time <= {PARTITIONS{time_sampled}};
  end

  // FRAME STATE
  // The window of the open frame is taken at the end of the frame_open
  // cycle, where the partitions take config_window.
  logic                   frame_bit;
  logic [15:0]            frame_number;
  logic [WINDOW_BITS-1:0] frame_window;
  logic                   overrun;
  logic [4:0]             delay;
  logic                   counting;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_bit <= 1'b0;
      frame_number <= '0;
      frame_window <= WINDOW_RESET;
      overrun <= 1'b0;
      closed_frame_bit <= 1'b0;
      closed_frame_number <= '0;
      closed_overrun <= 1'b0;
      busy <= 1'b0;
      counting <= 1'b0;
      delay <= '0;
      readout_go <= 1'b0;
    end else begin
      readout_go <= 1'b0;

      if (opening) begin
        frame_window <= window;
      end

      if (shutter_fall && busy) begin
        overrun <= 1'b1;
      end

      if (close) begin
        busy <= 1'b1;
      end else if (readout_done) begin
        busy <= 1'b0;
      end

      if (closing) begin
        closed_frame_bit <= frame_bit;
        closed_frame_number <= frame_number;
        closed_overrun <= overrun;
        frame_bit <= ~frame_bit;
        frame_number <= frame_number + 16'd1;
        overrun <= 1'b0;
        // With the go and start registers behind it, this count puts
        // readout_start 14 + 2W cycles after frame_close, and 16 + 2W
        // after the first low shutter at the port.
        delay <= 5'd11 + {1'b0, frame_window, 1'b0};
        counting <= 1'b1;
      end else if (counting) begin
        if (delay == '0) begin
          counting <= 1'b0;
          readout_go <= 1'b1;
        end else begin
          delay <= delay - 5'd1;
        end
      end
    end
  end

endmodule
