// Open-cluster table that joins hits into clusters and queues the closed ones.
module cru_cluster_table
  import cru_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        test_mode,
  input  logic [1:0][WINDOW_BITS-1:0] window_set,
  input  logic                        token_valid,
  output logic                        token_ready,
  input  logic                        token_hit,
  input  logic [TIME_BITS-1:0]        token_time,
  input  logic                        token_frame,
  input  logic [TIME_BITS-1:0]        token_timestamp,
  input  logic [4:0]                  token_column,
  input  logic [ROW_BITS-1:0]         token_row,
  input  logic [ENERGY_BITS-1:0]      token_energy,
  output logic                        close_valid,
  input  logic                        close_ready,
  output logic                        close_frame,
  output logic [4:0]                  close_column,
  output logic [ROW_BITS-1:0]         close_row,
  output logic [SUM_BITS-1:0]         close_sum,
  output logic                        status_evicted
);

  localparam int ENTRIES = CLUSTER_ENTRIES;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int older_entry, int younger_entry);
    return older_entry * ENTRIES - older_entry * (older_entry + 1) / 2 + younger_entry - older_entry - 1;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_frame;
  logic [ENTRIES-1:0][TIME_BITS-1:0]   entry_first;     // timestamp of the first hit
  logic [ENTRIES-1:0][4:0]             entry_column;    // maximum pixel
  logic [ENTRIES-1:0][ROW_BITS-1:0]    entry_row;
  logic [ENTRIES-1:0][ENERGY_BITS-1:0] entry_energy;    // energy of the maximum pixel
  logic [ENTRIES-1:0][SUM_BITS-1:0]    entry_sum;
  logic [PAIRS-1:0]                    pair_older;      // lower entry of the pair was opened first

  // CLOSE QUEUE
  logic [ENTRIES-1:0]                  record_pending;
  logic [ENTRIES-1:0]                  record_frame;
  logic [ENTRIES-1:0][4:0]             record_column;
  logic [ENTRIES-1:0][ROW_BITS-1:0]    record_row;
  logic [ENTRIES-1:0][SUM_BITS-1:0]    record_sum;

  logic [ENTRIES-1:0][ENTRIES-1:0]     older;           // older[i][j]: entry i was opened before entry j
  logic [ENTRIES-1:0][WINDOW_BITS-1:0] entry_window;
  logic [ENTRIES-1:0][TIME_BITS-1:0]   close_age;
  logic [ENTRIES-1:0][TIME_BITS-1:0]   join_age;
  logic [ENTRIES-1:0]                  expired;
  logic [ENTRIES-1:0]                  in_window;
  logic [ENTRIES-1:0]                  column_near;
  logic [ENTRIES-1:0]                  row_near;
  logic [ENTRIES-1:0]                  matched;
  logic [ENTRIES-1:0]                  join_select;
  logic [ENTRIES-1:0]                  oldest;
  logic [ENTRIES-1:0]                  greater;
  logic [ENTRIES-1:0][SUM_BITS-1:0]    joined_sum;
  logic [ENTRIES-1:0]                  clean_free;
  logic [ENTRIES-1:0]                  open_choice;
  logic [ENTRIES-1:0]                  allocate;
  logic [ENTRIES-1:0]                  join_load;
  logic [ENTRIES-1:0]                  maximum_load;
  logic [ENTRIES-1:0]                  retire;
  logic [ENTRIES-1:0]                  drain_select;
  logic [ENTRIES-1:0]                  drain_done;
  logic                                accept;
  logic                                open_new;
  logic                                evict;

  // TOKEN NEIGHBOURHOOD
  logic [4:0]          column_left;
  logic [4:0]          column_right;
  logic [ROW_BITS-1:0] row_below;
  logic [ROW_BITS-1:0] row_above;
  logic                has_column_left;
  logic                has_row_below;
  logic                has_row_above;

  assign column_left = token_column - 5'd1;
  assign column_right = token_column + 5'd1;
  assign row_below = token_row - 1'b1;
  assign row_above = token_row + 1'b1;
  assign has_column_left = token_column != 5'd0;
  assign has_row_below = token_row != '0;
  assign has_row_above = token_row != '1;

  // AGE ORDER
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = pair_older[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = !pair_older[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // CLOSE AND MATCH
  // Both compares run against the registered entries, so that a token sees
  // the result of the token before it without any forwarding.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_window[i] = window_set[entry_frame[i]];
      close_age[i] = token_time - entry_first[i];
      join_age[i] = token_timestamp - entry_first[i];

      expired[i] = entry_valid[i] & ((|close_age[i][TIME_BITS-1:WINDOW_BITS]) | (close_age[i][WINDOW_BITS-1:0] > entry_window[i]));
      in_window[i] = !(|join_age[i][TIME_BITS-1:WINDOW_BITS]) & (join_age[i][WINDOW_BITS-1:0] <= entry_window[i]);

      column_near[i] = (entry_column[i] == token_column) | (entry_column[i] == column_right) | (has_column_left & (entry_column[i] == column_left));
      row_near[i] = (entry_row[i] == token_row) | (has_row_above & (entry_row[i] == row_above)) | (has_row_below & (entry_row[i] == row_below));

      matched[i] = token_hit & entry_valid[i] & !expired[i] & in_window[i] & column_near[i] & row_near[i];
    end
  end

  // OLDEST MATCH AND OLDEST ENTRY
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      join_select[i] = matched[i];
      oldest[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (matched[j] && older[j][i]) begin
          join_select[i] = 1'b0;
        end
        if (entry_valid[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // ENTRY FOR A NEW CLUSTER
  // A free entry whose close record has already drained is taken first, so
  // that the queue seldom holds the table.
  assign clean_free = ~entry_valid & ~record_pending;

  always_comb begin
    if (|clean_free) begin
      open_choice = lowest_one(clean_free);
    end else if (!(&entry_valid)) begin
      open_choice = lowest_one(~entry_valid);
    end else if (|expired) begin
      open_choice = lowest_one(expired);
    end else begin
      open_choice = oldest;
    end
  end

  assign accept = token_valid & token_ready;
  assign open_new = accept & token_hit & !(|matched);
  assign evict = open_new & (&entry_valid) & !(|expired);
  assign allocate = open_new ? open_choice : '0;

  // JOIN ARITHMETIC
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [SUM_BITS:0] sum_wide;
      sum_wide = {1'b0, entry_sum[i]} + (SUM_BITS + 1)'(token_energy);
      joined_sum[i] = sum_wide[SUM_BITS] ? '1 : sum_wide[SUM_BITS-1:0];
      greater[i] = token_energy > entry_energy[i];
    end
  end

  assign join_load = accept ? join_select : '0;
  assign maximum_load = allocate | (join_load & greater);
  assign retire = accept ? (expired | (evict ? oldest : '0)) : '0;

  // CLOSE QUEUE DRAIN
  assign drain_select = lowest_one(record_pending);
  assign drain_done = close_ready ? drain_select : '0;
  assign close_valid = |record_pending;

  always_comb begin
    close_frame = 1'b0;
    close_column = '0;
    close_row = '0;
    close_sum = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      close_frame = close_frame | (drain_select[i] & record_frame[i]);
      close_column = close_column | (drain_select[i] ? record_column[i] : '0);
      close_row = close_row | (drain_select[i] ? record_row[i] : '0);
      close_sum = close_sum | (drain_select[i] ? record_sum[i] : '0);
    end
  end

  // The table only waits when an open entry could close onto a record that
  // has not drained. This depends on flops alone, not on the token.
  assign token_ready = !(|(entry_valid & record_pending & ~drain_done));

  // CONTROL REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
      record_pending <= '0;
      status_evicted <= 1'b0;
    end else begin
      entry_valid <= allocate | (entry_valid & ~(accept ? expired : '0));
      record_pending <= retire | (record_pending & ~drain_done);
      status_evicted <= evict;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pair_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          pair_older[pair_index(i, j)] <= 1'b0;
        end else if (allocate[i]) begin
          pair_older[pair_index(i, j)] <= 1'b0;
        end else if (allocate[j]) begin
          pair_older[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // ENTRY AND RECORD PAYLOAD
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic sum_clock;
    logic maximum_clock;
    logic first_clock;
    logic record_clock;

    cru_clock_gate u_sum_gate (
      .clk         (clk_core),
      .enable      (allocate[i] | join_load[i]),
      .test_enable (test_mode),
      .gated_clk   (sum_clock)
    );

    cru_clock_gate u_maximum_gate (
      .clk         (clk_core),
      .enable      (maximum_load[i]),
      .test_enable (test_mode),
      .gated_clk   (maximum_clock)
    );

    cru_clock_gate u_first_gate (
      .clk         (clk_core),
      .enable      (allocate[i]),
      .test_enable (test_mode),
      .gated_clk   (first_clock)
    );

    cru_clock_gate u_record_gate (
      .clk         (clk_core),
      .enable      (retire[i]),
      .test_enable (test_mode),
      .gated_clk   (record_clock)
    );

    logic [SUM_BITS-1:0]    sum;
    logic [4:0]             column;
    logic [ROW_BITS-1:0]    row;
    logic [ENERGY_BITS-1:0] energy;
    logic [TIME_BITS-1:0]   first;
    logic                   frame;
    logic                   closed_frame;
    logic [4:0]             closed_column;
    logic [ROW_BITS-1:0]    closed_row;
    logic [SUM_BITS-1:0]    closed_sum;

    always_ff @(posedge sum_clock) begin
      sum <= allocate[i] ? SUM_BITS'(token_energy) : joined_sum[i];
    end

    always_ff @(posedge maximum_clock) begin
      column <= token_column;
      row <= token_row;
      energy <= token_energy;
    end

    always_ff @(posedge first_clock) begin
      first <= token_timestamp;
      frame <= token_frame;
    end

    always_ff @(posedge record_clock) begin
      closed_frame <= frame;
      closed_column <= column;
      closed_row <= row;
      closed_sum <= sum;
    end

    assign entry_sum[i] = sum;
    assign entry_column[i] = column;
    assign entry_row[i] = row;
    assign entry_energy[i] = energy;
    assign entry_first[i] = first;
    assign entry_frame[i] = frame;
    assign record_frame[i] = closed_frame;
    assign record_column[i] = closed_column;
    assign record_row[i] = closed_row;
    assign record_sum[i] = closed_sum;
  end

endmodule
