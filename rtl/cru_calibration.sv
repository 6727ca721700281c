// Calibration of released hits to energy, from the gain and offset memory.
module cru_calibration (
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              test_mode,

  // CALIBRATION LOAD
  input  logic                              config_calibration,
  input  logic [8:0]                        config_address,
  input  logic [31:0]                       config_data,

  // RELEASE STAGE
  input  logic                              release_valid,
  input  logic                              release_hit,
  input  logic [cru_pkg::TIME_BITS-1:0]     release_time,
  input  logic                              release_frame,
  input  logic [cru_pkg::TIME_BITS-1:0]     release_timestamp,
  input  logic [4:0]                        release_column,
  input  logic [cru_pkg::ROW_BITS-1:0]      release_row,
  input  logic [cru_pkg::TOT_BITS-1:0]      release_tot,
  output logic                              release_advance,

  // TOKENS
  output logic                              token_valid,
  input  logic                              token_ready,
  output logic                              token_hit,
  output logic [cru_pkg::TIME_BITS-1:0]     token_time,
  output logic                              token_frame,
  output logic [cru_pkg::TIME_BITS-1:0]     token_timestamp,
  output logic [4:0]                        token_column,
  output logic [cru_pkg::ROW_BITS-1:0]      token_row,
  output logic [cru_pkg::ENERGY_BITS-1:0]   token_energy,
  output logic                              busy
);

  import cru_pkg::*;

  typedef logic [TIME_BITS-1:0] time_t;

  typedef struct packed {
    time_t                  timestamp;
    logic [4:0]             column;
    logic [ROW_BITS-1:0]    row;
    logic [ENERGY_BITS-1:0] energy;
  } hit_fields_t;

  // CALIBRATION LOAD
  logic        load_write;
  logic [8:0]  load_address;
  logic [31:0] load_data;
  logic        load_clock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_write <= 1'b0;
    end else begin
      load_write <= config_calibration;
    end
  end

  cru_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (config_calibration),
    .test_enable (test_mode),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_address <= config_address;
    load_data <= config_data;
  end

  // STALL
  // The pipeline holds only on the registered skid state, so token_ready
  // reaches no stage enable and no memory pin.
  logic skid_valid;
  logic advance;
  logic read;

  assign advance = ~skid_valid;
  assign release_advance = advance & ~load_write;
  assign read = release_valid & release_hit & release_advance;

  // MEMORY
  logic        memory_enable;
  logic [8:0]  memory_address;
  logic [31:0] read_data;

  assign memory_enable = load_write | read;
  assign memory_address = load_write ? load_address : {release_column, release_row[ROW_BITS-1:1]};

  cru_sram_sp512x32 u_memory (
    .clk        (clk_core),
    .enable     (memory_enable),
    .write      (load_write),
    .address    (memory_address),
    .write_data (load_data),
    .read_data  (read_data)
  );

  // LANDING BUFFERS
  // Read data land in one of two buffers straight from the macro. Two are
  // needed because a stall can start while a read is in flight, and the hit
  // ahead of it still uses the other buffer.
  logic        landing;
  logic        landing_pointer;
  logic [31:0] landed [2];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      landing <= 1'b0;
      landing_pointer <= 1'b0;
    end else begin
      landing <= read;
      if (landing) begin
        landing_pointer <= ~landing_pointer;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_landed
    logic landed_clock;

    cru_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (landing && landing_pointer == 1'(b)),
      .test_enable (test_mode),
      .gated_clk   (landed_clock)
    );

    logic [31:0] stored;

    always_ff @(posedge landed_clock) begin
      stored <= read_data;
    end

    assign landed[b] = stored;
  end

  // READ STAGE
  logic                read_valid;
  logic                read_hit;
  time_t               read_time;
  logic                read_frame;
  time_t               read_timestamp;
  logic [4:0]          read_column;
  logic [ROW_BITS-1:0] read_row;
  logic [TOT_BITS-1:0] read_tot;
  logic                read_buffer;
  logic                read_token_clock;
  logic                read_hit_clock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      read_hit <= 1'b0;
    end else if (advance) begin
      read_valid <= release_valid & release_advance;
      read_hit <= read;
    end
  end

  cru_clock_gate u_read_token_gate (
    .clk         (clk_core),
    .enable      (release_valid & release_advance),
    .test_enable (test_mode),
    .gated_clk   (read_token_clock)
  );

  always_ff @(posedge read_token_clock) begin
    read_time <= release_time;
    read_frame <= release_frame;
  end

  cru_clock_gate u_read_hit_gate (
    .clk         (clk_core),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (read_hit_clock)
  );

  always_ff @(posedge read_hit_clock) begin
    read_timestamp <= release_timestamp;
    read_column <= release_column;
    read_row <= release_row;
    read_tot <= release_tot;
    read_buffer <= landing_pointer ^ landing;
  end

  // MULTIPLY STAGE
  logic                multiply_valid;
  logic                multiply_hit;
  time_t               multiply_time;
  logic                multiply_frame;
  time_t               multiply_timestamp;
  logic [4:0]          multiply_column;
  logic [ROW_BITS-1:0] multiply_row;
  logic [TOT_BITS-1:0] multiply_tot;
  logic                multiply_buffer;
  logic                multiply_token_clock;
  logic                multiply_hit_clock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      multiply_valid <= 1'b0;
      multiply_hit <= 1'b0;
    end else if (advance) begin
      multiply_valid <= read_valid;
      multiply_hit <= read_hit;
    end
  end

  cru_clock_gate u_multiply_token_gate (
    .clk         (clk_core),
    .enable      (advance & read_valid),
    .test_enable (test_mode),
    .gated_clk   (multiply_token_clock)
  );

  always_ff @(posedge multiply_token_clock) begin
    multiply_time <= read_time;
    multiply_frame <= read_frame;
  end

  cru_clock_gate u_multiply_hit_gate (
    .clk         (clk_core),
    .enable      (advance & read_hit),
    .test_enable (test_mode),
    .gated_clk   (multiply_hit_clock)
  );

  always_ff @(posedge multiply_hit_clock) begin
    multiply_timestamp <= read_timestamp;
    multiply_column <= read_column;
    multiply_row <= read_row;
    multiply_tot <= read_tot;
    multiply_buffer <= read_buffer;
  end

  // GAIN TIMES TOT
  // Word halves are {gain, offset}, the low half for the even row.
  logic [31:0] word;
  logic [15:0] pixel;
  logic [ENERGY_BITS-1:0] scaled;

  assign word = landed[multiply_buffer];
  assign pixel = multiply_row[0] ? word[31:16] : word[15:0];
  assign scaled = 12'(({8'd0, multiply_tot} * {8'd0, pixel[15:8]}) >> 4);

  // ADD STAGE
  logic                   add_valid;
  logic                   add_hit;
  time_t                  add_time;
  logic                   add_frame;
  time_t                  add_timestamp;
  logic [4:0]             add_column;
  logic [ROW_BITS-1:0]    add_row;
  logic [ENERGY_BITS-1:0] add_scaled;      // floor(tot x gain / 16)
  logic [7:0]             add_offset;
  logic                   add_token_clock;
  logic                   add_hit_clock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      add_valid <= 1'b0;
      add_hit <= 1'b0;
    end else if (advance) begin
      add_valid <= multiply_valid;
      add_hit <= multiply_hit;
    end
  end

  cru_clock_gate u_add_token_gate (
    .clk         (clk_core),
    .enable      (advance & multiply_valid),
    .test_enable (test_mode),
    .gated_clk   (add_token_clock)
  );

  always_ff @(posedge add_token_clock) begin
    add_time <= multiply_time;
    add_frame <= multiply_frame;
  end

  cru_clock_gate u_add_hit_gate (
    .clk         (clk_core),
    .enable      (advance & multiply_hit),
    .test_enable (test_mode),
    .gated_clk   (add_hit_clock)
  );

  always_ff @(posedge add_hit_clock) begin
    add_timestamp <= multiply_timestamp;
    add_column <= multiply_column;
    add_row <= multiply_row;
    add_scaled <= scaled;
    add_offset <= pixel[7:0];
  end

  // ENERGY
  logic [ENERGY_BITS:0] sum;
  hit_fields_t          add_fields;

  assign sum = {1'b0, add_scaled} + {5'd0, add_offset};
  assign add_fields.timestamp = add_timestamp;
  assign add_fields.column = add_column;
  assign add_fields.row = add_row;
  assign add_fields.energy = sum[ENERGY_BITS] ? {ENERGY_BITS{1'b1}} : sum[ENERGY_BITS-1:0];

  // OUTPUT AND SKID
  // The skid takes the token that arrives in a cycle when the table refuses
  // one, and the pipeline holds while it is full.
  logic        token_free;
  logic        token_load;
  logic        token_hit_load;
  logic        skid_load;
  logic        skid_hit;
  time_t       skid_time;
  logic        skid_frame;
  hit_fields_t skid_fields;
  hit_fields_t token_fields;
  logic        skid_clock;
  logic        skid_hit_clock;

  assign token_free = ~token_valid | token_ready;
  assign token_load = token_free & (skid_valid | add_valid);
  assign token_hit_load = token_free & (skid_valid ? skid_hit : add_hit);
  assign skid_load = ~token_free & ~skid_valid & add_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_hit <= 1'b0;
    end else begin
      if (token_free) begin
        token_valid <= skid_valid | add_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
        skid_hit <= add_hit;
      end
    end
  end

  // The token register drives the outputs, so it is reset and stays on the
  // free-running clock.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_hit <= 1'b0;
      token_time <= '0;
      token_frame <= 1'b0;
    end else if (token_load) begin
      token_hit <= skid_valid ? skid_hit : add_hit;
      token_time <= skid_valid ? skid_time : add_time;
      token_frame <= skid_valid ? skid_frame : add_frame;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_fields <= '0;
    end else if (token_hit_load) begin
      token_fields <= skid_valid ? skid_fields : add_fields;
    end
  end

  assign token_timestamp = token_fields.timestamp;
  assign token_column = token_fields.column;
  assign token_row = token_fields.row;
  assign token_energy = token_fields.energy;

  cru_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_time <= add_time;
    skid_frame <= add_frame;
  end

  cru_clock_gate u_skid_hit_gate (
    .clk         (clk_core),
    .enable      (skid_load & add_hit),
    .test_enable (test_mode),
    .gated_clk   (skid_hit_clock)
  );

  always_ff @(posedge skid_hit_clock) begin
    skid_fields <= add_fields;
  end

  // BUSY
  assign busy = read_hit | multiply_hit | add_hit | (token_valid & token_hit) | (skid_valid & skid_hit);

endmodule
