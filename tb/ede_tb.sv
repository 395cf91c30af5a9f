// Self-checking top-level testbench of ede_top
`timescale 1ps / 1fs

module ede_tb;
  import ede_tb_pkg::*;

  localparam real CAP_PERIOD_PS = 1111.0;
  localparam real RESET_PS = 18000.0;
  localparam int QUIET_EDGE = 8;
  localparam int CONFIG_EDGE = 8;
  localparam int FIRST_CREDIT_EDGE = 8;
  localparam int CREDITS_DONE_EDGE = 600;
  localparam int CAPTURE_EDGE = 12;
  localparam int RESYNC_QUIET = 200;
  localparam int DUMP_SPACING = 1400;
  localparam longint DRAIN_LIMIT = 60000;

  // Clocks
  real core_period_ps;
  real cap_period_ps;
  real reset_ps;
  logic clk_core;
  logic clk_cap;
  logic rst_core_n;
  logic rst_cap_n;

  initial begin
    real period_ns;
    core_period_ps = 941.0;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = period_ns * 1000.0;
    cap_period_ps = CAP_PERIOD_PS * (core_period_ps > 941.0 ? core_period_ps / 941.0 : 1.0);
    reset_ps = 16.0 * cap_period_ps > RESET_PS ? 16.0 * cap_period_ps + 250.0 : RESET_PS;
    clk_core = 1'b0;
    forever #(core_period_ps / 2.0) clk_core = ~clk_core;
  end

  // A slower core period from the command line stretches the capture clock too, so that the
  // capture streams never outrun the comparator.
  initial begin
    clk_cap = 1'b0;
    #1;
    #(cap_period_ps / 4.0 - 1.0);
    forever #(cap_period_ps / 2.0) clk_cap = ~clk_cap;
  end

  // Design under test
  logic [3:0] rpl_valid;
  logic [3:0] rpl_sop;
  logic [3:0] rpl_cfg;
  logic [3:0] rpl_credit;
  word_t rpl_data[4];
  logic [3:0] cap_valid;
  logic [3:0] cap_sop;
  word_t cap_data[4];
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic [127:0] scan_out;

  ede_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cap(clk_cap),
    .rst_cap_n(rst_cap_n),
    .rpl0_valid(rpl_valid[0]),
    .rpl0_data(rpl_data[0]),
    .rpl0_sop(rpl_sop[0]),
    .rpl0_cfg(rpl_cfg[0]),
    .rpl0_credit(rpl_credit[0]),
    .rpl1_valid(rpl_valid[1]),
    .rpl1_data(rpl_data[1]),
    .rpl1_sop(rpl_sop[1]),
    .rpl1_cfg(rpl_cfg[1]),
    .rpl1_credit(rpl_credit[1]),
    .rpl2_valid(rpl_valid[2]),
    .rpl2_data(rpl_data[2]),
    .rpl2_sop(rpl_sop[2]),
    .rpl2_cfg(rpl_cfg[2]),
    .rpl2_credit(rpl_credit[2]),
    .rpl3_valid(rpl_valid[3]),
    .rpl3_data(rpl_data[3]),
    .rpl3_sop(rpl_sop[3]),
    .rpl3_cfg(rpl_cfg[3]),
    .rpl3_credit(rpl_credit[3]),
    .cap0_valid(cap_valid[0]),
    .cap0_data(cap_data[0]),
    .cap0_sop(cap_sop[0]),
    .cap1_valid(cap_valid[1]),
    .cap1_data(cap_data[1]),
    .cap1_sop(cap_sop[1]),
    .cap2_valid(cap_valid[2]),
    .cap2_data(cap_data[2]),
    .cap2_sop(cap_sop[2]),
    .cap3_valid(cap_valid[3]),
    .cap3_data(cap_data[3]),
    .cap3_sop(cap_sop[3]),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(128'd0),
    .scan_out(scan_out)
  );

  // Bench state
  group_model env[4];
  int errors;
  string test_name;
  string cases;
  longint core_cycle;
  int core_edge;
  int core_reset_edge;
  int cap_edge;
  int capture_idle_edge[4];
  int records_seen;
  bit verbose;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_TOGGLE,
    READY_STRETCH
  } ready_mode_e;

  ready_mode_e ready_mode;
  int ready_percent;
  int ready_low_cycles;
  int ready_high_cycles;
  int ready_count;

  logic [63:0] kat_table[128];
  word_t kat_user[128];
  word_t kat_parity[ROWS];
  logic [63:0] dr4_table[128];
  logic [63:0] dense_table[128];
  logic [63:0] sparse_table[128];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) $display("BENCH FAIL");
    $error("%t: %s", $realtime, message);
  endfunction

  // Link partners, results monitor and reset checks (clk_core)
  logic previous_stall;
  logic [63:0] previous_data;

  always @(posedge clk_core) begin
    logic valid;
    logic sop;
    logic cfg;
    word_t data;

    core_cycle++;
    if (!rst_core_n) begin
      core_edge = 0;
      core_reset_edge++;
    end else begin
      core_edge++;
      core_reset_edge = 0;
    end

    // Reset rules at the ports
    // The reset reaches the output registers through the synchronizer and registered stages
    if (!rst_core_n && core_reset_edge >= QUIET_EDGE) begin
      if (rpl_credit != 4'd0) fail("credit granted while rst_core_n is low");
      if (res_valid) fail("res_valid while rst_core_n is low");
    end
    if (rst_core_n && core_edge < FIRST_CREDIT_EDGE && rpl_credit != 4'd0)
      fail($sformatf("credit at clk_core edge %0d after the reset", core_edge));
    if (rst_core_n && core_edge == CREDITS_DONE_EDGE) begin
      for (int g = 0; g < 4; g++) begin
        if (env[g].credits_granted < CREDITS)
          fail($sformatf("group %0d: %0d credits by edge %0d after the reset", g, env[g].credits_granted,
                         CREDITS_DONE_EDGE));
      end
    end
    if (rst_core_n && core_edge > 2) begin
      if ($isunknown(res_valid) || $isunknown(rpl_credit)) fail("unknown value on res_valid or a credit");
    end

    // Results
    if (rst_core_n && core_edge > 1) begin
      if (previous_stall && (!res_valid || res_data !== previous_data))
        fail("res_data or res_valid changed while res_ready was low");
      if (res_valid && res_ready && $isunknown(res_data)) fail($sformatf("record with unknown bits: %h", res_data));
      else if (res_valid && res_ready) check_record(res_data);
      previous_stall = res_valid && !res_ready;
      previous_data = res_data;
    end else begin
      previous_stall = 1'b0;
    end

    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= $urandom_range(99) < ready_percent;
      READY_TOGGLE: res_ready <= ~res_ready;
      default: begin
        ready_count++;
        if (ready_count >= ready_low_cycles + ready_high_cycles) ready_count = 0;
        res_ready <= ready_count >= ready_low_cycles;
      end
    endcase

    // Link partners
    for (int g = 0; g < 4; g++) begin
      partner_step(g, valid, sop, cfg, data);
      rpl_valid[g] <= valid;
      rpl_sop[g] <= sop;
      rpl_cfg[g] <= cfg;
      rpl_data[g] <= data;
    end
  end

  // Capture pages that wait for this resync don't count
  function automatic bit capture_quiet(int g, link_item resync, int cycles);
    foreach (env[g].captures[i]) begin
      if (env[g].captures[i].resync != resync) return 0;
    end
    return env[g].capture_current == null && core_cycle - env[g].last_capture_cycle >= longint'(cycles);
  endfunction

  // One cycle of a link partner: credits, whole units, packets only between units
  function automatic void partner_step(int g, output logic valid, output logic sop, output logic cfg,
                                       output word_t data);
    group_model m;
    m = env[g];
    valid = 1'b0;
    sop = 1'($urandom_range(1));
    cfg = 1'($urandom_range(1));
    data = random_word();
    if (!rst_core_n) begin
      m.credits = 0;
      m.credits_granted = 0;
      m.current = null;
      return;
    end

    if (rpl_credit[g] === 1'b1) begin
      m.credits++;
      m.credits_granted++;
      if (m.credits > CREDITS) fail($sformatf("group %0d: partner holds %0d credits", g, m.credits));
    end

    if (m.current == null && m.links.size() > 0) begin
      link_item item;
      item = m.links[0];
      if (item.is_cfg) begin
        bit go;
        go = !item.hold;
        if (item.wait_capture_idle && !capture_quiet(g, item, RESYNC_QUIET)) go = 0;
        if (item.at_edge != 0) begin
          go = core_edge == item.at_edge - 1;
          if (core_edge >= item.at_edge) fail($sformatf("group %0d: packet for edge %0d missed", g, item.at_edge));
        end
        else if (go && m.gap_percent > 0 && $urandom_range(99) < m.gap_percent) go = 0;
        if (go) begin
          void'(m.links.pop_front());
          item.sent = 1;
          item.sent_cycle = core_cycle;
          valid = 1'b1;
          cfg = 1'b1;
          sop = 1'b0;
          data = item.words[0];
          return;
        end
      end else if ((item.ignore_credits || m.credits >= item.words.size()) && !item.hold &&
                   !(m.gap_percent > 0 && $urandom_range(99) < m.gap_percent)) begin
        void'(m.links.pop_front());
        item.sent = 1;
        item.sent_cycle = core_cycle;
        m.current = item;
        m.current_index = 0;
      end
    end

    if (m.current != null) begin
      valid = 1'b1;
      cfg = 1'b0;
      sop = m.current.page_start && m.current_index == 0;
      data = m.current.words[m.current_index];
      m.credits--;
      m.current_index++;
      if (m.current_index == m.current.words.size()) m.current = null;
    end
  endfunction

  // Capture devices (clk_cap)
  always @(posedge clk_cap) begin
    if (!rst_core_n || !rst_cap_n) cap_edge = 0;
    else cap_edge++;
    for (int g = 0; g < 4; g++) begin
      group_model m;
      logic valid;
      logic sop;
      word_t data;
      m = env[g];
      valid = 1'b0;
      sop = 1'($urandom_range(1));
      data = random_word();
      if (m.capture_current == null && m.captures.size() > 0) begin
        capture_page page;
        bit go;
        page = m.captures[0];
        go = page.released && !page.hold;
        if (page.resync != null &&
            !(page.resync.sent && core_cycle >= page.resync.sent_cycle + longint'(RESYNC_QUIET) + 10))
          go = 0;
        if (page.replay_first != null &&
            !(page.replay_first.sent && core_cycle >= page.replay_first.sent_cycle + longint'(page.lead)))
          go = 0;
        if (page.start_edge != 0 && cap_edge != page.start_edge - 1) begin
          if (go && cap_edge >= page.start_edge) fail($sformatf("group %0d: capture edge %0d missed", g, page.start_edge));
          go = 0;
        end
        if (go) begin
          void'(m.captures.pop_front());
          m.capture_current = page;
          m.capture_index = 0;
        end
      end
      if (m.capture_current != null && !(capture_idle_edge[g] != 0 && cap_edge == capture_idle_edge[g] - 1) &&
          !(m.capture_current.idle_percent > 0 && m.capture_index > 0 &&
            $urandom_range(99) < m.capture_current.idle_percent)) begin
        valid = 1'b1;
        data = m.capture_current.words[m.capture_index];
        sop = m.capture_current.sop[m.capture_index];
        m.capture_index++;
        m.capture_current.sent = m.capture_index;
        m.last_capture_cycle = core_cycle;
        if (m.capture_index == m.capture_current.length) m.capture_current = null;
      end
      cap_valid[g] <= valid;
      cap_sop[g] <= sop;
      cap_data[g] <= data;
    end
  end

  // Scoreboard
  // A group's bin records come in dump order and its other records in the order of their events.
  // A bin may pass records of events after its dump command, never one of an event before it.
  function automatic void check_record(logic [63:0] record);
    int g;
    bit bin;
    expected want;
    expected first;
    expected blocked;
    int first_split;
    int blocked_split;
    int splits[$];
    bit before_skip;
    records_seen++;
    g = int'(record[60:59]);
    // A lost report counts the skipped dumps whose packets have gone first. The records that the
    // rest of it counts are the next ones that the group's order allows.
    if (record[63:61] == 3'd4) begin
      int count;
      int skips;
      count = int'(record[58:43]);
      if (verbose) $display("%t: %s", $realtime, describe(record));
      if (steady_dumps()) begin
        if (env[g].since_report == 0)
          fail($sformatf("group %0d: a second lost-record report in a row, ahead of the bin that its dump had waiting: %s",
                         g, describe(record)));
        if (env[g].since_report == 1) env[g].reports_one_apart++;
      end
      env[g].since_report = 0;
      skips = env[g].skips_sent();
      if (skips > count) skips = count;
      if (skips > 0) begin
        env[g].report_skips(skips);
        env[g].skip_reports++;
        count -= skips;
        if (count == 0) return;
      end
      if (!env[g].lossy) begin
        fail($sformatf("unexpected lost-record report: %s (%0d skipped dumps sent)", describe(record), skips));
        return;
      end
      if (count == 0 || count > env[g].due()) begin
        fail($sformatf("group %0d: lost-record report for %0d records with %0d due: %h", g, count,
                       env[g].due(), record));
        return;
      end
      env[g].lose(count);
      env[g].lost_reported += count;
      env[g].lost_reports++;
      return;
    end

    bin = record[63:61] == 3'd3;
    want = null;
    first = null;
    blocked = null;
    first_split = 0;
    blocked_split = 0;
    before_skip = 0;
    foreach (env[g].records_taken[i]) begin
      int split;
      expected head;
      split = env[g].records_taken[i];
      head = bin ? env[g].due_bin(split) : env[g].due_record(split);
      if (head == null) continue;
      if (bin && head.after_records > split) begin
        if (blocked == null) begin
          blocked = env[g].due_record(split);
          blocked_split = split;
        end
        continue;
      end
      if (first == null) begin
        first = head;
        first_split = split;
      end
      if (head.fits(record)) begin
        if (want == null) want = head;
        splits.push_back(split + int'(!bin));
        if (!env[g].passes_skipped(split, bin)) before_skip = 1;
      end
    end
    if (first == null && blocked == null) begin
      fail($sformatf("unexpected record: %s", describe(record)));
      return;
    end
    env[g].delivered++;
    env[g].last_record_cycle = core_cycle;
    if (env[g].since_report >= 0) env[g].since_report++;
    if (verbose && !bin) $display("%t: %s", $realtime, describe(record));
    if (record[63:61] == 3'd2) begin
      env[g].compared_total += longint'(record[41:31]);
      env[g].waited_total += longint'(record[30:15]);
      env[g].pages_checked++;
    end
    if (want != null) begin
      if (!before_skip)
        fail($sformatf("group %0d: %s ahead of the lost-record report of a dump skipped before it", g,
                       describe(record)));
      env[g].take(splits);
    end else if (first != null) begin
      string range;
      range = first.status ? $sformatf(" (compared %0d..%0d, dropped %0d..%0d)", first.compared_low,
                                       first.compared_high, first.dropped_low, first.dropped_high) : "";
      fail($sformatf("group %0d record mismatch\n  got  %h %s\n  want %h %s%s", g, record, describe(record),
                     first.value, describe(first.value), range));
      env[g].take('{first_split + int'(!bin)});
    end else begin
      fail($sformatf("group %0d: bin record ahead of a record of an event before its dump\n  got  %h %s\n  due  %h %s",
                     g, record, describe(record), blocked.value, describe(blocked.value)));
      env[g].take('{blocked_split});
    end
    if (want == null) want = first;
    if (want != null && want.status && want.keep_counts) begin
      env[g].kept_compared = int'(record[41:31]);
      env[g].kept_dropped = int'(record[9:0]);
    end
  endfunction

  // Every group is inside its steady window, so each has a record waiting at its turn
  function automatic bit steady_dumps();
    for (int g = 0; g < 4; g++) if (!env[g].steady()) return 0;
    return 1;
  endfunction

  // Known answer from the model, checked before any traffic
  task automatic check_known_answer();
    word_t user[$];
    word_t parity[ROWS];
    group_model scratch;
    scratch = new(0);
    for (int j = 0; j < 128; j++) begin
      scratch.htable[j] = kat_table[j];
      user.push_back(kat_user[j]);
    end
    scratch.encode(user, 0, parity);
    for (int r = 0; r < ROWS; r++) begin
      if (parity[r] !== kat_parity[r])
        fail($sformatf("known answer: parity word %0d is %h, the model gives %h", r, parity[r], kat_parity[r]));
    end
    if (kat_parity[0] === 'x || kat_parity[0] == '0 || $isunknown(kat_parity[ROWS-1]))
      fail($sformatf("known answer for R = %0d not loaded from the cases folder", ROWS));
  endtask

  // Helpers for the tests
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_quiet(int settle = 300);
    longint start;
    bit busy;
    start = core_cycle;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int g = 0; g < 4; g++) if (!env[g].quiet()) busy = 1;
      if (core_cycle - start > DRAIN_LIMIT) begin
        for (int g = 0; g < 4; g++)
          fail($sformatf("watchdog: group %0d stuck with %0d link items, %0d capture pages, %0d records, %0d credits",
                         g, env[g].links.size(), env[g].captures.size() + (env[g].capture_current != null),
                         env[g].due(), env[g].credits));
        for (int g = 0; g < 4; g++) begin
          if (env[g].due() > 0) $display("  group %0d waits for %s", g, describe(env[g].first_due().value));
          if (env[g].skipped.size() > 0)
            $display("  group %0d waits for the reports of %0d skipped dumps", g, env[g].skipped.size());
        end
        finish_run();
      end
    end while (busy);
    core_cycles(settle);
  endtask

  task automatic load_table(int g, logic [63:0] table_in[128]);
    for (int j = 0; j < 128; j++) env[g].write_entry(j, table_in[j]);
  endtask

  // A table with one term per quarter in most columns; column 0 alone uses a private row per quarter
  function automatic void random_table(ref logic [63:0] table_out[128], input bit private_column0);
    int private_row[4];
    for (int k = 0; k < 4; k++) private_row[k] = $urandom_range(ROWS_PER_ROTATOR - 1);
    for (int j = 0; j < 128; j++) begin
      table_out[j] = '0;
      for (int k = 0; k < 4; k++) begin
        int row;
        if (j > 0 && $urandom_range(99) < 15) continue;
        row = $urandom_range(ROWS_PER_ROTATOR - 1);
        if (private_column0) begin
          if (j == 0) row = private_row[k];
          else if (row == private_row[k]) row = (row + 1) % ROWS_PER_ROTATOR;
        end
        table_out[j][16*k +: 16] = {1'b1, 4'(j), 3'(row), 1'(k), 7'($urandom_range(127))};
      end
    end
  endfunction

  task automatic release_both_resets(real hold_ps);
    #(hold_ps);
    rst_core_n = 1'b1;
    rst_cap_n = 1'b1;
  endtask

  // Core reset: the partner's credits go to zero and every expectation of the engine's state is cleared
  task automatic core_reset_now(real hold_ps, bit with_capture);
    int dropped;
    rst_core_n = 1'b0;
    if (with_capture) rst_cap_n = 1'b0;
    dropped = 0;
    for (int g = 0; g < 4; g++) begin
      foreach (env[g].records[i]) begin
        if (!env[g].records[i].status) fail($sformatf("group %0d: reset drops an expected %s", g,
                                                      describe(env[g].records[i].value)));
      end
      if (env[g].bin_records.size() > 0)
        fail($sformatf("group %0d: reset drops an expected %s", g, describe(env[g].bin_records[0].value)));
      if (env[g].skipped.size() > 0)
        fail($sformatf("group %0d: reset drops the lost-record reports of %0d skipped dumps", g,
                       env[g].skipped.size()));
      dropped += env[g].due();
      env[g].clear_records();
      env[g].links.delete();
      env[g].captures.delete();
      env[g].core_reset();
    end
    $display("%0t: core reset, %0d expected status records of interrupted pages dropped", $time, dropped);
    #(hold_ps);
    rst_core_n = 1'b1;
    if (with_capture) rst_cap_n = 1'b1;
  endtask

  // Format and resync for every group
  task automatic start_groups(int n, int s);
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(n, s);
      void'(env[g].resync());
    end
  endtask

  task automatic random_pages(int g, int count, int max_codewords);
    for (int p = 0; p < count; p++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 30) env[g].set_format($urandom_range(1, max_codewords), $urandom_range(0, 32));
      else if (choice < 35) env[g].set_format($urandom_range(1, max_codewords), $urandom_range(33, 63));
      if ($urandom_range(99) < 20) begin
        repeat ($urandom_range(1, 6)) env[g].write_entry($urandom_range(127), {$urandom(), $urandom()});
      end
      void'(env[g].page());
    end
  endtask

  task automatic dump_each_group();
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      wait_quiet(50);
    end
  endtask

  // One codeword in each of the 256 bins, in random order, as pages of N = 8 and S = 0. Bin k
  // takes 2k or 2k+1 failing bits and bin 255 takes 510 to 1,023, so every group of 16 bins is
  // touched and the group's next dump is as long as a dump can be.
  function automatic void every_bin(int g);
    int order[$];
    int level;
    int flips;
    level = env[g].error_level;
    flips = env[g].fixed_flips;
    for (int b = 0; b < BINS; b++) order.push_back(b);
    order.shuffle();
    env[g].set_format(8, 0);
    env[g].error_level = 4;
    for (int p = 0; p < BINS / 8; p++) begin
      env[g].begin_page();
      for (int c = 0; c < 8; c++) begin
        int b;
        b = order[8 * p + c];
        env[g].fixed_flips = b == BINS - 1 ? $urandom_range(510, 1023) : 2 * b + $urandom_range(1);
        env[g].add_codeword();
      end
      void'(env[g].end_page());
    end
    for (int b = 0; b < BINS; b++) begin
      if (env[g].histogram[b] == 0) fail($sformatf("group %0d: the bench's bin %0d is empty after every_bin", g, b));
    end
    env[g].error_level = level;
    env[g].fixed_flips = flips;
  endfunction

  // Tests
  task automatic test_random();
    logic [63:0] table_random[128];
    load_table(0, kat_table);
    load_table(1, dr4_table);
    load_table(2, dense_table);
    load_table(3, sparse_table);
    start_groups(2, 5);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int g = 0; g < 4; g++) begin
      env[g].gap_percent = 3;
      env[g].idle_percent = 4;
      random_pages(g, 4, 8);
    end
    wait_quiet();
    env[1].dump();

    // new tables between pages
    for (int g = 0; g < 4; g++) begin
      random_table(table_random, g[0]);
      load_table(g, table_random);
      random_pages(g, 4, 8);
    end
    wait_quiet();
    dump_each_group();
  endtask

  task automatic test_config();
    logic [63:0] table_now[128];
    link_item held[4];
    // all four links in lockstep from here
    for (int g = 0; g < 4; g++) begin
      if (g == 0) table_now = dr4_table;
      else random_table(table_now, 1);
      load_table(g, table_now);
      env[g].set_format(2, 0);
      void'(env[g].resync());
      env[g].begin_page();
      env[g].add_codeword();
      env[g].write_entry(0, {$urandom(), $urandom()});
      env[g].write_entry(127, {$urandom(), $urandom()});
      env[g].write_entry(5, '0);
      env[g].add_codeword();
      env[g].set_format(3, 5);
      void'(env[g].end_page());
      random_table(table_now, 1);
      load_table(g, table_now);
      void'(env[g].page());
      env[g].set_format(2, 0);
      env[g].begin_page();
      env[g].add_codeword();
      // one dump only: four at once could fill the fail log
      if (g == 0) env[g].dump();
      else env[g].set_format(3, 2);
      env[g].write_entry(0, env[g].htable[0] ^ 64'h0000_0000_0000_007F);
      env[g].add_codeword();
      void'(env[g].end_page());
      env[g].set_format(8, 32);
      void'(env[g].page());
      env[g].write_entry(64, {$urandom(), $urandom()});
      env[g].set_format(3, 1);
      void'(env[g].page());
      void'(env[g].page());
    end
    wait_quiet();

    // Codeword 1 of a page comes 100 cycles after the last word of codeword 0, so the comparator runs out of
    // replay words inside the page and must wait at the word that has not arrived
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(2, 0);
      env[g].begin_page();
      env[g].add_codeword();
      env[g].add_codeword();
      held[g] = env[g].links[$];
      held[g].hold = 1;
      void'(env[g].end_page());
      void'(env[g].page());
    end
    for (int g = 0; g < 4; g++) begin
      while (env[g].links[0] != held[g] || env[g].current != null) core_cycles(1);
    end
    core_cycles(100);
    for (int g = 0; g < 4; g++) held[g].hold = 0;
    wait_quiet();

    // One packet between every two units, which rewrites a table entry or the format in force,
    // while the capture streams pause at random. Reads and writes of the replay buffer then meet
    // in both banks, with the skid holding words of either bank.
    for (int g = 0; g < 4; g++) begin
      env[g].idle_percent = 15;
      for (int p = 0; p < 3; p++) begin
        env[g].set_format(8, 5);
        env[g].begin_page();
        for (int c = 0; c < 8; c++) begin
          if (c > 0) env[g].write_entry(16 * c + g, env[g].htable[16 * c + g]);
          env[g].add_codeword();
        end
        env[g].set_format(8, 5);
        void'(env[g].end_page());
      end
      env[g].idle_percent = 0;
    end
    wait_quiet();
    dump_each_group();
  endtask

  task automatic capture_progress_min(output int low, output int high);
    low = 1 << 30;
    high = 0;
    for (int g = 0; g < 4; g++) begin
      int sent;
      sent = env[g].capture_current != null ? env[g].capture_index : 0;
      if (sent < low) low = sent;
      if (sent > high) high = sent;
    end
  endtask

  task automatic test_core_reset();
    int reset_column[3] = '{2, 70, 127};
    load_table(0, kat_table);
    load_table(1, dr4_table);
    load_table(2, dense_table);
    load_table(3, sparse_table);
    start_groups(3, 4);
    for (int g = 0; g < 4; g++) random_pages(g, 2, 4);
    wait_quiet();

    // error-free page, interrupted in codeword 1
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 0;
      env[g].set_format(3, 0);
      void'(env[g].page(PAGE_LOST));
      void'(env[g].page(PAGE_LOST));
    end
    begin
      int low;
      int high;
      do begin
        @(posedge clk_cap);
        capture_progress_min(low, high);
      end while (low < 200);
    end
    #(core_period_ps * 0.37);
    core_reset_now(reset_ps + 0.25, 0);

    // packet sampled at edge 7 is ignored, the one at edge 8 is taken
    for (int g = 0; g < 4; g++) begin
      link_item early;
      link_item first;
      env[g].error_level = 1;
      early = env[g].packet({4'd1, 53'd0, 7'd5, 64'h8123_8123_8123_8123});
      early.at_edge = CONFIG_EDGE - 1;
      env[g].set_format(2, 3);
      first = env[g].links[$];
      first.at_edge = CONFIG_EDGE;
      void'(env[g].resync());
      env[g].gap_percent = 0;
      env[g].idle_percent = 0;
      for (int p = 0; p < 3; p++) void'(env[g].page());
      env[g].set_format(6, 32);
      for (int p = 0; p < 2; p++) void'(env[g].page());
    end
    wait_quiet();
    dump_each_group();

    // Resets while user words stream into the encoder, early, in the middle and at the last
    // column, each followed at once by traffic whose parity would show a stale pipeline
    foreach (reset_column[round]) begin
      for (int g = 0; g < 4; g++) begin
        env[g].error_level = 0;
        env[g].set_format(2, 0);
        void'(env[g].resync());
        void'(env[g].page(PAGE_LOST));
      end
      do @(posedge clk_core);
      while (!(env[0].current != null && env[0].current.page_start && env[0].current_index == reset_column[round]));
      #(core_period_ps * 0.23);
      core_reset_now(reset_ps + 0.25, 0);
      for (int g = 0; g < 4; g++) begin
        env[g].error_level = 1;
        env[g].set_format(1, 2);
        env[g].links[$].at_edge = CONFIG_EDGE;
        void'(env[g].resync());
        for (int p = 0; p < 3; p++) void'(env[g].page());
      end
      wait_quiet(20);
    end
    dump_each_group();
  endtask

  task automatic test_cap_reset();
    int low;
    int high;
    link_item held[4];
    load_table(0, dense_table);
    load_table(1, kat_table);
    load_table(2, sparse_table);
    load_table(3, dr4_table);
    start_groups(2, 0);
    for (int g = 0; g < 4; g++) random_pages(g, 2, 3);
    wait_quiet();

    // Reset in codeword 1 of a three-codeword page: codeword 0 counts, and the page ends on the
    // reset's gap marker. The reset's marker is written on its own ahead of the first word taken
    // after the release, so it counts nothing. Streams 2 and 3 send a word in the first accepted
    // clk_cap cycle, streams 0 and 1 stay idle there.
    for (int g = 0; g < 4; g++) begin
      expected status;
      env[g].set_format(3, 0);
      status = env[g].page(PAGE_GAP, CODEWORD_WORDS + 1, 2 * CODEWORD_WORDS - 1);
      status.dropped_low = 0;
      status.dropped_high = status.dropped_low;
      void'(env[g].page());
    end
    capture_idle_edge = '{CAPTURE_EDGE, CAPTURE_EDGE, 0, 0};
    do begin
      @(posedge clk_cap);
      capture_progress_min(low, high);
    end while (low < 230);
    if (high > 270) fail($sformatf("capture streams out of step: %0d..%0d words sent at the reset", low, high));
    #(cap_period_ps * 0.41);
    rst_cap_n = 1'b0;
    #(reset_ps + 0.25);
    rst_cap_n = 1'b1;
    wait_quiet();
    capture_idle_edge = '{default: 0};

    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      random_pages(g, 2, 3);
    end
    wait_quiet();

    // Reset of an idle, live group, with a start of page in the first accepted clk_cap cycle. The
    // reset's marker comes no later than that word and sends the group to wait with no record, so
    // the rest of the capture page is dropped and its replay page, sent only after it, is skipped.
    for (int g = 0; g < 4; g++) begin
      env[g].live = 0;
      env[g].stray_capture = 1;
      env[g].set_format(1, 7);
      void'(env[g].page());
      env[g].stray_capture = 0;
      held[g] = env[g].page_first;
      held[g].hold = 1;
      env[g].captures[0].replay_first = null;
      env[g].captures[0].hold = 1;
    end
    core_cycles(200);
    #(cap_period_ps * 0.29);
    rst_cap_n = 1'b0;
    #(reset_ps + 0.25);
    rst_cap_n = 1'b1;
    for (int g = 0; g < 4; g++) begin
      env[g].captures[0].start_edge = CAPTURE_EDGE;
      env[g].captures[0].hold = 0;
    end
    begin
      bit busy;
      do begin
        core_cycles(1);
        busy = 0;
        for (int g = 0; g < 4; g++) if (env[g].captures.size() > 0 || env[g].capture_current != null) busy = 1;
      end while (busy);
    end
    core_cycles(100);
    for (int g = 0; g < 4; g++) held[g].hold = 0;
    wait_quiet();

    // resync and recovery
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      random_pages(g, 1, 2);
    end
    wait_quiet();
    dump_each_group();
  endtask

  task automatic test_both_resets();
    load_table(0, dr4_table);
    load_table(1, dense_table);
    load_table(2, kat_table);
    load_table(3, sparse_table);
    for (int step = 0; step < 12; step++) begin
      int low;
      int high;
      for (int g = 0; g < 4; g++) begin
        env[g].set_format(1, 4);
        void'(env[g].resync());
        void'(env[g].page());
        void'(env[g].page());
        if (g == step % 4) env[g].dump();
      end
      wait_quiet(20);
      for (int g = 0; g < 4; g++) begin
        env[g].set_format(2, 0);
        env[g].error_level = 0;
        void'(env[g].page(PAGE_LOST));
        env[g].error_level = 1;
      end

      // sweep the reset's start over a capture word's crossing
      do begin
        @(posedge clk_cap);
        capture_progress_min(low, high);
      end while (low < 40);
      #(step * 347.0 * cap_period_ps / CAP_PERIOD_PS + 0.25);
      core_reset_now(reset_ps + (step % 3) * 333.0, 1);
      core_cycles(CREDITS_DONE_EDGE);
    end
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(1, 0);
      void'(env[g].resync());
      void'(env[g].page());
    end
    wait_quiet();
    dump_each_group();
  endtask

  task automatic test_lost_sop();
    link_item held[4];
    int ahead[4] = '{0, 12, 30, 50};
    load_table(0, dense_table);
    load_table(1, dr4_table);
    load_table(2, kat_table);
    load_table(3, sparse_table);
    start_groups(2, 3);
    for (int g = 0; g < 4; g++) begin
      env[g].stray_capture = 1;
      void'(env[g].page());
      // start of page removed; the next page of equal length is skipped
      void'(env[g].page(PAGE_NO_SOP));
      void'(env[g].page());
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      void'(env[g].page());
      void'(env[g].page());
      // start of page again inside codeword 1
      void'(env[g].page(PAGE_MISPLACED_SOP, 200 + g, 200 + g));
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      void'(env[g].page());
      // start of page on the first word of codeword 1: codeword 0 still counts
      void'(env[g].page(PAGE_MISPLACED_SOP, CODEWORD_WORDS, CODEWORD_WORDS));
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      env[g].set_format(1, 0);
      void'(env[g].page());
    end
    wait_quiet();

    // Capture page ahead of its replay words: the FIFO fills, drops and leaves a counted gap
    // marker. All four streams start in the same clk_cap cycle and nothing is read until the
    // replay words come, so every group must take the same words, and compared plus dropped
    // must be the whole page. The rounds move the FIFO pointers between fills.
    for (int round = 0; round < 4; round++) begin
      int total;
      total = 2 * CODEWORD_WORDS + 3;
      for (int g = 0; g < 4; g++) begin
        expected status;
        env[g].set_format(2, 3);
        status = env[g].page(PAGE_GAP, 56, 80);
        status.dropped_low = total - 80;
        status.dropped_high = total - 56;
        status.keep_counts = 1;
        env[g].kept_compared = -1;
        env[g].page_first.hold = 1;
        env[g].captures[$].replay_first = null;
        env[g].captures[$].hold = 1;
      end
      core_cycles(20);
      for (int g = 0; g < 4; g++) env[g].captures[0].hold = 0;
      begin
        bit busy;
        do begin
          core_cycles(1);
          busy = 0;
          for (int g = 0; g < 4; g++) if (env[g].captures.size() > 0 || env[g].capture_current != null) busy = 1;
        end while (busy);
      end
      core_cycles(50);
      for (int g = 0; g < 4; g++) env[g].links[0].hold = 0;
      wait_quiet();
      for (int g = 0; g < 4; g++) begin
        if (env[g].kept_compared + env[g].kept_dropped != total || env[g].kept_compared != env[0].kept_compared)
          fail($sformatf("FIFO overflow round %0d: group %0d compared %0d and dropped %0d of %0d, group 0 compared %0d",
                         round, g, env[g].kept_compared, env[g].kept_dropped, total, env[0].kept_compared));
      end
      for (int g = 0; g < 4; g++) begin
        void'(env[g].resync());
        env[g].set_format(1, 5 * round + 1);
        void'(env[g].page());
      end
      wait_quiet();
    end

    // A whole 1152-word capture page ahead of its replay words: more than 1023 words are dropped
    // before the marker, whose 10-bit count saturates.
    for (int g = 0; g < 4; g++) begin
      expected status;
      env[g].set_format(8, 32);
      status = env[g].page(PAGE_GAP, 56, 80);
      status.dropped_low = 1023;
      status.dropped_high = 1023;
      held[g] = env[g].page_first;
    end
    capture_ahead(held, -1);
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      env[g].set_format(1, 2);
      void'(env[g].page());
    end
    wait_quiet();

    // Capture pages that start with, or up to 50 cycles before, their replay words. The comparator
    // then reaches the parity words before they are written, and must wait for them. Twelve
    // one-codeword pages go through more than every parity slot of the group.
    for (int round = 0; round < 12; round++) begin
      for (int g = 0; g < 4; g++) begin
        env[g].set_format(1, 3);
        void'(env[g].page());
        held[g] = env[g].page_first;
      end
      capture_ahead(held, ahead[round % 4]);
    end
    dump_each_group();
  endtask

  // Send each group's last built capture page before its replay page: the replay words follow the
  // given number of core cycles later, or once the whole capture page is sent when it is negative.
  task automatic capture_ahead(link_item first[4], int cycles);
    for (int g = 0; g < 4; g++) begin
      first[g].hold = 1;
      env[g].captures[$].replay_first = null;
      env[g].captures[$].hold = 1;
    end
    core_cycles(20);
    for (int g = 0; g < 4; g++) env[g].captures[0].hold = 0;
    if (cycles < 0) begin
      bit busy;
      do begin
        core_cycles(1);
        busy = 0;
        for (int g = 0; g < 4; g++) if (env[g].captures.size() > 0 || env[g].capture_current != null) busy = 1;
      end while (busy);
      core_cycles(50);
    end else begin
      core_cycles(cycles);
    end
    for (int g = 0; g < 4; g++) first[g].hold = 0;
    wait_quiet();
  endtask

  task automatic test_stall();
    load_table(0, sparse_table);
    load_table(1, dense_table);
    load_table(2, dr4_table);
    load_table(3, kat_table);
    start_groups(2, 2);
    ready_mode = READY_TOGGLE;
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 2;
      random_pages(g, 3, 3);
    end
    wait_quiet();

    ready_mode = READY_STRETCH;
    ready_low_cycles = 1500;
    ready_high_cycles = 40;
    ready_count = 0;
    for (int g = 0; g < 4; g++) begin
      void'(env[g].page());
      if (g == 1) env[g].dump();
      void'(env[g].page());
      void'(env[g].page());
    end
    wait_quiet();
    ready_low_cycles = 200;
    ready_high_cycles = 20;
    env[2].dump();
    void'(env[2].page());
    wait_quiet();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    dump_each_group();
  endtask

  // Records are lost while res_ready is held low: each group's delivered records must keep their
  // order, and its lost reports must count exactly the records that did not come.
  task automatic test_lost_records();
    load_table(0, kat_table);
    load_table(1, dense_table);
    load_table(2, sparse_table);
    load_table(3, dr4_table);
    start_groups(1, 1);
    for (int g = 0; g < 4; g++) begin
      env[g].lossy = 1;
      env[g].error_level = 3;
    end
    ready_mode = READY_STRETCH;
    ready_low_cycles = 9000;
    ready_high_cycles = 300;
    ready_count = 0;
    for (int g = 0; g < 4; g++) begin
      if (g == 3) env[g].set_format(2, 0);
      repeat (g == 3 ? 45 : 130) void'(env[g].page());
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      $display("group %0d: %0d records delivered, %0d lost in %0d reports", g, env[g].delivered,
               env[g].lost_reported, env[g].lost_reports);
      if (env[g].lost_reported == 0) fail($sformatf("group %0d: no record was lost", g));
      env[g].lossy = 0;
      env[g].error_level = 1;
    end

    // the log drains, and the histograms still hold every codeword
    ready_mode = READY_ALWAYS;
    for (int g = 0; g < 4; g++) void'(env[g].page());
    wait_quiet();
    dump_each_group();

    // The bins of two groups meet a log that the dumps of the other two have filled, and the log
    // then frees a place now and then. A group's bins keep coming while its report waits, so every
    // report must come before the next bin delivered and count exactly the bins before it. The
    // groups swap roles in the second round, and the waits keep the dump spacing of the link rules.
    // A dump sends only the bins that hold codewords, so each round starts by filling every bin.
    for (int round = 0; round < 2; round++) begin
      int fill[2];
      int drop[2];
      fill = round == 0 ? '{0, 1} : '{2, 3};
      drop = round == 0 ? '{2, 3} : '{0, 1};
      ready_mode = READY_ALWAYS;
      for (int g = 0; g < 4; g++) every_bin(g);
      wait_quiet();
      dump_spacing();
      for (int g = 0; g < 4; g++) begin
        env[g].lossy = 1;
        env[g].lost_reported = 0;
        env[g].lost_reports = 0;
      end
      ready_mode = READY_RANDOM;
      ready_percent = 0;
      foreach (fill[i]) env[fill[i]].dump();
      core_cycles(700);
      foreach (drop[i]) env[drop[i]].dump();
      core_cycles(60);
      ready_percent = 20;
      wait_quiet();
      foreach (drop[i]) begin
        int g;
        g = drop[i];
        $display("group %0d: %0d bins lost in %0d reports", g, env[g].lost_reported, env[g].lost_reports);
        if (env[g].lost_reports < 2)
          fail($sformatf("group %0d: %0d lost-record reports during its dump", g, env[g].lost_reports));
      end
    end
    for (int g = 0; g < 4; g++) env[g].lossy = 0;
    ready_mode = READY_ALWAYS;
    dumps_together();
  endtask

  // Link rule 5 keeps a link's dumps 1,400 cycles apart
  task automatic dump_spacing();
    bit early;
    do begin
      early = 0;
      for (int g = 0; g < 4; g++) begin
        if (env[g].last_dump != null &&
            !(env[g].last_dump.sent && core_cycle >= env[g].last_dump.sent_cycle + longint'(DUMP_SPACING)))
          early = 1;
      end
      if (early) core_cycles(1);
    end while (early);
  endtask

  // Each link's held dump packet goes in the same cycle, once every link has it next
  task automatic release_dumps(link_item dumps[4]);
    bit ready;
    do begin
      core_cycles(1);
      ready = 1;
      for (int g = 0; g < 4; g++)
        if (env[g].current != null || env[g].links.size() == 0 || env[g].links[0] != dumps[g]) ready = 0;
    end while (!ready);
    for (int g = 0; g < 4; g++) dumps[g].hold = 0;
    core_cycles(2);
    for (int g = 0; g < 4; g++) begin
      if (!dumps[g].sent || dumps[g].sent_cycle != dumps[0].sent_cycle)
        fail($sformatf("group %0d: dump packet not sent with group 0's", g));
    end
  endtask

  // All four groups dump in one cycle with res_ready high, and each link goes on at once with
  // eight pages that fail in every codeword and spare unit. Each capture page starts 0 to 30
  // cycles after its replay words, and every bin holds a codeword, so pages complete while the
  // four dumps' 256 bins leave, and every record must still come.
  // Every codeword of these pages has 6 or 7 failing bits, so all of them go to bin 3. The
  // updates held during the dump then run back to back on one bin, and the second dump finds
  // an increment missing wherever the histogram's forwarding fails.
  task automatic dumps_together();
    localparam int PAGES = 8;
    link_item dumps[4];
    link_item firsts[4][PAGES];
    capture_page pages[4][PAGES];
    longint page_done[4][PAGES];
    longint last_bin[4];

    ready_mode = READY_ALWAYS;
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      every_bin(g);
      env[g].set_format(1, g % 3);
      void'(env[g].resync());
      void'(env[g].page());
      void'(env[g].page());
    end

    // The dumps follow the second page's replay words, so each dump meets that page's records
    // still queued behind the other groups' records
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      env[g].error_level = 4;
      for (int p = 0; p < PAGES; p++) begin
        env[g].fixed_flips = $urandom_range(6, 7);
        env[g].lead = $urandom_range(0, 30);
        void'(env[g].page());
        firsts[g][p] = env[g].page_first;
        pages[g][p] = env[g].page_capture;
        page_done[g][p] = 0;
        if (p > 0) firsts[g][p].hold = 1;
      end
    end
    release_dumps(dumps);

    // A page's replay words wait until the capture page before it has been sent. The loop also
    // notes the cycle in which each group's last bin of the dump came.
    for (int g = 0; g < 4; g++) last_bin[g] = 0;
    begin
      bit busy;
      longint start;
      start = core_cycle;
      do begin
        core_cycles(1);
        if (core_cycle - start > DRAIN_LIMIT) begin
          fail("watchdog: the pages or the bins of the four dumps never came");
          finish_run();
        end
        busy = 0;
        for (int g = 0; g < 4; g++) begin
          for (int p = 0; p < PAGES; p++) begin
            if (page_done[g][p] == 0 && pages[g][p].sent == pages[g][p].length) begin
              page_done[g][p] = core_cycle;
              if (p + 1 < PAGES) firsts[g][p + 1].hold = 0;
            end
            if (page_done[g][p] == 0) busy = 1;
          end
          if (last_bin[g] == 0 && env[g].bins_added == env[g].taken - env[g].records_taken[0])
            last_bin[g] = core_cycle;
          if (last_bin[g] == 0) busy = 1;
        end
      end while (busy);
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      int overlap;
      overlap = 0;
      for (int p = 0; p < PAGES; p++) if (page_done[g][p] + 50 < last_bin[g]) overlap++;
      $display("group %0d: last bin %0d cycles after the dump, %0d of %0d capture pages ended 50 cycles before it", g,
               last_bin[g] - dumps[g].sent_cycle, overlap, PAGES);
      if (overlap < 3) fail($sformatf("group %0d: only %0d pages ended while its dump's bins left", g, overlap));
    end

    // a second dump and one more page end the run
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      env[g].fixed_flips = $urandom_range(1, 40);
      env[g].lead = $urandom_range(0, 30);
      void'(env[g].page());
    end
    release_dumps(dumps);
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
      env[g].lead = 24;
    end
  endtask

  task automatic test_spare();
    load_table(0, kat_table);
    load_table(1, sparse_table);
    load_table(2, dense_table);
    load_table(3, dr4_table);
    start_groups(1, 32);
    for (int g = 0; g < 4; g++) begin
      if (g == 3) env[g].dump();
      for (int p = 0; p < 6; p++) void'(env[g].page());
      env[g].set_format(1, 45);
      void'(env[g].page());
      env[g].set_format(1, 1);
      void'(env[g].page());
      env[g].set_format(1, 32);
      void'(env[g].page());
    end
    wait_quiet();
    dump_each_group();

    // The design's bench already has the twelve runs that sign-off allows, so the bin boundaries
    // of the histogram follow the spare units in this run.
    histogram_bins();
  endtask

  // Fail counts on both sides of every bin boundary, each codeword alone in its group's dump.
  // Counts from 512 up are powers of two, each setting one bit of the count above bit 8.
  task automatic histogram_bins();
    int flips[16] = '{0, 1, 2, 3, 254, 255, 256, 509, 510, 511, 512, 1024, 2048, 4096, 8192, 16384};
    int bin[16] = '{0, 0, 1, 1, 127, 127, 128, 254, 255, 255, 255, 255, 255, 255, 255, 255};
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(1, 0);
      env[g].error_level = 4;
    end

    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < 4; g++) begin
        int index;
        index = 4 * round + g;
        env[g].fixed_flips = flips[index];
        void'(env[g].page());
        for (int b = 0; b < BINS; b++) begin
          if (env[g].histogram[b] != longint'(b == bin[index]))
            fail($sformatf("group %0d: the bench's bin %0d holds %0d after a codeword of %0d failing bits, bin %0d due",
                           g, b, env[g].histogram[b], flips[index], bin[index]));
        end
      end
      wait_quiet();
      dump_each_group();
    end

    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
    end
  endtask

  task automatic test_resync_stuck();
    link_item resyncs[4];
    load_table(0, dr4_table);
    load_table(1, kat_table);
    load_table(2, dense_table);
    load_table(3, sparse_table);
    start_groups(2, 0);
    for (int g = 0; g < 4; g++) void'(env[g].page());
    wait_quiet();

    // the device cuts page 1 short; the engine then holds every replay credit
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(4, 0);
      void'(env[g].page(PAGE_CUT, 300 + g, 300 + g));
      env[g].set_format(2, 0);
      void'(env[g].page());
      resyncs[g] = env[g].resync();
      resyncs[g].hold = 1;
      env[g].set_format(3, 6);
      void'(env[g].page());
      void'(env[g].page());
    end
    core_cycles(3000);
    for (int g = 0; g < 4; g++) begin
      if (env[g].credits != 0)
        fail($sformatf("group %0d: partner holds %0d credits with the replay buffer full", g, env[g].credits));
      if (env[g].links[0] != resyncs[g]) fail($sformatf("group %0d: partner not waiting at the resync", g));
    end
    for (int g = 0; g < 4; g++) resyncs[g].hold = 0;
    wait_quiet();
    dump_each_group();

    // a partner that breaks the credit rule: the second codeword of a page meets a full buffer
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(3, 0);
      void'(env[g].page());
      env[g].captures[$].hold = 1;
      env[g].set_format(2, 0);
      env[g].error_level = 0;
      env[g].begin_page(PAGE_OVERFLOW, 0, CODEWORD_WORDS);
      env[g].add_codeword();
      env[g].add_codeword();
      env[g].links[$].ignore_credits = 1;
      void'(env[g].end_page());
      env[g].error_level = 1;
    end
    begin
      bit busy;
      do begin
        core_cycles(1);
        busy = 0;
        for (int g = 0; g < 4; g++) if (env[g].links.size() > 0 || env[g].current != null) busy = 1;
      end while (busy);
    end
    core_cycles(20);
    for (int g = 0; g < 4; g++) env[g].captures[0].hold = 0;
    wait_quiet();

    // the partner's count is wrong now, and a core reset puts it right
    #(core_period_ps * 0.61);
    core_reset_now(reset_ps + 0.25, 0);
    core_cycles(CREDITS_DONE_EDGE);
    for (int g = 0; g < 4; g++) begin
      void'(env[g].resync());
      void'(env[g].page());
      env[g].dump();
      wait_quiet(20);
    end

    // One word over: four codewords fill the buffer with the capture page held, and the page's
    // single spare word comes without a credit. It must be dropped and the page flagged. Its unit
    // returns its credit when freed, so the partner is back at 512 without a reset.
    for (int g = 0; g < 4; g++) begin
      env[g].set_format(4, 1);
      env[g].error_level = 0;
      env[g].begin_page(PAGE_OVERFLOW, 0, 4 * CODEWORD_WORDS + 1);
      for (int c = 0; c < 4; c++) env[g].add_codeword();
      void'(env[g].end_page());
      env[g].links[$].ignore_credits = 1;
      env[g].captures[$].hold = 1;
      env[g].error_level = 1;
    end
    begin
      bit busy;
      do begin
        core_cycles(1);
        busy = 0;
        for (int g = 0; g < 4; g++) if (env[g].links.size() > 0 || env[g].current != null) busy = 1;
      end while (busy);
    end
    core_cycles(20);
    for (int g = 0; g < 4; g++) env[g].captures[0].hold = 0;
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      if (env[g].credits != CREDITS)
        fail($sformatf("group %0d: partner holds %0d credits after the dropped word's page, not %0d", g,
                       env[g].credits, CREDITS));
      void'(env[g].resync());
      env[g].set_format(2, 3);
      void'(env[g].page());
      void'(env[g].page());
    end
    wait_quiet();
    dump_each_group();
  endtask

  task automatic test_workload();
    load_table(0, dense_table);
    load_table(1, dr4_table);
    load_table(2, kat_table);
    load_table(3, sparse_table);
    start_groups(8, 32);
    for (int g = 0; g < 4; g++) begin
      env[g].lead = 40;
      for (int p = 0; p < 9; p++) begin
        if (p % 3 == 0) env[g].set_format(8, 32);
        else env[g].set_format($urandom_range(4, 8), $urandom_range(0, 32));
        void'(env[g].page());
      end
    end
    for (int g = 0; g < 4; g++) begin
      env[g].compared_total = 0;
      env[g].waited_total = 0;
    end
    wait_quiet();
    begin
      longint slowest;
      slowest = 1000;
      for (int g = 0; g < 4; g++) begin
        longint figure;
        figure = 1000 * env[g].compared_total / (env[g].compared_total + env[g].waited_total);
        $display("group %0d: %0d words compared, %0d waiting cycles", g, env[g].compared_total,
                 env[g].waited_total);
        // Every expected word is ready before its capture word here, so no capture word may wait
        if (env[g].waited_total != 0)
          fail($sformatf("group %0d: %0d waiting cycles in the sustained run", g, env[g].waited_total));
        if (figure < slowest) slowest = figure;
      end
      $display("FIGURE words_per_kcycle %0d", slowest);
      if (slowest < 1000) fail($sformatf("%0d words per 1000 cycles, below one word a cycle", slowest));
    end
    dump_each_group();
  endtask

  // Dumps at the limits of link rule 5, in all four groups at once with res_ready high. First the
  // longest dump, of 256 bins, with codewords completing behind it as fast as the capture streams
  // allow. Then dumps that a lagging comparator brings to the compare partition together (design
  // review MR-1): dump packets 1,405 cycles apart and 11 dump and resync packets waiting in each
  // group. The first dump of each bunch holds a codeword in every bin, so the longest dump runs
  // while the rest arrive.
  localparam int BUNCH_SPACING = 1405;
  localparam int BUNCH_WAITING = 11;
  localparam int BUNCH_DUMPS = 12;
  localparam int BUNCH_RELEASE = 600;
  localparam int BUNCH_PAGES = 16;
  localparam int RESYNC_IDLE = 212;

  task automatic test_bunched_dumps();
    link_item dumps[4];
    load_table(0, kat_table);
    load_table(1, dense_table);
    load_table(2, sparse_table);
    load_table(3, dr4_table);
    start_groups(1, 0);
    for (int g = 0; g < 4; g++) void'(env[g].page());
    wait_quiet();
    ready_mode = READY_ALWAYS;
    long_dump_backlog(0);
    held_capture_bunch();
    stuck_page_bunch();

    // a last dump and one page
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      few_flips(g);
      void'(env[g].page());
    end
    release_dumps(dumps);
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
      env[g].lead = 24;
    end
  endtask

  // 1 to 12 failing bits in each codeword of the next page, and its capture 0 to 30 cycles behind
  function automatic void few_flips(int g);
    env[g].error_level = 4;
    env[g].fixed_flips = $urandom_range(1, 12);
    env[g].lead = $urandom_range(0, 30);
  endfunction

  // The capture of one page is held while the link sends 11 dumps, with one more page after the
  // first dump, so the other ten wait behind that page's codeword. The capture is let go between
  // the 11th dump and a 12th, so the first dump sends its 256 bins while the bunch arrives, and
  // the 12th comes behind the same codeword before that dump has ended. Only then do the pages
  // that follow go out.
  task automatic held_capture_bunch();
    capture_page held[4];
    link_item dumps[4][BUNCH_DUMPS];
    longint released;
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      every_bin(g);
      env[g].set_format(1, 0);
      few_flips(g);
      void'(env[g].page());
      held[g] = env[g].page_capture;
      held[g].hold = 1;
      for (int k = 0; k < BUNCH_DUMPS; k++) begin
        env[g].dump();
        dumps[g][k] = env[g].last_dump;
        dumps[g][k].hold = 1;
        if (k == 0) begin
          few_flips(g);
          void'(env[g].page());
        end
      end
      for (int p = 0; p < BUNCH_PAGES; p++) begin
        few_flips(g);
        void'(env[g].page());
      end
    end
    send_spaced_dumps(dumps, BUNCH_WAITING - 1);
    core_cycles(BUNCH_RELEASE);
    released = core_cycle;
    for (int g = 0; g < 4; g++) held[g].hold = 0;
    $display("%t: held capture let go with %0d dumps waiting in each group", $realtime, BUNCH_WAITING);
    wait_spaced_dump(dumps, BUNCH_DUMPS - 1);
    wait_quiet();
    bunch_report("held capture", dumps, released);
  endtask

  // The device cuts a page of four codewords short, so its group waits for the missing words
  // while ten dumps arrive 1,405 cycles apart. The cut page's capture is held until the last dump
  // has gone, and the resync follows 212 idle capture cycles after its last word. The abort
  // then sends the ten dumps to the compare partition together.
  task automatic stuck_page_bunch();
    capture_page cut[4];
    link_item dumps[4][BUNCH_DUMPS];
    link_item resyncs[4];
    bit waiting[4];
    bit busy;
    longint released;
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      every_bin(g);
      env[g].set_format(4, 0);
      few_flips(g);
      void'(env[g].page(PAGE_CUT, 300 + g, 300 + g));
      cut[g] = env[g].page_capture;
      cut[g].hold = 1;
      for (int k = 0; k < BUNCH_WAITING - 1; k++) begin
        env[g].dump();
        dumps[g][k] = env[g].last_dump;
        dumps[g][k].hold = 1;
      end
      for (int k = BUNCH_WAITING - 1; k < BUNCH_DUMPS; k++) dumps[g][k] = null;
      resyncs[g] = env[g].resync();
      resyncs[g].hold = 1;
      env[g].set_format(1, 0);
      for (int p = 0; p < BUNCH_PAGES; p++) begin
        few_flips(g);
        void'(env[g].page());
      end
    end
    send_spaced_dumps(dumps, BUNCH_WAITING - 2);
    core_cycles(20);
    for (int g = 0; g < 4; g++) begin
      if (env[g].credits != 0)
        fail($sformatf("group %0d: partner holds %0d credits while the cut page waits", g, env[g].credits));
      cut[g].hold = 0;
      waiting[g] = 1;
    end

    // each resync goes once its capture stream has been idle for RESYNC_IDLE cycles
    do begin
      core_cycles(1);
      busy = 0;
      for (int g = 0; g < 4; g++) begin
        if (!waiting[g]) continue;
        if (cut[g].sent == cut[g].length && env[g].capture_current == null &&
            core_cycle - env[g].last_capture_cycle >= longint'(RESYNC_IDLE - 1)) begin
          resyncs[g].hold = 0;
          waiting[g] = 0;
        end else begin
          busy = 1;
        end
      end
    end while (busy);
    core_cycles(2);
    released = core_cycle;
    for (int g = 0; g < 4; g++) begin
      longint idle;
      idle = resyncs[g].sent_cycle - env[g].last_capture_cycle;
      $display("group %0d: resync %0d cycles after the cut page's last capture word", g, idle);
      if (!resyncs[g].sent || idle < longint'(RESYNC_QUIET) || idle > longint'(RESYNC_IDLE) + 2)
        fail($sformatf("group %0d: resync not sent %0d cycles after the capture stopped", g, RESYNC_IDLE));
    end
    wait_quiet();
    bunch_report("cut page", dumps, released);
  endtask

  // Each dump of a bunch leaves in the same cycle on all four links, BUNCH_SPACING cycles after
  // the one before it. A null entry ends a bunch early. The task returns once dump last has gone.
  task automatic send_spaced_dumps(link_item dumps[4][BUNCH_DUMPS], int last);
    link_item first[4];
    longint offset;
    for (int g = 0; g < 4; g++) first[g] = dumps[g][0];
    release_dumps(first);
    offset = longint'(core_edge) - core_cycle;
    for (int k = 1; k < BUNCH_DUMPS; k++) begin
      if (dumps[0][k] == null) break;
      for (int g = 0; g < 4; g++) begin
        dumps[g][k].at_edge = int'(dumps[0][0].sent_cycle + longint'(k * BUNCH_SPACING) + offset + 1);
        dumps[g][k].hold = 0;
      end
    end
    for (int k = 1; k <= last; k++) wait_spaced_dump(dumps, k);
  endtask

  task automatic wait_spaced_dump(link_item dumps[4][BUNCH_DUMPS], int k);
    while (!dumps[0][k].sent && core_cycle < dumps[0][0].sent_cycle + longint'(k * BUNCH_SPACING + 10))
      core_cycles(1);
    core_cycles(1);
    for (int g = 0; g < 4; g++) begin
      if (!dumps[g][k].sent || dumps[g][k].sent_cycle - dumps[g][k - 1].sent_cycle != longint'(BUNCH_SPACING))
        fail($sformatf("group %0d: dump %0d of the bunch not sent %0d cycles after the one before", g, k,
                       BUNCH_SPACING));
    end
  endtask

  task automatic bunch_report(string what, link_item dumps[4][BUNCH_DUMPS], longint released);
    for (int g = 0; g < 4; g++) begin
      int count;
      count = 0;
      for (int k = 0; k < BUNCH_DUMPS; k++) if (dumps[g][k] != null) count++;
      $display("group %0d, %s: %0d dumps %0d cycles apart, last record %0d cycles after the release", g, what, count,
               BUNCH_SPACING, env[g].last_record_cycle - released);
    end
  endtask

  // A dump of 256 bins in all four groups at once, with pages of one codeword and one spare word
  // compared back to back behind it. The first page's capture goes out BACKLOG_LEAD cycles before
  // its replay words and the dump packet ahead of them, so the comparator starts with a backlog
  // in the capture FIFO and runs at one word a cycle until it is used up. As many codewords as
  // the capture streams can bring then wait in each histogram while the dump runs. With stalled
  // set, res_ready is held low from the start, so the fail log is full when the dump starts, and
  // it then follows 1, 1, 1, 1, 0, which leaves a group one bin in five cycles. The records lost
  // meanwhile are counted by the lost-record reports.
  localparam int BACKLOG_PAGES = 12;
  // A lead of 63 cycles overflows the capture FIFO, so we stay well short of it
  localparam int BACKLOG_LEAD = 48;
  localparam int BACKLOG_MARGIN = 40;
  localparam int BACKLOG_LEAST = 6;

  task automatic long_dump_backlog(bit stalled);
    link_item dumps[4];
    capture_page pages[4][BACKLOG_PAGES];
    longint page_done[4][BACKLOG_PAGES];
    longint last_bin[4];
    bit busy;
    dump_spacing();
    if (stalled) begin
      for (int g = 0; g < 4; g++) begin
        env[g].lossy = 1;
        env[g].lost_reported = 0;
        env[g].lost_reports = 0;
      end
      ready_mode = READY_RANDOM;
      ready_percent = 0;
    end
    for (int g = 0; g < 4; g++) begin
      every_bin(g);
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      env[g].set_format(1, 1);
      for (int p = 0; p < BACKLOG_PAGES; p++) begin
        few_flips(g);
        void'(env[g].page());
        pages[g][p] = env[g].page_capture;
        pages[g][p].replay_first = null;
      end
      pages[g][0].hold = 1;
    end

    // every group idle at its dump, then the backlog and the dump
    do begin
      core_cycles(1);
      busy = 0;
      for (int g = 0; g < 4; g++) begin
        if (env[g].links[0] != dumps[g] || env[g].current != null || env[g].captures[0] != pages[g][0] ||
            env[g].capture_current != null) busy = 1;
      end
    end while (busy);
    core_cycles(100);
    for (int g = 0; g < 4; g++) pages[g][0].hold = 0;
    core_cycles(BACKLOG_LEAD);
    if (stalled) begin
      ready_mode = READY_STRETCH;
      ready_low_cycles = 1;
      ready_high_cycles = 4;
      ready_count = 0;
    end
    release_dumps(dumps);

    // The last bin of a dump is known only with no record lost
    for (int g = 0; g < 4; g++) begin
      last_bin[g] = 0;
      for (int p = 0; p < BACKLOG_PAGES; p++) page_done[g][p] = 0;
    end
    do begin
      core_cycles(1);
      busy = 0;
      for (int g = 0; g < 4; g++) begin
        if (!stalled && last_bin[g] == 0 && env[g].bins_added == env[g].taken - env[g].records_taken[0])
          last_bin[g] = core_cycle;
        for (int p = 0; p < BACKLOG_PAGES; p++) begin
          if (page_done[g][p] == 0 && pages[g][p].sent == pages[g][p].length) page_done[g][p] = core_cycle;
          if (page_done[g][p] == 0) busy = 1;
        end
      end
    end while (busy);
    core_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      int during;
      if (stalled) begin
        $display("group %0d: %0d records lost in %0d reports around the stalled dump", g, env[g].lost_reported,
                 env[g].lost_reports);
        if (env[g].lost_reports == 0) fail($sformatf("group %0d: no record lost while its dump was stalled", g));
        env[g].lossy = 0;
        continue;
      end
      during = 0;
      for (int p = 0; p < BACKLOG_PAGES; p++) begin
        if (page_done[g][p] + longint'(BACKLOG_MARGIN) < last_bin[g]) during++;
      end
      $display("group %0d: last bin %0d cycles after the dump, %0d capture pages ended %0d cycles before it", g,
               last_bin[g] - dumps[g].sent_cycle, during, BACKLOG_MARGIN);
      if (during < BACKLOG_LEAST)
        fail($sformatf("group %0d: only %0d pages ended while its dump ran, not %0d", g, during, BACKLOG_LEAST));
    end
  endtask

  // The long dump with a capture backlog while the results stream stalls. Histogram updates and
  // dumps must all be taken, so the next dump, with res_ready back at 1, holds exactly the
  // codewords of the pages that completed during the stalled one.
  task automatic test_stalled_dumps();
    link_item dumps[4];
    load_table(0, sparse_table);
    load_table(1, kat_table);
    load_table(2, dr4_table);
    load_table(3, dense_table);
    start_groups(1, 0);
    for (int g = 0; g < 4; g++) void'(env[g].page());
    wait_quiet();
    long_dump_backlog(1);

    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      few_flips(g);
      void'(env[g].page());
    end
    release_dumps(dumps);
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
      env[g].lead = 24;
    end
  endtask

  // After a core reset the histograms are cleared for 256 cycles. A dump sent as the first packet
  // that the replay port takes reaches its histogram during the clear and must wait until it has
  // ended, so it shows only bin 255 with no codeword, whatever the bins held before the reset.
  task automatic test_reset_dump();
    int flips[6] = '{3, 40, 300, 510, 777, 1023};
    load_table(0, dr4_table);
    load_table(1, sparse_table);
    load_table(2, kat_table);
    load_table(3, dense_table);
    start_groups(1, 0);
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 4;
      foreach (flips[i]) begin
        env[g].fixed_flips = flips[(i + g) % 6];
        void'(env[g].page());
      end
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      if (env[g].histogram[BINS - 1] != 3)
        fail($sformatf("group %0d: the bench's bin 255 holds %0d before the reset", g, env[g].histogram[BINS - 1]));
    end

    #(core_period_ps * 0.37);
    core_reset_now(reset_ps + 0.25, 0);
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      env[g].last_dump.at_edge = CONFIG_EDGE;
      env[g].set_format(1, 0);
      void'(env[g].resync());
      foreach (flips[i]) begin
        env[g].fixed_flips = flips[(i + g + 3) % 6];
        void'(env[g].page());
      end
    end
    wait_quiet();
    dump_spacing();
    dump_each_group();
  endtask

  // Dumps closer than link rule 5 allows, in all four groups at once with res_ready high. Each
  // group dumps 256 bins, and two bursts of dump packets in consecutive link slots arrive while
  // that dump runs. The first finds no codeword waiting, so the dumps past the 31st at the head are
  // skipped. A page then completes behind it, and the second burst finds that page's codeword
  // waiting, so the dumps past the 15th behind it are skipped. Every group goes past both limits,
  // since each lane has counters of its own. The dumps taken after each burst, and the one that
  // ends the test, show that the skips took no dump number. A skipped dump always follows taken
  // dumps at the same place, so its own interval is empty and the next taken dump holds every
  // codeword since then.
  //
  // While all four long dumps run, each group's turn comes every fourth cycle and its dump makes a
  // bin every second cycle, so a record is always waiting at the turn. A burst of five skips or
  // more grows the lost count again before the next turn after the group's report, so the waiting
  // record must go first and the next report follow it. Each group gets such a burst.
  localparam int OVERRUN_START = 40;
  // The window leaves out the first and last bins of the long dumps, where a group can still
  // find its bin not ready or the other groups idle
  localparam int STEADY_MARGIN = 4;
  localparam int OVERRUN_SETTLE = 40;
  localparam int OVERRUN_WINDOW = 100;
  localparam int OVERRUN_MARGIN = 200;

  bit design_checks_held;

  task automatic test_dump_overrun();
    int head_count[4] = '{32, 38, 36, 40};
    int behind_count[4] = '{20, 16, 17, 24};
    link_item dumps[4];
    link_item head_burst[4][$];
    link_item behind_burst[4][$];
    capture_page behind_page[4];
    int long_bins[4];
    longint last_bin[4];
    longint start;
    bit busy;
    load_table(0, dense_table);
    load_table(1, sparse_table);
    load_table(2, kat_table);
    load_table(3, dr4_table);
    start_groups(1, 0);
    for (int g = 0; g < 4; g++) void'(env[g].page());
    wait_quiet();
    ready_mode = READY_ALWAYS;
    dump_spacing();
    for (int g = 0; g < 4; g++) every_bin(g);
    wait_quiet(20);

    // long dump, first burst, page, second burst, page
    for (int g = 0; g < 4; g++) begin
      env[g].steady_first = env[g].bins_added + STEADY_MARGIN;
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      long_bins[g] = env[g].bins_added;
      env[g].steady_end = long_bins[g] - STEADY_MARGIN;
      env[g].reports_one_apart = 0;
      env[g].hold_histogram();
      repeat (head_count[g]) begin
        env[g].dump();
        env[g].last_dump.hold = 1;
        head_burst[g].push_back(env[g].last_dump);
      end
      env[g].set_format(1, 0);
      few_flips(g);
      void'(env[g].page());
      behind_page[g] = env[g].page_capture;
      repeat (behind_count[g]) begin
        env[g].dump();
        env[g].last_dump.hold = 1;
        behind_burst[g].push_back(env[g].last_dump);
      end
      few_flips(g);
      void'(env[g].page());
      env[g].release_histogram();
    end
    release_dumps(dumps);
    core_cycles(OVERRUN_START);
    send_burst(head_burst);

    // The second burst goes once each page behind the first has been compared. Sent earlier, it
    // would wait in the group's page queue, which holds 16 entries.
    start = core_cycle;
    do begin
      core_cycles(1);
      busy = 0;
      for (int g = 0; g < 4; g++) if (behind_page[g].sent != behind_page[g].length) busy = 1;
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail("watchdog: the page between the bursts was never sent");
        finish_run();
      end
    end while (busy);
    core_cycles(OVERRUN_SETTLE);
    send_burst(behind_burst);

    // The long dump must still run when the second burst has reached the histogram. Its last bin
    // is written well after the last skip, so every report of a skipped dump has come by then.
    for (int g = 0; g < 4; g++) last_bin[g] = 0;
    start = core_cycle;
    do begin
      core_cycles(1);
      busy = 0;
      for (int g = 0; g < 4; g++) begin
        if (last_bin[g] == 0 && env[g].taken - env[g].records_taken[0] >= long_bins[g]) begin
          last_bin[g] = core_cycle;
          if (env[g].skipped.size() > 0) begin
            fail($sformatf("group %0d: %0d skipped dumps not reported by the long dump's last bin", g,
                           env[g].skipped.size()));
            finish_run();
          end
        end
        if (last_bin[g] == 0) busy = 1;
      end
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail("watchdog: the long dumps never ended");
        finish_run();
      end
    end while (busy);
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      int skips;
      longint after;
      skips = (head_count[g] > DUMPS_HEAD_MAX ? head_count[g] - DUMPS_HEAD_MAX : 0) +
              (behind_count[g] > DUMPS_BEHIND_MAX ? behind_count[g] - DUMPS_BEHIND_MAX : 0);
      after = last_bin[g] - behind_burst[g][$].sent_cycle;
      $display("group %0d: %0d dumps at the head and %0d behind a codeword, %0d skipped in %0d lost-record reports, long dump ended %0d cycles after the last burst",
               g, head_count[g], behind_count[g], env[g].skips_reported, env[g].skip_reports, after);
      if (env[g].skips_reported != skips)
        fail($sformatf("group %0d: %0d dumps reported as skipped, %0d due", g, env[g].skips_reported, skips));
      if (after < longint'(OVERRUN_MARGIN))
        fail($sformatf("group %0d: the long dump ended only %0d cycles after the last burst", g, after));
      $display("group %0d: %0d lost-record reports one record after the previous one in the steady window", g,
               env[g].reports_one_apart);
      if (env[g].reports_one_apart == 0)
        fail($sformatf("group %0d: no report followed its previous one by a single record, so a waiting record's turn went unchecked",
                       g));
      env[g].steady_end = 0;
    end

    // a last dump and one page
    dump_spacing();
    for (int g = 0; g < 4; g++) begin
      env[g].dump();
      dumps[g] = env[g].last_dump;
      dumps[g].hold = 1;
      few_flips(g);
      void'(env[g].page());
    end
    release_dumps(dumps);
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
      env[g].lead = 24;
    end
  endtask

  // Each group's held dump packets leave in consecutive link slots from one cycle on all four
  // links. The design's assertions are held off meanwhile, because its histogram flags each
  // skipped dump as a broken link rule.
  task automatic send_burst(link_item burst[4][$]);
    bit ready;
    int longest;
    do begin
      core_cycles(1);
      ready = 1;
      for (int g = 0; g < 4; g++)
        if (env[g].current != null || env[g].links.size() == 0 || env[g].links[0] != burst[g][0]) ready = 0;
    end while (!ready);
    $assertoff(0, dut);
    design_checks_held = 1;
    longest = 0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < burst[g].size(); i++) burst[g][i].hold = 0;
      if (burst[g].size() > longest) longest = burst[g].size();
    end
    core_cycles(longest + 2);
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < burst[g].size(); i++) begin
        if (!burst[g][i].sent || burst[g][i].sent_cycle != burst[0][0].sent_cycle + longint'(i)) begin
          fail($sformatf("group %0d: dump %0d of the burst not sent in its link slot", g, i));
          break;
        end
      end
    end
    core_cycles(OVERRUN_WINDOW);
    design_checks_held = 0;
    $asserton(0, dut);
  endtask

  // The next test of a run starts from the bench's defaults, and its first dump keeps rule 5
  task automatic between_tests();
    ready_mode = READY_ALWAYS;
    capture_idle_edge = '{default: 0};
    for (int g = 0; g < 4; g++) begin
      env[g].gap_percent = 0;
      env[g].idle_percent = 0;
      env[g].error_level = 1;
      env[g].fixed_flips = 1;
      env[g].lead = 24;
      env[g].stray_capture = 0;
      env[g].lossy = 0;
    end
    wait_quiet(20);
    dump_spacing();
  endtask

  task automatic finish_run();
    for (int g = 0; g < 4; g++) begin
      if (env[g].due() > 0)
        fail($sformatf("group %0d: %0d expected records never came, first %s", g, env[g].due(),
                       describe(env[g].first_due().value)));
      if (env[g].skipped.size() > 0)
        fail($sformatf("group %0d: %0d skipped dumps never reported as lost records", g, env[g].skipped.size()));
      if (env[g].links.size() > 0 || env[g].captures.size() > 0)
        fail($sformatf("group %0d: stimulus left unsent", g));
      if (env[g].credits != CREDITS)
        fail($sformatf("group %0d: partner holds %0d credits at the end, not %0d", g, env[g].credits, CREDITS));
    end
`ifdef EDE_INNER_CHECKS
    inner_finish();
