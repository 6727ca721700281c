`timescale 1ns/1ps
// Directed runs on one partition for the stored stamps of the merge and the frame of a stale hit.
module cru_merge_stamps_tb;

  import cru_pkg::*;

  localparam real CORE_PERIOD = 8.5;

  logic clk_core = 0;
  logic rst_core_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  logic [PARTITION_BUSES-1:0] hit_valid = '0;
  logic [PARTITION_BUSES-1:0] hit_hold = '0;
  logic [PARTITION_BUSES*HIT_BITS-1:0] hit_data = '0;
  logic [TIME_BITS-1:0] frame_time = '0;
  logic frame_close = 0;
  logic frame_open = 0;
  logic config_write = 0;
  logic config_calibration = 0;
  logic [8:0] config_address = '0;
  logic [31:0] config_data = '0;
  logic [WINDOW_BITS-1:0] config_window = 3'd4;
  logic readout_start = 0;
  logic readout_frame = 0;
  logic readout_ready = 1;
  logic [PARTITION_BUSES-1:0] hit_ready;
  logic readout_valid;
  logic [4*COUNT_BITS-1:0] readout_data;
  logic status_ready;
  logic status_idle;
  logic status_evicted;
  logic status_late;
  logic status_dropped;

  cru_partition dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) frame_time <= frame_time + 1'b1;

  // EVENTS
  int late_count;
  int dropped_count;
  int update_count[2];
  int readout_words;
  int failures = 0;
  logic open_bit;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      late_count += int'(status_late);
      dropped_count += int'(status_dropped);
      readout_words += int'(readout_valid && readout_ready);
      if (dut.update_valid && dut.close_ready) begin
        update_count[dut.update_frame]++;
      end
    end
  end

  // STEPS
  task automatic cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_time(input logic [TIME_BITS-1:0] t);
    @(negedge clk_core);
    while (frame_time != t) @(negedge clk_core);
  endtask

  // Shows a hit until the partition takes it.
  task automatic show(input int bus, input logic [TIME_BITS-1:0] stamp, input logic column, input logic [4:0] row);
    hit_data[HIT_BITS*bus +: HIT_BITS] = {column, row, stamp, 8'd100};
    hit_valid[bus] = 1'b1;
    while (!hit_ready[bus]) @(negedge clk_core);
    @(negedge clk_core);
    hit_valid[bus] = 1'b0;
  endtask

  task automatic offer(input int bus, input logic [TIME_BITS-1:0] at, input logic [TIME_BITS-1:0] stamp,
                       input logic column, input logic [4:0] row);
    wait_time(at);
    show(bus, stamp, column, row);
  endtask

  task automatic start(input logic [WINDOW_BITS-1:0] window);
    @(negedge clk_core);
    rst_core_n = 0;
    cycles(3);
    rst_core_n = 1;
    while (!status_ready) @(negedge clk_core);
    config_window = window;
    frame_open = 1;
    @(negedge clk_core);
    frame_open = 0;
    cycles(20);
    open_bit = 0;
    readout_words = 0;
    late_count = 0;
    dropped_count = 0;
    update_count = '{0, 0};
  endtask

  // Closes the open frame at the given time and starts its readout later.
  task automatic close_frame(input logic [TIME_BITS-1:0] close_time, input int readout_after);
    logic closing;
    wait_time(close_time);
    closing = open_bit;
    frame_close = 1;
    @(negedge clk_core);
    frame_close = 0;
    open_bit = ~open_bit;
    wait_time(close_time + TIME_BITS'(readout_after));
    readout_frame = closing;
    readout_start = 1;
    @(negedge clk_core);
    readout_start = 0;
  endtask

  task automatic expect_late(input string name, input int expected);
    $display("%s: late %0d", name, late_count);
    if (late_count != expected) begin
      $display("merge_stamps: FAIL %s: late %0d, expected %0d", name, late_count, expected);
      failures++;
    end
  endtask

  // CASES
  // One hit stamped L, then one stamped L + G, each shown from the cycle of its stamp.
  task automatic gap_case(input logic [WINDOW_BITS-1:0] window, input int gap, input bit readout);
    logic [TIME_BITS-1:0] first;
    start(window);
    first = frame_time + 12'd10;
    offer(3, first, first, 1'b1, 5'd7);
    if (readout) begin
      close_frame(first + 12'd1000, 30);
      cycles(600);
    end
    offer(3, first + TIME_BITS'(gap), first + TIME_BITS'(gap), 1'b1, 5'd7);
    cycles(40);
    expect_late($sformatf("W %0d gap %0d%s", window, gap, readout ? $sformatf(" with readout of %0d words", readout_words) : ""), 0);
  endtask

  // W = 1: a hit stamped L, then one on the same bus stamped L + G, and a
  // younger hit on another bus one cycle later.
  task automatic two_bus_case(input int gap);
    logic [TIME_BITS-1:0] first;
    start(3'd1);
    first = frame_time + 12'd10;
    offer(3, first, first, 1'b1, 5'd7);
    fork
      offer(3, first + TIME_BITS'(gap), first + TIME_BITS'(gap), 1'b1, 5'd7);
      offer(5, first + TIME_BITS'(gap + 1), first + TIME_BITS'(gap + 1), 1'b0, 5'd20);
    join
    cycles(40);
    expect_late($sformatf("W 1 two buses gap %0d", gap), 0);
  endtask

  // W = 1: as above, but the hit stamped L + G is held for some cycles before
  // the partition may take it, so that only its shown copy bounds the merge.
  task automatic held_case(input int gap, input int hold);
    logic [TIME_BITS-1:0] first;
    start(3'd1);
    first = frame_time + 12'd10;
    offer(3, first, first, 1'b1, 5'd7);
    fork
      begin
        wait_time(first + TIME_BITS'(gap));
        hit_data[HIT_BITS*3 +: HIT_BITS] = {1'b1, 5'd7, first + TIME_BITS'(gap), 8'd100};
        hit_hold[3] = 1'b1;
        cycles(hold);
        hit_hold[3] = 1'b0;
        show(3, first + TIME_BITS'(gap), 1'b1, 5'd7);
      end
      offer(5, first + TIME_BITS'(gap + 1), first + TIME_BITS'(gap + 1), 1'b0, 5'd20);
    join
    cycles(40);
    expect_late($sformatf("W 1 two buses gap %0d, held %0d cycles", gap, hold), 0);
  endtask

  // A hit stamped L, then a stale one stamped L + offset and first shown at
  // L + gap. It is late exactly when its stamp is below L.
  task automatic stale_order_case(input int gap, input int offset);
    logic [TIME_BITS-1:0] first;
    start(3'd3);
    first = frame_time + 12'd10;
    offer(3, first, first, 1'b1, 5'd7);
    offer(4, first + TIME_BITS'(gap), first + TIME_BITS'(offset), 1'b0, 5'd12);
    cycles(40);
    expect_late($sformatf("W 3 stale hit stamped L %s %0d shown at L + %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, gap), offset < 0 ? 1 : 0);
  endtask

  // W = 7: the shutter falls at c, and a hit stamped c - 1 is first shown at
  // c + 9. The readout of the closing frame starts at c + readout_after.
  task automatic stale_case(input int readout_after);
    logic [TIME_BITS-1:0] close_time;
    start(3'd7);
    cycles(300);
    close_time = frame_time + 12'd5;
    fork
      close_frame(close_time, readout_after);
      offer(3, close_time + 12'd9, close_time - 12'd1, 1'b1, 5'd7);
    join
    cycles(200);
    $display("stale hit, readout at c + %0d: late %0d, dropped %0d, counts in closing frame %0d, next frame %0d",
             readout_after, late_count, dropped_count, update_count[0], update_count[1]);
    if (late_count != 0 || update_count[0] != 1 || update_count[1] != 0) begin
      $display("merge_stamps: FAIL stale hit, readout at c + %0d", readout_after);
      failures++;
    end
  endtask

  // W = 7: a hit stamped 4090 after the close and shown 4100 after it
  // belongs to the next frame, although its stamp is below the close time
  // modulo 4096.
  task automatic after_close_case();
    logic [TIME_BITS-1:0] close_time;
    start(3'd7);
    close_time = frame_time + 12'd5;
    close_frame(close_time, 30);
    offer(3, close_time + 12'd4, close_time + 12'd4090, 1'b1, 5'd7);
    cycles(200);
    $display("hit stamped c + 4090 shown at c + 4100: late %0d, counts in closing frame %0d, next frame %0d",
             late_count, update_count[0], update_count[1]);
    if (late_count != 0 || update_count[0] != 0 || update_count[1] != 1) begin
      $display("merge_stamps: FAIL hit stamped c + 4090");
      failures++;
    end
  endtask

  // RELEASES
  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_hit_path.u_merge.release_valid && dut.u_hit_path.release_advance
        && dut.u_hit_path.release_hit) begin
      $display("  released stamp %0d at time %0d, frame %0d", dut.u_hit_path.release_timestamp, frame_time,
               dut.u_hit_path.release_frame);
    end
  end

  initial begin
    // gain 1.0 and offset 100 for every pixel, so each lone hit is binned
    rst_core_n = 0;
    cycles(3);
    rst_core_n = 1;
    for (int a = 0; a < CALIBRATION_WORDS; a++) begin
      config_calibration = 1;
      config_address = 9'(a);
      config_data = {8'h10, 8'd100, 8'h10, 8'd100};
      @(negedge clk_core);
      config_calibration = 0;
      @(negedge clk_core);
    end

    for (int g = 4088; g <= 4100; g++) gap_case(3'd3, g, 1'b0);
    for (int g = 8185; g <= 8195; g++) gap_case(3'd3, g, 1'b0);
    for (int g = 4088; g <= 4100; g++) gap_case(3'd7, g, 1'b1);
    for (int g = 8185; g <= 8195; g++) gap_case(3'd7, g, 1'b1);
    for (int g = 4090; g <= 4100; g++) two_bus_case(g);
    for (int g = 4090; g <= 4100; g++) held_case(g, 6);
    stale_order_case(1000, -3000);
    stale_order_case(3000, -1000);
    stale_order_case(4000, -90);
    stale_order_case(4093, -1);
    stale_order_case(4000, 5);
    stale_order_case(4093, 1);
    stale_case(12);
    stale_case(30);
    stale_case(100);
    after_close_case();

    $display("merge_stamps: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
