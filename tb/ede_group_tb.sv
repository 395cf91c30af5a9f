// Self-checking testbench of the channel group at its own ports
`timescale 1ps / 1fs

module ede_group_tb;
  import ede_tb_pkg::word_t;
  import ede_tb_pkg::random_word;
  import ede_tb_pkg::ROWS;
  import ede_tb_pkg::ROWS_PER_ROTATOR;
  import ede_tb_pkg::USER_WORDS;
  import ede_tb_pkg::CODEWORD_WORDS;
  import ede_tb_pkg::CREDITS;
  import ede_group_tb_pkg::*;

  localparam int RESET_EDGES = 6;
  localparam int CONFIG_EDGE = 2;
  localparam int HUNT_IDLE = 17;
  localparam int RESYNC_GAP = 80;
  localparam int READY_DELAY = 4;
  localparam int TESTER_IDLE = 212;
  localparam int TESTER_GAP = 200;
  localparam longint DRAIN_LIMIT = 40000;

  // Clock
  real period_ps;
  logic clk_core;

  initial begin
    real period_ns;
    period_ps = 941.0;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = period_ns * 1000.0;
    clk_core = 1'b0;
    forever #(period_ps / 2.0) clk_core = ~clk_core;
  end

  // Design under test
  logic         rst_core_n;
  logic         rpl_valid;
  logic         rpl_sop;
  logic [2:0]   rpl_cmd;
  word_t        rpl_data;
  logic         rpl_credit;
  logic         cap_valid;
  logic [1:0]   cap_tag;
  word_t        cap_data;
  logic         cap_ready;
  logic         mis_valid;
  logic [2:0]   mis_kind;
  word_t        mis_data;
  logic [23:0]  scan_out;

  ede_group dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rpl_valid(rpl_valid),
    .rpl_sop(rpl_sop),
    .rpl_cmd(rpl_cmd),
    .rpl_data(rpl_data),
    .rpl_credit(rpl_credit),
    .cap_valid(cap_valid),
    .cap_tag(cap_tag),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .mis_valid(mis_valid),
    .mis_kind(mis_kind),
    .mis_data(mis_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // Bench state
  group_env env;
  int errors;
  string test_name;
  string cases;
  bit verbose;
  bit trace;
  longint words_checked;
  longint records_checked;
  longint waited_total;
  longint waits_checked;
  longint ready_checked;
  longint aborts_timed;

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

  // Cycles are numbered by the rising edge that starts them. The drivers run at the falling edge of
  // cycle core_cycle, and the checkers at the rising edge that ends a cycle. core_edge counts the
  // edges since the last release of rst_core_n, reset_edge the edges at which it was low.
  longint core_cycle;
  int core_edge;
  int reset_edge;
  bit judging;

  // Credit model. It counts the credits granted since the release against those that may and those
  // that must have been returned by now.
  typedef struct {
    longint at;
    int amount;
  } credit_event_t;

  longint credit_base;
  longint granted_total;
  longint possible_total;
  longint certain_total;
  credit_event_t possible_events[$];
  credit_event_t certain_events[$];

  function automatic void credit_event(bit certain, longint at, int amount);
    credit_event_t event_item;
    event_item.at = at;
    event_item.amount = amount;
    if (trace) $display("credit event %0s at %0d of %0d", certain ? "certain" : "possible", at, amount);
    if (certain) certain_events.push_back(event_item);
    else possible_events.push_back(event_item);
  endfunction

  // Skid model. While every item that entered since the skid was last known empty is one that will be
  // compared, each pop shows as an XOR word, so the occupancy is exact.
  bit skid_known;
  longint skid_entered;
  longint skid_popped;
  longint entry_cycles[$];
  int occupancy;
  int occupancy_before;

  // Capture items to be compared, in order, with their port cycles
  longint compare_cycles[$];
  bit compare_first[$];
  longint hunt_cycle;

  // Waiting cycles of the page being compared. After a resync inside a page, the first start of
  // page can sit in hunt until the rest of that page is freed, which the port does not time. Waits
  // before the page's first XOR word then count as a range.
  longint wait_count;
  bit wait_valid;
  bit wait_hold;
  longint wait_early;

  function automatic void skid_restart();
    skid_known = 1;
    skid_entered = 0;
    skid_popped = 0;
    entry_cycles.delete();
    occupancy = 0;
    occupancy_before = 0;
    wait_count = 0;
    wait_valid = 1;
    wait_hold = 0;
    wait_early = 0;
  endfunction

  function automatic void models_reset();
    credit_base = core_cycle;
    granted_total = 0;
    possible_total = 0;
    certain_total = 0;
    possible_events.delete();
    certain_events.delete();
    compare_cycles.delete();
    compare_first.delete();
    hunt_cycle = -1;
    skid_restart();
    occupancy_before = 0;
  endfunction

  // Replay link partner, at the falling edge. A credit pulse in this cycle can be used in it.
  function automatic bit capture_quiet(int cycles);
    foreach (env.capture[i]) begin
      if (env.capture[i].resync != null && !env.capture[i].resync.sent) break;
      return 0;
    end
    return env.capture_current == null && core_cycle - env.last_capture_cycle >= longint'(cycles);
  endfunction

  // Units are freed in link order, so a unit known to be freed frees every unit before it
  function automatic void units_freed(replay_unit unit, longint at);
    while (env.units.size() > 0) begin
      replay_unit first;
      first = env.units.pop_front();
      if (!first.certain) begin
        first.certain = 1;
        credit_event(1, at, first.words.size());
      end
      if (first == unit) break;
    end
  endfunction

  function automatic void unit_sent(replay_unit unit);
    unit.last_cycle = core_cycle;
    if (!unit.outside && (!unit.compared || unit.read_length < 6)) begin
      unit.possible = 1;
      credit_event(0, core_cycle + 5, unit.words.size());
    end
  endfunction

  task automatic partner_step();
    logic valid;
    logic sop;
    logic [2:0] cmd;
    word_t data;
    valid = 1'b0;
    sop = 1'($urandom_range(1));
    cmd = 3'($urandom_range(7));
    data = random_word();
    if (!rst_core_n) begin
      env.credits = 0;
      env.granted = 0;
      env.current = null;
    end else begin
      if (rpl_credit === 1'b1) begin
        env.credits++;
        env.granted++;
        if (env.credits > CREDITS) fail($sformatf("partner holds %0d credits", env.credits));
      end

      if (env.current == null && env.replay.size() > 0) begin
        replay_unit item;
        item = env.replay[0];
        if (item.cmd != CMD_WORD) begin
          bit go;
          go = !item.hold;
          if (item.after_idle && !capture_quiet(item.idle_cycles)) go = 0;
          if (item.at_edge != 0) begin
            go = core_edge + 1 == item.at_edge;
            if (core_edge + 1 > item.at_edge) fail($sformatf("command for edge %0d missed", item.at_edge));
          end else if (go && env.gap_percent > 0 && $urandom_range(99) < env.gap_percent) begin
            go = 0;
          end
          if (go) begin
            void'(env.replay.pop_front());
            item.sent = 1;
            item.sent_cycle = core_cycle;
            valid = 1'b1;
            cmd = item.cmd;
            data = item.words[0];
          end
        end else if ((item.no_credit || env.credits >= item.words.size()) && !item.hold &&
                     !(env.gap_percent > 0 && $urandom_range(99) < env.gap_percent)) begin
          void'(env.replay.pop_front());
          item.sent = 1;
          item.sent_cycle = core_cycle;
          env.current = item;
          env.current_index = 0;
        end
      end

      if (env.current != null) begin
        valid = 1'b1;
        cmd = CMD_WORD;
        sop = env.current.page_start && env.current_index == 0;
        // start of page inside a page is ignored
        if (!env.current.page_start && !env.current.outside && $urandom_range(99) < 2) sop = 1'b1;
        data = env.current.words[env.current_index];
        // a word outside a page returns its credit 3 cycles after its cycle
        if (env.current.outside) begin
          credit_event(0, core_cycle + 3, 1);
          credit_event(1, core_cycle + 3, 1);
        end
        env.credits--;
        env.current_index++;
        if (env.current_index == env.current.words.size()) begin
          unit_sent(env.current);
          env.current = null;
        end
      end
    end
    rpl_valid <= valid;
    rpl_sop <= sop;
    rpl_cmd <= cmd;
    rpl_data <= data;
  endtask

  // Capture sender, at the falling edge. An item may go in a cycle only if cap_ready was 1
  // ready_delay cycles before.
  logic ready_history[$];
  int ready_delay;

  task automatic capture_step();
    logic valid;
    logic [1:0] tag;
    word_t data;
    bit allowed;
    valid = 1'b0;
    tag = 2'($urandom_range(3));
    data = random_word();
    ready_history.push_front(cap_ready);
    while (ready_history.size() > 8) void'(ready_history.pop_back());
    allowed = rst_core_n && core_edge >= 1 && ready_history.size() > ready_delay &&
              ready_history[ready_delay] === 1'b1;
    if (env.capture_current == null && env.capture.size() > 0 && rst_core_n) begin
      capture_run run;
      bit go;
      run = env.capture[0];
      go = run.released && !run.hold;
      if (run.resync != null) begin
        int gap;
        gap = run.resync_gap >= 0 ? run.resync_gap : RESYNC_GAP;
        if (!run.resync.sent || core_cycle < run.resync.sent_cycle + gap || core_cycle < env.last_capture_cycle + gap)
          go = 0;
      end
      if (run.replay_first != null && !(run.replay_first.sent && core_cycle >= run.replay_first.sent_cycle +
                                                                             longint'(run.lead)))
        go = 0;
      if (go) begin
        void'(env.capture.pop_front());
        env.capture_current = run;
        env.capture_index = 0;
      end
    end
    if (env.capture_current != null && allowed &&
        !(env.capture_current.idle_percent > 0 && env.capture_index > 0 &&
          $urandom_range(99) < env.capture_current.idle_percent)) begin
      capture_run run;
      role_e role;
      run = env.capture_current;
      // After a resync the skid is empty when the first page starts, and a new count of waits begins
      if (env.capture_index == 0 && run.after_hunt) begin
        skid_restart();
        hunt_cycle = core_cycle + 2;
        wait_hold = run.hunt_hold;
      end
      role = run.roles[env.capture_index];
      valid = 1'b1;
      tag = run.tags[env.capture_index];
      // tag 3 is taken as a plain word
      if (tag == TAG_WORD && $urandom_range(99) < 3) tag = 2'd3;
      data = run.words[env.capture_index];
      entry_cycles.push_back(core_cycle);
      if (role == ROLE_COMPARED) begin
        compare_cycles.push_back(core_cycle);
        compare_first.push_back(env.capture_index == 0 && run.after_hunt && !run.hunt_hold &&
                                run.replay_first != null && run.replay_first.sent &&
                                run.replay_first.sent_cycle + 20 <= core_cycle);
      end else begin
        skid_known = 0;
        wait_valid = 0;
      end
      if (role == ROLE_ABORT) run.abort_cycle = core_cycle;
      env.capture_index++;
      env.last_capture_cycle = core_cycle;
      if (env.capture_index == run.words.size()) env.capture_current = null;
    end
    cap_valid <= valid;
    cap_tag <= tag;
    cap_data <= data;
  endtask

  always @(negedge clk_core) begin
    partner_step();
    capture_step();
  end

  // Mismatch stream checker
  bit in_unit;
  bit status_due;
  int abort_age;
  logic valid_1;
  logic [2:0] kind_1;
  logic valid_2;
  logic [2:0] kind_2;
  longint last_xor_cycle;
  longint last_other_cycle;
  longint abort_marker_cycle;
  bit previous_record_idle;

  function automatic void stream_clear();
    in_unit = 0;
    status_due = 0;
    abort_age = 0;
    valid_1 = 1'b0;
    kind_1 = 3'd0;
    valid_2 = 1'b0;
    kind_2 = 3'd0;
    last_xor_cycle = -1;
    last_other_cycle = -1;
    abort_marker_cycle = -1;
    previous_record_idle = 1;
  endfunction

  function automatic string head_text();
    if (env.stream.size() == 0) return "nothing";
    case (env.stream[0].what)
      ITEM_UNIT: return $sformatf("%0s unit of page %0d at word %0d of %0d%0s",
                                  env.stream[0].spare ? "spare" : "codeword", env.stream[0].page, env.stream[0].taken,
                                  env.stream[0].words.size(), env.stream[0].cut ? " and an abort" : "");
      ITEM_STATUS: return $sformatf("status record of page %0d", env.stream[0].page);
      default: return $sformatf("dump marker before page %0d", env.stream[0].page);
    endcase
  endfunction

  // An abort is 3 cycles after its cause, or later only when other items went first
  function automatic void check_abort_time(longint at, longint cause, string what);
    if (cause < 0) return;
    aborts_timed++;
    if (at < cause + 3) fail($sformatf("%0s in cycle %0d, %0d cycles after its cause", what, at, at - cause));
    else if (at > cause + 3 && last_xor_cycle < cause + 3 && last_other_cycle < cause + 3)
      fail($sformatf("%0s %0d cycles after its cause with nothing ahead of it", what, at - cause));
  endfunction

  function automatic void check_status(longint cycle, word_t data);
    stream_item item;
    logic [58:0] record;
    record = data[58:0];
    if (data[127:59] != '0) fail($sformatf("status record with bits above 58 set: %h", data));
    if (env.stream.size() == 0 || env.stream[0].what != ITEM_STATUS) begin
      fail($sformatf("status record %s where %s is due", status_text(record), head_text()));
      return;
    end
    item = env.stream.pop_front();
    records_checked++;
    if (verbose) $display("%t: status %s", $realtime, status_text(record));
    if (((record ^ item.status) & item.status_mask) != '0)
      fail($sformatf("status record\n  got  %s\n  want %s", status_text(record), status_text(item.status)));
    if (item.waited_range && (int'(record[30:15]) < item.waited_low || int'(record[30:15]) > item.waited_high))
      fail($sformatf("status record of page %0d with %0d waiting cycles, not %0d to %0d", item.page, record[30:15],
                     item.waited_low, item.waited_high));
    if (item.after_abort) begin
      if (valid_1 !== 1'b0 || !(valid_2 === 1'b0 || kind_2 == ede_pkg::MIS_ABORT))
        fail("aborted page's record not two cycles after the abort");
      if (abort_marker_cycle < 0) begin
        if (item.cause_run != null) check_abort_time(cycle - 2, item.cause_run.abort_cycle, "abort with no marker");
        if (item.cause_resync != null)
          check_abort_time(cycle - 2, item.cause_resync.sent_cycle, "resync abort with no marker");
      end
    end else if (item.skipped) begin
      if (item.last_unit != null && (!item.last_unit.sent || cycle <= item.last_unit.last_cycle + 3))
        fail("skipped page's record before its last unit was in the buffer");
      if (previous_record_idle && record[30:15] != 16'd0)
        fail($sformatf("skipped page's record with %0d waiting cycles after a record in wait", record[30:15]));
      // its units are freed before the record leaves
      if (item.last_unit != null) units_freed(item.last_unit, cycle + 2);
    end else if (!status_due) begin
      fail("completed page's record before its last word");
    end
    previous_record_idle = item.after_abort || item.skipped;
    waited_total += longint'(record[30:15]);
    status_due = 0;
    abort_marker_cycle = -1;
    last_other_cycle = cycle;
  endfunction

  function automatic void take_word(longint cycle, stream_item unit, int index);
    longint port_cycle;
    bit first;
    if (compare_cycles.size() == 0) begin
      fail("XOR word with no capture word sent for it");
      return;
    end
    port_cycle = compare_cycles.pop_front();
    first = compare_first.pop_front();
    if (cycle < port_cycle + 3)
      fail($sformatf("XOR word in cycle %0d, %0d cycles after its capture word", cycle, cycle - port_cycle));
    if (first && cycle != port_cycle + 4)
      fail($sformatf("first XOR word after hunt %0d cycles after its capture word, not 4", cycle - port_cycle));
    last_xor_cycle = cycle;
    wait_hold = 0;

    // The unit's credits may come once its sixth-last word is read, and must once its last one is.
    if (unit.unit != null && unit.unit.compared) begin
      if (index == unit.unit.read_length - 6 && !unit.unit.possible) begin
        unit.unit.possible = 1;
        credit_event(0, (cycle + 2 > unit.unit.last_cycle + 5) ? cycle + 2 : unit.unit.last_cycle + 5,
                     unit.unit.words.size());
      end
      if (index == unit.unit.read_length - 1 && !unit.unit.certain) units_freed(unit.unit, cycle);
    end
  endfunction

  function automatic void check_stream(longint cycle);
    bit plain;
    plain = mis_valid === 1'b1 && (mis_kind == ede_pkg::MIS_WORD || mis_kind == ede_pkg::MIS_SPARE);

    if ($isunknown(mis_valid)) begin
      fail("mis_valid is unknown");
      return;
    end
    if (!mis_valid && (mis_kind !== 3'd0 || mis_data !== '0))
      fail($sformatf("mis_kind %0d and mis_data %h while mis_valid is low", mis_kind, mis_data));

    if (abort_age > 0) begin
      abort_age++;
      if (abort_age == 2 && mis_valid) fail($sformatf("kind %0d in the cycle after an abort marker", mis_kind));
      if (abort_age == 3) begin
        if (!(mis_valid && mis_kind == ede_pkg::MIS_STATUS && mis_data[14] && !mis_data[13]))
          fail("no aborted page's record two cycles after the abort marker");
        abort_age = 0;
      end
    end

    if (status_due && !plain && !(mis_valid && mis_kind == ede_pkg::MIS_STATUS))
      fail($sformatf("completed page's record held past a free cycle (%0s)",
                     mis_valid ? $sformatf("kind %0d sent", mis_kind) : "nothing sent"));

    if (mis_valid) begin
      case (mis_kind)
        ede_pkg::MIS_WORD, ede_pkg::MIS_SPARE, ede_pkg::MIS_LAST, ede_pkg::MIS_SPARE_LAST: begin
          stream_item unit;
          bit last;
          bit spare;
          bit behind;
          last = mis_kind == ede_pkg::MIS_LAST || mis_kind == ede_pkg::MIS_SPARE_LAST;
          spare = mis_kind == ede_pkg::MIS_SPARE || mis_kind == ede_pkg::MIS_SPARE_LAST;
          unit = null;
          behind = 0;
          if (env.stream.size() > 0 && env.stream[0].what == ITEM_UNIT) begin
            unit = env.stream[0];
          end else if (status_due && env.stream.size() > 1 && env.stream[0].what == ITEM_STATUS &&
                       env.stream[1].what == ITEM_UNIT) begin
            unit = env.stream[1];
            behind = 1;
          end
          if (unit == null) begin
            fail($sformatf("word of kind %0d %h where %s is due", mis_kind, mis_data, head_text()));
          end else if (behind && last) begin
            fail($sformatf("unit end of kind %0d ahead of the page record due", mis_kind));
          end else if (unit.taken >= unit.words.size() || unit.spare != spare ||
                       last != (!unit.cut && unit.taken == unit.words.size() - 1)) begin
            fail($sformatf("kind %0d at word %0d of a %0s unit of page %0d with %0d words due%0s", mis_kind,
                           unit.taken, unit.spare ? "spare" : "codeword", unit.page, unit.words.size(),
                           unit.cut ? " and an abort" : ""));
          end else begin
            if (mis_data !== unit.words[unit.taken])
              fail($sformatf("page %0d word %0d is %h, %h due", unit.page, unit.taken, mis_data,
                             unit.words[unit.taken]));
            take_word(cycle, unit, unit.taken);
            unit.taken++;
            words_checked++;
            if (last) begin
              if (behind) env.stream.delete(1);
              else void'(env.stream.pop_front());
              if (unit.page_end) begin
                status_due = 1;
                // the record is taken now, with the waits of its page
                if (env.stream.size() > 0 && env.stream[0].what == ITEM_STATUS && wait_valid) begin
                  env.stream[0].status[30:15] = 16'(wait_count);
                  env.stream[0].status_mask[30:15] = '1;
                  if (wait_early > 0) begin
                    env.stream[0].status_mask[30:15] = '0;
                    env.stream[0].waited_range = 1;
                    env.stream[0].waited_low = int'(wait_count - wait_early);
                    env.stream[0].waited_high = int'(wait_count);
                  end
                  waits_checked++;
                end
                wait_count = 0;
                wait_early = 0;
                wait_valid = skid_known;
              end
            end
          end
          in_unit = !last;
        end
        ede_pkg::MIS_ABORT: begin
          if (mis_data !== '0) fail($sformatf("abort marker with data %h", mis_data));
          if (!in_unit) fail("abort marker with no unit in progress");
          if (env.stream.size() > 0 && env.stream[0].what == ITEM_UNIT && env.stream[0].cut &&
              env.stream[0].taken == env.stream[0].words.size()) begin
            void'(env.stream.pop_front());
            if (env.stream.size() > 0 && env.stream[0].what == ITEM_STATUS) begin
              if (env.stream[0].cause_run != null)
                check_abort_time(cycle, env.stream[0].cause_run.abort_cycle, "abort marker");
              if (env.stream[0].cause_resync != null)
                check_abort_time(cycle, env.stream[0].cause_resync.sent_cycle, "resync abort marker");
            end
          end else begin
            fail($sformatf("abort marker where %s is due", head_text()));
          end
          in_unit = 0;
          abort_age = 1;
          abort_marker_cycle = cycle;
        end
        ede_pkg::MIS_STATUS: begin
          if (in_unit && !status_due) fail("status record inside a unit");
          check_status(cycle, mis_data);
        end
        ede_pkg::MIS_DUMP: begin
          if (mis_data !== '0) fail($sformatf("dump marker with data %h", mis_data));
          if (in_unit) fail("dump marker inside a unit");
          if (env.stream.size() > 0 && env.stream[0].what == ITEM_DUMP) void'(env.stream.pop_front());
          else fail($sformatf("dump marker where %s is due", head_text()));
          last_other_cycle = cycle;
        end
        default: fail($sformatf("mismatch kind %0d", mis_kind));
      endcase
    end
    valid_2 = valid_1;
    kind_2 = kind_1;
    valid_1 = mis_valid;
    kind_1 = mis_kind;
  endfunction

  // Skid occupancy, cap_ready and the page's waiting cycles
  function automatic void check_capture(longint cycle, bit popped, int relative);
    bit waited;
    // the item at the head in the last cycle waited if nothing was taken from it
    waited = skid_known && occupancy_before >= 1 && !popped && cycle - 1 != hunt_cycle;
    if (waited) wait_count++;
    if (waited && wait_hold) wait_early++;
    if (trace && waited) $display("wait counted in cycle %0d, occupancy %0d", cycle - 1, occupancy_before);
    if (!skid_known) wait_valid = 0;

    if (popped) skid_popped++;
    while (entry_cycles.size() > 0 && entry_cycles[0] + 2 <= cycle) begin
      void'(entry_cycles.pop_front());
      skid_entered++;
    end
    occupancy = int'(skid_entered - skid_popped);
    if (relative == 1) begin
      if (cap_ready !== 1'b0) fail("cap_ready is not 0 in cycle 1 after the release");
    end else if (skid_known) begin
      if (occupancy < 0 || occupancy > 8) fail($sformatf("skid model at %0d items", occupancy));
      ready_checked++;
      if (cap_ready !== (occupancy <= 2))
        fail($sformatf("cap_ready is %b with %0d items in the skid", cap_ready, occupancy));
    end
    occupancy_before = occupancy;
  endfunction

  // 512 credits in cycles 2 to 513 after a release, then no faster than units can be freed and no
  // later than they are known to be freed
  function automatic void check_credit(longint cycle);
    int relative;
    relative = int'(cycle - credit_base);
    if ($isunknown(rpl_credit)) begin
      fail("rpl_credit is unknown");
      return;
    end
    for (int i = 0; i < possible_events.size(); i++) begin
      if (possible_events[i].at <= cycle) begin
        possible_total += possible_events[i].amount;
        possible_events.delete(i);
        i--;
      end
    end
    for (int i = 0; i < certain_events.size(); i++) begin
      if (certain_events[i].at <= cycle) begin
        certain_total += certain_events[i].amount;
        certain_events.delete(i);
        i--;
      end
    end
    if (relative == 1 && rpl_credit) fail("credit in cycle 1 after the release");
    if (relative >= 2 && relative <= 513 && !rpl_credit)
      fail($sformatf("no credit in cycle %0d after the release", relative));
    if (relative >= 514) begin
      if (rpl_credit && granted_total + 1 > CREDITS + possible_total)
        fail($sformatf("credit %0d after the release, with %0d words freed at most", granted_total + 1,
                       possible_total));
      if (!rpl_credit && granted_total < CREDITS + certain_total)
        fail($sformatf("no credit with %0d credits granted and %0d due", granted_total,
                       CREDITS + certain_total));
    end
    if (relative >= 1 && rpl_credit) granted_total++;
  endfunction

  always @(posedge clk_core) begin
    longint cycle;
    bit popped;
    core_cycle++;
    cycle = core_cycle - 1;
    if (!rst_core_n) begin
      core_edge = 0;
      reset_edge++;
    end else begin
      core_edge++;
      reset_edge = 0;
    end

    if (trace && (mis_valid === 1'b1 || cap_valid === 1'b1 || rpl_valid === 1'b1 || !rst_core_n))
      $display("cycle %0d rst %b edge %0d | rpl %b cmd %0d sop %b | cap %b tag %0d %h | mis %b %0d %h | credit %b %b",
               cycle, rst_core_n, core_edge, rpl_valid, rpl_cmd, rpl_sop, cap_valid, cap_tag, cap_data[15:0],
               mis_valid, mis_kind, mis_data[15:0], rpl_credit, cap_ready);

    // Outputs of the cycle that this edge ends
    if (!rst_core_n && reset_edge >= 3) begin
      if (rpl_credit !== 1'b0) fail("rpl_credit is not 0 in reset");
      if (cap_ready !== 1'b0) fail("cap_ready is not 0 in reset");
      if (mis_valid !== 1'b0) fail("mis_valid is not 0 in reset");
      if (reset_edge >= 4 && (mis_kind !== 3'd0 || mis_data !== '0)) fail("mis_kind or mis_data not zero in reset");
      stream_clear();
      models_reset();
    end else if (rst_core_n && core_edge == 1) begin
      if (judging) stream_clear();
      judging = 1;
      credit_base = cycle;
    end else if (judging && (rst_core_n || reset_edge <= 2)) begin
      popped = mis_valid === 1'b1 && !mis_kind[2];
      check_stream(cycle);
      if (rst_core_n) begin
        check_capture(cycle, popped, int'(cycle - credit_base));
        check_credit(cycle);
      end
    end
  end

  // Known answer from the model, checked before any traffic
  task automatic check_known_answer();
    word_t user[$];
    word_t parity[ROWS];
    group_env scratch;
    scratch = new();
    for (int j = 0; j < 128; j++) begin
      scratch.htable[j] = kat_table[j];
      user.push_back(kat_user[j]);
    end
    scratch.encode(user, parity);
    for (int r = 0; r < ROWS; r++) begin
      if (parity[r] !== kat_parity[r])
        fail($sformatf("known answer: parity word %0d is %h, the model gives %h", r, parity[r], kat_parity[r]));
    end
    if ($isunknown(kat_parity[ROWS-1]) || kat_parity[0] == '0)
      fail($sformatf("known answer for R = %0d not loaded from %s", ROWS, cases));
  endtask

  // Helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_quiet(int settle = 50);
    longint start;
    start = core_cycle;
    while (!env.quiet()) begin
      @(posedge clk_core);
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("watchdog: stuck with %0d replay items, %0d capture pages, %0d credits, %s due",
                       env.replay.size(), env.capture.size() + (env.capture_current != null), env.credits,
                       head_text()));
        finish_run();
      end
    end
    core_cycles(settle);
  endtask

  // Every credit back with the partner
  task automatic wait_credits(string when);
    for (int i = 0; i < 2000 && env.credits != CREDITS; i++) core_cycles(1);
    if (env.credits != CREDITS) fail($sformatf("partner holds %0d credits %0s", env.credits, when));
  endtask

  task automatic wait_sent(replay_unit item);
    while (!item.sent || env.current == item) core_cycles(1);
  endtask

  task automatic wait_replay_sent();
    while (env.replay.size() > 0 || env.current != null) core_cycles(1);
  endtask

  task automatic load_table(logic [63:0] table_in[128]);
    for (int j = 0; j < 128; j++) env.write_entry(j, table_in[j]);
  endtask

  // A table with up to one term per quarter in each column. Column 0 alone hits a private row per
  // quarter.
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
        table_out[j][16*k +: 16] = {1'b1, 4'($urandom_range(15)), 3'(row), 1'($urandom_range(1)),
                                    7'($urandom_range(127))};
      end
    end
  endfunction

  // The first commands after a release. An H-table write at edge 1 must be ignored and a format at
  // edge 2 taken.
  task automatic after_reset_traffic(int pages);
    replay_unit early;
    replay_unit first;
    early = env.command(CMD_HTABLE, {57'd0, 7'd5, 64'h8123_8123_8123_8123});
    early.at_edge = CONFIG_EDGE - 1;
    env.set_format(1, 2);
    first = env.replay[$];
    first.at_edge = CONFIG_EDGE;
    void'(env.resync());
    repeat (pages) void'(env.page());
  endtask

  // Reset of the given number of low edges. The stream is still checked in the two cycles that
  // the reset has not yet reached.
  task automatic core_reset(int edges, int pages = -1);
    rst_core_n = 1'b0;
    env.replay.delete();
    env.capture.delete();
    env.capture_current = null;
    core_cycles(2);
    @(negedge clk_core);
    env.core_reset();
    if (pages >= 0) after_reset_traffic(pages);
    core_cycles(edges - 2);
    #(period_ps * 0.3);
    rst_core_n = 1'b1;
  endtask

  // A page with commands between some of its units
  task automatic random_page(int command_percent);
    env.begin_page();
    for (int c = 0; c < env.page_codewords; c++) begin
      if (c > 0 && $urandom_range(99) < command_percent) begin
        case ($urandom_range(4))
          0: env.set_format($urandom_range(1, 8), $urandom_range(0, 40));
          1: env.dump();
          2: env.junk();
          default: env.write_entry($urandom_range(127), {$urandom(), $urandom()});
        endcase
      end
      env.add_codeword();
    end
    if (env.page_spare > 0 && $urandom_range(99) < command_percent) begin
      if ($urandom_range(1)) env.dump();
      else env.write_entry($urandom_range(127), env.htable[$urandom_range(127)]);
    end
    void'(env.end_page());
  endtask

  task automatic random_pages(int count, int max_codewords, int command_percent);
    for (int p = 0; p < count; p++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 30) env.set_format($urandom_range(1, max_codewords), $urandom_range(0, 32));
      else if (choice < 35) env.set_format($urandom_range(1, max_codewords), $urandom_range(33, 63));
      if ($urandom_range(99) < 20) begin
        repeat ($urandom_range(1, 6)) env.write_entry($urandom_range(127), {$urandom(), $urandom()});
      end
      if ($urandom_range(99) < 10) env.dump();
      if ($urandom_range(99) < 10) env.junk();
      random_page(command_percent);
    end
  endtask

  // Words outside a page, each returning its credit
  function automatic void outside_words(int count);
    replay_unit stray;
    stray = new(CMD_WORD);
    stray.outside = 1;
    repeat (count) stray.words.push_back(random_word());
    env.replay.push_back(stray);
  endfunction

  // Capture words that no page expects
  function automatic capture_run capture_strays(int count, bit gap_last);
    capture_run run;
    run = new();
    repeat (count) run.push(TAG_WORD, random_word(), ROLE_DROPPED);
    if (gap_last) run.push(TAG_GAP, random_word(), ROLE_DROPPED);
    run.resync = env.last_resync;
    run.released = 1;
    env.capture.push_back(run);
    return run;
  endfunction

  // Tests
  task automatic test_random();
    logic [63:0] table_now[128];
    load_table(kat_table);
    env.set_format(2, 5);
    void'(env.resync());
    env.gap_percent = 3;
    env.idle_percent = 5;
    random_pages(6, 8, 30);
    wait_quiet();
    load_table(dense_table);
    random_pages(6, 8, 30);
    random_table(table_now, 1);
    load_table(table_now);
    random_pages(6, 8, 30);
    wait_quiet();
    ready_delay = $urandom_range(0, 4);
    load_table(sparse_table);
    random_pages(6, 4, 30);
    env.dump();
    wait_quiet();
  endtask

  // Configuration between units and pages
  task automatic test_config();
    logic [63:0] table_now[128];
    replay_unit held;
    load_table(dr4_table);
    env.set_format(2, 0);
    void'(env.resync());
    env.begin_page();
    env.add_codeword();
    env.write_entry(0, {$urandom(), $urandom()});
    env.write_entry(127, {$urandom(), $urandom()});
    env.write_entry(5, '0);
    env.junk();
    env.add_codeword();
    env.set_format(3, 5);
    void'(env.end_page());
    random_table(table_now, 1);
    load_table(table_now);
    void'(env.page());
    env.set_format(2, 0);
    env.begin_page();
    env.add_codeword();
    env.dump();
    env.write_entry(0, env.htable[0] ^ 64'h0000_0000_0000_007F);
    env.add_codeword();
    void'(env.end_page());
    env.set_format(8, 32);
    void'(env.page());
    env.write_entry(64, {$urandom(), $urandom()});
    env.set_format(3, 1);
    void'(env.page());
    void'(env.page());
    wait_quiet();

    // Codeword 1 of a page comes 100 cycles after codeword 0, so the comparator runs out of replay
    // words inside the page
    env.set_format(2, 0);
    env.begin_page();
    env.add_codeword();
    env.add_codeword();
    held = env.replay[$];
    held.hold = 1;
    void'(env.end_page());
    void'(env.page());
    while (env.replay[0] != held || env.current != null) core_cycles(1);
    core_cycles(100);
    held.hold = 0;
    wait_quiet();

    // One command between every two units while the capture pauses. Reads and writes of the replay
    // buffer meet in both banks with the skid holding words of either bank
    env.idle_percent = 15;
    for (int p = 0; p < 3; p++) begin
      env.set_format(8, 5);
      env.begin_page();
      for (int c = 0; c < 8; c++) begin
        if (c > 0) env.write_entry(16 * c, env.htable[16 * c]);
        env.add_codeword();
      end
      env.set_format(8, 5);
      void'(env.end_page());
    end
    env.idle_percent = 0;
    wait_quiet();

    // Fields made invalid by a clear valid bit or a row above the quarter's, with junk in the
    // ignored bits, and a dense table with four terms in every column
    load_table(sparse_table);
    env.set_format(1, 0);
    repeat (2) void'(env.page());
    load_table(dense_table);
    repeat (2) void'(env.page());
    wait_quiet();
  endtask

  // Replay buffer full with no credit left, the page queue full, words past the buffer's space and
  // words outside a page
  task automatic test_limits();
    capture_run held[$];
    replay_unit last;
    longint words_before;
    load_table(dr4_table);
    env.set_format(2, 0);
    void'(env.resync());
    void'(env.page());
    wait_quiet();

    // Page 1 has a dump between its codewords. With their capture held, pages 1 to 3 fill the
    // buffer and take every credit. Behind the walk of page 1 the queue then holds the dump inside
    // page 1, pages 2 and 3, and thirteen more dumps, which fill all 16 entries.
    env.set_format(2, 0);
    env.begin_page();
    env.add_codeword();
    env.dump();
    env.add_codeword();
    void'(env.end_page());
    env.set_format(1, 0);
    void'(env.page());
    void'(env.page());
    repeat (13) env.dump();
    foreach (env.capture[i]) begin
      held.push_back(env.capture[i]);
      env.capture[i].hold = 1;
    end
    words_before = words_checked;
    wait_replay_sent();
    core_cycles(600);
    if (env.credits != 0) fail($sformatf("partner holds %0d credits with the replay buffer full", env.credits));
    if (words_checked != words_before) fail("words compared while their capture pages were held");
    foreach (held[i]) held[i].hold = 0;
    wait_quiet();

    // A page of four codewords and one spare word with the capture held, the spare word sent
    // without a credit. It finds the buffer full and flags the page.
    env.set_format(4, 1);
    env.error_level = 0;
    env.begin_page(END_OVERFLOW);
    repeat (4) env.add_codeword();
    void'(env.end_page());
    env.replay[$].no_credit = 1;
    last = env.replay[$];
    held.delete();
    held.push_back(env.capture[$]);
    held[0].hold = 1;
    env.error_level = 1;
    wait_sent(last);
    core_cycles(100);
    held[0].hold = 0;
    wait_quiet();
    wait_credits("after the overflowed page");

    // A whole codeword past the buffer's space, as the second codeword of a page behind one whose
    // capture is held. That page then ends on a gap marker, and the overflowed page is skipped
    // with the flag in its record.
    void'(env.resync());
    env.set_format(3, 0);
    void'(env.page(END_GAP_AT, 3 * CODEWORD_WORDS - 10, 5));
    held.delete();
    held.push_back(env.capture[$]);
    held[0].hold = 1;
    env.set_format(2, 0);
    env.begin_page(END_OVERFLOW);
    env.add_codeword();
    env.add_codeword();
    void'(env.end_page());
    env.replay[$].no_credit = 1;
    last = env.replay[$];
    wait_sent(last);
    core_cycles(100);
    held[0].hold = 0;
    wait_quiet();
    wait_credits("after the skipped page");
    void'(env.resync());
    env.set_format(1, 2);
    void'(env.page());
    wait_quiet();

    // Words outside a page, alone with nothing pending and right before a page
    outside_words(1);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      outside_words(round * 20 + 2);
      void'(env.page());
    end
    wait_quiet();
  endtask

  // Errors that abort a page, and what the group does after them
  task automatic test_abort();
    capture_run early;
    replay_unit first;
    replay_unit held;
    replay_unit second;
    load_table(sparse_table);
    env.set_format(2, 3);
    void'(env.resync());
    void'(env.page());

    // no start of page, so the page is aborted at word 0 and the next one skipped
    void'(env.page(END_NO_SOP));
    void'(env.page());
    wait_quiet();

    // start of page inside codeword 1, and on the first word of codeword 1 and of the spare unit
    void'(env.resync());
    void'(env.page());
    void'(env.page(END_SOP_AT, 200));
    wait_quiet();
    void'(env.resync());
    void'(env.page(END_SOP_AT, CODEWORD_WORDS));
    wait_quiet();
    void'(env.resync());
    void'(env.page(END_SOP_AT, 2 * CODEWORD_WORDS));
    wait_quiet();

    // gap markers inside a unit and right after a unit's last word
    void'(env.resync());
    void'(env.page(END_GAP_AT, 70, 517));
    wait_quiet();
    void'(env.resync());
    void'(env.page());
    void'(env.page(END_GAP_AT, CODEWORD_WORDS, 1));
    wait_quiet();
    void'(env.resync());
    void'(env.page(END_GAP_AT, 2 * CODEWORD_WORDS, 1023));
    wait_quiet();
    void'(env.resync());
    env.set_format(1, 0);
    void'(env.page());
    void'(env.page(END_GAP_AT, CODEWORD_WORDS - 1, 0));
    wait_quiet();

    // Dumps inside aborted pages, before the error's place, at it and after it
    void'(env.resync());
    env.set_format(3, 0);
    env.begin_page(END_GAP_AT, CODEWORD_WORDS + 33, 9);
    env.add_codeword();
    env.dump();
    env.add_codeword();
    env.dump();
    env.add_codeword();
    void'(env.end_page());
    wait_quiet();
    void'(env.resync());
    env.begin_page(END_SOP_AT, 2 * CODEWORD_WORDS);
    env.add_codeword();
    env.dump();
    env.add_codeword();
    env.dump();
    env.add_codeword();
    void'(env.end_page());
    void'(env.page());
    env.dump();
    wait_quiet();

    // The device cuts a page short, and the group waits for words that never come until the resync
    // aborts the page. The page queued behind it is skipped.
    void'(env.resync());
    env.set_format(4, 0);
    void'(env.page(END_CUT_AT, 300));
    env.set_format(1, 0);
    void'(env.page());
    void'(env.resync());
    void'(env.page());
    wait_quiet();
    env.set_format(2, 0);
    env.begin_page(END_CUT_AT, CODEWORD_WORDS);
    env.add_codeword();
    env.dump();
    env.add_codeword();
    void'(env.end_page());
    void'(env.resync());
    void'(env.page());
    wait_quiet();

    // Hunt drops words until a start of page. A gap marker there, or in compare with no page,
    // sends the group to wait without a record
    void'(env.resync());
    void'(capture_strays(20, 0));
    env.set_format(1, 1);
    void'(env.page());
    wait_quiet();
    void'(capture_strays(0, 1));
    wait_quiet();
    env.live = 0;
    void'(env.page());
    void'(env.resync());
    void'(capture_strays(5, 1));
    wait_quiet();
    env.live = 0;
    void'(env.page());
    wait_quiet();

    // The first capture word may come 18 cycles after a resync that finds the group in wait with
    // nothing ahead of it. One cycle earlier the whole capture page is dropped in wait, and the
    // group enters hunt only after the port has been idle again, so the page's capture is sent a
    // second time. From compare the resync takes one cycle more to reach wait, so the first word
    // comes 19 cycles after it.
    void'(env.resync());
    env.set_format(1, 0);
    void'(env.page());
    env.capture[$].resync_gap = HUNT_IDLE + 1;
    env.capture[$].lead = 0;
    wait_quiet();
    void'(capture_strays(0, 1));
    wait_quiet();
    void'(env.resync());
    void'(env.page());
    early = new();
    early.tags = env.capture[$].tags;
    early.words = env.capture[$].words;
    foreach (early.words[i]) early.roles.push_back(ROLE_DROPPED);
    early.resync = env.last_resync;
    early.resync_gap = HUNT_IDLE;
    early.released = 1;
    env.capture.insert(env.capture.size() - 1, early);
    wait_quiet();
    void'(env.resync());
    void'(env.page());
    env.capture[$].resync_gap = HUNT_IDLE + 2;
    env.capture[$].lead = 0;
    wait_quiet();

    // A dump marker and a second resync while the group hunts with no page
    first = env.resync();
    env.dump();
    held = env.replay[$];
    held.hold = 1;
    second = env.resync();
    second.hold = 1;
    env.set_format(1, 2);
    void'(env.page());
    wait_sent(first);
    core_cycles(40);
    held.hold = 0;
    wait_sent(held);
    core_cycles(40);
    second.hold = 0;
    wait_quiet();
  endtask

  // Capture pages ahead of their replay pages, by up to the whole skid and the ready loop, and
  // behind them by up to the full replay buffer
  // Capture ahead of the replay words of the page's first codeword
  task automatic capture_ahead(int cycles);
    replay_unit first;
    capture_run run;
    first = env.page_first;
    run = env.capture[$];
    first.hold = 1;
    run.replay_first = null;
    while (env.capture_current != run) core_cycles(1);
    core_cycles(cycles);
    first.hold = 0;
  endtask

  task automatic test_capture();
    int ahead[7] = '{0, 3, 12, 30, 50, 150, 400};
    load_table(dense_table);
    env.set_format(1, 3);
    void'(env.resync());
    void'(env.page());
    capture_ahead(20);
    wait_quiet();

    foreach (ahead[round]) begin
      replay_unit first;
      capture_run run;
      ready_delay = round % 5;
      env.set_format(round % 3 + 1, round * 5);
      void'(env.page());
      first = env.page_first;
      run = env.capture[$];
      first.hold = 1;
      run.replay_first = null;
      while (env.capture_current != run) core_cycles(1);
      core_cycles(ahead[round]);
      first.hold = 0;
      void'(env.page());
      wait_quiet();
    end

    // Twelve one-codeword pages whose capture starts with, or a little before, the replay words, so
    // the comparator reaches each codeword's parity before it is written. They go round every parity
    // slot.
    ready_delay = 4;
    for (int round = 0; round < 12; round++) begin
      replay_unit first;
      capture_run run;
      env.set_format(1, round % 3);
      void'(env.page());
      first = env.page_first;
      run = env.capture[$];
      first.hold = 1;
      run.replay_first = null;
      while (env.capture_current != run) core_cycles(1);
      core_cycles(round % 4 * 5);
      first.hold = 0;
    end
    wait_quiet();

    // Capture far behind, so the replay buffer fills and the partner waits for credits
    env.lead = 700;
    env.set_format(4, 0);
    repeat (3) void'(env.page());
    env.lead = 40;
    wait_quiet();

    // Capture with idle cycles, for every delay from cap_ready
    env.idle_percent = 40;
    for (int delay = 0; delay <= 4; delay++) begin
      ready_delay = delay;
      env.set_format(2, 7);
      repeat (2) void'(env.page());
      wait_quiet();
    end
    env.idle_percent = 0;
    ready_delay = READY_DELAY;
  endtask

  // Core resets of the minimum length while pages are in flight
  task automatic test_core_reset();
    int reset_column[4] = '{2, 70, 127, 127};
    load_table(kat_table);
    env.set_format(3, 4);
    void'(env.resync());
    repeat (2) void'(env.page());
    wait_quiet();

    // reset in codeword 1 of a page under comparison
    env.error_level = 0;
    env.set_format(3, 0);
    void'(env.page(END_LOST));
    void'(env.page(END_LOST));
    while (!(env.capture_current != null && env.capture_index >= 200)) core_cycles(1);
    #(period_ps * 0.37);
    env.error_level = 1;
    core_reset(RESET_EDGES, 3);
    env.set_format(6, 32);
    repeat (2) void'(env.page());
    wait_quiet();

    // Resets while user words stream into the encoder, early, in the middle and at the last
    // column, and while the parity is written back, each followed at once by traffic whose
    // parity would show a stale pipeline or snapshot bank
    foreach (reset_column[round]) begin
      env.error_level = 0;
      env.set_format(2, 0);
      void'(env.page(END_LOST));
      while (!(env.current != null && env.current.page_start && env.current_index == reset_column[round]))
        core_cycles(1);
      if (round == 3) core_cycles(7);
      #(period_ps * 0.23);
      env.error_level = 1;
      core_reset(RESET_EDGES, 3);
      wait_quiet(20);
    end

    // A reset while the credits after the last one are still being granted, and two in a row
    while (core_edge < 100) core_cycles(1);
    core_reset(RESET_EDGES);
    core_cycles(1);
    core_reset(RESET_EDGES, 2);
    wait_quiet();

    // Capture words from the first cycle after a reset are dropped in wait
    env.live = 0;
    env.stray_capture = 1;
    void'(env.page());
    env.stray_capture = 0;
    env.capture[$].replay_first = null;
    env.capture[$].hold = 1;
    while (env.capture.size() == 0 || !env.capture[0].released) core_cycles(1);
    core_reset(RESET_EDGES);
    env.capture.push_back(capture_strays(30, 0));
    env.capture[0].resync = null;
    void'(env.resync());
    repeat (2) void'(env.page());
    wait_quiet();

    // First codeword after a reset, its capture waiting at the comparator's input. With d = 0 the
    // walk reaches the parity a few cycles after user word 127 is in the buffer, before the encoder
    // can have written it, so the parity words fail if the walk does not wait for the write.
    ready_delay = 0;
    core_reset(RESET_EDGES, 1);
    capture_ahead(30);
    wait_quiet();
    ready_delay = READY_DELAY;
  endtask

  // Spare units
  task automatic test_spare();
    load_table(kat_table);
    env.set_format(1, 32);
    void'(env.resync());
    env.dump();
    repeat (5) void'(env.page());
    env.set_format(1, 45);
    void'(env.page());
    env.set_format(1, 1);
    void'(env.page());
    env.set_format(8, 32);
    void'(env.page());
    env.set_format(2, 63);
    void'(env.page());
    env.set_format(1, 5);
    repeat (2) void'(env.page());
    env.set_format(1, 6);
    repeat (2) void'(env.page());
    env.dump();
    wait_quiet();
  endtask

  // More than 256 short pages, so the page number wraps, and the buffer and parity slots go round
  // many times
  task automatic test_pages();
    load_table(dr4_table);
    env.set_format(1, 0);
    void'(env.resync());
    env.error_level = 2;
    for (int p = 0; p < 270; p++) begin
      if (p % 16 == 0) env.set_format(1, $urandom_range(0, 4));
      if (p % 50 == 0) env.dump();
      void'(env.page());
      if (p % 64 == 63) wait_quiet(5);
    end
    wait_quiet();
  endtask

  // Pages back to back at the full word rate
  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    longint first_words;
    // the delay of the top's capture FIFO
    ready_delay = 3;
    load_table(dense_table);
    env.set_format(8, 32);
    void'(env.resync());
    void'(env.page());
    wait_quiet();
    for (int p = 0; p < 9; p++) begin
      if (p % 3 == 0) env.set_format(8, 32);
      else env.set_format($urandom_range(4, 8), $urandom_range(0, 32));
      void'(env.page());
    end
    while (env.capture_current == null) core_cycles(1);
    first_cycle = core_cycle;
    first_words = words_checked;
    last_cycle = core_cycle;
    while (env.stream.size() > 0) begin
      core_cycles(1);
      if (mis_valid === 1'b1 && !mis_kind[2]) last_cycle = core_cycle;
    end
    begin
      longint words;
      longint figure;
      words = words_checked - first_words;
      figure = 1000 * words / (last_cycle - first_cycle);
      $display("workload: %0d words compared in %0d cycles, %0d waiting cycles in the records", words,
               last_cycle - first_cycle, waited_total);
      $display("FIGURE words_per_kcycle %0d", figure);
    end
    wait_quiet();
  endtask

  // A resync between two units of a page, as the tester sends it: after its capture stream has
  // been idle for 212 cycles, and with the next capture page at least 200 cycles after it
  function automatic replay_unit tester_resync();
    replay_unit item;
    item = env.resync();
    item.idle_cycles = TESTER_IDLE;
    return item;
  endfunction

  task automatic hold_after_resync(replay_unit first, replay_unit item);
    first.hold = 1;
    wait_sent(item);
    while (core_cycle < item.sent_cycle + TESTER_GAP) core_cycles(1);
    first.hold = 0;
  endtask

  // The device cuts the capture of a page after stop words, and the resync comes after codeword
  // resync_after. The rest of the page follows the resync on the link, and then two one-codeword
  // pages, of which the first has its capture lead cycles behind its replay.
  task automatic resync_cut_page(int codewords, int spare, int resync_after, int stop, int lead);
    replay_unit item;
    replay_unit next_first;
    if (resync_after >= codewords || (resync_after == codewords - 1 && spare == 0))
      $fatal(1, "resync after codeword %0d is not inside a page of %0d codewords and %0d spare words",
             resync_after, codewords, spare);
    $display("%t: resync after codeword %0d of %0d with %0d spare words, capture cut after %0d words", $realtime,
             resync_after, codewords, spare, stop);
    $display("%t: next capture page %0d cycles behind its replay", $realtime, lead);
    env.set_format(codewords, spare);
    env.begin_page(END_CUT_AT, stop);
    env.capture[$].lead = 0;
    for (int c = 0; c < codewords; c++) begin
      env.add_codeword();
      if (c == resync_after) item = tester_resync();
    end
    void'(env.end_page());

    env.set_format(1, 0);
    void'(env.page());
    env.capture[$].lead = lead;
    next_first = env.page_first;
    void'(env.page());
    env.capture[$].lead = 0;
    hold_after_resync(next_first, item);
    wait_quiet();
    wait_credits("after the pages behind the cut page");
  endtask

  // An error sends the group to wait, and the next page is skipped. The resync and a dump come
  // between two of its units, and the dump's marker must leave before the skipped page's record.
  task automatic resync_skipped_page(int codewords, int spare, int resync_after);
    replay_unit item;
    replay_unit next_first;
    if (resync_after >= codewords || (resync_after == codewords - 1 && spare == 0))
      $fatal(1, "resync after codeword %0d is not inside a page of %0d codewords and %0d spare words",
             resync_after, codewords, spare);
    $display("%t: resync and dump after codeword %0d of a skipped page of %0d with %0d spare words",
             $realtime, resync_after, codewords, spare);
    env.set_format(1, 0);
    void'(env.page(END_NO_SOP));
    env.set_format(codewords, spare);
    env.begin_page();
    for (int c = 0; c < codewords; c++) begin
      env.add_codeword();
      if (c == resync_after) begin
        item = tester_resync();
        env.dump();
      end
    end
    void'(env.end_page());

    env.set_format(1, 0);
    void'(env.page());
    next_first = env.page_first;
    hold_after_resync(next_first, item);
    wait_quiet();
    wait_credits("after the page behind the skipped page");
  endtask

  // The rest of a two-codeword page cut by a resync is freed while the group hunts, and the next
  // page follows it on the link. A gap marker reaches the comparator in hunt at the given offset
  // from the cut page's last word at the port, so it falls before the next page starts, while its
  // walk waits for the cut page's status token, or after its takeover. The gap sends the group to
  // wait and the next page is skipped in every case. A resync and a compared page then recover.
  task automatic gap_in_hunt(int offset);
    replay_unit last;
    replay_unit recovery;
    replay_unit recovery_first;
    capture_run gap;

    // Cut page. Its 32 spare words arrive after the parity of codeword 1 is written, so the page
    // is freed a fixed number of cycles after its last word.
    env.set_format(2, 32);
    env.begin_page(END_CUT_AT, $urandom_range(1, USER_WORDS - 1));
    env.capture[$].lead = 0;
    env.add_codeword();
    void'(tester_resync());
    env.add_codeword();
    void'(env.end_page());
    last = env.page_last;
    gap = capture_strays(0, 1);
    gap.hold = 1;

    // Next page, skipped after the gap
    env.live = 0;
    env.set_format(1, 0);
    void'(env.page());

    // Recovery
    recovery = tester_resync();
    void'(env.page());
    recovery_first = env.page_first;
    recovery_first.hold = 1;

    // Gap at its cycle
    while (!last.sent) core_cycles(1);
    while (core_cycle < last.sent_cycle + longint'(last.words.size() - 1 + offset)) core_cycles(1);
    gap.hold = 0;
    hold_after_resync(recovery_first, recovery);
    wait_quiet();
    wait_credits("after the gap marker in hunt");
  endtask

  task automatic test_resync_inside();
    load_table(kat_table);
    env.set_format(1, 0);
    void'(env.resync());
    void'(env.page());
    wait_quiet();

    // Resync after codeword 0 of a page of eight, capture cut inside codeword 0, on a good device
    env.error_level = 0;
    resync_cut_page(8, 32, 0, $urandom_range(1, USER_WORDS - 1), 0);
    env.error_level = 1;

    // Resync after codeword 0 to 3, or before the spare words, with the capture cut anywhere in
    // that codeword, its parity and the boundary in front of it included. The first four rounds
    // take the shortest and the longest page, and the resync before the spare words.
    for (int round = 0; round < 6; round++) begin
      int fixed_codewords[4] = '{3, 8, 3, 4};
      int after;
      int codewords;
      int spare;
      after = round % 4;
      if (round < 4) codewords = fixed_codewords[round];
      else codewords = $urandom_range(after < 2 ? 3 : after + 1, 8);
      spare = $urandom_range(after == codewords - 1 ? 1 : 0, 32);
      resync_cut_page(codewords, spare, after,
                      after * CODEWORD_WORDS + $urandom_range(after == 0 ? 1 : 0, CODEWORD_WORDS - 1),
                      round == 1 ? 20 : $urandom_range(0, 20));
    end

    // Resync and dump inside a page skipped in wait
    for (int round = 0; round < 2; round++) begin
      int after;
      int codewords;
      after = $urandom_range(0, 3);
      codewords = $urandom_range(after + 1 > 2 ? after + 1 : 2, 8);
      resync_skipped_page(codewords, $urandom_range(after == codewords - 1 ? 1 : 0, 32), after);
    end

    // Gap marker in hunt, one cycle later in each round, around the end of the cut page
    $display("%t: gap marker in hunt from 4 cycles before to 11 after a cut page's last word", $realtime);
    for (int offset = -4; offset < 12; offset++) gap_in_hunt(offset);
  endtask

  task automatic finish_run();
    for (int i = 0; i < 1100 && env.credits != CREDITS && rst_core_n; i++) @(posedge clk_core);
    core_cycles(20);
    if (env.stream.size() > 0) fail($sformatf("%0d expected stream items never came, first %s", env.stream.size(),
                                              head_text()));
    if (env.replay.size() > 0 || env.capture.size() > 0) fail("stimulus left unsent");
    if (env.credits != CREDITS) fail($sformatf("partner holds %0d credits at the end, not %0d", env.credits, CREDITS));
    $display("%s: %0d words and %0d records checked (%0d with their waiting cycles), %0d aborts timed", test_name,
             words_checked, records_checked, waits_checked, aborts_timed);
    $display("%s: cap_ready checked in %0d of %0d cycles, %0d errors", test_name, ready_checked, core_cycle, errors);
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(200_000_000.0);
    fail("watchdog: the run took too long");
    finish_run();
  end

  // The design's assertions would fire on the random start state before the reset has acted
  initial $assertoff(0, dut);

  initial begin
    int seed;
    errors = 0;
    core_cycle = 0;
    core_edge = 0;
    reset_edge = 0;
    judging = 0;
    words_checked = 0;
    records_checked = 0;
    waited_total = 0;
    waits_checked = 0;
    ready_checked = 0;
    aborts_timed = 0;
    ready_delay = READY_DELAY;
    stream_clear();
    rst_core_n = 1'b0;
    rpl_valid = 1'b0;
    rpl_sop = 1'b0;
    rpl_cmd = 3'd0;
    rpl_data = '0;
    cap_valid = 1'b0;
    cap_tag = 2'd0;
    cap_data = '0;
    env = new();
    models_reset();

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("ready_delay=%d", ready_delay));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $readmemh({cases, "/kat_htable.hex"}, kat_table);
    $readmemh({cases, "/kat_user.hex"}, kat_user);
    $readmemh($sformatf("%s/kat_parity_r%0d.hex", cases, ROWS), kat_parity);
    $readmemh({cases, "/htable_dr4.hex"}, dr4_table);
    $readmemh({cases, "/htable_dense.hex"}, dense_table);
    $readmemh({cases, "/htable_sparse.hex"}, sparse_table);
    check_known_answer();
    $display("test %s, seed %0d, core period %0.1f ps", test_name, seed, period_ps);

    // power-up reset at its minimum length
    #(period_ps * 0.2);
    core_cycles(RESET_EDGES);
    #(period_ps * 0.3);
    rst_core_n = 1'b1;
    core_cycles(20);
    $asserton(0, dut);

    case (test_name)
      "random": test_random();
      "config": test_config();
      "limits": test_limits();
      "abort": test_abort();
      "capture": test_capture();
      "core_reset": test_core_reset();
      "spare": test_spare();
      "pages": test_pages();
      "workload": test_workload();
      "resync_inside": test_resync_inside();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
