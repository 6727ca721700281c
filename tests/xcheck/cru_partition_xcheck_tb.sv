`timescale 1ns/1ps
module cru_partition_xcheck_tb;

  import cru_pkg::*;

  localparam real CORE_PERIOD = 8.5;
  localparam real CORE_RESET_NS = 50.0;        // specified minimum of rst_core_n
  localparam int RUN_CYCLES = 700;             // past the 512-cycle histogram clear

  logic clk_core = 0;
  logic rst_core_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  logic [PARTITION_BUSES-1:0] hit_valid = '0;
  logic [PARTITION_BUSES-1:0] hit_hold = '0;
  logic [PARTITION_BUSES*HIT_BITS-1:0] hit_data = '0;
  logic [TIME_BITS-1:0] frame_time = '0;
  logic frame_close = 0;
  logic frame_open = 0;
  logic config_write = 0;
  logic config_calibration = 0;
  logic [8:0] config_address = '0;
  logic [31:0] config_data = '0;
  logic [WINDOW_BITS-1:0] config_window = '0;
  logic readout_start = 0;
  logic readout_frame = 0;
  logic readout_ready = 0;
  logic [PARTITION_BUSES-1:0] hit_ready;
  logic readout_valid;
  logic [4*COUNT_BITS-1:0] readout_data;
  logic status_ready;
  logic status_idle;
  logic status_evicted;
  logic status_late;
  logic status_dropped;

  // Ports by name, so that a port that the testbench lacks stops the build.
  cru_partition dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  logic [PARTITION_BUSES+6:0] controls;
  assign controls = {hit_ready, readout_valid, status_ready, status_idle, status_evicted, status_late,
    status_dropped};

  int unknown = 0;
  int samples = 0;

  initial begin
    // Two cycles from X with the reset high, then the reset at its minimum.
    repeat (2) @(negedge clk_core);
    rst_core_n = 0;
    #(CORE_RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1;

    repeat (RUN_CYCLES) begin
      @(negedge clk_core);
      samples++;
      if ($isunknown(controls)) begin
        if (unknown < 5) begin
          $display("xcheck: at %0.1f ns: hit_ready %b readout_valid %b status %b%b%b%b%b", $realtime, hit_ready,
            readout_valid, status_ready, status_idle, status_evicted, status_late, status_dropped);
        end
        unknown++;
      end
    end

    $display("xcheck: status_ready %b, hit_ready %b after %0d cycles", status_ready, hit_ready, samples);
    if (unknown != 0) begin
      $error("xcheck: control outputs unknown in %0d of %0d cycles after reset", unknown, samples);
    end
    $display("xcheck: %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
