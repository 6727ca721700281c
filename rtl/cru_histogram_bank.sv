// One histogram bank: a macro pair with its read, increment and write pipeline.
module cru_histogram_bank
  import cru_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  input  logic                    clear_valid,
  input  logic [8:0]              clear_address,
  input  logic                    request_valid,
  input  logic                    request_readout,     // read and clear instead of count
  input  logic [8:0]              request_address,
  input  logic [1:0]              request_bin,
  output logic                    readout_word_valid,
  output logic [4*COUNT_BITS-1:0] readout_word
);

  localparam int WORD_BITS = 4 * COUNT_BITS;

  // READ STAGE
  logic                 read_valid;
  logic                 read_readout;
  logic [8:0]           read_address;
  logic [1:0]           read_bin;

  // ACCESS STAGE
  logic                 access_valid;
  logic                 access_readout;
  logic [8:0]           access_address;
  logic [1:0]           access_bin;
  logic [WORD_BITS-1:0] macro_data;

  // INCREMENT STAGE
  logic                 increment_valid;
  logic                 increment_readout;
  logic [8:0]           increment_address;
  logic [1:0]           increment_bin;
  logic                 from_write;          // word of the write stage
  logic                 from_written;        // word written at the last edge
  logic                 from_collision;      // word written at the edge of this read
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] source_word;
  logic [WORD_BITS-1:0] counted_word;

  // WRITE STAGE AND WRITE HISTORY
  logic                 write_valid;
  logic [8:0]           write_address;
  logic [WORD_BITS-1:0] write_word;
  logic                 written_valid;
  logic [8:0]           written_address;
  logic [WORD_BITS-1:0] written_word;
  logic [WORD_BITS-1:0] collision_word;

  logic                 hit_write;
  logic                 hit_written;
  logic                 hit_collision;
  logic                 read_data_clock;
  logic                 write_clock;
  logic                 written_clock;
  logic                 collision_clock;

  // MACRO PAIR
  cru_sram_tp512x32 u_macro_low (
    .clk           (clk_core),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (macro_data[31:0]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[31:0])
  );

  cru_sram_tp512x32 u_macro_high (
    .clk           (clk_core),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (macro_data[63:32]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[63:32])
  );

  // FORWARD DECISION
  // The read of the access stage was taken at the last edge. Writes at that
  // edge or later are missing from its data, and those are the increment
  // stage (written next), the write stage and the first history stage.
  assign hit_write = access_valid & increment_valid & (increment_address == access_address);
  assign hit_written = access_valid & write_valid & (write_address == access_address);
  assign hit_collision = access_valid & written_valid & (written_address == access_address);

  // PIPELINE CONTROL
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      increment_valid <= 1'b0;
      from_write <= 1'b0;
      from_written <= 1'b0;
      from_collision <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      access_valid <= read_valid;
      increment_valid <= access_valid;
      from_write <= hit_write;
      from_written <= !hit_write & hit_written;
      from_collision <= !hit_write & !hit_written & hit_collision;
      write_valid <= clear_valid | increment_valid;
      written_valid <= write_valid;
    end
  end

  // PIPELINE FIELDS
  always_ff @(posedge clk_core) begin
    read_readout <= request_readout;
    read_address <= request_address;
    read_bin <= request_bin;
    access_readout <= read_readout;
    access_address <= read_address;
    access_bin <= read_bin;
    increment_readout <= access_readout;
    increment_address <= access_address;
    increment_bin <= access_bin;
    write_address <= clear_valid ? clear_address : increment_address;
    written_address <= write_address;
  end

  // READ DATA
  // The macro output uses most of the period, so it goes straight into flops.
  cru_clock_gate u_read_data_gate (
    .clk         (clk_core),
    .enable      (access_valid),
    .test_enable (test_mode),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_word <= macro_data;
  end

  // FORWARD AND INCREMENT
  always_comb begin
    source_word = read_word;
    if (from_write) begin
      source_word = write_word;
    end else if (from_written) begin
      source_word = written_word;
    end else if (from_collision) begin
      source_word = collision_word;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [COUNT_BITS-1:0] count;
      count = source_word[k*COUNT_BITS +: COUNT_BITS];
      if (increment_bin == 2'(k) && count != '1) begin
        counted_word[k*COUNT_BITS +: COUNT_BITS] = count + 1'b1;
      end else begin
        counted_word[k*COUNT_BITS +: COUNT_BITS] = count;
      end
    end
  end

  assign readout_word_valid = increment_valid & increment_readout;
  assign readout_word = source_word;

  // WRITE WORDS
  cru_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (clear_valid | increment_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  cru_clock_gate u_written_gate (
    .clk         (clk_core),
    .enable      (write_valid),
    .test_enable (test_mode),
    .gated_clk   (written_clock)
  );

  cru_clock_gate u_collision_gate (
    .clk         (clk_core),
    .enable      (written_valid),
    .test_enable (test_mode),
    .gated_clk   (collision_clock)
  );

  // A readout clears its pixel, and so does the memory clear.
  always_ff @(posedge write_clock) begin
    write_word <= (increment_valid & !increment_readout & !clear_valid) ? counted_word : '0;
  end

  always_ff @(posedge written_clock) begin
    written_word <= write_word;
  end

  always_ff @(posedge collision_clock) begin
    collision_word <= written_word;
  end

endmodule
