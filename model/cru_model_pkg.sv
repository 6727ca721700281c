package cru_model_pkg;

  import cru_pkg::*;

  // SIZES
  localparam int COLUMNS = 64;
  localparam int ROWS = 32;
  localparam int BINS = 4;
  localparam int COUNT_WORDS = 4096;
  localparam int FRAME_WORDS = 4098;
  localparam int ENERGY_MAX = 4095;
  localparam int SUM_MAX = 65535;
  localparam int COUNT_MAX = 65535;
  localparam int WINDOW_RESET = 4;
  localparam int WRITE_GUARD = 40;           // core cycles between a register write and a frame open
  localparam int OPEN_GUARD = 8;             // core cycles after an open before its new settings surely hold
  localparam int BETWEEN_GUARD = 40;         // core cycles from a hit between frames to an open that changes its settings

  // OPCODES AND TARGETS
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_CALIBRATION = 2;
  localparam int TARGET_BROADCAST = 4;
  localparam int TARGET_TOP = 5;

  function automatic int threshold_reset(int index);
    case (index)
      0: return 64;
      1: return 256;
      2: return 512;
      default: return 1024;
    endcase
  endfunction

  // A hit with its matrix column and the absolute core cycle of its stamp
  typedef struct {
    int column;
    int row;
    longint stamp;
    int tot;
    int arrival;
    longint offered;                          // first cycle in which the matrix offers it
  } model_hit_t;

  function automatic int hit_bus(int column);
    return column / 2;
  endfunction

  // EVENT LEDGER

  // Events reported as a count at some later time. An event that lies
  // within the margin before the report may or may not be in it, and an
  // optional event may never be reported at all.
  class model_ledger;
    string name;
    longint times[$];
    bit optional[$];

    function new(string name);
      this.name = name;
    endfunction

    function void add(longint time_value, bit is_optional = 0);
      int position = times.size();
      while (position > 0 && times[position-1] > time_value)
        position--;
      times.insert(position, time_value);
      optional.insert(position, is_optional);
    endfunction

    function void clear();
      times.delete();
      optional.delete();
    endfunction

    function int required();
      int total = 0;
      foreach (optional[i])
        if (!optional[i])
          total++;
      return total;
    endfunction

    function string check(int unsigned observed, int unsigned saturation, longint at, longint margin);
      int unsigned sure = 0;
      int unsigned maybe = 0;
      int unsigned take;
      bit passed;
      bit consumed[];
      longint kept_times[$];
      bit kept_optional[$];
      string message = "";

      foreach (times[i]) begin
        if (times[i] > at)
          continue;
        if (!optional[i] && times[i] <= at - margin)
          sure++;
        else
          maybe++;
      end
      passed = observed >= sure && observed <= sure + maybe;
      if (observed == saturation && sure + maybe >= saturation)
        passed = 1;
      if (!passed)
        message = $sformatf("%s count %0d, expected %0d to %0d", name, observed, sure, sure + maybe);

      // consume what the report covered, required events first
      take = observed > sure ? observed - sure : 0;
      consumed = new[times.size()];
      for (int pass = 0; pass < 2; pass++)
        foreach (times[i])
          if (take > 0 && times[i] <= at && optional[i] == pass[0] &&
              (optional[i] || times[i] > at - margin)) begin
            consumed[i] = 1;
            take--;
          end
      foreach (times[i]) begin
        if (consumed[i] || times[i] <= at - margin)
          continue;
        kept_times.push_back(times[i]);
        kept_optional.push_back(optional[i]);
      end
      times = kept_times;
      optional = kept_optional;
      return message;
    endfunction
  endclass

  // FRAME

  class model_frame;
    int number;
    longint close_time;
    longint open_time;
    bit opened;
    bit changed;                              // the open changed the settings of the frame's set
    int window;
    int threshold[16];                        // partition * 4 + index
    int between_window;                       // staged at the previous close, for hits before the open
    int between_threshold[16];
    bit between_uncertain;                    // a register write came too close to that close
    longint last_between;                     // latest hit before the open
    bit overrun;
    int unsigned counts[COLUMNS * ROWS * BINS];

    function new(int number);
      this.number = number;
      close_time = -1;
      open_time = -1;
      opened = 0;
      changed = 0;
      between_uncertain = 0;
      last_between = -1000000;
      overrun = 0;
      foreach (counts[i])
        counts[i] = 0;
    endfunction

    function int unsigned count(int column, int row, int bin);
      return counts[(column * ROWS + row) * BINS + bin];
    endfunction

    function void increment(int column, int row, int bin);
      int index = (column * ROWS + row) * BINS + bin;
      if (counts[index] < COUNT_MAX)
        counts[index]++;
    endfunction

    // Pixel of readout count word k, and which half of its bins
    static function void word_pixel(int k, output int column, output int row, output int half);
      int pixel = k / 2;
      int partition = pixel % 4;
      int parity = (pixel / 4) % 2;
      int own_column = (pixel / 8) % 16;
      int row_pair = pixel / 128;
      half = k % 2;
      column = 16 * partition + own_column;
      row = 2 * row_pair + parity;
    endfunction

    function bit [31:0] word(int k);
      int column;
      int row;
      int half;
      word_pixel(k, column, row, half);
      word[15:0] = count(column, row, 2 * half);
      word[31:16] = count(column, row, 2 * half + 1);
    endfunction
  endclass

  // CLUSTER AND PARTITION

  class model_cluster;
    longint first;
    int frame;
    int sum;
    int max_column;                           // local column, 0 to 17
    int max_row;
    int max_energy;
    bit between;                              // opened before its frame did
  endclass

  class model_partition;
    int index;
    bit [31:0] calibration[CALIBRATION_WORDS];
    bit known[CALIBRATION_WORDS];
    model_cluster entries[$];                 // oldest first
    longint last_stamp;
    bit released_any;
    int current_frame;

    function new(int index);
      this.index = index;
      foreach (known[i])
        known[i] = 0;
      clear();
    endfunction

    function void clear();
      entries.delete();
      released_any = 0;
      last_stamp = 0;
      current_frame = 0;
    endfunction

    function int local_column(int column);
      return column - 16 * index + 1;
    endfunction

    function bit sees(int column);
      int position = local_column(column);
      return position >= 0 && position <= 17;
    endfunction

    function bit calibrated(int column, int row);
      return known[local_column(column) * 16 + row / 2];
    endfunction

    function int energy(int column, int row, int tot);
      bit [31:0] word = calibration[local_column(column) * 16 + row / 2];
      bit [15:0] pixel = row[0] ? word[31:16] : word[15:0];
      int value = (tot * pixel[15:8]) / 16 + pixel[7:0];
      return value > ENERGY_MAX ? ENERGY_MAX : value;
    endfunction
  endclass

  // UNIT

  class cru_model;
    model_partition partitions[PARTITIONS];
    model_frame frames[$];                    // frames of the current epoch, by number
    int epoch;
    int errors;

    // staging copy and the two sets, one for each frame bit
    int staging_window;
    int staging_threshold[16];
    int set_window[2];
    int set_threshold[2][16];
    longint last_write;

    // command decoder
    bit collecting;
    bit discarding;                           // rest of a malformed packet, up to the next header
    int packet_opcode;
    int packet_target;
    int packet_address;
    int packet_needed;
    bit [15:0] packet_data[$];
    bit hold_commands;                        // effects wait for release_commands
    int held_opcode[$];
    int held_target[$];
    int held_address[$];
    bit [31:0] held_value[$];
    int lost_packets;                         // completed while the command FIFO was in reset

    // hits
    model_hit_t pending[$];                   // taken by the unit, not yet processed
    longint advanced;
    int arrival;

    // calibration changes that take effect at a given time
    longint change_time[$];
    int change_target[$];
    int change_word[$];
    bit [31:0] change_data[$];

    model_ledger evicted;
    model_ledger late;
    model_ledger malformed;

    function new();
      for (int p = 0; p < PARTITIONS; p++)
        partitions[p] = new(p);
      evicted = new("evicted");
      late = new("late");
      malformed = new("malformed");
      epoch = -1;
      errors = 0;
      hold_commands = 0;
      lost_packets = 0;
      collecting = 0;
      discarding = 0;
      core_reset(0);
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR model: %s", message);
    endfunction

    // RESET

    function void core_reset(longint now);
      model_frame frame;
      apply_calibration(now);
      epoch++;
      staging_window = WINDOW_RESET;
      for (int i = 0; i < 16; i++)
        staging_threshold[i] = threshold_reset(i % 4);
      for (int set = 0; set < 2; set++) begin
        set_window[set] = staging_window;
        set_threshold[set] = staging_threshold;
      end
      frames.delete();
      frame = new(0);
      frame.window = staging_window;
      frame.threshold = staging_threshold;
      frame.between_window = staging_window;
      frame.between_threshold = staging_threshold;
      frames.push_back(frame);
      last_write = -1000000;
      foreach (partitions[p])
        partitions[p].clear();
      pending.delete();
      advanced = 0;
      evicted.clear();
      late.clear();
      change_time.delete();
      change_target.delete();
      change_word.delete();
      change_data.delete();
    endfunction

    function void link_reset();
      collecting = 0;
      discarding = 0;
      packet_data.delete();
    endfunction

    // FRAMES

    function model_frame open_frame();
      return frames[frames.size() - 1];
    endfunction

    function model_frame frame_by_number(int number);
      if (number < frames.size())
        return frames[number];
      return null;
    endfunction

    function int frame_of(longint stamp);
      int number = 0;
      foreach (frames[i])
        if (frames[i].close_time >= 0 && frames[i].close_time <= stamp)
          number = i + 1;
      return number;
    endfunction

    // The set of the next frame takes the staging copy at the close, and the
    // frame holds those settings until it opens
    function void close_frame(longint close_time);
      model_frame closing = open_frame();
      model_frame next = new(closing.number + 1);
      int set = next.number % 2;
      closing.close_time = close_time;
      set_window[set] = staging_window;
      set_threshold[set] = staging_threshold;
      next.window = staging_window;
      next.threshold = staging_threshold;
      next.between_window = staging_window;
      next.between_threshold = staging_threshold;
      next.between_uncertain = close_time - last_write < WRITE_GUARD;
      frames.push_back(next);
    endfunction

    function void start_frame(longint now);
      model_frame frame = open_frame();
      int set = frame.number % 2;
      if (frame.opened) begin
        error($sformatf("bench: frame %0d opened twice", frame.number));
        return;
      end
      if (now - last_write < WRITE_GUARD)
        error($sformatf("stimulus: register write at %0d too close to the open of frame %0d at %0d",
                        last_write, frame.number, now));
      frame.changed = set_window[set] != staging_window || set_threshold[set] != staging_threshold;
      if (frame.changed && now - frame.last_between < BETWEEN_GUARD)
        error($sformatf("stimulus: hit between frames at %0d too close to the open of frame %0d at %0d",
                        frame.last_between, frame.number, now));
      set_window[set] = staging_window;
      set_threshold[set] = staging_threshold;
      frame.window = staging_window;
      frame.threshold = staging_threshold;
      frame.opened = 1;
      frame.open_time = now;
    endfunction

    function void mark_overrun();
      open_frame().overrun = 1;
    endfunction

    // COMMANDS

    function bit valid_packet(int opcode, int target, int address);
      if (opcode == OPCODE_WRITE)
        return (target <= TARGET_BROADCAST && address <= 3) || (target == TARGET_TOP && address == 0);
      if (opcode == OPCODE_CALIBRATION)
        return target <= TARGET_BROADCAST && address < CALIBRATION_WORDS;
      return 0;
    endfunction

    // Each command word as the unit accepts it, at core cycle now. The data words
    // behind a malformed header belong to it, and a run of data words where a header
    // is expected counts once. A load with bad bytes still ends at its fourth data word.
    // A packet completed by a lost word is decoded and checked but has no effect.
    function void command_word(bit [15:0] word, longint now, bit lost = 0);
      if (word[15]) begin
        if (collecting)
          malformed.add(now);
        collecting = 0;
        discarding = 0;
        packet_opcode = word[14:12];
        packet_target = word[11:9];
        packet_address = word[8:0];
        packet_data.delete();
        if (!valid_packet(packet_opcode, packet_target, packet_address)) begin
          malformed.add(now);
          discarding = 1;
          return;
        end
        collecting = 1;
        packet_needed = packet_opcode == OPCODE_WRITE ? 1 : 4;
        return;
      end
      if (discarding)
        return;
      if (!collecting) begin
        malformed.add(now);
        discarding = 1;
        return;
      end
      packet_data.push_back(word);
      if (packet_data.size() < packet_needed)
        return;
      collecting = 0;
      if (packet_opcode == OPCODE_WRITE) begin
        if (lost)
          lost_packets++;
        else
          effect(OPCODE_WRITE, packet_target, packet_address, {17'b0, packet_data[0][14:0]}, now);
        return;
      end
      foreach (packet_data[i])
        if (packet_data[i][14:8] != 0) begin
          malformed.add(now);
          return;
        end
      if (lost) begin
        lost_packets++;
        return;
      end
      effect(OPCODE_CALIBRATION, packet_target, packet_address,
             {packet_data[3][7:0], packet_data[2][7:0], packet_data[1][7:0], packet_data[0][7:0]}, now);
    endfunction

    function void effect(int opcode, int target, int address, bit [31:0] value, longint now);
      if (hold_commands || held_opcode.size() > 0) begin
        held_opcode.push_back(opcode);
        held_target.push_back(target);
        held_address.push_back(address);
        held_value.push_back(value);
        return;
      end
      apply(opcode, target, address, value, now);
    endfunction

    // Lets held effects act, once the unit has found the shutter low and the partitions idle
    function void release_commands(longint now);
      hold_commands = 0;
      foreach (held_opcode[i])
        apply(held_opcode[i], held_target[i], held_address[i], held_value[i], now);
      held_opcode.delete();
      held_target.delete();
      held_address.delete();
      held_value.delete();
    endfunction

    function void apply(int opcode, int target, int address, bit [31:0] value, longint now);
      if (opcode == OPCODE_CALIBRATION) begin
        change_time.push_back(now);
        change_target.push_back(target);
        change_word.push_back(address);
        change_data.push_back(value);
        return;
      end
      last_write = now;
      if (target == TARGET_TOP) begin
        staging_window = value[2:0] == 0 ? 1 : int'(value[2:0]);
        return;
      end
      for (int p = 0; p < PARTITIONS; p++)
        if (target == TARGET_BROADCAST || target == p)
          staging_threshold[p * 4 + address] = value[14:0];
    endfunction

    function void apply_calibration(longint limit);
      while (change_time.size() > 0 && change_time[0] <= limit) begin
        for (int p = 0; p < PARTITIONS; p++)
          if (change_target[0] == TARGET_BROADCAST || change_target[0] == p) begin
            partitions[p].calibration[change_word[0]] = change_data[0];
            partitions[p].known[change_word[0]] = 1;
          end
        void'(change_time.pop_front());
        void'(change_target.pop_front());
        void'(change_word.pop_front());
        void'(change_data.pop_front());
      end
    endfunction

    // HITS

    // A hit as the unit takes it from its bus
    function void push_hit(model_hit_t hit);
      int position;
      hit.arrival = arrival++;
      if (hit.stamp < advanced) begin
        apply_calibration(advanced);
        process(hit);
        return;
      end
      position = pending.size();
      while (position > 0 && (pending[position-1].stamp > hit.stamp ||
             (pending[position-1].stamp == hit.stamp && hit_bus(pending[position-1].column) > hit_bus(hit.column))))
        position--;
      pending.insert(position, hit);
    endfunction

    // Processes every hit stamped before limit, in release order
    function void advance(longint limit);
      while (pending.size() > 0 && pending[0].stamp < limit) begin
        model_hit_t hit = pending.pop_front();
        apply_calibration(hit.stamp);
        process(hit);
      end
      apply_calibration(limit);
      if (limit > advanced)
        advanced = limit;
      for (int p = 0; p < PARTITIONS; p++)
        close_due(p, advanced);
    endfunction

    function void process(model_hit_t hit);
      for (int p = 0; p < PARTITIONS; p++)
        if (partitions[p].sees(hit.column))
          process_partition(p, hit);
    endfunction

    function int entry_window(model_cluster entry);
      model_frame frame = frames[entry.frame];
      return entry.between ? frame.between_window : frame.window;
    endfunction

    function void close_due(int p, longint released);
      model_partition part = partitions[p];
      int i = 0;
      while (i < part.entries.size())
        if (released - part.entries[i].first > entry_window(part.entries[i])) begin
          close_cluster(p, part.entries[i]);
          part.entries.delete(i);
        end else
          i++;
    endfunction

    function void process_partition(int p, model_hit_t hit);
      model_partition part = partitions[p];
      model_cluster entry;
      model_frame settings;
      int frame;
      int column = part.local_column(hit.column);
      int energy;
      longint entered = hit.offered > hit.stamp ? hit.offered : hit.stamp;
      bit between;

      if (part.released_any && hit.stamp < part.last_stamp) begin
        late.add(hit.stamp);
        frame = part.current_frame;
      end else begin
        part.last_stamp = hit.stamp;
        part.released_any = 1;
        frame = frame_of(hit.stamp);
        part.current_frame = frame;
      end

      // settings staged at the close serve the hits that come before the open
      settings = frames[frame];
      between = !settings.opened || entered < settings.open_time;
      if (between) begin
        if (entered > settings.last_between)
          settings.last_between = entered;
        if (settings.between_uncertain)
          error($sformatf("stimulus: hit (%0d,%0d) stamped %0d between frames, after a register write too close to the close",
                          hit.column, hit.row, hit.stamp));
        else if (settings.opened && settings.changed && entered >= settings.open_time - BETWEEN_GUARD)
          error($sformatf("stimulus: hit (%0d,%0d) stamped %0d, too close to the open of frame %0d, which changed its settings",
                          hit.column, hit.row, hit.stamp, frame));
      end else if (settings.changed && hit.stamp < settings.open_time + OPEN_GUARD)
        error($sformatf("stimulus: hit (%0d,%0d) stamped %0d, before frame %0d took over its new settings",
                        hit.column, hit.row, hit.stamp, frame));
      close_due(p, part.last_stamp);

      if (!part.calibrated(hit.column, hit.row))
        error($sformatf("stimulus: pixel (%0d,%0d) has no calibration in partition %0d", hit.column, hit.row, p));
      energy = part.energy(hit.column, hit.row, hit.tot);

      // join the oldest match
      foreach (part.entries[i]) begin
        longint age = hit.stamp - part.entries[i].first;
        int column_distance = column - part.entries[i].max_column;
        int row_distance = hit.row - part.entries[i].max_row;
        if (column_distance < -1 || column_distance > 1 || row_distance < -1 || row_distance > 1)
          continue;
        if (age < 0 || age > entry_window(part.entries[i]))
          continue;
        entry = part.entries[i];
        entry.sum = entry.sum + energy > SUM_MAX ? SUM_MAX : entry.sum + energy;
        if (energy > entry.max_energy) begin
          entry.max_energy = energy;
          entry.max_column = column;
          entry.max_row = hit.row;
        end
        return;
      end

      // open, evicting the oldest when full
      if (part.entries.size() >= CLUSTER_ENTRIES) begin
        evicted.add(hit.stamp);
        close_cluster(p, part.entries[0]);
        part.entries.delete(0);
      end
      entry = new();
      entry.first = hit.stamp;
      entry.frame = frame;
      entry.sum = energy;
      entry.max_column = column;
      entry.max_row = hit.row;
      entry.max_energy = energy;
      entry.between = between;
      part.entries.push_back(entry);
    endfunction

    function void close_cluster(int p, model_cluster entry);
      model_frame frame = frames[entry.frame];
      int threshold[16] = entry.between ? frame.between_threshold : frame.threshold;
      int bin;
      if (entry.max_column < 1 || entry.max_column > 16)
        return;
      if (entry.sum < threshold[p * 4])
        return;
      bin = 0;
      for (int i = 1; i < 4; i++)
        if (entry.sum >= threshold[p * 4 + i])
          bin++;
      frame.increment(16 * p + entry.max_column - 1, entry.max_row, bin);
    endfunction

    // QUERIES FOR STIMULUS

    // Energy of a pixel as each partition that sees it computes it; -1 where they differ or lack calibration
    function int pixel_energy(int column, int row, int tot);
      int value = -2;
      for (int p = 0; p < PARTITIONS; p++) begin
        int own;
        if (!partitions[p].sees(column))
          continue;
        if (!partitions[p].calibrated(column, row))
          return -1;
        own = partitions[p].energy(column, row, tot);
        if (value != -2 && own != value)
          return -1;
        value = own;
      end
      return value;
    endfunction

    // The tot that gives the energy nearest to the one asked for
    function int tot_for(int column, int row, int energy);
      int best = 0;
      int best_distance = 1 << 30;
      for (int tot = 0; tot < 256; tot++) begin
        int value = pixel_energy(column, row, tot);
        int distance = value > energy ? value - energy : energy - value;
        if (value >= 0 && distance < best_distance) begin
          best = tot;
          best_distance = distance;
        end
      end
      return best;
    endfunction

    function int open_window();
      return open_frame().window;
    endfunction
  endclass

endpackage
