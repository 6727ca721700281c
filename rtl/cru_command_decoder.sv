// Command stream parser on clk_link: packets in, register writes and calibration loads out.
module cru_command_decoder #(
  parameter int FIFO_DEPTH = 4,
  parameter int USED_BITS = 3
) (
  input  logic                  clk_link,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  port_rst_n,        // also low during a core reset
  input  logic                  core_ready,        // synchronized: partitions cleared

  // COMMAND PORT
  input  logic                  command_valid,
  output logic                  command_ready,
  input  logic [15:0]           command_data,

  // OPERATIONS: {calibration, target[2:0], address[8:0], data[31:0]}
  output logic                  operation_push,
  output logic [44:0]           operation,
  input  logic [USED_BITS-1:0]  operation_used,

  // MALFORMED PACKETS
  input  logic                  malformed_clear,
  output logic [7:0]            malformed_count
);

  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_CALIBRATION = 3'd2;
  localparam logic [2:0] TARGET_ALL = 3'd4;
  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam int LAST_CALIBRATION_WORD = 287;

  // PORT REGISTER
  logic        word_valid;
  logic        word_accepted;
  logic [15:0] word;
  logic        word_taken;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_accepted <= 1'b0;
    end else begin
      word_valid <= command_valid;
      word_accepted <= command_ready;
    end
  end

  always_ff @(posedge clk_link) begin
    word <= command_data;
  end

  assign word_taken = word_valid & word_accepted;

  // HEADER CHECK
  logic       is_header;
  logic [2:0] opcode;
  logic [2:0] target;
  logic [8:0] address;
  logic       header_good;

  assign is_header = word[15];
  assign opcode = word[14:12];
  assign target = word[11:9];
  assign address = word[8:0];

  always_comb begin
    header_good = 1'b0;
    if (opcode == OPCODE_WRITE) begin
      header_good = (target <= TARGET_ALL && address <= 9'd3) || (target == TARGET_TOP && address == 9'd0);
    end else if (opcode == OPCODE_CALIBRATION) begin
      header_good = (target <= TARGET_ALL) && (address <= 9'(LAST_CALIBRATION_WORD));
    end
  end

  // PACKET STATE
  // A malformed packet runs to the next header and is counted once.
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    COLLECT,
    SKIP
  } state_t;

  state_t      state;
  logic        calibration;
  logic [2:0]  packet_target;
  logic [8:0]  packet_address;
  logic [1:0]  remaining;                          // data words after this one
  logic        packet_bad;
  logic [23:0] bytes;                              // calibration bytes so far, newest on top

  logic        byte_bad;
  logic        last_word;
  logic [1:0]  malformed_events;

  assign byte_bad = calibration & (word[14:8] != 7'd0);
  assign last_word = (remaining == 2'd0);

  always_comb begin
    malformed_events = 2'd0;
    operation_push = 1'b0;
    if (word_taken) begin
      if (is_header) begin
        malformed_events = {1'b0, state == COLLECT} + {1'b0, !header_good};
      end else if (state == EXPECT_HEADER) begin
        malformed_events = 2'd1;
      end else if (state == COLLECT && last_word) begin
        malformed_events = 2'(packet_bad | byte_bad);
        operation_push = ~(packet_bad | byte_bad);
      end
    end
  end

  assign operation[44] = calibration;
  assign operation[43:41] = packet_target;
  assign operation[40:32] = packet_address;
  assign operation[31:0] = calibration ? {word[7:0], bytes} : {17'd0, word[14:0]};

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      calibration <= 1'b0;
      packet_target <= '0;
      packet_address <= '0;
      remaining <= '0;
      packet_bad <= 1'b0;
    end else if (word_taken) begin
      if (is_header) begin
        state <= header_good ? COLLECT : SKIP;
        calibration <= (opcode == OPCODE_CALIBRATION);
        packet_target <= target;
        packet_address <= address;
        remaining <= (opcode == OPCODE_CALIBRATION) ? 2'd3 : 2'd0;
        packet_bad <= 1'b0;
      end else if (state == EXPECT_HEADER) begin
        state <= SKIP;
      end else if (state == COLLECT) begin
        remaining <= remaining - 2'd1;
        packet_bad <= packet_bad | byte_bad;
        if (last_word) begin
          state <= EXPECT_HEADER;
        end
      end
    end
  end

  logic bytes_clk;

  cru_clock_gate u_bytes_gate (
    .clk         (clk_link),
    .enable      (word_taken && !is_header && state == COLLECT),
    .test_enable (test_mode),
    .gated_clk   (bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    bytes <= {word[7:0], bytes[23:8]};
  end

  // MALFORMED COUNT
  // Saturates at 255 and restarts when the framer sends a header. The clear
  // comes late in the link cycle, so it only selects between two sums.
  logic [8:0] malformed_sum;
  logic [7:0] malformed_kept;

  assign malformed_sum = {1'b0, malformed_count} + {7'd0, malformed_events};
  assign malformed_kept = malformed_sum[8] ? 8'hFF : malformed_sum[7:0];

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= '0;
    end else if (malformed_clear) begin
      malformed_count <= {6'd0, malformed_events};
    end else begin
      malformed_count <= malformed_kept;
    end
  end

  // READY
  // Consecutive words can complete at most one packet, so one free entry
  // beyond this cycle's push covers the word now arriving and the next one.
  always_ff @(posedge clk_link or negedge port_rst_n) begin
    if (!port_rst_n) begin
      command_ready <= 1'b0;
    end else begin
      command_ready <= core_ready && (operation_used + USED_BITS'(operation_push) < USED_BITS'(FIFO_DEPTH));
    end
  end

endmodule
