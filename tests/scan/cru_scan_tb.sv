`timescale 1ns/1ps
module cru_scan_tb;

  import cru_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam real PERIOD = 40.0;               // scan shift at 25 MHz on both clocks
  localparam int EXTRA_SHIFTS = 64;

  logic clk_core = 0;
  logic clk_link;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  assign clk_link = clk_core;
  always #(PERIOD / 2) clk_core = ~clk_core;

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;

  // SHIFT AND COMPARE
  // Bit n enters before rising edge n and must leave a chain of length L
  // after rising edge n + L - 1. The flops start unknown, so a short chain
  // shows the pattern too early and a long or broken one shows X or the
  // wrong bit.
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k])) begin
        $fatal(1, "scan: no +length%0d given", k);
      end
      if (lengths[k] < 1) $fatal(1, "scan: chain %0d has length %0d", k, lengths[k]);
      if (lengths[k] > longest) longest = lengths[k];
    end

    for (int n = 0; n < longest + EXTRA_SHIFTS; n++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= lengths[k]) begin
          if (scan_out[k] !== sent[k][n - lengths[k]]) begin
            if (errors[k] < 3) begin
              $display("scan: chain %0d shift %0d: scan_out %b, expected %b", k, n, scan_out[k],
                sent[k][n - lengths[k]]);
            end
            errors[k]++;
          end
          checked[k]++;
        end
        sent[k].push_back(1'($urandom));
        scan_in[k] = sent[k][n];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0 || checked[k] == 0) begin
        $error("scan: chain %0d of %0d flops: %0d of %0d bits wrong", k, lengths[k], errors[k], checked[k]);
      end else begin
        $display("scan: chain %0d of %0d flops: %0d bits through", k, lengths[k], checked[k]);
      end
    end
    $display("scan: %s", errors.sum() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
