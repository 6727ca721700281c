// One matrix hit bus: port register, skid buffer and the hits shown to its partitions.
module cru_hit_register
  import cru_pkg::*;
#(
  parameter int CONSUMERS = 1,                               // 2 on a guard bus
  parameter int GUARD_DEPTH = 2                              // buffer entries on a guard bus
) (
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,  // also low during a link reset
  input  logic                                 test_mode,
  input  logic                                 accept,

  // MATRIX BUS
  input  logic                                 hit_valid,
  output logic                                 hit_ready,
  input  logic [HIT_BITS-1:0]                  hit_data,

  // PARTITIONS
  output logic [CONSUMERS-1:0]                 partition_valid,
  output logic [CONSUMERS-1:0]                 partition_hold,
  output logic [CONSUMERS-1:0][HIT_BITS-1:0]   partition_data,
  input  logic [CONSUMERS-1:0]                 partition_ready,

  output logic                                 empty
);

  // PORT REGISTER
  // The bus is sampled straight into flops. While the register holds an
  // accepted hit that has no room in the buffer yet, its clock is stopped.
  logic                bus_valid;
  logic                bus_accepted;
  logic [HIT_BITS-1:0] bus_data;
  logic                bus_enable;
  logic                bus_clk;

  cru_clock_gate u_bus_gate (
    .clk         (clk_core),
    .enable      (bus_enable),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_accepted <= 1'b0;
    end else begin
      bus_valid <= hit_valid;
      bus_accepted <= hit_ready;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_data <= hit_data;
  end

  logic pending;
  logic waiting;

  assign pending = bus_valid & bus_accepted;
  assign waiting = bus_valid & ~bus_accepted;

  // BUFFER CONTROL
  logic store;          // the pending hit enters the buffer
  logic full_next;      // no free entry next cycle
  logic buffer_empty;
  logic hold_source;
  logic pending_next;
  logic ready_next;

  assign bus_enable = ~pending | store;
  assign hold_source = waiting | (pending & ~store);

  // Count a hit as arriving whenever ready was high, because hit_valid
  // itself must not reach the ready flop.
  assign pending_next = bus_enable ? hit_ready : 1'b1;
  assign ready_next = accept & ~(full_next & pending_next);

  always_ff @(posedge clk_core or negedge port_rst_n) begin
    if (!port_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  assign empty = ~bus_valid & buffer_empty;

  if (CONSUMERS == 1) begin : g_single

    // TWO-ENTRY SKID BUFFER
    // The head entry drives the partition directly. With the buffer empty it
    // shows the hit waiting on the matrix bus, marked as held.
    logic [1:0]          entry_valid;
    logic [1:0]          entry_valid_next;
    logic [HIT_BITS-1:0] head_data;
    logic [HIT_BITS-1:0] second_data;
    logic [HIT_BITS-1:0] head_source;
    logic                take;
    logic                kept_head;
    logic                kept_second;
    logic                head_load;
    logic                second_load;
    logic                hold;

    assign take = entry_valid[0] & partition_ready;
    assign kept_head = take ? entry_valid[1] : entry_valid[0];
    assign kept_second = take ? 1'b0 : entry_valid[1];

    assign store = pending & ~kept_second;
    assign entry_valid_next[0] = kept_head | store;
    assign entry_valid_next[1] = kept_second | (store & kept_head);
    assign full_next = entry_valid_next[1];
    assign buffer_empty = ~entry_valid[0];

    assign head_source = (take & entry_valid[1]) ? second_data : bus_data;
    assign head_load = (take & entry_valid[1]) | (~kept_head & bus_valid);
    assign second_load = store & kept_head;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
        hold <= 1'b0;
      end else begin
        entry_valid <= entry_valid_next;
        hold <= ~entry_valid_next[0] & hold_source;
      end
    end

    logic head_clk;
    logic second_clk;

    cru_clock_gate u_head_gate (
      .clk         (clk_core),
      .enable      (head_load),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    cru_clock_gate u_second_gate (
      .clk         (clk_core),
      .enable      (second_load),
      .test_enable (test_mode),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= head_source;
    end

    always_ff @(posedge second_clk) begin
      second_data <= bus_data;
    end

    assign partition_valid = entry_valid[0];
    assign partition_hold = hold;
    assign partition_data = head_data;

  end else begin : g_shared

    // SHARED BUFFER
    // A ring of GUARD_DEPTH entries with one read pointer for each partition.
    // An entry is freed once both partitions have taken it, so one partition
    // can run up to GUARD_DEPTH hits ahead of the other.
    localparam int INDEX_BITS = $clog2(GUARD_DEPTH);
    localparam int OCCUPANCY_BITS = $clog2(GUARD_DEPTH + 1);

    typedef logic [INDEX_BITS-1:0] index_t;
    typedef logic [OCCUPANCY_BITS-1:0] count_t;

    function automatic index_t advance(input index_t pointer);
      return pointer == index_t'(GUARD_DEPTH - 1) ? '0 : pointer + 1'b1;
    endfunction

    logic [HIT_BITS-1:0]  entry [GUARD_DEPTH];
    index_t               write_pointer;
    count_t               count;
    count_t               count_next;
    logic                 release_oldest;
    count_t               unread [CONSUMERS];   // stored entries not yet taken
    logic [CONSUMERS-1:0] take;
    logic [CONSUMERS-1:0] lagging;              // has not taken the oldest entry

    assign take = partition_valid & partition_ready;

    for (genvar c = 0; c < CONSUMERS; c++) begin : g_lagging
      assign lagging[c] = unread[c] == count;
    end

    assign release_oldest = (count != '0) & ~|(lagging & ~take);
    assign store = pending & ((count != count_t'(GUARD_DEPTH)) | release_oldest);
    assign count_next = count + count_t'(store) - count_t'(release_oldest);
    assign full_next = count_next == count_t'(GUARD_DEPTH);
    assign buffer_empty = count == '0;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (store) begin
          write_pointer <= advance(write_pointer);
        end
        count <= count_next;
      end
    end

    // ENTRY DATA
    for (genvar e = 0; e < GUARD_DEPTH; e++) begin : g_entry
      logic                entry_clk;
      logic [HIT_BITS-1:0] stored;

      cru_clock_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (store && write_pointer == index_t'(e)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= bus_data;
      end

      assign entry[e] = stored;
    end

    // SHOWN COPIES
    // Each partition has its own register holding the oldest hit that it has
    // not taken. After a take it loads the entry behind that hit, or the port
    // register when it has taken every stored entry. The pointer kept is the
    // one to the entry behind, so that the entry select comes from flops.
    for (genvar c = 0; c < CONSUMERS; c++) begin : g_consumer

      index_t              behind_pointer;
      count_t              unread_next;
      logic                shown_valid;
      logic                shown_hold;
      logic                shown_valid_next;
      logic                shown_hold_next;
      logic                from_buffer;
      logic                shown_load;
      logic                shown_clk;
      logic [HIT_BITS-1:0] copy;

      assign unread_next = unread[c] + count_t'(store) - count_t'(take[c]);
      assign shown_valid_next = unread_next != '0;
      assign shown_hold_next = ~shown_valid_next & hold_source;

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          behind_pointer <= index_t'(1);
          unread[c] <= '0;
          shown_valid <= 1'b0;
          shown_hold <= 1'b0;
        end else begin
          if (take[c]) begin
            behind_pointer <= advance(behind_pointer);
          end
          unread[c] <= unread_next;
          shown_valid <= shown_valid_next;
          shown_hold <= shown_hold_next;
        end
      end

      assign from_buffer = take[c] & (unread[c] > count_t'(1));
      assign shown_load = (take[c] | ~shown_valid) & (shown_valid_next | shown_hold_next);

      cru_clock_gate u_shown_gate (
        .clk         (clk_core),
        .enable      (shown_load),
        .test_enable (test_mode),
        .gated_clk   (shown_clk)
      );

      always_ff @(posedge shown_clk) begin
        copy <= from_buffer ? entry[behind_pointer] : bus_data;
      end

      assign partition_valid[c] = shown_valid;
      assign partition_hold[c] = shown_hold;
      assign partition_data[c] = copy;

    end

  end

endmodule
