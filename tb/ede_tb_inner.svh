// Checkers on the interfaces inside ede_top, included by ede_tb under EDE_INNER_CHECKS
//
// These read the groups' ports, the compare partition's inputs, the histogram
// macros and the histograms' queue counters by hierarchical name. Only the RTL
// keeps those names, so the checkers are compiled in a bench of their own that
// runs on the RTL alone and never on a netlist. The encodings of the inner
// buses come from the design's package.

  // Registers between the pins and the partitions, from the specification's table
  localparam int REPLAY_STAGES = 4;
  localparam int CREDIT_STAGES = 3;
  localparam int MISMATCH_STAGES = 2;

  // Taps
  logic       tap_rpl_valid [4];
  logic       tap_rpl_sop [4];
  logic [2:0] tap_rpl_cmd [4];
  word_t      tap_rpl_data [4];
  logic       tap_credit [4];
  logic       tap_mis_valid [4];
  logic [2:0] tap_mis_kind [4];
  word_t      tap_mis_data [4];
  logic       tap_compare_valid [4];
  logic [2:0] tap_compare_kind [4];
  word_t      tap_compare_data [4];

  for (genvar g = 0; g < 4; g++) begin : g_tap
    assign tap_rpl_valid[g] = dut.g_group[g].u_group.rpl_valid;
    assign tap_rpl_sop[g] = dut.g_group[g].u_group.rpl_sop;
    assign tap_rpl_cmd[g] = dut.g_group[g].u_group.rpl_cmd;
    assign tap_rpl_data[g] = dut.g_group[g].u_group.rpl_data;
    assign tap_credit[g] = dut.g_group[g].u_group.rpl_credit;
    assign tap_mis_valid[g] = dut.g_group[g].u_group.mis_valid;
    assign tap_mis_kind[g] = dut.g_group[g].u_group.mis_kind;
    assign tap_mis_data[g] = dut.g_group[g].u_group.mis_data;
  end

  assign tap_compare_valid[0] = dut.u_compare.mis0_valid;
  assign tap_compare_kind[0] = dut.u_compare.mis0_kind;
  assign tap_compare_data[0] = dut.u_compare.mis0_data;
  assign tap_compare_valid[1] = dut.u_compare.mis1_valid;
  assign tap_compare_kind[1] = dut.u_compare.mis1_kind;
  assign tap_compare_data[1] = dut.u_compare.mis1_data;
  assign tap_compare_valid[2] = dut.u_compare.mis2_valid;
  assign tap_compare_kind[2] = dut.u_compare.mis2_kind;
  assign tap_compare_data[2] = dut.u_compare.mis2_data;
  assign tap_compare_valid[3] = dut.u_compare.mis3_valid;
  assign tap_compare_kind[3] = dut.u_compare.mis3_kind;
  assign tap_compare_data[3] = dut.u_compare.mis3_data;

  // Histogram queue peaks of each lane: codewords waiting, dumps behind the last codeword, and
  // dumps due at the head. The limits are the queue's depth and its counters' largest values.
  int update_limit;
  int behind_limit;
  int head_limit;
  int tap_updates [4];
  int tap_tail [4];
  int tap_dumps_behind [4];
  int tap_dumps_head [4];
  int peak_updates [4];
  int peak_dumps_behind [4];
  int peak_dumps_head [4];
  logic tap_skip [4];
  int skips_seen [4];

  for (genvar g = 0; g < 4; g++) begin : g_histogram
    assign tap_updates[g] = int'(dut.u_compare.g_lane[g].u_lane.u_histogram.op_count);
    assign tap_tail[g] = int'(dut.u_compare.g_lane[g].u_lane.u_histogram.op_tail);
    assign tap_dumps_behind[g] =
      tap_updates[g] == 0 ? 0 : int'(dut.u_compare.g_lane[g].u_lane.u_histogram.op_queue_dumps[tap_tail[g]]);
    assign tap_dumps_head[g] = int'(dut.u_compare.g_lane[g].u_lane.u_histogram.head_dumps);
    assign tap_skip[g] = dut.u_compare.g_lane[g].u_lane.u_histogram.op_valid &
                         dut.u_compare.g_lane[g].u_lane.u_histogram.op_dump &
                         dut.u_compare.g_lane[g].u_lane.u_histogram.dump_full;
  end

  assign update_limit = $size(dut.u_compare.g_lane[0].u_lane.u_histogram.op_queue_bin);
  assign behind_limit = (1 << $bits(dut.u_compare.g_lane[0].u_lane.u_histogram.op_queue_dumps[0])) - 1;
  assign head_limit = (1 << $bits(dut.u_compare.g_lane[0].u_lane.u_histogram.head_dumps)) - 1;

  always @(posedge clk_core) begin
    if (rst_core_n && inner_edge > 2) begin
      for (int g = 0; g < 4; g++) begin
        if (tap_updates[g] > peak_updates[g]) peak_updates[g] = tap_updates[g];
        if (tap_dumps_behind[g] > peak_dumps_behind[g]) peak_dumps_behind[g] = tap_dumps_behind[g];
        if (tap_dumps_head[g] > peak_dumps_head[g]) peak_dumps_head[g] = tap_dumps_head[g];
        // a skip outside a burst would have met the design's own assertion
        if (tap_skip[g] === 1'b1) begin
          skips_seen[g]++;
          if (!design_checks_held)
            inner_fail($sformatf("group %0d: dump skipped at the histogram while the design's assertions are on", g));
        end
      end
    end
  end

  // Delay lines
  typedef struct {
    bit    checked;
    bit    taken;
    bit    cfg;
    logic  sop;
    word_t data;
  } pin_slot_t;

  typedef struct {
    bit         checked;
    logic       valid;
    logic [2:0] kind;
    word_t      data;
  } bus_slot_t;

  pin_slot_t pin_slots[4][$];
  bus_slot_t stage_slots[2][4][$];
  int inner_edge;
  int inner_faults;
  int inner_items[4];

  // Mismatch stream state of each group
  longint stream_words[4];
  longint stream_page_start[4];
  longint stream_last_end[4];
  bit stream_in_unit[4];
  bit stream_status_due[4];
  int stream_abort_age[4];
  logic stream_previous_valid[4];
  logic [2:0] stream_previous_kind[4];
  logic stream_before_valid[4];
  logic [2:0] stream_before_kind[4];

  function automatic void inner_fail(string message);
    inner_faults++;
    fail(message);
  endfunction

  function automatic void stream_clear(int g);
    stream_words[g] = 0;
    stream_page_start[g] = 0;
    stream_last_end[g] = 0;
    stream_in_unit[g] = 0;
    stream_status_due[g] = 0;
    stream_abort_age[g] = 0;
    stream_previous_valid[g] = 1'b0;
    stream_before_valid[g] = 1'b0;
  endfunction

  initial begin
    inner_edge = 0;
    inner_faults = 0;
    for (int g = 0; g < 4; g++) begin
      inner_items[g] = 0;
      peak_updates[g] = 0;
      peak_dumps_behind[g] = 0;
      peak_dumps_head[g] = 0;
      skips_seen[g] = 0;
      stream_clear(g);
    end
    #1;
    for (int g = 0; g < 4; g++) env[g].stream_tracked = 1;
  end

  // Replay bus: a word sampled at the pins reaches the group REPLAY_STAGES edges later. Page words
  // and the four known packets pass in their slot, unknown packets and words refused after a reset
  // never reach the group.
  function automatic void check_replay_bus(int g);
    pin_slot_t slot;
    logic [3:0] opcode;
    word_t data;
    slot.checked = 1;
    slot.cfg = rpl_cfg[g];
    slot.sop = rpl_sop[g];
    slot.data = rpl_data[g];
    opcode = rpl_data[g][127:124];
    slot.taken = rst_core_n && inner_edge >= CONFIG_EDGE && rpl_valid[g] === 1'b1 &&
                 (!rpl_cfg[g] || (opcode >= 4'd1 && opcode <= 4'd4));
    if (!rst_core_n) begin
      // a reset that falls while a word is on its way leaves that word open
      foreach (pin_slots[g][i]) if (pin_slots[g][i].taken) pin_slots[g][i].checked = 0;
    end
    pin_slots[g].push_back(slot);
    if (pin_slots[g].size() <= REPLAY_STAGES) return;
    slot = pin_slots[g].pop_front();
    if (!slot.checked) return;
    data = tap_rpl_data[g];
    if (tap_rpl_valid[g] !== slot.taken) begin
      inner_fail($sformatf("group %0d replay bus: valid %b where the pin word %0s %0s", g, tap_rpl_valid[g],
                           slot.cfg ? "packet" : "word", slot.taken ? "is due" : "must not pass"));
      return;
    end
    if (!slot.taken) return;
    inner_items[g]++;
    if (!slot.cfg) begin
      if (tap_rpl_cmd[g] !== ede_pkg::RPL_WORD || tap_rpl_sop[g] !== slot.sop || data !== slot.data)
        inner_fail($sformatf("group %0d replay bus: page word as command %0d sop %b %h, pins sent sop %b %h", g,
                             tap_rpl_cmd[g], tap_rpl_sop[g], data, slot.sop, slot.data));
      return;
    end
    opcode = slot.data[127:124];
    if (tap_rpl_cmd[g] !== 3'(opcode)) begin
      inner_fail($sformatf("group %0d replay bus: packet %0d as command %0d", g, opcode, tap_rpl_cmd[g]));
      return;
    end
    case (opcode)
      ede_pkg::OP_HTABLE: begin
        if (data[70:0] !== slot.data[70:0])
          inner_fail($sformatf("group %0d replay bus: H-table packet %h arrives as %h", g, slot.data[70:0], data[70:0]));
      end
      ede_pkg::OP_FORMAT: begin
        int sent;
        int seen;
        sent = int'(slot.data[13:8]) > 32 ? 32 : int'(slot.data[13:8]);
        seen = int'(data[13:8]) > 32 ? 32 : int'(data[13:8]);
        if (data[2:0] !== slot.data[2:0] || seen != sent)
          inner_fail($sformatf("group %0d replay bus: format N-1 %0d S %0d arrives as N-1 %0d S %0d", g,
                               slot.data[2:0], sent, data[2:0], seen));
      end
      default: begin
      end
    endcase
  endfunction

  // A fixed number of registers on a bus (0 credits, 1 mismatch bus): what the group sent comes out unchanged
  function automatic void check_stages(int bus, int g, int stages, logic valid_in, logic [2:0] kind_in, word_t data_in,
                                       logic valid_out, logic [2:0] kind_out, word_t data_out);
    bus_slot_t slot;
    slot.checked = rst_core_n && inner_edge > 2 && !$isunknown(valid_in);
    slot.valid = valid_in;
    slot.kind = kind_in;
    slot.data = data_in;
    if (!rst_core_n) foreach (stage_slots[bus][g][i]) stage_slots[bus][g][i].checked = 0;
    stage_slots[bus][g].push_back(slot);
    if (stage_slots[bus][g].size() <= stages) return;
    slot = stage_slots[bus][g].pop_front();
    if (!slot.checked) return;
    if (valid_out === slot.valid && !(slot.valid && (kind_out !== slot.kind || data_out !== slot.data))) return;
    if (bus == 0)
      inner_fail($sformatf("group %0d credit pin is %b, the group's credit %0d edges earlier was %b", g, valid_out,
                           stages, slot.valid));
    else
      inner_fail($sformatf("group %0d mismatch bus: %b %0d %h at the compare partition, the group sent %b %0d %h %0d edges earlier",
                           g, valid_out, kind_out, data_out, slot.valid, slot.kind, slot.data, stages));
  endfunction

  // Next unit of the expected stream; a completed page's record may still wait in front of it
  function automatic stream_entry stream_unit(int g, output bit behind_status);
    behind_status = 0;
    if (env[g].stream.size() == 0) return null;
    if (env[g].stream[0].what == STREAM_UNIT) return env[g].stream[0];
    if (env[g].stream[0].what == STREAM_STATUS && env[g].stream.size() > 1 &&
        env[g].stream[1].what == STREAM_UNIT) begin
      behind_status = 1;
      return env[g].stream[1];
    end
    return null;
  endfunction

  // Units that an abort or a skipped page left out are never sent
  function automatic bit stream_skip_unsent(int g, string what, bit keep_dumps);
    stream_entry dumps[$];
    while (env[g].stream.size() > 0 && env[g].stream[0].what != STREAM_STATUS) begin
      stream_entry entry;
      entry = env[g].stream[0];
      if (entry.what == STREAM_DUMP) begin
        if (!keep_dumps) break;
        dumps.push_back(env[g].stream.pop_front());
        continue;
      end
      if (entry.certain || entry.taken > 0) begin
        inner_fail($sformatf("group %0d mismatch stream: %0s while unit of page %0d has %0d of %0d words", g, what,
                             entry.page, entry.taken, entry.words.size()));
        return 0;
      end
      void'(env[g].stream.pop_front());
    end
    // an aborted page's dumps leave after its record
    if (dumps.size() > 0 && env[g].stream.size() > 0) begin
      stream_entry status;
      status = env[g].stream.pop_front();
      while (dumps.size() > 0) env[g].stream.push_front(dumps.pop_back());
      env[g].stream.push_front(status);
    end
    return 1;
  endfunction

  function automatic void check_status(int g, word_t data);
    logic [58:0] record;
    bit aborted;
    bit skipped;
    int compared;
    stream_entry entry;
    record = data[58:0];
    aborted = record[14];
    skipped = record[13];
    compared = int'(record[41:31]);
    if (data[127:59] != '0) inner_fail($sformatf("group %0d status marker: bits above 58 set: %h", g, data));

    // words on the stream against the record's count
    if (!aborted && !skipped) begin
      if (!stream_status_due[g])
        inner_fail($sformatf("group %0d mismatch stream: record of a completed page before its last word", g));
      if (longint'(compared) != stream_last_end[g] - stream_page_start[g])
        inner_fail($sformatf("group %0d mismatch stream: record counts %0d words, the stream carried %0d", g, compared,
                             stream_last_end[g] - stream_page_start[g]));
      stream_page_start[g] = stream_last_end[g];
    end else begin
      if (stream_in_unit[g]) inner_fail($sformatf("group %0d mismatch stream: page aborted inside a unit without an abort marker", g));
      if (!skipped) begin
        if (stream_previous_valid[g] ||
            (stream_before_valid[g] && stream_before_kind[g] != ede_pkg::MIS_ABORT))
          inner_fail($sformatf("group %0d mismatch stream: aborted page's record not two cycles after the abort", g));
      end
      if (longint'(compared) != stream_words[g] - stream_page_start[g])
        inner_fail($sformatf("group %0d mismatch stream: record counts %0d words, the stream carried %0d", g, compared,
                             stream_words[g] - stream_page_start[g]));
      stream_page_start[g] = stream_words[g];
    end
    stream_status_due[g] = 0;

    if (!stream_skip_unsent(g, "status record", 1)) return;
    if (env[g].stream.size() == 0 || env[g].stream[0].what != STREAM_STATUS) begin
      inner_fail($sformatf("group %0d mismatch stream: unexpected status record %s", g, describe({5'd0, record})));
      return;
    end
    entry = env[g].stream.pop_front();
    if (((record ^ entry.status.value[58:0]) & entry.status.mask[58:0]) != '0 ||
        compared < entry.status.compared_low || compared > entry.status.compared_high ||
        int'(record[9:0]) < entry.status.dropped_low || int'(record[9:0]) > entry.status.dropped_high)
      inner_fail($sformatf("group %0d status marker\n  got  %s\n  want %s (compared %0d..%0d)", g,
                           describe({3'd2, 2'(g), record}), describe(entry.status.value), entry.status.compared_low,
                           entry.status.compared_high));
  endfunction

  // Mismatch stream of one group: order, markers and every field against the expected stream
  function automatic void check_stream(int g);
    logic valid;
    logic [2:0] kind;
    word_t data;
    bit plain;
    valid = tap_mis_valid[g];
    kind = tap_mis_kind[g];
    data = tap_mis_data[g];
    if (!rst_core_n || inner_edge <= 2) begin
      stream_clear(g);
      return;
    end
    if ($isunknown(valid)) begin
      inner_fail($sformatf("group %0d mismatch stream: valid is unknown", g));
      return;
    end
    plain = valid && (kind == ede_pkg::MIS_WORD || kind == ede_pkg::MIS_SPARE);

    // the record of an aborted page two cycles after the abort marker
    if (stream_abort_age[g] > 0) begin
      stream_abort_age[g]++;
      if (stream_abort_age[g] == 2 && valid)
        inner_fail($sformatf("group %0d mismatch stream: kind %0d in the cycle after an abort marker", g, kind));
      if (stream_abort_age[g] == 3) begin
        if (!(valid && kind == ede_pkg::MIS_STATUS && data[14] && !data[13]))
          inner_fail($sformatf("group %0d mismatch stream: no aborted page's record two cycles after the abort", g));
        stream_abort_age[g] = 0;
      end
    end

    // a completed page's record leaves in the first cycle without a plain word
    if (stream_status_due[g] && !plain && !(valid && kind == ede_pkg::MIS_STATUS))
      inner_fail($sformatf("group %0d mismatch stream: completed page's record held past a free cycle (%0s)", g,
                           valid ? $sformatf("kind %0d sent", kind) : "nothing sent"));

    if (valid) begin
      inner_items[g]++;
      case (kind)
        ede_pkg::MIS_WORD, ede_pkg::MIS_SPARE, ede_pkg::MIS_LAST, ede_pkg::MIS_SPARE_LAST: begin
          stream_entry unit;
          bit behind;
          bit last;
          bit spare;
          last = kind == ede_pkg::MIS_LAST || kind == ede_pkg::MIS_SPARE_LAST;
          spare = kind == ede_pkg::MIS_SPARE || kind == ede_pkg::MIS_SPARE_LAST;
          unit = stream_unit(g, behind);
          if (unit == null) begin
            inner_fail($sformatf("group %0d mismatch stream: unexpected word of kind %0d %h", g, kind, data));
          end else if (behind && (last || !stream_status_due[g])) begin
            inner_fail($sformatf("group %0d mismatch stream: word of kind %0d ahead of the page record due", g, kind));
          end else if (unit.spare != spare || last != (unit.taken == unit.words.size() - 1)) begin
            inner_fail($sformatf("group %0d mismatch stream: kind %0d at word %0d of a %0s unit of %0d words", g,
                                 kind, unit.taken, unit.spare ? "spare" : "codeword", unit.words.size()));
          end else begin
            if (data !== unit.words[unit.taken])
              inner_fail($sformatf("group %0d mismatch stream: page %0d word %0d is %h, %h due", g, unit.page,
                                   unit.taken, data, unit.words[unit.taken]));
            unit.taken++;
            if (last) begin
              void'(env[g].stream.pop_front());
              if (unit.page_end) stream_status_due[g] = 1;
            end
          end
          stream_words[g]++;
          stream_in_unit[g] = !last;
          if (last) stream_last_end[g] = stream_words[g];
        end
        ede_pkg::MIS_ABORT: begin
          stream_entry unit;
          bit behind;
          if (!stream_in_unit[g]) inner_fail($sformatf("group %0d mismatch stream: abort marker with no unit in progress", g));
          unit = stream_unit(g, behind);
          if (unit != null && !behind && unit.taken > 0) begin
            if (unit.certain)
              inner_fail($sformatf("group %0d mismatch stream: unit of page %0d aborted after %0d of %0d words", g,
                                   unit.page, unit.taken, unit.words.size()));
            void'(env[g].stream.pop_front());
          end
          stream_in_unit[g] = 0;
          stream_abort_age[g] = 1;
        end
        ede_pkg::MIS_STATUS: begin
          check_status(g, data);
        end
        ede_pkg::MIS_DUMP: begin
          if (stream_in_unit[g]) inner_fail($sformatf("group %0d mismatch stream: dump marker inside a unit", g));
          if (stream_skip_unsent(g, "dump marker", 0)) begin
            if (env[g].stream.size() == 0 || env[g].stream[0].what != STREAM_DUMP)
              inner_fail($sformatf("group %0d mismatch stream: unexpected dump marker", g));
            else
              void'(env[g].stream.pop_front());
          end
        end
        default: inner_fail($sformatf("group %0d mismatch stream: unknown kind %0d", g, kind));
      endcase
    end
    stream_before_valid[g] = stream_previous_valid[g];
    stream_before_kind[g] = stream_previous_kind[g];
    stream_previous_valid[g] = valid;
    stream_previous_kind[g] = kind;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) inner_edge = 0;
    else inner_edge++;
    for (int g = 0; g < 4; g++) begin
      check_replay_bus(g);
      check_stages(0, g, CREDIT_STAGES, tap_credit[g], 3'd0, '0, rpl_credit[g], 3'd0, '0);
      check_stages(1, g, MISMATCH_STAGES, tap_mis_valid[g], tap_mis_kind[g], tap_mis_data[g], tap_compare_valid[g],
                   tap_compare_kind[g], tap_compare_data[g]);
      check_stream(g);
    end
  end

  // At the end every expected item of the stream must have come
  function automatic void inner_finish();
    for (int g = 0; g < 4; g++) begin
      if (env[g].stream.size() > 0)
        inner_fail($sformatf("group %0d mismatch stream: %0d expected items never came", g, env[g].stream.size()));
      $display("group %0d: %0d items checked on the inner buses", g, inner_items[g]);
      $write("group %0d histogram peaks: %0d of %0d codewords waiting, ", g, peak_updates[g], update_limit);
      $display("%0d of %0d dumps behind a codeword, %0d of %0d dumps at the head", peak_dumps_behind[g], behind_limit,
               peak_dumps_head[g], head_limit);
      $display("group %0d: %0d dumps skipped at the histogram, %0d reported as lost records", g, skips_seen[g],
               env[g].skips_reported);
      if (skips_seen[g] != env[g].skips_reported)
        inner_fail($sformatf("group %0d: %0d dumps skipped at the histogram, the bench reported %0d", g, skips_seen[g],
                             env[g].skips_reported));
    end
    $display("inner checkers: %0d faults", inner_faults);
  endfunction

  // Histogram saturation (DR-13): each group's bin is loaded close to full through the macro model,
  // then codewords with a fail count of that bin fill it. The dump must show all ones, and the bin
  // must count from zero after it.
  task automatic preload_bin(int g, int bin, logic [31:0] value);
    case (g)
      0: dut.u_compare.g_lane[0].u_lane.u_histogram.u_bins.u_macro.mem[bin] = value;
      1: dut.u_compare.g_lane[1].u_lane.u_histogram.u_bins.u_macro.mem[bin] = value;
      2: dut.u_compare.g_lane[2].u_lane.u_histogram.u_bins.u_macro.mem[bin] = value;
      default: dut.u_compare.g_lane[3].u_lane.u_histogram.u_bins.u_macro.mem[bin] = value;
    endcase
    env[g].histogram[bin] = longint'(value);
  endtask

  task automatic test_saturation();
    int bin[4] = '{0, 7, 200, 255};
    int flips[4] = '{0, 15, 400, 510};
    load_table(0, kat_table);
    load_table(1, dense_table);
    load_table(2, sparse_table);
    load_table(3, dr4_table);

    // Unknown packets and a format with S above 32 on the replay bus
    for (int g = 0; g < 4; g++) begin
      void'(env[g].packet({4'd0, 124'h5}));
      void'(env[g].packet({4'd9, 124'h0}));
      env[g].set_format(1, 50);
    end
    start_groups(1, 0);

    // the reset clears every bin within 256 cycles; the preload comes after that
    core_cycles(300);
    for (int g = 0; g < 4; g++) preload_bin(g, bin[g], 32'hFFFF_FFFD);
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = bin[g] == 0 ? 0 : 4;
      env[g].fixed_flips = flips[g];
      repeat (5) void'(env[g].page());
      env[g].error_level = 1;
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      if (env[g].histogram[bin[g]] != BIN_MAX)
        inner_fail($sformatf("group %0d: the bench's bin %0d is %0d, not full", g, bin[g], env[g].histogram[bin[g]]));
    end
    dump_each_group();

    // after the dump the full bins count from zero
    for (int g = 0; g < 4; g++) begin
      env[g].error_level = bin[g] == 0 ? 0 : 4;
      repeat (2) void'(env[g].page());
      env[g].error_level = 1;
    end
    wait_quiet();
    dump_each_group();
  endtask
