// Stimulus items and the scoreboard of the top-level testbench
`timescale 1ps / 1fs

package ede_tb_pkg;

  // R follows the design, and nothing else is taken from its package
  localparam int ROWS = ede_pkg::ROWS;
  localparam int ROWS_PER_ROTATOR = ROWS / 4;
  localparam int USER_WORDS = 128;
  localparam int CODEWORD_WORDS = USER_WORDS + ROWS;
  localparam int CREDITS = 512;
  localparam int BINS = 256;
  localparam longint unsigned BIN_MAX = 64'hFFFF_FFFF;
  localparam int DUMPS_BEHIND_MAX = 15;
  localparam int DUMPS_HEAD_MAX = 31;

  typedef logic [127:0] word_t;

  // How a page ends at the comparator
  typedef enum int {
    PAGE_CLEAN,
    PAGE_NO_SOP,
    PAGE_MISPLACED_SOP,
    PAGE_CUT,
    PAGE_GAP,
    PAGE_OVERFLOW,
    PAGE_LOST
  } outcome_e;

  function automatic word_t random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic word_t rotate(word_t x, int shift);
    int s;
    s = shift % 128;
    if (s == 0) return x;
    return (x >> s) | (x << (128 - s));
  endfunction

  function automatic int lowest_bit(word_t x);
    for (int i = 0; i < 128; i++) begin
      if (x[i]) return i;
    end
    return 0;
  endfunction

  // Replay link item: one configuration packet or one whole unit of page words
  class link_item;
    bit is_cfg;
    word_t words[$];
    bit page_start;
    bit wait_capture_idle;
    bit hold;
    bit ignore_credits;
    int at_edge;
    bit sent;
    longint sent_cycle;

    function new();
      is_cfg = 0;
      page_start = 0;
      wait_capture_idle = 0;
      hold = 0;
      ignore_credits = 0;
      at_edge = 0;
      sent = 0;
      sent_cycle = 0;
    endfunction
  endclass

  // Capture page as the device sends it
  class capture_page;
    word_t words[$];
    bit sop[$];
    int length;
    link_item replay_first;
    link_item resync;
    int lead;
    int idle_percent;
    int start_edge;
    bit released;
    bit hold;
    int sent;

    function new();
      length = 0;
      replay_first = null;
      resync = null;
      lead = 24;
      idle_percent = 0;
      start_edge = 0;
      released = 0;
      hold = 0;
      sent = 0;
    endfunction
  endclass

  // Expected result record; compared and dropped counts of a status record are ranges. A bin
  // record may leave only once the group's other records numbered below after_records have left.
  class expected;
    logic [63:0] value;
    logic [63:0] mask;
    bit status;
    int compared_low;
    int compared_high;
    int dropped_low;
    int dropped_high;
    bit keep_counts;
    int after_records;

    function new(logic [63:0] value_in, logic [63:0] mask_in);
      value = value_in;
      mask = mask_in;
      status = 0;
      compared_low = 0;
      compared_high = 0;
      dropped_low = 0;
      dropped_high = 0;
      keep_counts = 0;
      after_records = 0;
    endfunction

    function bit fits(logic [63:0] record);
      int compared;
      int dropped;
      if (((record ^ value) & mask) != 64'd0) return 0;
      if (!status) return 1;
      compared = int'(record[41:31]);
      dropped = int'(record[9:0]);
      return compared >= compared_low && compared <= compared_high && dropped >= dropped_low &&
             dropped <= dropped_high;
    endfunction
  endclass

  // What the group sends on its mismatch stream, in order: units of XOR words, status records, dumps
  typedef enum int {
    STREAM_UNIT,
    STREAM_STATUS,
    STREAM_DUMP
  } stream_e;

  class stream_entry;
    stream_e what;
    word_t words[$];
    bit spare;
    bit certain;
    bit page_end;
    int page;
    int taken;
    expected status;

    function new(stream_e what_in, int page_in);
      what = what_in;
      page = page_in;
      spare = 0;
      certain = 0;
      page_end = 0;
      taken = 0;
      status = null;
    endfunction
  endclass

  function automatic string describe(logic [63:0] r);
    case (r[63:61])
      3'd1: return $sformatf("fail g%0d page %0d cw %0d spare %0d bits %0d first word %0d bit %0d low %h",
                             r[60:59], r[58:51], r[50:48], r[47], r[46:32], r[31:24], r[23:17], r[16:0]);
      3'd2: return $sformatf("status g%0d page %0d N %0d S %0d compared %0d waited %0d flags %b%b%b%b%b dropped %0d",
                             r[60:59], r[58:51], int'(r[50:48]) + 1, r[47:42], r[41:31], r[30:15], r[14], r[13],
                             r[12], r[11], r[10], r[9:0]);
      3'd3: return $sformatf("bin g%0d bin %0d dump %0d count %0d other %h", r[60:59], r[58:51], r[47:40],
                             r[31:0], {r[50:48], r[39:32]});
      3'd4: return $sformatf("lost g%0d count %0d", r[60:59], r[58:43]);
      default: return $sformatf("unknown type %0d: %h", r[63:61], r);
    endcase
  endfunction

  // One channel group: its link partner, capture device and scoreboard
  class group_model;
    int id;

    // State of the engine as the link's word order sets it
    logic [63:0] htable[USER_WORDS];
    int codewords;
    int spare;
    int page_number;
    int dump_number;
    longint unsigned histogram[BINS];
    bit live;
    link_item last_resync;

    // Work for the drivers
    link_item links[$];
    capture_page captures[$];
    link_item last_dump;

    // Records due, counted from the core reset: the other records in the order of their events,
    // and the bins in dump order. A lost report may stand for records of both kinds, so every
    // split that the order allows is kept (as the number of other records taken) until the
    // records that follow settle it.
    expected records[$];
    expected bin_records[$];
    int records_added;
    int bins_added;
    int records_base;
    int bins_base;
    int taken;
    int records_taken[$];

    // Bins of dumps inside the page under construction, with their places in the page
    bit building;
    expected page_bins[$];
    int page_bin_places[$];

    // Link partner
    int credits;
    int credits_granted;
    link_item current;
    int current_index;
    int gap_percent;

    // Capture device
    capture_page capture_current;
    int capture_index;
    longint last_capture_cycle;

    // Page under construction
    outcome_e outcome;
    int stop_low;
    int stop_high;
    int page_codewords;
    int page_spare;
    int page_id;
    int built;
    bit page_live;
    bit stray_capture;
    int error_level;
    int lead;
    int idle_percent;
    capture_page page_capture;
    link_item page_first;
    expected page_status;

    // Figures from the status records
    longint compared_total;
    longint waited_total;
    int pages_checked;
    int kept_compared;
    int kept_dropped;

    // Mismatch stream expectations, kept only when a checker reads them
    bit stream_tracked;
    stream_entry stream[$];
    int fixed_flips;

    // Lost records: allowed only while lossy is set
    bit lossy;
    int delivered;
    longint last_record_cycle;
    int lost_reported;
    int lost_reports;

    // Dumps closer than link rule 5 allows. While a test keeps the histogram busy with a long
    // dump, no update or dump leaves its queue, so the dumps behind the last waiting codeword and
    // those at the head are known in link order. Each skipped dump is kept with the numbers of
    // records and bins due before it until its lost-record report comes.
    bit histogram_busy;
    int busy_waiting;
    int busy_behind;
    int busy_head;
    link_item skipped[$];
    int skipped_records[$];
    int skipped_bins[$];
    int skips_reported;
    int skip_reports;

    // Reports against waiting records. A dump that has a bin ready at each of the group's turns
    // keeps a record waiting, so the exception rule puts one of the group's records between any
    // two of its reports. The window is given in bins of the group, counted in dump order.
    int steady_first;
    int steady_end;
    int since_report;
    int reports_one_apart;

    function new(int group);
      id = group;
      for (int j = 0; j < USER_WORDS; j++) htable[j] = '0;
      credits = 0;
      credits_granted = 0;
      current = null;
      current_index = 0;
      gap_percent = 0;
      capture_current = null;
      capture_index = 0;
      last_capture_cycle = 0;
      error_level = 1;
      lead = 24;
      idle_percent = 0;
      stray_capture = 0;
      compared_total = 0;
      waited_total = 0;
      pages_checked = 0;
      kept_compared = -1;
      kept_dropped = -1;
      stream_tracked = 0;
      fixed_flips = 1;
      lossy = 0;
      delivered = 0;
      last_record_cycle = 0;
      lost_reported = 0;
      lost_reports = 0;
      skips_reported = 0;
      skip_reports = 0;
      reports_one_apart = 0;
      last_dump = null;
      building = 0;
      clear_records();
      core_reset();
    endfunction

    function void clear_records();
      records.delete();
      bin_records.delete();
      records_added = 0;
      bins_added = 0;
      records_base = 0;
      bins_base = 0;
      taken = 0;
      records_taken = '{0};
      page_bins.delete();
      page_bin_places.delete();
      skipped.delete();
      skipped_records.delete();
      skipped_bins.delete();
      steady_first = 0;
      steady_end = 0;
      since_report = -1;
    endfunction

    function int due();
      return records_added + bins_added - taken;
    endfunction

    // Heads of the two queues in one split, or null where that queue has nothing due
    function expected due_record(int split);
      if (split >= records_added) return null;
      return records[split - records_base];
    endfunction

    function expected due_bin(int split);
      if (taken - split >= bins_added) return null;
      return bin_records[taken - split - bins_base];
    endfunction

    function expected first_due();
      expected head;
      head = due_record(records_taken[0]);
      if (head == null) head = due_bin(records_taken[0]);
      return head;
    endfunction

    // One more record taken; splits lists the number of other records taken in each split left
    function void take(int splits[$], int count = 1);
      int fewest;
      int most;
      records_taken.delete();
      foreach (splits[i]) begin
        bit known;
        known = 0;
        foreach (records_taken[j]) if (records_taken[j] == splits[i]) known = 1;
        if (!known) records_taken.push_back(splits[i]);
      end
      taken += count;
      fewest = records_taken[0];
      most = records_taken[0];
      foreach (records_taken[i]) begin
        if (records_taken[i] < fewest) fewest = records_taken[i];
        if (records_taken[i] > most) most = records_taken[i];
      end
      while (records_base < fewest) begin
        void'(records.pop_front());
        records_base++;
      end
      while (bins_base < taken - most) begin
        void'(bin_records.pop_front());
        bins_base++;
      end
    endfunction

    // A lost report of count records: any k of them may be other records and the rest bins. The
    // lost records can come ahead of the lost bins, so only the last bin's own rule can rule a
    // split out. The caller has made sure that count records are due.
    function void lose(int count);
      int splits[$];
      foreach (records_taken[i]) begin
        for (int k = 0; k <= count; k++) begin
          int records_now;
          int bins_now;
          records_now = records_taken[i] + k;
          bins_now = taken - records_taken[i] + count - k;
          if (records_now > records_added || bins_now > bins_added) continue;
          if (k < count && bin_records[bins_now - 1 - bins_base].after_records > records_now) continue;
          splits.push_back(records_now);
        end
      end
      take(splits, count);
    endfunction

    // Skipped dumps whose packets have gone, and so may be in a lost-record report now
    function int skips_sent();
      int count;
      count = 0;
      foreach (skipped[i]) begin
        if (!skipped[i].sent) break;
        count++;
      end
      return count;
    endfunction

    function void report_skips(int count);
      repeat (count) begin
        void'(skipped.pop_front());
        void'(skipped_records.pop_front());
        void'(skipped_bins.pop_front());
      end
      skips_reported += count;
    endfunction

    // The report is written ahead of the group's next record, so a record of an event after the
    // skipped dump, or a bin of a later dump, must not come first. This holds where nothing follows
    // the skipped dumps closely, as in the tests that send them: with a record waiting right behind
    // a report of the same group, the rule would let that record go first.
    function bit passes_skipped(int split, bit bin);
      if (skipped.size() == 0) return 0;
      if (bin) return taken - split >= skipped_bins[0];
      return split >= skipped_records[0];
    endfunction

    function bit steady();
      int bins_taken;
      bins_taken = taken - records_taken[0];
      return bins_taken >= steady_first && bins_taken < steady_end;
    endfunction

    function void hold_histogram();
      histogram_busy = 1;
      busy_waiting = 0;
      busy_behind = 0;
      busy_head = 0;
    endfunction

    function void release_histogram();
      histogram_busy = 0;
    endfunction

    // A dump that finds 15 dumps behind the last waiting codeword, or 31 at the head with none
    // waiting, is skipped
    function bit dump_skipped();
      if (busy_waiting > 0) begin
        if (busy_behind == DUMPS_BEHIND_MAX) return 1;
        busy_behind++;
      end else begin
        if (busy_head == DUMPS_HEAD_MAX) return 1;
        busy_head++;
      end
      return 0;
    endfunction

    // After rst_core_n: format 1/0, counters and histogram cleared, comparator in wait
    function void core_reset();
      codewords = 1;
      spare = 0;
      page_number = 0;
      dump_number = 0;
      for (int b = 0; b < BINS; b++) histogram[b] = 0;
      live = 0;
      last_resync = null;
      histogram_busy = 0;
      stream.delete();
    endfunction

    function link_item packet(word_t word);
      link_item item;
      item = new();
      item.is_cfg = 1;
      item.words.push_back(word);
      links.push_back(item);
      return item;
    endfunction

    // Configuration packets
    function void write_entry(int column, logic [63:0] entry);
      link_item item;
      item = packet({4'd1, 53'd0, 7'(column), entry});
      htable[column] = entry;
    endfunction

    function void set_format(int n, int s);
      link_item item;
      item = packet({4'd2, 110'd0, 6'(s), 5'd0, 3'(n - 1)});
      codewords = n;
      spare = s > 32 ? 32 : s;
    endfunction

    function link_item resync();
      link_item item;
      item = packet({4'd3, 124'd0});
      item.wait_capture_idle = 1;
      last_resync = item;
      live = 1;
      return item;
    endfunction

    function void dump();
      link_item item;
      item = packet({4'd4, 124'd0});
      last_dump = item;
      if (stream_tracked) begin
        stream_entry entry;
        entry = new(STREAM_DUMP, page_number);
        stream.push_back(entry);
      end
      // A skipped dump sends no bin, clears nothing and takes no dump number
      if (histogram_busy && dump_skipped()) begin
        skipped.push_back(item);
        skipped_records.push_back(records_added);
        skipped_bins.push_back(bins_added);
        return;
      end
      // Empty bins are not sent, except bin 255, which ends the dump
      for (int b = 0; b < BINS; b++) begin
        expected record;
        if (histogram[b] == 0 && b != BINS - 1) continue;
        record = new({3'd3, 2'(id), 8'(b), 3'd0, 8'(dump_number), 8'd0, 32'(histogram[b])}, '1);
        record.after_records = records_added;
        bin_records.push_back(record);
        bins_added++;
        if (building) begin
          page_bins.push_back(record);
          page_bin_places.push_back(built * CODEWORD_WORDS);
        end
        histogram[b] = 0;
      end
      dump_number = (dump_number + 1) % 256;
    endfunction

    function expected add_record(logic [63:0] value, logic [63:0] mask);
      expected record;
      record = new(value, mask);
      records.push_back(record);
      records_added++;
      return record;
    endfunction

    // Code
    function void encode(word_t user[$], int base, ref word_t parity[ROWS]);
      word_t syndrome[ROWS];
      word_t running;
      for (int r = 0; r < ROWS; r++) syndrome[r] = '0;
      for (int j = 0; j < USER_WORDS; j++) begin
        for (int k = 0; k < 4; k++) begin
          logic [15:0] field;
          field = htable[j][16*k +: 16];
          if (field[15] && int'(field[10:8]) < ROWS_PER_ROTATOR)
            syndrome[k * ROWS_PER_ROTATOR + int'(field[10:8])] ^= rotate(user[base + j], int'(field[6:0]));
        end
      end
      running = '0;
      for (int r = 0; r < ROWS; r++) begin
        running ^= syndrome[r];
        parity[r] = running;
      end
    endfunction

    // Bit errors for one unit, as masks over its words
    function void error_masks(int length, ref word_t masks[$]);
      int flips;
      int pick;
      masks.delete();
      for (int i = 0; i < length; i++) masks.push_back('0);
      pick = $urandom_range(99);
      flips = 0;
      if (error_level == 1) begin
        if (pick < 30) flips = 0;
        else if (pick < 65) flips = $urandom_range(1, 4);
        else if (pick < 88) flips = $urandom_range(5, 80);
        else if (pick < 96) flips = $urandom_range(200, 320);
        else begin
          // two neighbouring words inverted at each of three places, mostly in the last bin
          for (int w = 0; w < 3; w++) begin
            int place;
            place = $urandom_range(length - 1);
            masks[place] = '1;
            masks[(place + 1) % length] = '1;
          end
        end
      end else if (error_level == 2) begin
        flips = pick < 10 ? 0 : $urandom_range(1, 40);
      end else if (error_level == 3) begin
        flips = $urandom_range(1, 8);
      end else if (error_level == 4) begin
        // exactly fixed_flips distinct bits
        while (flips < fixed_flips) begin
          int w;
          int b;
          w = $urandom_range(length - 1);
          b = $urandom_range(127);
          if (!masks[w][b]) begin
            masks[w][b] = 1'b1;
            flips++;
          end
        end
        return;
      end
      for (int f = 0; f < flips; f++) begin
        int w;
        int b;
        w = $urandom_range(length - 1);
        b = $urandom_range(127);
        masks[w][b] = ~masks[w][b];
      end
    endfunction

    // A unit is counted when it ends before the earliest possible stop
    function bit unit_done(int start, int length);
      if (start + length <= stop_low) return 1;
      if (start + length <= stop_high)
        $fatal(1, "group %0d page %0d: the stop window %0d..%0d holds a unit boundary", id, page_id, stop_low,
               stop_high);
      return 0;
    endfunction

    function void add_unit(word_t expected_words[$], bit is_spare, int index, int start);
      word_t masks[$];
      int bits;
      int first_word;
      int first_bit;
      bit found;
      error_masks(expected_words.size(), masks);
      bits = 0;
      found = 0;
      first_word = 0;
      first_bit = 0;
      foreach (expected_words[i]) begin
        bits += $countones(masks[i]);
        if (!found && masks[i] != '0) begin
          found = 1;
          first_word = i;
          first_bit = lowest_bit(masks[i]);
        end
        if (page_capture != null) begin
          page_capture.words.push_back(expected_words[i] ^ masks[i]);
          page_capture.sop.push_back(start + i == 0);
        end
      end
      // A skipped page sends no words. A unit is certain to be compared whole only when it ends before
      // the earliest stop.
      if (stream_tracked && page_live) begin
        stream_entry unit;
        unit = new(STREAM_UNIT, page_id);
        unit.words = masks;
        unit.spare = is_spare;
        unit.certain = outcome != PAGE_LOST && outcome != PAGE_OVERFLOW &&
                       start + expected_words.size() <= stop_low;
        stream.push_back(unit);
      end
      // where an overflowed page stops is open, so its units are left unchecked
      if (!page_live || outcome == PAGE_LOST || outcome == PAGE_OVERFLOW) return;
      if (!unit_done(start, expected_words.size())) return;
      if (bits > 0)
        void'(add_record({3'd1, 2'(id), 8'(page_id), 3'(index), is_spare, 15'(bits), 8'(first_word), 7'(first_bit),
                          17'd0}, '1));
      if (!is_spare) begin
        int b;
        b = bits >= 2 * (BINS - 1) ? BINS - 1 : bits / 2;
        if (histogram[b] < BIN_MAX) histogram[b]++;
        if (histogram_busy) begin
          busy_waiting++;
          busy_behind = 0;
        end
      end
    endfunction

    // Pages are built unit by unit, so that packets can go between codewords
    function void begin_page(outcome_e how = PAGE_CLEAN, int low = 0, int high = 0);
      outcome = how;
      page_codewords = codewords;
      page_spare = spare;
      page_id = page_number;
      page_number = (page_number + 1) % 256;
      page_live = live;
      built = 0;
      building = 1;
      page_first = null;
      page_status = null;
      case (how)
        PAGE_CLEAN, PAGE_LOST: begin
          stop_low = CODEWORD_WORDS * page_codewords + page_spare;
          stop_high = stop_low;
        end
        PAGE_NO_SOP: begin
          stop_low = 0;
          stop_high = 0;
        end
        default: begin
          stop_low = low;
          stop_high = high;
        end
      endcase
      page_capture = null;
      if (page_live || stray_capture) begin
        page_capture = new();
        page_capture.resync = last_resync;
        page_capture.lead = lead;
        page_capture.idle_percent = idle_percent;
        captures.push_back(page_capture);
      end
    endfunction

    function void add_codeword();
      link_item unit;
      word_t user[$];
      word_t parity[ROWS];
      word_t words[$];
      unit = new();
      for (int j = 0; j < USER_WORDS; j++) user.push_back(random_word());
      unit.words = user;
      unit.page_start = built == 0;
      links.push_back(unit);
      if (built == 0) page_first = unit;
      encode(user, 0, parity);
      words = user;
      for (int r = 0; r < ROWS; r++) words.push_back(parity[r]);
      add_unit(words, 0, built, built * CODEWORD_WORDS);
      built++;
    endfunction

    function expected end_page();
      expected status;
      int total;
      if (built != page_codewords) $fatal(1, "group %0d: page %0d built with %0d codewords", id, page_id, built);
      total = CODEWORD_WORDS * page_codewords + page_spare;
      if (page_spare > 0) begin
        link_item unit;
        word_t words[$];
        unit = new();
        for (int i = 0; i < page_spare; i++) words.push_back(random_word());
        unit.words = words;
        links.push_back(unit);
        add_unit(words, 1, 0, CODEWORD_WORDS * page_codewords);
      end

      if (page_capture != null) begin
        page_capture.replay_first = page_first;
        if (outcome == PAGE_NO_SOP) page_capture.sop[0] = 0;
        if (outcome == PAGE_MISPLACED_SOP) page_capture.sop[stop_low] = 1;
        page_capture.length = outcome == PAGE_CUT ? stop_low : total;
        page_capture.released = 1;
      end

      status = null;
      if (outcome != PAGE_LOST) begin
        logic [63:0] value;
        logic [63:0] mask;
        bit aborted;
        aborted = page_live && outcome != PAGE_CLEAN;
        value = {3'd2, 2'(id), 8'(page_id), 3'(page_codewords - 1), 6'(page_spare), 11'd0, 16'd0, aborted, !page_live,
                 page_live && outcome == PAGE_GAP,
                 page_live && (outcome == PAGE_NO_SOP || outcome == PAGE_MISPLACED_SOP),
                 page_live && outcome == PAGE_OVERFLOW, 10'd0};
        mask = ~{22'd0, 11'h7FF, 16'hFFFF, 5'd0, 10'h3FF};
        status = add_record(value, mask);
        status.status = 1;
        status.compared_low = page_live ? stop_low : 0;
        status.compared_high = page_live ? stop_high : 0;
        if (page_live && outcome == PAGE_GAP) status.dropped_high = 1;
      end
      if (stream_tracked && status != null) begin
        stream_entry entry;
        if (page_live && stream.size() > 0 && stream[$].what == STREAM_UNIT && stream[$].page == page_id)
          stream[$].page_end = 1;
        entry = new(STREAM_STATUS, page_id);
        entry.status = status;
        stream.push_back(entry);
      end
      // An aborted page's record leaves ahead of the dumps whose place lies past the stop, so
      // those dumps' bins wait for it too
      foreach (page_bins[i]) begin
        if (status != null && page_live && outcome != PAGE_CLEAN && page_bin_places[i] > stop_high)
          page_bins[i].after_records = records_added;
      end
      page_bins.delete();
      page_bin_places.delete();
      building = 0;
      if (page_live && outcome != PAGE_CLEAN) live = 0;
      page_status = status;
      return status;
    endfunction

    function expected page(outcome_e how = PAGE_CLEAN, int low = 0, int high = 0);
      begin_page(how, low, high);
      for (int c = 0; c < page_codewords; c++) add_codeword();
      return end_page();
    endfunction

    function bit quiet();
      return links.size() == 0 && current == null && captures.size() == 0 && capture_current == null &&
             due() == 0 && skipped.size() == 0;
    endfunction
  endclass

endpackage
