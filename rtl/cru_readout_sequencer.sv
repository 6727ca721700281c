// Readout of a closed frame: partition pixels into header, count words and trailer.
module cru_readout_sequencer
  import cru_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // FRAME CONTROL
  input  logic                                 start,
  input  logic                                 frame_bit,
  input  logic [15:0]                          frame_number,
  input  logic                                 overrun,
  output logic                                 done,             // last pixel read from every partition

  // PARTITIONS
  output logic [PARTITIONS-1:0]                readout_start,
  output logic [PARTITIONS-1:0]                readout_frame,
  input  logic [PARTITIONS-1:0]                readout_valid,
  output logic [PARTITIONS-1:0]                readout_ready,
  input  logic [PARTITIONS-1:0][63:0]          readout_data,
  input  logic [PARTITIONS-1:0]                status_evicted,
  input  logic [PARTITIONS-1:0]                status_late,
  input  logic [PARTITIONS-1:0]                status_dropped,

  // WORDS TO THE LINK: {header flag, word}
  output logic                                 word_write,
  output logic [32:0]                          word,
  input  logic                                 word_full
);

  localparam logic [7:0] HEADER_MARK = 8'hA5;
  localparam int PIXELS = 512;                       // per partition and frame

  // START PULSES
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      readout_start <= '0;
      readout_frame <= '0;
    end else begin
      readout_start <= {PARTITIONS{start}};
      if (start) begin
        readout_frame <= {PARTITIONS{frame_bit}};
      end
    end
  end

  // PIXEL BUFFERS
  // One pixel per partition, taken straight from the partition's flops.
  logic [PARTITIONS-1:0]        pixel_full;
  logic [PARTITIONS-1:0]        pixel_take;
  logic [PARTITIONS-1:0]        pixel_used;
  logic [PARTITIONS-1:0][63:0]  pixel;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic        pixel_clk;
    logic        full_next;
    logic [63:0] pixel_data;

    assign pixel_take[p] = readout_valid[p] & readout_ready[p];
    assign full_next = pixel_take[p] | (pixel_full[p] & ~pixel_used[p]);

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        pixel_full[p] <= 1'b0;
        readout_ready[p] <= 1'b0;
      end else begin
        pixel_full[p] <= full_next;
        readout_ready[p] <= ~full_next;
      end
    end

    cru_clock_gate u_pixel_gate (
      .clk         (clk_core),
      .enable      (pixel_take[p]),
      .test_enable (test_mode),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel_data <= readout_data[p];
    end

    assign pixel[p] = pixel_data;
  end

  // STATUS COUNTS
  // Events of the trailer's own cycle count towards the next trailer.
  logic [PARTITIONS-1:0] evicted_seen;
  logic [PARTITIONS-1:0] late_seen;
  logic [PARTITIONS-1:0] dropped_seen;
  logic [9:0]            evicted_count;
  logic [9:0]            late_count;
  logic [9:0]            dropped_count;
  logic                  trailer_sent;

  function automatic logic [9:0] count_events(logic [9:0] count, logic [PARTITIONS-1:0] events, logic restart);
    logic [10:0] sum;
    sum = restart ? 11'd0 : {1'b0, count};
    for (int p = 0; p < PARTITIONS; p++) begin
      sum = sum + 11'(events[p]);
    end
    return sum[10] ? 10'h3FF : sum[9:0];
  endfunction

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      evicted_seen <= '0;
      late_seen <= '0;
      dropped_seen <= '0;
      evicted_count <= '0;
      late_count <= '0;
      dropped_count <= '0;
    end else begin
      evicted_seen <= status_evicted;
      late_seen <= status_late;
      dropped_seen <= status_dropped;
      evicted_count <= count_events(evicted_count, evicted_seen, trailer_sent);
      late_count <= count_events(late_count, late_seen, trailer_sent);
      dropped_count <= count_events(dropped_count, dropped_seen, trailer_sent);
    end
  end

  // WORD ORDER
  // Pixel by pixel across the four partitions, two words a pixel. The next
  // frame may start while this one still waits to write its last words, so
  // a start is held until the trailer is out.
  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    COUNTS,
    TRAILER
  } state_t;

  state_t     state;
  logic [1:0] partition;
  logic       upper;
  logic [8:0] pixel_index;
  logic       count_ready;
  logic       last_word;
  logic       start_pending;
  logic       frame_overrun;

  assign count_ready = pixel_full[partition];
  assign last_word = upper && partition == 2'd3 && pixel_index == 9'(PIXELS - 1);

  always_comb begin
    word_write = 1'b0;
    word = '0;
    case (state)
      HEADER: begin
        word_write = ~word_full;
        word = {1'b1, HEADER_MARK, 8'd0, frame_number};
      end
      COUNTS: begin
        word_write = ~word_full & count_ready;
        word = {1'b0, upper ? pixel[partition][63:32] : pixel[partition][31:0]};
      end
      TRAILER: begin
        word_write = ~word_full;
        word = {1'b0, frame_overrun, 1'b0, evicted_count, late_count, dropped_count};
      end
      default: begin
        word_write = 1'b0;
      end
    endcase
  end

  assign trailer_sent = (state == TRAILER) & word_write;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_used
    assign pixel_used[p] = (state == COUNTS) & word_write & upper & (partition == 2'(p));
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      partition <= '0;
      upper <= 1'b0;
      pixel_index <= '0;
      start_pending <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      if (start && state != IDLE) begin
        start_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start || start_pending) begin
            state <= HEADER;
            start_pending <= 1'b0;
          end
        end
        HEADER: begin
          if (word_write) begin
            frame_overrun <= overrun;
            state <= COUNTS;
            partition <= '0;
            upper <= 1'b0;
            pixel_index <= '0;
          end
        end
        COUNTS: begin
          if (word_write) begin
            upper <= ~upper;
            if (upper) begin
              partition <= partition + 2'd1;
              if (partition == 2'd3) begin
                pixel_index <= pixel_index + 9'd1;
              end
            end
            if (last_word) begin
              state <= TRAILER;
            end
          end
        end
        default: begin
          if (word_write) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // END OF THE FRAME IN THE PARTITIONS
  // Pixel 510 of a partition leaves its buffer before pixel 511 can enter,
  // so the next transfer after that is the partition's last.
  logic [PARTITIONS-1:0] last_expected;
  logic [PARTITIONS-1:0] last_read;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_last
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        last_expected[p] <= 1'b0;
        last_read[p] <= 1'b0;
      end else begin
        if (pixel_used[p] && pixel_index == 9'(PIXELS - 2)) begin
          last_expected[p] <= 1'b1;
        end else if (pixel_take[p]) begin
          last_expected[p] <= 1'b0;
        end
        if (pixel_take[p] && last_expected[p]) begin
          last_read[p] <= 1'b1;
        end else if (done) begin
          last_read[p] <= 1'b0;
        end
      end
    end
  end

  assign done = &last_read;

endmodule
