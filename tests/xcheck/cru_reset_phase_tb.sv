`timescale 1ns/1ps
module cru_reset_phase_tb;

  import cru_pkg::*;

  localparam real CORE_PERIOD = 8.5;
  localparam real LINK_PERIOD = 12.5;
  localparam real LINK_PHASE = 1.3;            // keeps the edges of the two clocks at least 0.2 ns apart
  localparam real CORE_RESET_NS = 50.0;        // specified minimum of rst_core_n
  localparam real LINK_RESET_NS = 34.0;        // specified minimum of rst_link_n
  localparam real UNCERTAIN_NS = 1.0;          // unknown reset phase on either side of the straddled edge
  localparam real SETTLE_NS = 0.001;           // deposits land behind the updates of an edge
  localparam int FRAME_WORDS = 4098;
  localparam int PIXELS = 512;
  localparam int READY_CYCLES = 600;           // hit_ready after a core reset, with margin
  localparam int STALL_PARTITION = 2;          // partition of the sequencer when the link reset hits
  localparam logic [1:0] SEQUENCER_IDLE = 2'd0;
  localparam logic [1:0] SEQUENCER_HEADER = 2'd1;
  localparam logic [1:0] SEQUENCER_COUNTS = 2'd2;

  logic clk_core = 0;
  logic clk_link = 0;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [BUSES-1:0] hit_valid = '0;
  logic [BUSES*HIT_BITS-1:0] hit_data = '0;
  logic shutter = 0;
  logic [TIME_BITS-1:0] frame_time = '0;
  logic command_valid = 0;
  logic [15:0] command_data = '0;
  logic readout_ready = 0;
  logic [BUSES-1:0] hit_ready;
  logic command_ready;
  logic readout_valid;
  logic [31:0] readout_data;

  cru dut (.*);

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  always @(posedge clk_core) frame_time <= frame_time + 1'b1;

  // REPORTS
  string case_name = "start";
  int failures = 0;
  int case_failures = 0;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    $display("reset-phase: (%s) FAIL at %0.3f ns: %s", case_name, $realtime, message);
  endfunction

  function automatic void begin_case(string name, string description);
    case_name = name;
    case_failures = 0;
    unit_reports.delete();
    $display("reset-phase: (%s) %s", name, description);
  endfunction

  function automatic void end_case();
    $display("reset-phase: (%s) %s", case_name, case_failures == 0 ? "pass" : $sformatf("%0d failures", case_failures));
  endfunction

  // RESET PHASE MODEL
  // A reset port under test goes from 1 to X from UNCERTAIN_NS before to
  // UNCERTAIN_NS after a rising edge of the clock whose logic is judged, then
  // to 0 for at least its specified minimum, and rises cleanly. The hit and
  // command buses stay idle meanwhile, but for the cases that stream on them.
  //
  // The first stage of every synchronizer takes an X that it samples as a
  // random 0 or 1, deposited just behind the edge (reset_phase_first_stage).
  //
  // A flop whose asynchronous clear is X becomes X in every bit that differs
  // from its reset value, as the kit's flop models do. The RTL's
  // "if (!rst_n)" would take an X clear as released, so the testbench applies
  // this to the views of reset synchronizers that clear at once
  // (reset_phase_view), and to the flops of both FIFOs, the sequencer, the
  // configuration unit, the framer, the calibration loads and the ready flops
  // of bus 3 and the command port. All other logic is plain four-state
  // simulation.
  //
  // The RTL also loads D when a clear goes from 1 to X, so each register is
  // judged against its value from before the views changed as well.
  bit take_snapshot;
  logic [63:0] snapshot[string];
  logic [63:0] deposit_value;
  integer resolve_seed = 1;

  `define UNKNOWN_IF_CLEARED(register, width, clear, reset_value) \
    if (take_snapshot) \
      snapshot[`"register`"] = 64'(register); \
    else if ((clear) === 1'bx) begin \
      deposit_value = ((64'(register) ^ 64'(reset_value)) | (snapshot[`"register`"] ^ 64'(reset_value))) \
        & {64{1'bx}}; \
      deposit_value = 64'(reset_value) ^ deposit_value; \
      if (deposit_value[width-1:0] !== (register)) begin \
        force register = deposit_value[width-1:0]; \
        release register; \
      end \
    end

  `define UNKNOWN_SYNC(instance, width) \
    `UNKNOWN_IF_CLEARED(instance.stage1, width, instance.rst_n, 0) \
    `UNKNOWN_IF_CLEARED(instance.stage2, width, instance.rst_n, 0)

  `define CALIBRATION(n) dut.u_partition_``n.u_hit_path.u_calibration

  `define UNKNOWN_CALIBRATION(n) \
    `UNKNOWN_IF_CLEARED(`CALIBRATION(n).load_write, 1, `CALIBRATION(n).rst_core_n, 0) \
    `UNKNOWN_IF_CLEARED(`CALIBRATION(n).skid_valid, 1, `CALIBRATION(n).rst_core_n, 0)

  `define SEQUENCER dut.u_readout_sequencer
  `define FRAMER dut.u_link_framer
  `define HIT_REGISTER dut.g_bus[3].g_single.u_hit_register
  `define DECODER dut.u_command_decoder

  task unknown_registers();
    // readout FIFO: three pointer bits and a wrap bit
    `UNKNOWN_IF_CLEARED(dut.u_readout_fifo.write_pointer, 4, dut.u_readout_fifo.rst_write_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_readout_fifo.write_gray, 4, dut.u_readout_fifo.rst_write_n, 0)
    `UNKNOWN_SYNC(dut.u_readout_fifo.u_read_pointer_sync, 4)
    `UNKNOWN_IF_CLEARED(dut.u_readout_fifo.read_pointer, 4, dut.u_readout_fifo.rst_read_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_readout_fifo.read_gray, 4, dut.u_readout_fifo.rst_read_n, 0)
    `UNKNOWN_SYNC(dut.u_readout_fifo.u_write_pointer_sync, 4)

    // command FIFO: two pointer bits and a wrap bit
    `UNKNOWN_IF_CLEARED(dut.u_command_fifo.write_pointer, 3, dut.u_command_fifo.rst_write_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_command_fifo.write_gray, 3, dut.u_command_fifo.rst_write_n, 0)
    `UNKNOWN_SYNC(dut.u_command_fifo.u_read_pointer_sync, 3)
    `UNKNOWN_IF_CLEARED(dut.u_command_fifo.read_pointer, 3, dut.u_command_fifo.rst_read_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_command_fifo.read_gray, 3, dut.u_command_fifo.rst_read_n, 0)
    `UNKNOWN_SYNC(dut.u_command_fifo.u_write_pointer_sync, 3)
    `UNKNOWN_SYNC(dut.u_core_ready_sync, 1)

    // sequencer
    `UNKNOWN_IF_CLEARED(`SEQUENCER.readout_start, 4, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.readout_frame, 4, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.pixel_full, 4, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.readout_ready, 4, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.partition, 2, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.upper, 1, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.pixel_index, 9, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.start_pending, 1, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.last_expected, 4, `SEQUENCER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`SEQUENCER.last_read, 4, `SEQUENCER.rst_n, 0)
    if (take_snapshot)
      snapshot["state"] = 64'(`SEQUENCER.state);
    else if (`SEQUENCER.rst_n === 1'bx && (`SEQUENCER.state !== SEQUENCER_IDLE || snapshot["state"] !== 64'(0))) begin
      force `SEQUENCER.state = type(`SEQUENCER.state)'(2'bxx);
      release `SEQUENCER.state;
    end

    // configuration unit
    `UNKNOWN_IF_CLEARED(dut.u_config.config_write, 4, dut.u_config.rst_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_config.config_calibration, 4, dut.u_config.rst_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_config.idle, 4, dut.u_config.rst_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_config.hits_empty_seen, 1, dut.u_config.rst_n, 0)
    `UNKNOWN_IF_CLEARED(dut.u_config.quiet_cycles, 2, dut.u_config.rst_n, 0)

    // framer
    `UNKNOWN_IF_CLEARED(`FRAMER.readout_valid, 1, `FRAMER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`FRAMER.in_frame, 1, `FRAMER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`FRAMER.padding, 1, `FRAMER.rst_n, 0)
    `UNKNOWN_IF_CLEARED(`FRAMER.discarding, 1, `FRAMER.rst_n, 1)
    `UNKNOWN_IF_CLEARED(`FRAMER.word_index, 13, `FRAMER.rst_n, 0)

    // calibration loads
    `UNKNOWN_CALIBRATION(0)
    `UNKNOWN_CALIBRATION(1)
    `UNKNOWN_CALIBRATION(2)
    `UNKNOWN_CALIBRATION(3)

    // port ready flops
    `UNKNOWN_IF_CLEARED(`HIT_REGISTER.hit_ready, 1, `HIT_REGISTER.port_rst_n, 0)
    `UNKNOWN_IF_CLEARED(`DECODER.command_ready, 1, `DECODER.port_rst_n, 0)
  endtask

  // Behind an edge or a change of a reset port, registers are taken at 1 ps,
  // the views follow at 2 ps, registers are judged at 3 ps and the first
  // stages resolve at 4 ps.
  task automatic unknown_clears();
    #(SETTLE_NS);
    take_snapshot = 1;
    unknown_registers();
    take_snapshot = 0;
    #(2 * SETTLE_NS);
    unknown_registers();
  endtask

  always @(posedge clk_core) unknown_clears();
  always @(posedge clk_link) unknown_clears();
  always @(rst_core_n or rst_link_n) unknown_clears();

  // Pulses a reset port with its unknown phase around the next rising edge
  // of the given clock.
  realtime core_edge = 0;
  realtime link_edge = 0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_link) link_edge = $realtime;

  task automatic pulse_reset(bit core, bit at_core_edge);
    realtime period = at_core_edge ? CORE_PERIOD : LINK_PERIOD;
    realtime start = (at_core_edge ? core_edge : link_edge) + period - UNCERTAIN_NS;
    if (start < $realtime)
      start += period;
    #(start - $realtime);
    if (core) rst_core_n = 1'bx; else rst_link_n = 1'bx;
    #(2 * UNCERTAIN_NS);
    if (core) rst_core_n = 1'b0; else rst_link_n = 1'b0;
    #(core ? CORE_RESET_NS : LINK_RESET_NS);
    if (core) begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end else begin
      @(negedge clk_link);
      rst_link_n = 1'b1;
    end
  endtask

  // JUDGED REGISTERS
  logic [4*32+4*9+4+4+1-1:0] config_watch;
  logic [1+4+4+4+1+2+9+2-1:0] sequencer_watch;
  logic [1+1+32+1+1+13-1:0] framer_watch;
  bit core_armed = 0;
  bit framer_armed = 0;

  assign config_watch = {dut.u_config.operation_pop, dut.config_write, dut.config_calibration, dut.config_address,
    dut.config_data};
  assign sequencer_watch = {`SEQUENCER.word_write, `SEQUENCER.pixel_used, `SEQUENCER.pixel_full,
    `SEQUENCER.readout_ready, `SEQUENCER.upper, `SEQUENCER.partition, `SEQUENCER.pixel_index, `SEQUENCER.state};
  assign framer_watch = {`FRAMER.word_pop, `FRAMER.readout_valid, `FRAMER.readout_data, `FRAMER.in_frame,
    `FRAMER.padding, `FRAMER.word_index};

  int unit_reports[string];

  function automatic void report_unknown(string unit, string values);
    failures++;
    case_failures++;
    if (!unit_reports.exists(unit))
      unit_reports[unit] = 0;
    unit_reports[unit]++;
    if (unit_reports[unit] <= 3)
      $display("reset-phase: (%s) FAIL at %0.3f ns: unknown in %s: %s", case_name, $realtime, unit, values);
    else if (unit_reports[unit] == 4)
      $display("reset-phase: (%s) FAIL: more unknown values in %s follow, not shown", case_name, unit);
  endfunction

  always @(config_watch or sequencer_watch) begin
    if (core_armed && $isunknown(sequencer_watch))
      report_unknown("cru_readout_sequencer", $sformatf(
        "word_write %b pixel_used %b pixel_full %b readout_ready %b upper %b partition %b pixel_index %b state %b",
        `SEQUENCER.word_write, `SEQUENCER.pixel_used, `SEQUENCER.pixel_full, `SEQUENCER.readout_ready,
        `SEQUENCER.upper, `SEQUENCER.partition, `SEQUENCER.pixel_index, `SEQUENCER.state));
    if (core_armed && $isunknown(config_watch))
      report_unknown("cru_config", $sformatf(
        "operation_pop %b config_write %b config_calibration %b address %h data %h",
        dut.u_config.operation_pop, dut.config_write, dut.config_calibration, dut.config_address,
        dut.config_data));
  end

  always @(framer_watch) begin
    if (framer_armed && $isunknown(framer_watch))
      report_unknown("cru_link_framer", $sformatf(
        "word_pop %b readout_valid %b readout_data %h in_frame %b padding %b word_index %b",
        `FRAMER.word_pop, `FRAMER.readout_valid, `FRAMER.readout_data, `FRAMER.in_frame, `FRAMER.padding,
        `FRAMER.word_index));
  end

  // Port registers behind the streaming ports
  logic [3:0] hit_register_watch;
  logic [1:0] decoder_watch;
  bit hits_armed = 0;
  bit commands_armed = 0;

  assign hit_register_watch = {`HIT_REGISTER.bus_valid, `HIT_REGISTER.bus_accepted, `HIT_REGISTER.partition_valid,
    `HIT_REGISTER.partition_hold};
  assign decoder_watch = {`DECODER.word_valid, `DECODER.word_accepted};

  always @(hit_register_watch) begin
    if (hits_armed && $isunknown(hit_register_watch))
      report_unknown("cru_hit_register of bus 3", $sformatf("bus_valid %b bus_accepted %b partition_valid %b hold %b",
        `HIT_REGISTER.bus_valid, `HIT_REGISTER.bus_accepted, `HIT_REGISTER.partition_valid,
        `HIT_REGISTER.partition_hold));
  end

  always @(decoder_watch) begin
    if (commands_armed && $isunknown(decoder_watch))
      report_unknown("cru_command_decoder", $sformatf("word_valid %b word_accepted %b", `DECODER.word_valid,
        `DECODER.word_accepted));
  end

  // CALIBRATION MACROS
  `define MACRO_PINS(n) {`CALIBRATION(n).memory_enable, `CALIBRATION(n).load_write, `CALIBRATION(n).memory_address}
  `define MACRO_ARRAY(n) `CALIBRATION(n).u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  logic [3:0][10:0] macro_pins;
  bit macro_armed = 0;

  assign macro_pins = {`MACRO_PINS(3), `MACRO_PINS(2), `MACRO_PINS(1), `MACRO_PINS(0)};

  // The address is judged whenever the enable is not low.
  always @(posedge clk_core) begin
    if (macro_armed) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if ($isunknown(macro_pins[p][10:9]) || (macro_pins[p][10] !== 1'b0 && $isunknown(macro_pins[p][8:0])))
          report_unknown($sformatf("calibration macro %0d at a clk_core edge", p),
            $sformatf("enable %b write %b address %b", macro_pins[p][10], macro_pins[p][9], macro_pins[p][8:0]));
      end
    end
  end

  function automatic logic [31:0] preload_word(int partition, int address);
    return {8'hC5, 6'(partition), 9'(address), 9'(~address)};
  endfunction

  function automatic logic [31:0] macro_word(int partition, int address);
    case (partition)
      0: return `MACRO_ARRAY(0)[address];
      1: return `MACRO_ARRAY(1)[address];
      2: return `MACRO_ARRAY(2)[address];
      default: return `MACRO_ARRAY(3)[address];
    endcase
  endfunction

  task automatic preload_macros();
    for (int a = 0; a < PIXELS; a++) begin
      `MACRO_ARRAY(0)[a] = preload_word(0, a);
      `MACRO_ARRAY(1)[a] = preload_word(1, a);
      `MACRO_ARRAY(2)[a] = preload_word(2, a);
      `MACRO_ARRAY(3)[a] = preload_word(3, a);
    end
  endtask

  // COMMANDS
  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_CALIBRATION = 3'd2;
  localparam int TARGET_ALL = 4;

  logic [15:0] command_queue[$];
  logic [15:0] commands_sent[$];
  int commands_counted = 0;

  // An unknown command_ready is no transfer, so the word stays offered.
  always @(posedge clk_link) begin
    if (commands_armed && $isunknown(command_ready))
      report_unknown("command_ready at a clk_link edge", $sformatf("command_ready %b command_valid %b data %h",
        command_ready, command_valid, command_data));
    if (command_valid === 1'b1 && command_ready === 1'b1) begin
      if (commands_armed) begin
        commands_sent.push_back(command_data);
        commands_counted++;
      end
      void'(command_queue.pop_front());
    end
    command_valid <= command_queue.size() > 0;
    if (command_queue.size() > 0)
      command_data <= command_queue[0];
  end

  // Each word sent is taken by the decoder's port register exactly once and
  // in order, one edge later.
  always @(posedge clk_link) begin
    if (commands_armed) begin
      if ($isunknown(`DECODER.word_taken))
        report_unknown("command words taken at a clk_link edge", $sformatf("word_taken %b word %h",
          `DECODER.word_taken, `DECODER.word));
      else if (`DECODER.word_taken) begin
        if (commands_sent.size() == 0)
          fail($sformatf("decoder took command word %h, which the serializer had not sent", `DECODER.word));
        else if (`DECODER.word !== commands_sent[0])
          fail($sformatf("decoder took command word %h where the serializer sent %h", `DECODER.word,
            commands_sent[0]));
        if (commands_sent.size() > 0)
          void'(commands_sent.pop_front());
      end
    end
  end

  function automatic void send_write(int target, int address, int value);
    command_queue.push_back({1'b1, OPCODE_WRITE, 3'(target), 9'(address)});
    command_queue.push_back({1'b0, 15'(value)});
  endfunction

  function automatic void send_calibration(int target, int address, logic [31:0] data);
    command_queue.push_back({1'b1, OPCODE_CALIBRATION, 3'(target), 9'(address)});
    for (int i = 0; i < 4; i++)
      command_queue.push_back({8'd0, data[8*i +: 8]});
  endfunction

  task automatic wait_commands_taken();
    int waited = 0;
    while (command_queue.size() > 0 || command_valid) begin
      @(negedge clk_link);
      if (++waited > 2000) begin
        fail("command stream stalled");
        return;
      end
    end
  endtask

  // Register writes that reach a partition port, as {address, data}
  logic [40:0] writes_sent[$];
  int writes_seen[PARTITIONS];

  always @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (dut.config_write[p] === 1'b1) begin
        writes_seen[p]++;
        if (!({dut.config_address[p], dut.config_data[p]} inside {writes_sent}))
          fail($sformatf("partition %0d took a register write that was never sent: address %h data %h", p,
            dut.config_address[p], dut.config_data[p]));
      end
    end
  end

  task automatic wait_unit_ready();
    int waited = 0;
    while (hit_ready !== '1 || command_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > READY_CYCLES + 20) begin
        fail($sformatf("unit not ready %0d cycles after the resets (hit_ready %h command_ready %b)", waited,
          hit_ready, command_ready));
        return;
      end
    end
  endtask

  task automatic write_and_wait(int address, int value);
    int earlier[PARTITIONS] = writes_seen;
    int waited = 0;
    writes_sent.push_back({9'(address), 32'(value)});
    send_write(TARGET_ALL, address, value);
    while (writes_seen != '{earlier[0] + 1, earlier[1] + 1, earlier[2] + 1, earlier[3] + 1}) begin
      @(negedge clk_core);
      if (++waited > 200) begin
        fail($sformatf("register write %0d = %h not applied in every partition", address, value));
        return;
      end
    end
  endtask

  // HITS
  // Bus 3 feeds partition 0 alone. While hits_on is set the matrix offers a
  // new hit whenever the last one was taken, each with its own tot, row and
  // column and the time of its offer. An unknown hit_ready is no transfer.
  localparam int HIT_BUS = 3;

  bit hits_on = 0;
  int hits_made = 0;
  logic [HIT_BITS-1:0] hits_sent[$];
  int hits_counted = 0;
  int hits_passed = 0;

  function automatic logic [HIT_BITS-1:0] next_hit();
    hits_made++;
    return {1'(hits_made), 5'(hits_made / 2), frame_time, 8'(hits_made)};
  endfunction

  always @(posedge clk_core) begin
    logic ready;
    bit taken;
    ready = hit_ready[HIT_BUS];
    taken = hit_valid[HIT_BUS] === 1'b1 && ready === 1'b1;
    if (hits_armed && $isunknown(ready))
      report_unknown("hit_ready of bus 3 at a clk_core edge", $sformatf("hit_ready %b hit_valid %b data %h", ready,
        hit_valid[HIT_BUS], hit_data[HIT_BUS*HIT_BITS +: HIT_BITS]));
    if (taken) begin
      hits_sent.push_back(hit_data[HIT_BUS*HIT_BITS +: HIT_BITS]);
      hits_counted++;
    end
    if (taken || hit_valid[HIT_BUS] !== 1'b1) begin
      hit_valid[HIT_BUS] <= hits_on;
      if (hits_on)
        hit_data[HIT_BUS*HIT_BITS +: HIT_BITS] <= next_hit();
    end
  end

  // Each hit sent reaches the partition exactly once and in order.
  always @(posedge clk_core) begin
    logic take;
    logic [HIT_BITS-1:0] hit;
    int position;
    if (hits_armed) begin
      take = `HIT_REGISTER.partition_valid[0] & `HIT_REGISTER.partition_ready[0];
      hit = `HIT_REGISTER.partition_data[0];
      position = -1;
      if ($isunknown(take))
        report_unknown("partition side of bus 3 at a clk_core edge", $sformatf("valid %b ready %b data %h",
          `HIT_REGISTER.partition_valid[0], `HIT_REGISTER.partition_ready[0], hit));
      else if (take) begin
        foreach (hits_sent[i])
          if (position < 0 && hits_sent[i] === hit)
            position = i;
        if (position < 0)
          fail($sformatf("bus 3 passed hit %h to its partition, which was not sent or was passed before", hit));
        else begin
          if (position > 0)
            fail($sformatf("bus 3 passed hit %h to its partition ahead of %0d hits sent before it, the first %h", hit,
              position, hits_sent[0]));
          hits_sent = hits_sent[position+1:$];
          hits_passed++;
        end
      end
    end
  end

  // READOUT
  int sequencer_words = 0;
  int pixel_takes[PARTITIONS];

  always @(posedge clk_core) begin
    if (`SEQUENCER.state === SEQUENCER_IDLE && dut.readout_go === 1'b1) begin
      sequencer_words = 0;
      pixel_takes = '{default: 0};
    end
    if (`SEQUENCER.word_write === 1'b1)
      sequencer_words++;
    for (int p = 0; p < PARTITIONS; p++)
      if (`SEQUENCER.pixel_take[p] === 1'b1)
        pixel_takes[p]++;
  end

  int link_words = 0;
  logic [31:0] last_link_word;
  bit link_header = 0;

  always @(posedge clk_link) begin
    if (readout_valid === 1'b1 && readout_ready === 1'b1) begin
      link_header = readout_data[31:24] === 8'hA5 && `FRAMER.word_index === 13'd1;
      link_words = link_header ? 1 : link_words + 1;
      last_link_word = readout_data;
    end
  end

  task automatic close_frame();
    int waited = 0;
    @(negedge clk_core);
    shutter = 1;
    repeat (40) @(negedge clk_core);
    shutter = 0;
    while (`SEQUENCER.state !== SEQUENCER_HEADER) begin
      @(negedge clk_core);
      if (++waited > 200) begin
        fail("readout of the closed frame did not start");
        return;
      end
    end
  endtask

  // Every case starts from both resets, clean, and known port registers.
  task automatic clean_start();
    @(negedge clk_core);
    rst_core_n = 0;
    rst_link_n = 0;
    #(2 * CORE_RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_link_n = 1;
    wait_unit_ready();
    write_and_wait(0, 16'h0111);
    write_and_wait(1, 16'h0222);
  endtask

  // CASES
  task automatic case_command_pop();
    int waited = 0;
    begin_case("b", "link reset alone while cru_config pops a command, straddling a clk_core edge");
    core_armed = 1;
    writes_sent.push_back({9'd2, 32'h0000_5A5A});
    send_write(TARGET_ALL, 2, 16'h5A5A);
    while (dut.u_config.operation_pop !== 1'b1) begin
      @(posedge clk_core);
      #(3 * SETTLE_NS);
      if (++waited > 200) begin
        fail("the command was never popped");
        return;
      end
    end
    if (command_valid !== 1'b0 || command_queue.size() != 0)
      fail("command bus not idle at the reset");
    pulse_reset(0, 1);
    wait_unit_ready();
    write_and_wait(3, 16'h3C3C);
    repeat (20) @(negedge clk_core);
    core_armed = 0;
    end_case();
  endtask

  task automatic case_calibration_load();
    localparam int LOAD_WORDS = 4;
    int addresses[LOAD_WORDS] = '{37, 38, 200, 287};
    logic [31:0] data[LOAD_WORDS];
    int waited = 0;
    begin_case("d", "core reset alone while a calibration load is applied, straddling a clk_core write edge");
    for (int i = 0; i < LOAD_WORDS; i++) begin
      data[i] = {8'h3A, 8'(i), 16'(addresses[i] * 257)};
      send_calibration(TARGET_ALL, addresses[i], data[i]);
    end
    macro_armed = 1;
    while (!(`CALIBRATION(0).load_write === 1'b1 && `CALIBRATION(0).load_address === 9'(addresses[LOAD_WORDS - 1])))
    begin
      @(posedge clk_core);
      #(3 * SETTLE_NS);
      if (++waited > 2000) begin
        fail("the last word of the load was never applied");
        macro_armed = 0;
        return;
      end
    end
    if (command_valid !== 1'b0 || command_queue.size() != 0)
      fail("command bus not idle at the reset");
    pulse_reset(1, 1);
    wait_unit_ready();
    repeat (10) @(negedge clk_core);
    macro_armed = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < PIXELS; a++) begin
        logic [31:0] word = macro_word(p, a);
        bit loaded = 0;
        for (int i = 0; i < LOAD_WORDS; i++)
          if (addresses[i] == a && word === data[i])
            loaded = 1;
        if (!(word === preload_word(p, a) || loaded))
          fail($sformatf("calibration word %0d of partition %0d is %h, neither its previous %h nor a loaded value",
            a, p, word, preload_word(p, a)));
      end
    end
    end_case();
  endtask

  task automatic case_frame_streams();
    localparam int RESET_INDEX = 2047;            // word_index passes 2047 to 2048 at the straddled edge
    int waited = 0;
    begin_case("c", "core reset alone while a frame streams on the link, straddling a clk_link edge");
    readout_ready = 1;
    close_frame();
    while (!(link_header && readout_valid === 1'b1)) begin
      @(posedge clk_link);
      if (++waited > 200) begin
        fail("no header on the link");
        return;
      end
    end
    framer_armed = 1;
    waited = 0;
    while (`FRAMER.word_index !== 13'(RESET_INDEX)) begin
      @(posedge clk_link);
      #(3 * SETTLE_NS);
      if (++waited > FRAME_WORDS) begin
        fail($sformatf("framer never reached word %0d", RESET_INDEX));
        return;
      end
    end
    pulse_reset(1, 0);
    waited = 0;
    while (link_words < FRAME_WORDS) begin
      @(posedge clk_link);
      if (++waited > FRAME_WORDS) begin
        fail($sformatf("frame stopped at %0d of %0d words", link_words, FRAME_WORDS));
        break;
      end
    end
    repeat (4) @(posedge clk_link);
    if (link_words != FRAME_WORDS)
      fail($sformatf("frame is %0d words long, not %0d", link_words, FRAME_WORDS));
    else if (last_link_word !== 32'h4000_0000)
      fail($sformatf("last word of the padded frame is %h, not the interrupted trailer", last_link_word));
    if (`FRAMER.in_frame !== 1'b0 || `FRAMER.padding !== 1'b0)
      fail("framer still in the frame after its trailer");
    framer_armed = 0;
    wait_unit_ready();
    end_case();
  endtask

  task automatic case_readout_stall();
    int words_before;
    int waited = 0;
    begin_case("a", $sformatf("link reset alone while the readout FIFO is full and the serializer stalls, %s",
      "straddling a clk_core edge"));
    readout_ready = 0;
    close_frame();
    core_armed = 1;
    repeat (40) @(negedge clk_core);
    repeat (1 + 2 * STALL_PARTITION) begin
      @(negedge clk_link);
      readout_ready = 1;
      @(negedge clk_link);
      readout_ready = 0;
    end
    repeat (40) @(negedge clk_core);
    if (!(`SEQUENCER.state === SEQUENCER_COUNTS && `SEQUENCER.upper === 1'b1
        && `SEQUENCER.partition === 2'(STALL_PARTITION) && `SEQUENCER.pixel_full[STALL_PARTITION] === 1'b1
        && dut.u_readout_fifo.write_full === 1'b1))
      fail($sformatf("sequencer not stalled as intended: state %b upper %b partition %0d pixel_full %b full %b",
        `SEQUENCER.state, `SEQUENCER.upper, `SEQUENCER.partition, `SEQUENCER.pixel_full,
        dut.u_readout_fifo.write_full));
    words_before = sequencer_words;
    pulse_reset(0, 1);
    readout_ready = 1;
    while (`SEQUENCER.state !== SEQUENCER_IDLE) begin
      @(negedge clk_core);
      if (++waited > int'(FRAME_WORDS * LINK_PERIOD / CORE_PERIOD) + 200) begin
        fail($sformatf("readout not finished %0d cycles after the link reset (state %b partition %b pixel_index %0d)",
          waited, `SEQUENCER.state, `SEQUENCER.partition, `SEQUENCER.pixel_index));
        break;
      end
    end
    $display("reset-phase: (a) %0d words before the reset, %0d after it, in %0d cycles", words_before,
      sequencer_words - words_before, waited);
    if (sequencer_words != FRAME_WORDS)
      fail($sformatf("sequencer wrote %0d words of the frame, not %0d", sequencer_words, FRAME_WORDS));
    for (int p = 0; p < PARTITIONS; p++)
      if (pixel_takes[p] != PIXELS)
        fail($sformatf("partition %0d gave %0d pixels, not %0d", p, pixel_takes[p], PIXELS));
    repeat (20) @(negedge clk_core);
    core_armed = 0;
    end_case();
  endtask

  task automatic case_hit_stream();
    int sent_before;
    int waited = 0;
    begin_case("e", "link reset alone while bus 3 takes a hit in every cycle, straddling a clk_core edge");
    hits_sent.delete();
    hits_counted = 0;
    hits_passed = 0;
    hits_armed = 1;
    hits_on = 1;
    repeat (40) @(negedge clk_core);
    if (hit_valid[HIT_BUS] !== 1'b1 || hit_ready[HIT_BUS] !== 1'b1)
      fail($sformatf("bus 3 not transferring at the reset: hit_valid %b hit_ready %b", hit_valid[HIT_BUS],
        hit_ready[HIT_BUS]));
    sent_before = hits_counted;
    pulse_reset(0, 1);
    repeat (40) @(negedge clk_core);
    hits_on = 0;
    while (hit_valid[HIT_BUS] === 1'b1 || hits_sent.size() > 0 || `HIT_REGISTER.empty !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > 200) begin
        fail($sformatf("bus 3 not drained: hit_valid %b empty %b", hit_valid[HIT_BUS], `HIT_REGISTER.empty));
        break;
      end
    end
    $display("reset-phase: (e) %0d hits sent before the reset, %0d after it, %0d passed to the partition",
      sent_before, hits_counted - sent_before, hits_passed);
    if (hits_sent.size() > 0)
      fail($sformatf("%0d hits sent on bus 3 never reached the partition, the first %h", hits_sent.size(),
        hits_sent[0]));
    repeat (10) @(negedge clk_core);
    hits_armed = 0;
    end_case();
  endtask

  task automatic case_command_stream();
    localparam int ADDRESS = 123;
    localparam logic [31:0] DATA = 32'h4B1E_A75C;
    logic [31:0] previous[PARTITIONS][PIXELS];
    int writes_before[PARTITIONS] = writes_seen;
    int applied = 0;
    int written = 0;
    int waited = 0;
    begin_case("f", "core reset alone while a calibration load streams, straddling the clk_link edge of its word d1");
    for (int p = 0; p < PARTITIONS; p++)
      for (int a = 0; a < PIXELS; a++)
        previous[p][a] = macro_word(p, a);
    commands_sent.delete();
    commands_counted = 0;
    commands_armed = 1;
    macro_armed = 1;
    send_calibration(TARGET_ALL, ADDRESS, DATA);

    // A write behind the load keeps command_valid high when command_ready falls.
    writes_sent.push_back({9'd2, 32'h0000_2D2D});
    send_write(TARGET_ALL, 2, 16'h2D2D);

    // header and d0 taken
    while (commands_counted < 2) begin
      @(posedge clk_link);
      #(3 * SETTLE_NS);
      if (++waited > 200) begin
        fail("the load never started");
        commands_armed = 0;
        macro_armed = 0;
        return;
      end
    end
    if (command_valid !== 1'b1 || command_ready !== 1'b1 || command_data !== {8'd0, DATA[15:8]})
      fail($sformatf("word d1 not offered at the reset: command_valid %b command_ready %b data %h", command_valid,
        command_ready, command_data));
    pulse_reset(1, 0);
    wait_unit_ready();
    wait_commands_taken();
    repeat (40) @(negedge clk_core);
    commands_armed = 0;
    macro_armed = 0;
    if (commands_sent.size() > 0)
      fail($sformatf("%0d command words sent were never taken by the decoder, the first %h", commands_sent.size(),
        commands_sent[0]));

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < PIXELS; a++) begin
        logic [31:0] word = macro_word(p, a);
        if (a == ADDRESS && word === DATA)
          applied++;
        else if (word !== previous[p][a])
          fail($sformatf("calibration word %0d of partition %0d is %h, neither its previous %h nor the loaded value",
            a, p, word, previous[p][a]));
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      written += writes_seen[p] - writes_before[p];
    $display("reset-phase: (f) %0d command words sent, load applied in %0d and write in %0d of %0d partitions",
      commands_counted, applied, written, PARTITIONS);
    if (applied != 0 && applied != PARTITIONS)
      fail("the load reached only some of the partitions");
    end_case();
  endtask

  // RUN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    resolve_seed = seed;
    preload_macros();

    $display("reset-phase: seed %0d", seed);

    // Both ports fall between edges, so that a view that follows at once is
    // seen to clear asynchronously.
    #(LINK_PHASE / 2);
    rst_core_n = 0;
    rst_link_n = 0;
    clean_start();
    case_command_pop();
    clean_start();
    case_calibration_load();
    clean_start();
    case_frame_streams();
    clean_start();
    case_readout_stall();
    clean_start();
    case_hit_stream();
    clean_start();
    case_command_stream();

    $display("reset-phase: %0d failures at %0.1f us", failures, $realtime / 1000.0);
    $display("reset-phase: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// FIRST STAGES
// Bound into every synchronizer: an X that the first stage samples becomes a
// random 0 or 1 behind the edge.
`define FIRST_STAGE(name, parent) \
  module name #(parameter int WIDTH = 1) (input logic clk, input logic [WIDTH-1:0] first); \
    logic [WIDTH-1:0] value; \
    int reports = 0; \
    string reported_case = ""; \
    always @(posedge clk) begin \
      #(4 * cru_reset_phase_tb.SETTLE_NS); \
      if ($isunknown(first)) begin \
        value = first; \
        for (int i = 0; i < WIDTH; i++) \
          if ($isunknown(value[i])) \
            value[i] = 1'($random(cru_reset_phase_tb.resolve_seed)); \
        force parent.stage1 = value; \
        release parent.stage1; \
        if (reported_case != cru_reset_phase_tb.case_name) begin \
          reported_case = cru_reset_phase_tb.case_name; \
          reports = 0; \
        end \
        if (reports++ < 2) \
          $display("reset-phase: (%s) %m: X behind the edge at %0.3f ns taken as %b", reported_case, \
            $realtime - 4 * cru_reset_phase_tb.SETTLE_NS, value); \
      end \
    end \
  endmodule

`FIRST_STAGE(reset_phase_first_stage, cru_sync)
`FIRST_STAGE(reset_phase_reset_first_stage, cru_reset_sync)

bind cru_sync reset_phase_first_stage #(.WIDTH(WIDTH)) u_phase_first (.clk(clk), .first(stage1));
bind cru_reset_sync reset_phase_reset_first_stage u_phase_first (.clk(clk), .first(stage1));

// VIEWS
// Bound into every reset synchronizer. One whose output follows the first
// fall of its input between edges clears at once, and its output is X while
// its input is X.
module reset_phase_view (
  input logic rst_in_n,
  input logic rst_out_n
);
  bit at_once = 0;
  bit forced = 0;

  initial begin
    @(negedge rst_in_n);
    #(cru_reset_phase_tb.SETTLE_NS);
    at_once = rst_out_n === 1'b0;
    $display("reset-phase: (start) %m: %s", at_once ? "clears at once" : "samples the reset");
  end

  always @(rst_in_n) begin
    #(2 * cru_reset_phase_tb.SETTLE_NS);
    if (at_once && rst_in_n === 1'bx) begin
      force cru_reset_sync.rst_out_n = 1'bx;
      forced = 1;
    end else if (forced) begin
      release cru_reset_sync.rst_out_n;
      forced = 0;
    end
  end
endmodule

bind cru_reset_sync reset_phase_view u_phase_view (.rst_in_n(rst_in_n), .rst_out_n(rst_out_n));
