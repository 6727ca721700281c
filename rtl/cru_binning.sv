// Ownership and energy bin of a closed cluster.
module cru_binning
  import cru_pkg::*;
(
  input  logic                                 close_valid,
  input  logic                                 close_frame,
  input  logic [4:0]                           close_column,
  input  logic [ROW_BITS-1:0]                  close_row,
  input  logic [SUM_BITS-1:0]                  close_sum,
  input  logic [1:0][3:0][THRESHOLD_BITS-1:0]  threshold_set,
  output logic                                 update_valid,
  output logic                                 update_frame,
  output logic                                 update_bank,
  output logic [7:0]                           update_address,
  output logic [1:0]                           update_bin
);

  logic [3:0][THRESHOLD_BITS-1:0] threshold;
  logic [3:0]                     reached;
  logic [3:0]                     own_column;
  logic                           owned;

  // THRESHOLDS OF THE CLUSTER FRAME
  assign threshold = threshold_set[close_frame];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reached[k] = close_sum >= SUM_BITS'(threshold[k]);
    end
  end

  // OWN COLUMNS 1 TO 16
  assign own_column = close_column[3:0] - 4'd1;
  assign owned = (close_column != 5'd0) & (close_column <= 5'd16);

  assign update_valid = close_valid & owned & reached[0];
  assign update_frame = close_frame;
  assign update_bank = close_row[0];
  assign update_address = {close_row[ROW_BITS-1:1], own_column};
  assign update_bin = 2'(reached[1]) + 2'(reached[2]) + 2'(reached[3]);

endmodule
