`timescale 1ns/1ps
module cru_xcheck_tb;

  import cru_pkg::*;

  localparam real CORE_PERIOD = 8.5;
  localparam real LINK_PERIOD = 12.5;
  localparam real CORE_RESET_NS = 50.0;        // specified minimum of rst_core_n
  localparam real LINK_RESET_NS = 34.0;        // specified minimum of rst_link_n
  localparam int RUN_CYCLES = 800;             // past the histogram clear and the crossing of status_ready

  logic clk_core = 0;
  logic clk_link = 0;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [BUSES-1:0] hit_valid = '0;
  logic [BUSES*HIT_BITS-1:0] hit_data = '0;
  logic shutter = 0;
  logic [TIME_BITS-1:0] frame_time = '0;
  logic command_valid = 0;
  logic [15:0] command_data = '0;
  logic readout_ready = 0;
  logic [BUSES-1:0] hit_ready;
  logic command_ready;
  logic readout_valid;
  logic [31:0] readout_data;

  // Ports by name, so that a port that the testbench lacks stops the build.
  cru dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;

  // CONTROL OUTPUTS
  logic [BUSES+1:0] controls;
  assign controls = {hit_ready, command_ready, readout_valid};

  int unknown = 0;
  int samples = 0;
  bit released = 0;

  // Both resets fall together from X and each is held for its minimum.
  initial begin
    repeat (2) @(negedge clk_core);
    fork
      begin
        rst_core_n = 0;
        #(CORE_RESET_NS);
        @(negedge clk_core);
        rst_core_n = 1;
      end
      begin
        rst_link_n = 0;
        #(LINK_RESET_NS);
        @(negedge clk_link);
        rst_link_n = 1;
      end
    join
    released = 1;
  end

  always @(negedge clk_core or negedge clk_link) begin
    if (released) begin
      samples++;
      if ($isunknown(controls)) begin
        if (unknown < 5) begin
          $display("xcheck: at %0.1f ns: hit_ready %h command_ready %b readout_valid %b", $realtime, hit_ready,
            command_ready, readout_valid);
        end
        unknown++;
      end
    end
  end

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("xcheck: command_ready %b, hit_ready %h after %0d samples", command_ready, hit_ready, samples);
    if (unknown != 0) begin
      $error("xcheck: control outputs unknown in %0d of %0d samples after reset", unknown, samples);
    end
    $display("xcheck: %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