`endif
    $display("%s: %0d records checked, %0d core cycles, %0d errors", test_name, records_seen, core_cycle, errors);
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endtask

`ifdef EDE_INNER_CHECKS
`include "ede_tb_inner.svh"
`endif

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    #(limit_ns * 1000.0);
    fail("watchdog: the run took too long");
    finish_run();
  end

  // The design's assertions see the random or unknown start state until the power-up reset has
  // reached every partition, so they are held off until 20 core cycles after its release.
  initial $assertoff(0, dut);

  initial begin
    int seed;
    errors = 0;
    records_seen = 0;
    core_cycle = 0;
    core_edge = 0;
    core_reset_edge = 0;
    cap_edge = 0;
    capture_idle_edge = '{default: 0};
    previous_stall = 1'b0;
    previous_data = '0;
    design_checks_held = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_low_cycles = 0;
    ready_high_cycles = 1;
    ready_count = 0;
    res_ready = 1'b0;
    rpl_valid = '0;
    rpl_sop = '0;
    rpl_cfg = '0;
    cap_valid = '0;
    cap_sop = '0;
    for (int g = 0; g < 4; g++) begin
      env[g] = new(g);
      rpl_data[g] = '0;
      cap_data[g] = '0;
    end
    rst_core_n = 1'b0;
    rst_cap_n = 1'b0;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $readmemh({cases, "/kat_htable.hex"}, kat_table);
    $readmemh({cases, "/kat_user.hex"}, kat_user);
    $readmemh($sformatf("%s/kat_parity_r%0d.hex", cases, ROWS), kat_parity);
    $readmemh({cases, "/htable_dr4.hex"}, dr4_table);
    $readmemh({cases, "/htable_dense.hex"}, dense_table);
    $readmemh({cases, "/htable_sparse.hex"}, sparse_table);
    check_known_answer();
    $display("test %s, seed %0d, core period %0.1f ps", test_name, seed, core_period_ps);

    // power-up reset of both domains
    #(reset_ps > 30000.0 ? reset_ps + 0.25 : 30000.25);
    release_both_resets(0.0);
    core_cycles(20);
    $asserton(0, dut);

    // A run may name several tests, separated by commas, which follow one another
    begin
      string tests[$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (tests[t]) begin
        if (t > 0) begin
          between_tests();
          $display("%t: test %s", $realtime, tests[t]);
        end
        case (tests[t])
          "random": test_random();
          "config": test_config();
          "core_reset": test_core_reset();
          "cap_reset": test_cap_reset();
          "both_resets": test_both_resets();
          "lost_sop": test_lost_sop();
          "stall": test_stall();
          "spare": test_spare();
          "lost_records": test_lost_records();
          "bunched_dumps": test_bunched_dumps();
          "stalled_dumps": test_stalled_dumps();
          "reset_dump": test_reset_dump();
          "dump_overrun": test_dump_overrun();
          "resync_stuck": test_resync_stuck();
          "workload": test_workload();
`ifdef EDE_INNER_CHECKS
          "saturation": test_saturation();
`endif
          default: fail($sformatf("unknown test %s", tests[t]));
        endcase
      end
    end
    finish_run();
  end

endmodule
