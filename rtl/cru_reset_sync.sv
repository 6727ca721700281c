// Reset synchronizer: a view of a reset level in the domain of clk.
module cru_reset_sync #(
  parameter int STAGES  = 2,
  parameter bit AT_ONCE = 1'b0    // assert without a clock edge
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic              stage1;
  logic [STAGES:2]   later;

  // A view that clears state read by running logic samples the level, so that
  // it asserts just after an edge of clk and never inside a setup window there.
  // Only the readout_valid flop takes a view that asserts at once.
  if (AT_ONCE) begin : g_at_once
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        later <= '0;
      end else begin
        stage1 <= 1'b1;
        later <= (STAGES - 1)'({later, stage1});
      end
    end
  end else begin : g_sampled
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      later <= (STAGES - 1)'({later, stage1});
    end
  end

  // Scan takes the reset straight from the pin, so that it stays controllable.
  assign rst_out_n = test_mode ? rst_in_n : later[STAGES];

endmodule
