// Four-entry hit FIFO of one partition bus, written straight from the port.
module cru_input_fifo #(
  parameter bit GUARD = 1'b0,              // stores only hits of KEEP_COLUMN
  parameter bit KEEP_COLUMN = 1'b0
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          test_mode,
  input  logic                          accept_enable,
  input  logic                          time_wrap,       // frame_time is zero

  // PORT
  input  logic                          hit_valid,
  input  logic                          hit_hold,
  input  logic [cru_pkg::HIT_BITS-1:0]  hit_data,
  output logic                          hit_ready,

  // MERGE
  input  logic                          pop,
  input  logic                          port_ahead,      // port stamp above frame_time
  input  logic                          taken_ahead,     // taken stamp above frame_time
  output logic                          push,
  output logic                          present,   // port shows a hit, kept or not
  output logic                          has_one,
  output logic                          has_two,
  output logic [cru_pkg::HIT_BITS-1:0]  head,
  output logic [cru_pkg::TIME_BITS-1:0] second_timestamp,
  output logic                          taken_known,
  output logic [cru_pkg::TIME_BITS-1:0] taken_timestamp   // last hit taken from the port, kept or not
);

  import cru_pkg::*;

  localparam int DEPTH = 4;

  logic                keep;
  logic [1:0]          read_pointer;
  logic [1:0]          write_pointer;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic                drop_waiting;
  logic [HIT_BITS-1:0] entry [DEPTH];
  logic [1:0]          second_pointer;

  // COLUMN FILTER
  if (GUARD) begin : g_guard
    assign keep = hit_data[COLUMN_BIT] == KEEP_COLUMN;
  end else begin : g_own
    assign keep = 1'b1;
  end

  assign push = hit_valid & hit_ready & keep;

  // A guard hit of the other column still takes part in the merge. It is the
  // only bound on the kept hits queued behind it on the bus, which stay out
  // of sight until the partition has taken it.
  assign present = hit_valid | hit_hold;

  // OCCUPANCY
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // A guard hit of the other column that is still waiting will be taken
  // next cycle whatever the fill level, because it is never stored.
  assign drop_waiting = hit_valid & ~hit_ready & ~keep;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      hit_ready <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count_next;
      hit_ready <= accept_enable & ((count_next != 3'(DEPTH)) | drop_waiting);
    end
  end

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;

    cru_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [HIT_BITS-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= hit_data;
    end

    assign entry[e] = stored;
  end

  // HEAD AND SECOND
  assign second_pointer = read_pointer + 2'd1;
  assign head = entry[read_pointer];
  assign second_timestamp = entry[second_pointer][TIME_LSB +: TIME_BITS];
  assign has_one = count != 3'd0;
  assign has_two = count > 3'd1;

  // LAST TAKEN HIT
  // The stamp is forgotten in the cycle in which frame_time comes back to it,
  // because the merge would take its age modulo 4096 for a young one. A stamp
  // above frame_time at the take was stamped before frame_time passed zero.
  logic take;
  logic taken_clock;
  logic taken_held;
  logic taken_passed;   // frame_time has been zero since the taken stamp
  logic taken_expired;

  assign take = hit_valid & hit_ready;
  assign taken_expired = (taken_passed | time_wrap) & ~taken_ahead;
  assign taken_known = taken_held & ~taken_expired;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      taken_held <= 1'b0;
      taken_passed <= 1'b0;
    end else if (take) begin
      taken_held <= 1'b1;
      taken_passed <= port_ahead;
    end else begin
      taken_held <= taken_known;
      taken_passed <= taken_passed | time_wrap;
    end
  end

  cru_clock_gate u_taken_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_timestamp <= hit_data[TIME_LSB +: TIME_BITS];
  end

endmodule
