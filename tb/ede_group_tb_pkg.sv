// Stimulus and expected mismatch stream of the channel group testbench
`timescale 1ps / 1fs

package ede_group_tb_pkg;
  import ede_tb_pkg::word_t;
  import ede_tb_pkg::random_word;
  import ede_tb_pkg::rotate;
  import ede_tb_pkg::ROWS;
  import ede_tb_pkg::ROWS_PER_ROTATOR;
  import ede_tb_pkg::USER_WORDS;
  import ede_tb_pkg::CODEWORD_WORDS;

  // Replay commands and capture tags at the group's ports
  localparam logic [2:0] CMD_WORD = 3'd0;
  localparam logic [2:0] CMD_HTABLE = 3'd1;
  localparam logic [2:0] CMD_FORMAT = 3'd2;
  localparam logic [2:0] CMD_RESYNC = 3'd3;
  localparam logic [2:0] CMD_DUMP = 3'd4;
  localparam logic [1:0] TAG_WORD = 2'd0;
  localparam logic [1:0] TAG_SOP = 2'd1;
  localparam logic [1:0] TAG_GAP = 2'd2;

  // How a page ends at the comparator
  typedef enum int {
    END_CLEAN,
    END_NO_SOP,
    END_SOP_AT,
    END_GAP_AT,
    END_CUT_AT,
    END_OVERFLOW,
    END_LOST
  } page_end_e;

  // What becomes of a capture item
  typedef enum int {
    ROLE_DROPPED,
    ROLE_COMPARED,
    ROLE_ABORT
  } role_e;

  // One command, one whole unit of page words, or words outside a page, on the replay port
  class replay_unit;
    logic [2:0] cmd;
    word_t words[$];
    bit page_start;
    bit outside;
    bit no_credit;
    bit hold;
    bit after_idle;
    int idle_cycles;
    int at_edge;
    bit sent;
    longint sent_cycle;
    longint last_cycle;

    // Credit checks
    int read_length;
    bit compared;
    bit possible;
    bit certain;

    function new(logic [2:0] cmd_in);
      cmd = cmd_in;
      page_start = 0;
      outside = 0;
      no_credit = 0;
      hold = 0;
      after_idle = 0;
      idle_cycles = 4;
      at_edge = 0;
      sent = 0;
      sent_cycle = 0;
      last_cycle = 0;
      read_length = 0;
      compared = 0;
      possible = 0;
      certain = 0;
    endfunction
  endclass

  // One page on the capture port, with its markers
  class capture_run;
    logic [1:0] tags[$];
    word_t words[$];
    role_e roles[$];
    replay_unit replay_first;
    replay_unit resync;
    bit after_hunt;
    bit hunt_hold;
    int resync_gap;
    int lead;
    int idle_percent;
    bit hold;
    bit released;
    longint abort_cycle;

    function new();
      replay_first = null;
      resync = null;
      after_hunt = 0;
      hunt_hold = 0;
      resync_gap = -1;
      lead = 40;
      idle_percent = 0;
      hold = 0;
      released = 0;
      abort_cycle = -1;
    endfunction

    function void push(logic [1:0] tag, word_t word, role_e role);
      tags.push_back(tag);
      words.push_back(word);
      roles.push_back(role);
    endfunction
  endclass

  // Expected mismatch stream
  typedef enum int {
    ITEM_UNIT,
    ITEM_STATUS,
    ITEM_DUMP
  } item_e;

  class stream_item;
    item_e what;
    int page;
    word_t words[$];
    bit spare;
    bit cut;
    bit page_end;
    int taken;
    replay_unit unit;
    logic [58:0] status;
    logic [58:0] status_mask;
    bit waited_range;
    int waited_low;
    int waited_high;
    bit after_abort;
    bit skipped;
    bit by_resync;
    capture_run cause_run;
    replay_unit cause_resync;
    replay_unit last_unit;

    function new(item_e what_in, int page_in);
      what = what_in;
      page = page_in;
      spare = 0;
      cut = 0;
      page_end = 0;
      taken = 0;
      unit = null;
      status = '0;
      status_mask = '1;
      waited_range = 0;
      waited_low = 0;
      waited_high = 0;
      after_abort = 0;
      skipped = 0;
      by_resync = 0;
      cause_run = null;
      cause_resync = null;
      last_unit = null;
    endfunction
  endclass

  function automatic string status_text(logic [58:0] r);
    string text;
    text = $sformatf("page %0d N %0d S %0d compared %0d waited %0d", r[58:51], int'(r[50:48]) + 1, r[47:42],
                     r[41:31], r[30:15]);
    return $sformatf("%s aborted %b skipped %b gap %b sop %b overflow %b dropped %0d", text, r[14], r[13], r[12],
                     r[11], r[10], r[9:0]);
  endfunction

  // The group as its replay port's word order sets it, with the stimulus for both ports
  class group_env;
    logic [63:0] htable[USER_WORDS];
    int codewords;
    int spare;
    int page_number;
    bit live;
    bit hunt_next;
    bit hunt_after_cut;
    replay_unit last_resync;

    replay_unit replay[$];
    capture_run capture[$];
    stream_item stream[$];
    replay_unit units[$];

    // Link partner
    int credits;
    int granted;
    replay_unit current;
    int current_index;
    int gap_percent;

    // Capture sender
    capture_run capture_current;
    int capture_index;
    longint last_capture_cycle;

    // Page under construction
    page_end_e how;
    int stop;
    int gap_count;
    int page_codewords;
    int page_spare;
    int page_id;
    int built;
    bit page_live;
    bit page_open;
    bit page_resynced;
    replay_unit page_resync;
    int page_resync_place;
    bit stray_capture;
    capture_run page_capture;
    replay_unit page_first;
    replay_unit page_last;
    stream_item page_dumps[$];
    int error_level;
    int lead;
    int idle_percent;

    function new();
      for (int j = 0; j < USER_WORDS; j++) htable[j] = '0;
      credits = 0;
      granted = 0;
      current = null;
      current_index = 0;
      gap_percent = 0;
      capture_current = null;
      capture_index = 0;
      last_capture_cycle = 0;
      stray_capture = 0;
      error_level = 1;
      lead = 40;
      idle_percent = 0;
      page_capture = null;
      page_first = null;
      page_last = null;
      page_open = 0;
      page_resynced = 0;
      page_resync = null;
      page_resync_place = 0;
      core_reset();
    endfunction

    // After a reset the format is N = 1 and S = 0, pages count from 0 and the comparator waits. The H
    // table keeps its entries.
    function void core_reset();
      codewords = 1;
      spare = 0;
      page_number = 0;
      live = 0;
      hunt_next = 0;
      hunt_after_cut = 0;
      last_resync = null;
      stream.delete();
      units.delete();
    endfunction

    function replay_unit command(logic [2:0] cmd, word_t data);
      replay_unit item;
      item = new(cmd);
      item.words.push_back(data);
      replay.push_back(item);
      return item;
    endfunction

    function void write_entry(int column, logic [63:0] entry);
      void'(command(CMD_HTABLE, {57'(random_word()), 7'(column), entry}));
      htable[column] = entry;
    endfunction

    function void set_format(int n, int s);
      word_t data;
      data = random_word();
      data[2:0] = 3'(n - 1);
      data[13:8] = 6'(s);
      void'(command(CMD_FORMAT, data));
      codewords = n;
      spare = s > 32 ? 32 : s;
    endfunction

    function replay_unit resync();
      replay_unit item;
      item = command(CMD_RESYNC, random_word());
      item.after_idle = 1;
      last_resync = item;
      live = 1;
      hunt_next = 1;
      hunt_after_cut = page_open;
      if (page_open) begin
        page_resynced = 1;
        page_resync = item;
        page_resync_place = built * CODEWORD_WORDS;
      end
      // a page that the device cut short is aborted by this resync
      foreach (stream[i]) begin
        if (stream[i].what == ITEM_STATUS && stream[i].by_resync && stream[i].cause_resync == null)
          stream[i].cause_resync = item;
      end
      return item;
    endfunction

    function void dump();
      stream_item item;
      void'(command(CMD_DUMP, random_word()));
      item = new(ITEM_DUMP, page_number);
      // a dump placed after a page's error leaves behind the page's record
      if (page_capture != null && page_live && how != END_CLEAN && built * CODEWORD_WORDS > stop)
        page_dumps.push_back(item);
      else
        stream.push_back(item);
    endfunction

    // A command that the group ignores
    function void junk();
      void'(command(3'($urandom_range(5, 7)), random_word()));
    endfunction

    // Code
    function void encode(word_t user[$], ref word_t parity[ROWS]);
      word_t syndrome[ROWS];
      word_t running;
      for (int r = 0; r < ROWS; r++) syndrome[r] = '0;
      for (int j = 0; j < USER_WORDS; j++) begin
        for (int k = 0; k < 4; k++) begin
          logic [15:0] field;
          field = htable[j][16*k +: 16];
          if (field[15] && int'(field[10:8]) < ROWS_PER_ROTATOR)
            syndrome[k * ROWS_PER_ROTATOR + int'(field[10:8])] ^= rotate(user[j], int'(field[6:0]));
        end
      end
      running = '0;
      for (int r = 0; r < ROWS; r++) begin
        running ^= syndrome[r];
        parity[r] = running;
      end
    endfunction

    // Bit errors of one unit
    function void error_masks(int length, ref word_t masks[$]);
      int flips;
      int pick;
      masks.delete();
      for (int i = 0; i < length; i++) masks.push_back('0);
      pick = $urandom_range(99);
      flips = 0;
      case (error_level)
        0: flips = 0;
        1: begin
          if (pick < 25) flips = 0;
          else if (pick < 70) flips = $urandom_range(1, 6);
          else if (pick < 92) flips = $urandom_range(7, 80);
          else for (int w = 0; w < 2; w++) masks[$urandom_range(length - 1)] = random_word();
        end
        default: flips = $urandom_range(1, 3);
      endcase
      for (int f = 0; f < flips; f++) begin
        int w;
        int b;
        w = $urandom_range(length - 1);
        b = $urandom_range(127);
        masks[w][b] = ~masks[w][b];
      end
    endfunction

    // Pages are built unit by unit, so that commands can go between units
    function void begin_page(page_end_e how_in = END_CLEAN, int stop_in = 0, int gap_count_in = 0);
      how = how_in;
      page_codewords = codewords;
      page_spare = spare;
      page_id = page_number;
      page_number = (page_number + 1) % 256;
      page_live = live;
      page_open = 1;
      page_resynced = 0;
      page_resync = null;
      built = 0;
      page_first = null;
      page_last = null;
      page_dumps.delete();
      gap_count = gap_count_in;
      case (how)
        END_CLEAN, END_LOST: stop = CODEWORD_WORDS * page_codewords + page_spare;
        END_NO_SOP, END_OVERFLOW: stop = 0;
        default: stop = stop_in;
      endcase
      page_capture = null;
      if (page_live || stray_capture) begin
        page_capture = new();
        page_capture.after_hunt = page_live && hunt_next;
        page_capture.resync = page_capture.after_hunt ? last_resync : null;
        page_capture.hunt_hold = page_capture.after_hunt && hunt_after_cut;
        page_capture.lead = lead;
        page_capture.idle_percent = idle_percent;
        capture.push_back(page_capture);
      end
      if (page_live) hunt_next = 0;
    endfunction

    function void add_unit(replay_unit unit, word_t expected[$], bit is_spare, int start);
      word_t masks[$];
      int count;
      error_masks(expected.size(), masks);
      count = stop - start;
      if (count > expected.size()) count = expected.size();
      if (!page_live || count < 0) count = 0;
      foreach (expected[i]) begin
        if (page_capture != null) begin
          if (how == END_GAP_AT && start + i == stop)
            page_capture.push(TAG_GAP, random_word() & ~word_t'(10'h3FF) | word_t'(gap_count),
                              page_live ? ROLE_ABORT : ROLE_DROPPED);
          page_capture.push(start + i == 0 ? TAG_SOP : TAG_WORD, expected[i] ^ masks[i],
                            i < count ? ROLE_COMPARED : ROLE_DROPPED);
        end
      end
      unit.read_length = is_spare ? expected.size() : USER_WORDS;
      unit.compared = count == expected.size();
      units.push_back(unit);
      page_last = unit;
      if (count == 0) return;
      begin
        stream_item item;
        item = new(ITEM_UNIT, page_id);
        for (int i = 0; i < count; i++) item.words.push_back(masks[i]);
        item.spare = is_spare;
        item.cut = count < expected.size();
        item.unit = unit;
        stream.push_back(item);
      end
    endfunction

    function void add_codeword();
      replay_unit unit;
      word_t user[$];
      word_t parity[ROWS];
      word_t words[$];
      unit = new(CMD_WORD);
      for (int j = 0; j < USER_WORDS; j++) user.push_back(random_word());
      unit.words = user;
      unit.page_start = built == 0;
      replay.push_back(unit);
      if (built == 0) page_first = unit;
      encode(user, parity);
      words = user;
      for (int r = 0; r < ROWS; r++) words.push_back(parity[r]);
      add_unit(unit, words, 0, built * CODEWORD_WORDS);
      built++;
    endfunction

    function stream_item end_page();
      stream_item status;
      int total;
      bit aborted;
      int compared;
      if (built != page_codewords) $fatal(1, "page %0d built with %0d codewords", page_id, built);
      page_open = 0;
      // A resync inside a page in comparison is modeled only where the capture page was cut
      // before the resync's place, so that the resync is what aborts the page
      if (page_resynced && page_live && !(how == END_CUT_AT && stop <= page_resync_place))
        $fatal(1, "page %0d: resync inside a page that it would not abort", page_id);
      total = CODEWORD_WORDS * page_codewords + page_spare;
      if (page_spare > 0) begin
        replay_unit unit;
        word_t words[$];
        unit = new(CMD_WORD);
        for (int i = 0; i < page_spare; i++) words.push_back(random_word());
        unit.words = words;
        replay.push_back(unit);
        add_unit(unit, words, 1, CODEWORD_WORDS * page_codewords);
      end

      if (page_capture != null) begin
        page_capture.replay_first = page_first;
        if (how == END_NO_SOP) begin
          page_capture.tags[0] = TAG_WORD;
          if (page_live) page_capture.roles[0] = ROLE_ABORT;
        end
        if (how == END_SOP_AT) begin
          page_capture.tags[stop] = TAG_SOP;
          if (page_live) page_capture.roles[stop] = ROLE_ABORT;
        end
        if (how == END_CUT_AT) begin
          while (page_capture.words.size() > stop) begin
            void'(page_capture.words.pop_back());
            void'(page_capture.tags.pop_back());
            void'(page_capture.roles.pop_back());
          end
        end
        page_capture.released = 1;
      end

      if (how == END_LOST) begin
        page_capture = null;
        return null;
      end
      aborted = page_live && how != END_CLEAN;
      compared = page_live ? (how == END_CLEAN ? total : stop) : 0;
      if (page_live && how == END_CLEAN && stream.size() > 0 && stream[$].what == ITEM_UNIT &&
          stream[$].page == page_id)
        stream[$].page_end = 1;
      status = new(ITEM_STATUS, page_id);
      status.status = {8'(page_id), 3'(page_codewords - 1), 6'(page_spare), 11'(compared), 16'd0, aborted,
                       !page_live, page_live && how == END_GAP_AT,
                       page_live && (how == END_NO_SOP || how == END_SOP_AT), how == END_OVERFLOW,
                       10'(page_live && how == END_GAP_AT ? gap_count : 0)};
      status.status_mask = ~{28'd0, 16'hFFFF, 15'd0};
      status.after_abort = aborted;
      status.skipped = !page_live;
      status.last_unit = page_last;
      if (aborted && how != END_OVERFLOW && how != END_CUT_AT) status.cause_run = page_capture;
      status.by_resync = page_live && how == END_CUT_AT;
      if (aborted && page_resynced) status.cause_resync = page_resync;
      stream.push_back(status);
      while (page_dumps.size() > 0) stream.push_back(page_dumps.pop_front());
      // The group hunts again after a resync inside the page. The flag stands in for a null test
      // of the handle, which Verilator 5.046 evaluated wrongly here.
      if (aborted && !page_resynced) live = 0;
      page_capture = null;
      return status;
    endfunction

    function stream_item page(page_end_e how_in = END_CLEAN, int stop_in = 0, int gap_count_in = 0);
      begin_page(how_in, stop_in, gap_count_in);
      for (int c = 0; c < page_codewords; c++) add_codeword();
      return end_page();
    endfunction

    function bit quiet();
      return replay.size() == 0 && current == null && capture.size() == 0 && capture_current == null &&
             stream.size() == 0;
    endfunction
  endclass

endpackage
