// One matrix hit bus: port register, 2-entry skid buffer and the hits shown to its partitions.
module cru_hit_register
  import cru_pkg::*;
#(
  parameter int CONSUMERS = 1                                // 2 on a guard bus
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

  // SKID BUFFER STATE
  logic [1:0]                 entry_valid;
  logic [HIT_BITS-1:0]        head_data;
  logic [HIT_BITS-1:0]        second_data;
  logic [CONSUMERS-1:0]       head_taken;
  logic [CONSUMERS-1:0]       take;

  // RELEASE AND REFILL
  logic [CONSUMERS-1:0] head_taken_now;
  logic                 release_head;
  logic                 kept_head;
  logic                 kept_second;
  logic                 store;
  logic                 hold_source;
  logic [1:0]           entry_valid_next;
  logic                 head_load;
  logic                 second_load;
  logic [HIT_BITS-1:0]  head_source;
  logic                 pending_next;
  logic                 ready_next;

  always_comb begin
    // A consumer takes its shown hit in order, so its taken flags form a prefix.
    head_taken_now = head_taken | (take & ~head_taken);
    release_head = entry_valid[0] & (&head_taken_now);

    kept_head = release_head ? entry_valid[1] : entry_valid[0];
    kept_second = release_head ? 1'b0 : entry_valid[1];

    store = pending & ~kept_second;
    bus_enable = ~pending | store;
    hold_source = waiting | (pending & ~store);

    entry_valid_next[0] = kept_head | store;
    entry_valid_next[1] = kept_second | (store & kept_head);

    head_source = (release_head & entry_valid[1]) ? second_data : bus_data;

    // Count a hit as arriving whenever ready was high, because hit_valid
    // itself must not reach the ready flop.
    pending_next = bus_enable ? hit_ready : 1'b1;
    ready_next = accept & ~(entry_valid_next[1] & pending_next);
  end

  assign second_load = store & kept_head;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk_core or negedge port_rst_n) begin
    if (!port_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  // ENTRY DATA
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

  assign empty = ~bus_valid & ~entry_valid[0];

  // SHOWN HITS
  if (CONSUMERS == 1) begin : g_single

    // The head entry drives the partition directly. With the buffer empty it
    // shows the hit waiting on the matrix bus, marked as held.
    logic hold;

    assign head_taken = 1'b0;
    assign head_load = (release_head & entry_valid[1]) | (~kept_head & bus_valid);

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else begin
        hold <= ~entry_valid_next[0] & hold_source;
      end
    end

    assign take = entry_valid[0] & partition_ready;
    assign partition_valid = entry_valid[0];
    assign partition_hold = hold;
    assign partition_data = head_data;

  end else begin : g_shared

    // Each partition has its own copy of the oldest hit that it has not
    // taken. An entry leaves the buffer only when both have taken it.
    logic [CONSUMERS-1:0]               shown_valid;
    logic [CONSUMERS-1:0]               shown_hold;
    logic [CONSUMERS-1:0][HIT_BITS-1:0] shown_data;
    logic [CONSUMERS-1:0]               shown_valid_next;
    logic [CONSUMERS-1:0]               shown_hold_next;
    logic [CONSUMERS-1:0]               second_taken;
    logic [CONSUMERS-1:0]               second_taken_now;
    logic [CONSUMERS-1:0]               head_taken_next;
    logic [CONSUMERS-1:0]               second_taken_next;
    logic [HIT_BITS-1:0]                head_data_next;
    logic [HIT_BITS-1:0]                second_data_next;

    assign head_load = (release_head & entry_valid[1]) | (store & ~kept_head);

    // TAKEN FLAGS
    // New entries start untaken. A release moves the second entry's flags to the head.
    assign second_taken_now = second_taken | (take & head_taken);

    always_comb begin
      head_taken_next = '0;
      second_taken_next = '0;
      if (kept_head) begin
        head_taken_next = release_head ? second_taken_now : head_taken_now;
      end
      if (kept_second) begin
        second_taken_next = second_taken_now;
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        head_taken <= '0;
        second_taken <= '0;
      end else begin
        head_taken <= head_taken_next;
        second_taken <= second_taken_next;
      end
    end

    // SHOWN COPIES
    assign head_data_next = head_load ? head_source : head_data;
    assign second_data_next = second_load ? bus_data : second_data;

    for (genvar c = 0; c < CONSUMERS; c++) begin : g_consumer

      logic                at_head;
      logic                at_second;
      logic                shown_clk;
      logic [HIT_BITS-1:0] copy;

      assign at_head = entry_valid_next[0] & ~head_taken_next[c];
      assign at_second = entry_valid_next[1] & head_taken_next[c] & ~second_taken_next[c];
      assign shown_valid_next[c] = at_head | at_second;
      assign shown_hold_next[c] = ~shown_valid_next[c] & hold_source;

      always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          shown_valid[c] <= 1'b0;
          shown_hold[c] <= 1'b0;
        end else begin
          shown_valid[c] <= shown_valid_next[c];
          shown_hold[c] <= shown_hold_next[c];
        end
      end

      cru_clock_gate u_shown_gate (
        .clk         (clk_core),
        .enable      (shown_valid_next[c] | shown_hold_next[c]),
        .test_enable (test_mode),
        .gated_clk   (shown_clk)
      );

      always_ff @(posedge shown_clk) begin
        if (at_head) begin
          copy <= head_data_next;
        end else if (at_second) begin
          copy <= second_data_next;
        end else begin
          copy <= bus_data;
        end
      end

      assign shown_data[c] = copy;

    end

    assign take = shown_valid & partition_ready;
    assign partition_valid = shown_valid;
    assign partition_hold = shown_hold;
    assign partition_data = shown_data;

  end

endmodule
