// Oldest-of-ten merge of the input FIFOs, with released time and frame bit.
module cru_merge (
  input  logic                                                          clk_core,
  input  logic                                                          rst_core_n,
  input  logic                                                          test_mode,
  input  logic                                                          enable,
  input  logic [cru_pkg::TIME_BITS-1:0]                                 frame_time,
  input  logic                                                          frame_close,
  input  logic [1:0][cru_pkg::WINDOW_BITS-1:0]                          window_set,

  // INPUT FIFOS
  input  logic [cru_pkg::PARTITION_BUSES-1:0]                           has_one,
  input  logic [cru_pkg::PARTITION_BUSES-1:0]                           has_two,
  input  logic [cru_pkg::PARTITION_BUSES-1:0]                           push,
  input  logic [cru_pkg::PARTITION_BUSES-1:0]                           present,
  input  logic [cru_pkg::PARTITION_BUSES-1:0][cru_pkg::HIT_BITS-1:0]    head,
  input  logic [cru_pkg::PARTITION_BUSES-1:0][cru_pkg::TIME_BITS-1:0]   second_timestamp,
  input  logic [cru_pkg::PARTITION_BUSES-1:0][cru_pkg::TIME_BITS-1:0]   port_timestamp,
  input  logic [cru_pkg::PARTITION_BUSES-1:0]                           taken_known,
  input  logic [cru_pkg::PARTITION_BUSES-1:0][cru_pkg::TIME_BITS-1:0]   taken_timestamp,
  output logic [cru_pkg::PARTITION_BUSES-1:0]                           pop,
  output logic [cru_pkg::PARTITION_BUSES-1:0]                           port_ahead,
  output logic [cru_pkg::PARTITION_BUSES-1:0]                           taken_ahead,

  // RELEASE STAGE
  input  logic                                                          release_advance,
  output logic                                                          release_valid,
  output logic                                                          release_hit,
  output logic [cru_pkg::TIME_BITS-1:0]                                 release_time,
  output logic                                                          release_frame,
  output logic [cru_pkg::TIME_BITS-1:0]                                 release_timestamp,
  output logic [4:0]                                                    release_column,
  output logic [cru_pkg::ROW_BITS-1:0]                                  release_row,
  output logic [cru_pkg::TOT_BITS-1:0]                                  release_tot,
  output logic                                                          status_late
);

  import cru_pkg::*;

  localparam int N = PARTITION_BUSES;
  localparam int PAIRS = N * (N - 1) / 2;

  typedef logic [TIME_BITS-1:0] time_t;

  // Position of the pair (i, j), i < j, in the order register.
  function automatic int pair_index(input int i, input int j);
    return i * (2 * N - 1 - i) / 2 + j - i - 1;
  endfunction

  // CANDIDATE STATE
  logic                  started;
  time_t                 merge_time;
  logic [N-1:0]          candidate_valid;
  logic [N-1:0]          candidate_fifo;   // candidate is a FIFO head, else a shown hit
  time_t [N-1:0]         candidate_age;
  logic [PAIRS-1:0]      older;            // i is taken before j

  // RELEASED TIME STATE
  logic                  frame;
  logic                  released_known;
  time_t                 released_time;
  logic                  last_known;
  time_t                 last_time;        // stamp of the last hit released in order
  logic                  close_known;
  logic                  close_pending;
  time_t                 close_time;

  // SELECT
  logic [WINDOW_BITS-1:0] window;
  logic [N-1:0]           eligible;
  logic [N-1:0]           chosen;
  logic [N-1:0]           release_bus;
  logic [N-1:0]           blocked_bus;
  logic                   any_release;
  logic                   blocked;
  logic                   load;
  logic                   merge_go;

  assign window = window_set[frame];

  for (genvar i = 0; i < N; i++) begin : g_eligible
    assign eligible[i] = candidate_age[i] >= TIME_BITS'(window);
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      chosen[i] = candidate_valid[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          chosen[i] = chosen[i] & (~candidate_valid[j] | ~older[pair_index(j, i)]);
        end else if (j > i) begin
          chosen[i] = chosen[i] & (~candidate_valid[j] | older[pair_index(i, j)]);
        end
      end
    end
  end

  assign release_bus = chosen & candidate_fifo & eligible;
  assign blocked_bus = chosen & ~candidate_fifo & eligible;
  assign any_release = |release_bus;
  assign blocked = |blocked_bus;

  // A calibration load writes the memory one cycle after its pulse. The
  // release stage holds in that cycle, and so does the merge behind it.
  assign load = release_advance | ~release_valid;
  assign merge_go = load & started;
  assign pop = release_bus & {N{merge_go}};

  // RELEASED HIT AND MARKER TIME
  logic [HIT_BITS-1:0] selected_hit;
  logic [4:0]          selected_column;
  time_t               oldest_age;
  time_t               marker_time;

  always_comb begin
    selected_hit = '0;
    selected_column = '0;
    oldest_age = '0;
    for (int i = 0; i < N; i++) begin
      selected_hit = selected_hit | (head[i] & {HIT_BITS{release_bus[i]}});
      selected_column = selected_column | ((5'(2 * i) + 5'(head[i][COLUMN_BIT]) - 5'd1) & {5{release_bus[i]}});
      oldest_age = oldest_age | (candidate_age[i] & {TIME_BITS{chosen[i]}});
    end
  end

  assign marker_time = blocked ? merge_time - oldest_age : merge_time - TIME_BITS'(window) + 1'b1;

  // NEXT CANDIDATES
  // Each bus prepares its candidate for both outcomes (popped or not) from
  // the FIFO and the port, so that only the final mux and the pairwise
  // compare follow the choice.
  logic          last_unwrapped;
  logic [N-1:0]  valid_next;
  logic [N-1:0]  fifo_next;
  time_t [N-1:0] age_next;
  time_t [N-1:0] stamp_next;
  logic [N-1:0]  unwrapped_next;   // stamp not above frame_time

  assign last_unwrapped = last_time <= frame_time;

  for (genvar i = 0; i < N; i++) begin : g_next
    time_t port_stamp;
    time_t stay_stamp;
    time_t popped_stamp;
    logic  port_unwrapped;
    logic  port_late;
    logic  taken_unwrapped;
    logic  port_behind;
    logic  shown;
    logic  stay_valid;
    logic  stay_fifo;
    logic  popped_valid;
    logic  popped_fifo;

    assign port_stamp = port_timestamp[i];
    assign stay_stamp = has_one[i] ? head[i][TIME_LSB +: TIME_BITS] : port_stamp;
    assign popped_stamp = has_two[i] ? second_timestamp[i] : port_stamp;

    // Late hits that the top still shows take no part, so they cannot block.
    // Nor does a shown hit older than the last hit taken from its own bus.
    // On a guard bus the other partition may wait for this partition to
    // release the younger hits that were taken ahead of it, and the shown
    // hit would hold them back.
    assign port_unwrapped = port_stamp <= frame_time;
    assign port_late = ~((last_time <= port_stamp) ^ last_unwrapped ^ port_unwrapped);
    assign taken_unwrapped = taken_timestamp[i] <= frame_time;
    assign port_behind = ~((taken_timestamp[i] <= port_stamp) ^ taken_unwrapped ^ port_unwrapped);
    assign shown = present[i] & ~(last_known & port_late) & ~(taken_known[i] & port_behind);
    assign port_ahead[i] = ~port_unwrapped;
    assign taken_ahead[i] = ~taken_unwrapped;

    assign stay_valid = has_one[i] | push[i] | shown;
    assign stay_fifo = has_one[i] | push[i];
    assign popped_valid = has_two[i] | push[i] | shown;
    assign popped_fifo = has_two[i] | push[i];

    assign valid_next[i] = pop[i] ? popped_valid : stay_valid;
    assign fifo_next[i] = pop[i] ? popped_fifo : stay_fifo;
    assign stamp_next[i] = pop[i] ? popped_stamp : stay_stamp;
    assign unwrapped_next[i] = pop[i] ? popped_stamp <= frame_time : stay_stamp <= frame_time;
    assign age_next[i] = pop[i] ? frame_time - popped_stamp : frame_time - stay_stamp;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      merge_time <= '0;
      candidate_valid <= '0;
      candidate_fifo <= '0;
    end else begin
      started <= enable;
      merge_time <= frame_time;
      candidate_valid <= valid_next;
      candidate_fifo <= fifo_next;
    end
  end

  // Ages and their order are rewritten every cycle and used only with a
  // valid candidate, so they go without reset. The order compares stamps
  // and corrects for those that wrapped past zero, which keeps the age
  // subtraction out of the compare.
  always_ff @(posedge clk_core) begin
    candidate_age <= age_next;
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        older[pair_index(i, j)] <= (stamp_next[i] <= stamp_next[j]) ^ unwrapped_next[i] ^ unwrapped_next[j];
      end
    end
  end

  // RELEASE REGISTER
  time_t held_time;        // stamp of a hit, or time of a marker
  logic  time_clock;
  logic  hit_clock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_valid <= 1'b0;
      release_hit <= 1'b0;
    end else if (load) begin
      release_valid <= merge_go;
      release_hit <= merge_go & any_release;
    end
  end

  cru_clock_gate u_time_gate (
    .clk         (clk_core),
    .enable      (merge_go),
    .test_enable (test_mode),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge time_clock) begin
    held_time <= any_release ? selected_hit[TIME_LSB +: TIME_BITS] : marker_time;
  end

  cru_clock_gate u_hit_gate (
    .clk         (clk_core),
    .enable      (merge_go & any_release),
    .test_enable (test_mode),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    release_column <= selected_column;
    release_row <= selected_hit[ROW_LSB +: ROW_BITS];
    release_tot <= selected_hit[TOT_LSB +: TOT_BITS];
  end

  assign release_timestamp = held_time;

  // RELEASED TIME AND FRAME
  time_t age_held;
  time_t age_released;
  time_t age_last;
  time_t age_close;
  logic  held_old;
  logic  last_old;
  logic  close_old;
  logic  held_before_close;
  logic  released_before_close;
  logic  late;
  logic  early;
  logic  newer;
  logic  reach;
  logic  commit;

  assign age_held = merge_time - held_time;
  assign age_released = merge_time - released_time;
  assign age_last = merge_time - last_time;
  assign age_close = merge_time - close_time;

  // A stored stamp is forgotten when its age on merge_time reaches 4094, one
  // cycle before frame_time comes back to it and the compares on frame_time
  // would take it for a young one. No hit can be older than it by then.
  assign held_old = &age_held[TIME_BITS-1:1];
  assign last_old = &age_last[TIME_BITS-1:1];
  assign close_old = &age_close[TIME_BITS-1:1];
  assign held_before_close = age_held > age_close;
  assign released_before_close = age_released > age_close;

  // A hit that is not late takes the frame of its stamp, also when the
  // markers have already moved the released time past the close.
  assign late = release_hit & last_known & (age_held > age_last);
  assign early = release_hit & ~late & close_known & ~close_pending & held_before_close;
  assign newer = ~released_known | (age_held < age_released);
  assign release_time = newer ? held_time : released_time;
  assign reach = close_pending & ~(newer ? held_before_close : released_before_close);
  assign release_frame = frame ^ (reach | early);
  assign commit = release_valid & release_advance;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      released_known <= 1'b0;
      released_time <= '0;
      last_known <= 1'b0;
      last_time <= '0;
      frame <= 1'b0;
      close_known <= 1'b0;
      close_pending <= 1'b0;
      close_time <= '0;
      status_late <= 1'b0;
    end else begin
      if (commit) begin
        released_known <= 1'b1;
        released_time <= release_time;
      end
      if (commit & release_hit & ~late) begin
        last_known <= ~held_old;
        last_time <= held_time;
      end else if (last_old) begin
        last_known <= 1'b0;
      end
      if (commit & reach) begin
        frame <= ~frame;
      end
      if (frame_close) begin
        close_known <= 1'b1;
        close_pending <= 1'b1;
        close_time <= frame_time;
      end else begin
        if (close_old) begin
          close_known <= 1'b0;
        end
        if (commit & reach) begin
          close_pending <= 1'b0;
        end
      end
      status_late <= commit & late;
    end
  end

endmodule
