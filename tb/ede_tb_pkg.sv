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

  // Expected result record; compared and dropped counts of a status record are ranges
  class expected;
    logic [63:0] value;
    logic [63:0] mask;
    bit status;
    int compared_low;
    int compared_high;
    int dropped_low;
    int dropped_high;
    bit keep_counts;

    function new(logic [63:0] value_in, logic [63:0] mask_in);
      value = value_in;
      mask = mask_in;
      status = 0;
      compared_low = 0;
      compared_high = 0;
      dropped_low = 0;
      dropped_high = 0;
      keep_counts = 0;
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

    // Work for the drivers and records for the monitor
    link_item links[$];
    capture_page captures[$];
    expected records[$];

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

    // Lost records: allowed only while lossy is set
    bit lossy;
    int delivered;
    int lost_reported;
    int lost_reports;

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
      lossy = 0;
      delivered = 0;
      lost_reported = 0;
      lost_reports = 0;
      core_reset();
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
      for (int b = 0; b < BINS; b++) begin
        void'(add_record({3'd3, 2'(id), 8'(b), 3'd0, 8'(dump_number), 8'd0, 32'(histogram[b])}, '1));
        histogram[b] = 0;
      end
      dump_number = (dump_number + 1) % 256;
    endfunction

    function expected add_record(logic [63:0] value, logic [63:0] mask);
      expected record;
      record = new(value, mask);
      records.push_back(record);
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
          // whole words inverted, well past the last bin
          for (int w = 0; w < 3; w++) masks[$urandom_range(length - 1)] = '1;
        end
      end else if (error_level == 2) begin
        flips = pick < 10 ? 0 : $urandom_range(1, 40);
      end else if (error_level == 3) begin
        flips = $urandom_range(1, 8);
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
      // where an overflowed page stops is open, so its units are left unchecked
      if (!page_live || outcome == PAGE_LOST || outcome == PAGE_OVERFLOW) return;
      if (!unit_done(start, expected_words.size())) return;
      if (bits > 0)
        void'(add_record({3'd1, 2'(id), 8'(page_id), 3'(index), is_spare, 15'(bits), 8'(first_word), 7'(first_bit),
                          17'd0}, '1));
      if (!is_spare) begin
        int b;
        b = bits > 255 ? 255 : bits;
        if (histogram[b] < BIN_MAX) histogram[b]++;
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
             records.size() == 0;
    endfunction
  endclass

endpackage
