// Readout port on clk_link: keeps the serializer in frame across resets of either domain.
module cru_link_framer (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        valid_rst_n,                // low at once while rst_link_n is low
  input  logic        test_mode,
  input  logic        core_running,               // low while the core domain is in reset

  // WORDS FROM THE CORE: {header flag, word}
  input  logic        word_empty,
  input  logic [32:0] word,
  output logic        word_pop,

  // READOUT PORT
  output logic        readout_valid,
  input  logic        readout_ready,
  output logic [31:0] readout_data,

  // MALFORMED PACKETS
  input  logic [7:0]  malformed_count,
  output logic        malformed_clear
);

  localparam int FRAME_WORDS = 4098;
  localparam int TRAILER_INDEX = FRAME_WORDS - 1;
  localparam logic [31:0] INTERRUPTED_TRAILER = 32'h4000_0000;

  // FRAME STATE
  // word_index counts the words of the open frame already loaded into the
  // output register, header included.
  logic        in_frame;
  logic        padding;
  logic        discarding;
  logic [12:0] word_index;

  // OUTPUT REGISTER
  // readout_ready has to reach the load enable in the same cycle: a valid
  // source cannot otherwise tell a taken word from a refused one.
  logic        advance;
  logic        is_header;
  logic        load_word;
  logic        load_pad;
  logic        load;
  logic [31:0] load_data;
  logic        at_trailer;

  assign advance = ~readout_valid | readout_ready;
  assign is_header = word[32];
  assign at_trailer = (word_index == 13'(TRAILER_INDEX));

  assign word_pop = advance & ~padding & ~word_empty;
  assign load_word = word_pop & (~discarding | is_header);
  assign load_pad = advance & padding;
  assign load = load_word | load_pad;

  always_comb begin
    if (padding) begin
      load_data = at_trailer ? INTERRUPTED_TRAILER : 32'd0;
    end else if (is_header) begin
      load_data = {word[31:24], malformed_count, word[15:0]};
    end else begin
      load_data = word[31:0];
    end
  end

  assign malformed_clear = load_word & is_header;

  always_ff @(posedge clk_link or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      readout_valid <= 1'b0;
    end else if (advance) begin
      readout_valid <= load;
    end
  end

  logic data_clk;

  cru_clock_gate u_data_gate (
    .clk         (clk_link),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    readout_data <= load_data;
  end

  // FRAMING
  // After a link reset words are dropped up to the next header. A core
  // reset in mid-frame empties the FIFO, so the rest of the frame is padded
  // here with zero words and an interrupted trailer.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      padding <= 1'b0;
      discarding <= 1'b1;
      word_index <= '0;
    end else begin
      if (load_word && is_header) begin
        in_frame <= 1'b1;
        discarding <= 1'b0;
        word_index <= 13'd1;
      end else if (load) begin
        word_index <= word_index + 13'd1;
        if (at_trailer) begin
          in_frame <= 1'b0;
          padding <= 1'b0;
        end
      end

      if (!core_running && in_frame && !(load && at_trailer)) begin
        padding <= 1'b1;
      end
    end
  end

endmodule
