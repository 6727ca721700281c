// Pixel histogram of cluster counts, with its readout and its clear after reset.
module cru_histogram
  import cru_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  input  logic                    update_valid,
  output logic                    update_ready,
  input  logic                    update_frame,
  input  logic                    update_bank,
  input  logic [7:0]              update_address,
  input  logic [1:0]              update_bin,
  input  logic                    frame_close,
  input  logic                    readout_start,
  input  logic                    readout_frame,
  output logic                    readout_valid,
  input  logic                    readout_ready,
  output logic [4*COUNT_BITS-1:0] readout_data,
  output logic                    status_ready,
  output logic                    status_dropped
);

  localparam int WORD_BITS = 4 * COUNT_BITS;
  localparam int FORCE_AFTER = 16;          // refused readout cycles before the readout goes first

  // MEMORY CLEAR
  logic [9:0]                       clear_count;
  logic                             clear_valid;

  // FRAME STATE
  logic                             open_frame;
  logic [1:0]                       frame_started;      // readout of this frame has started
  logic                             readout_frame_held;

  // READOUT ENGINE
  logic [1:0][8:0]                  issue_index;        // bit 8 set when the bank has issued every pixel
  logic [1:0]                       outstanding;
  logic [1:0][4:0]                  refusals;
  logic [1:0]                       force_readout;
  logic [1:0]                       buffer_valid;
  logic [1:0][WORD_BITS-1:0]        buffer_word;
  logic [1:0]                       buffer_take;
  logic                             turn;               // bank of the next pixel sent
  logic                             output_load;

  // UPDATE REQUEST
  logic                             request_valid;
  logic                             request_frame;
  logic                             request_bank;
  logic [7:0]                       request_address;
  logic [1:0]                       request_bin;
  logic                             request_advance;

  // BANK REQUESTS
  logic                             update_dropped;
  logic [1:0]                       update_enter;
  logic [1:0]                       readout_issue;
  logic [1:0]                       bank_valid;
  logic [1:0][8:0]                  bank_address;
  logic [1:0]                       readout_word_valid;
  logic [1:0][WORD_BITS-1:0]        readout_word;

  assign clear_valid = !clear_count[9];
  assign status_ready = clear_count[9];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_count <= '0;
    end else if (clear_valid) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // UPDATE ADMISSION
  // The request register sits at the banks and takes the long wires from the
  // cluster table. A forced readout cycle holds it whatever its bank, so that
  // the hold is known from flops alone.
  assign request_advance = status_ready & !(|force_readout);
  assign update_ready = !request_valid | request_advance;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else if (update_ready) begin
      request_valid <= update_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (update_ready) begin
      request_frame <= update_frame;
      request_bank <= update_bank;
      request_address <= update_address;
      request_bin <= update_bin;
    end
  end

  assign update_dropped = request_valid & request_advance & frame_started[request_frame];
  assign update_enter = (request_valid & request_advance & !frame_started[request_frame]) ? {request_bank, !request_bank} : 2'b00;

  // FRAME STATE
  // A frame stays marked as read out until it is opened again, so that late
  // updates of it are dropped and never land in its next use.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_frame <= 1'b0;
      frame_started <= 2'b00;
      readout_frame_held <= 1'b0;
      status_dropped <= 1'b0;
    end else begin
      if (frame_close) begin
        open_frame <= !open_frame;
      end
      for (int b = 0; b < 2; b++) begin
        if (readout_start && readout_frame == 1'(b)) begin
          frame_started[b] <= 1'b1;
        end else if (frame_close && open_frame != 1'(b)) begin
          frame_started[b] <= 1'b0;
        end
      end
      if (readout_start) begin
        readout_frame_held <= readout_frame;
      end
      status_dropped <= update_dropped;
    end
  end

  // BANKS
  for (genvar q = 0; q < 2; q++) begin : g_bank
    assign force_readout[q] = (refusals[q] == 5'(FORCE_AFTER)) & !outstanding[q] & !issue_index[q][8];
    assign readout_issue[q] = !issue_index[q][8] & !outstanding[q] & !update_enter[q];
    assign bank_valid[q] = update_enter[q] | readout_issue[q];
    assign bank_address[q] = update_enter[q] ? {request_frame, request_address} : {readout_frame_held, issue_index[q][7:0]};
    assign buffer_take[q] = output_load & (turn == 1'(q));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        issue_index[q] <= 9'h100;
        outstanding[q] <= 1'b0;
        refusals[q] <= '0;
        buffer_valid[q] <= 1'b0;
      end else begin
        if (readout_start) begin
          issue_index[q] <= '0;
        end else if (readout_issue[q]) begin
          issue_index[q] <= issue_index[q] + 1'b1;
        end

        if (readout_issue[q]) begin
          outstanding[q] <= 1'b1;
        end else if (buffer_take[q]) begin
          outstanding[q] <= 1'b0;
        end

        if (readout_issue[q] || issue_index[q][8]) begin
          refusals[q] <= '0;
        end else if (update_enter[q] && refusals[q] != 5'(FORCE_AFTER)) begin
          refusals[q] <= refusals[q] + 1'b1;
        end

        if (readout_word_valid[q]) begin
          buffer_valid[q] <= 1'b1;
        end else if (buffer_take[q]) begin
          buffer_valid[q] <= 1'b0;
        end
      end
    end

    cru_histogram_bank u_bank (
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .test_mode          (test_mode),
      .clear_valid        (clear_valid),
      .clear_address      (clear_count[8:0]),
      .request_valid      (bank_valid[q]),
      .request_readout    (!update_enter[q]),
      .request_address    (bank_address[q]),
      .request_bin        (request_bin),
      .readout_word_valid (readout_word_valid[q]),
      .readout_word       (readout_word[q])
    );

    logic                 buffer_clock;
    logic [WORD_BITS-1:0] buffered;

    cru_clock_gate u_buffer_gate (
      .clk         (clk_core),
      .enable      (readout_word_valid[q]),
      .test_enable (test_mode),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffered <= readout_word[q];
    end

    assign buffer_word[q] = buffered;
  end

  // READOUT OUTPUT
  logic output_clock;

  assign output_load = buffer_valid[turn] & (!readout_valid | readout_ready);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_valid <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (output_load) begin
        readout_valid <= 1'b1;
      end else if (readout_ready) begin
        readout_valid <= 1'b0;
      end
      if (readout_start) begin
        turn <= 1'b0;
      end else if (output_load) begin
        turn <= !turn;
      end
    end
  end

  cru_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_load),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_data <= '0;
    end else begin
      readout_data <= buffer_word[turn];
    end
  end

endmodule
