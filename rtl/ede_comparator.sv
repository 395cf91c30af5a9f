// Comparator and mismatch stream of a channel group
// Pairs capture words with expected-word tokens and sends their XOR, with the
// dump and status markers between them, as one mismatch word a cycle. It is in
// compare, wait or hunt. An error in compare aborts the page: an abort marker if
// a unit was in progress, the page's status record two cycles later, and then
// the page's remaining tokens are dropped in wait until its end or status token.
// A page that completes leaves its status record in a held register, which is
// sent in the first cycle without a plain capture word to send, so the page
// boundary costs no cycle of the capture stream.
module ede_comparator
  import ede_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // capture words
  input  logic         capture_valid,
  input  logic [1:0]   capture_tag,
  input  logic [127:0] capture_data,
  input  logic         capture_empty,
  output logic         capture_pop,

  // expected-word tokens
  input  logic         token_valid,
  input  logic [2:0]   token_kind,
  input  logic         token_first,
  input  logic         token_end,
  input  logic [127:0] token_data,
  output logic         token_pop,

  // page in progress and queue
  input  logic         page_active,
  input  logic         page_overflow,
  input  logic         page_skip,
  input  logic         resync_pending,
  input  logic         resync_reached,
  output logic         start_allowed,
  output logic         start_skip,
  output logic         resync_allowed,
  output logic         abort,
  output logic         wait_entry,
  output logic         status_done,

  // page status
  output logic         count_compared,
  output logic         count_waited,
  output logic         gap_valid,
  output logic         status_clear,
  output logic         flag_aborted,
  output logic         flag_skipped,
  output logic         flag_gap,
  output logic         flag_sop,
  input  logic [58:0]  record,

  // mismatch stream
  output logic         mis_valid,
  output logic [2:0]   mis_kind,
  output logic [127:0] mis_data
);

  typedef enum logic [1:0] {
    STATE_COMPARE,
    STATE_WAIT,
    STATE_HUNT
  } state_e;

  localparam logic [1:0] EMIT_ZERO = 2'd0;
  localparam logic [1:0] EMIT_XOR = 2'd1;
  localparam logic [1:0] EMIT_RECORD = 2'd2;
  localparam logic [1:0] EMIT_HELD = 2'd3;

  state_e     state;
  logic       draining;
  logic       status_wait;
  logic       status_pending;
  logic       abort_gap;
  logic       abort_sop;
  logic       unit_active;
  logic       resync_seen;
  logic [3:0] idle_cycles;
  logic       held;
  logic [58:0] held_record;

  // Inputs at the head
  logic token_word;
  logic token_dump;
  logic token_status;
  logic token_close;
  logic capture_gap;
  logic capture_sop;
  logic capture_word;

  assign token_word = token_valid && !token_kind[2];
  assign token_dump = token_valid && (token_kind == MIS_DUMP);
  assign token_status = token_valid && (token_kind == MIS_STATUS);
  assign token_close = token_status || (token_word && token_end);
  assign capture_gap = capture_valid && (capture_tag == CAP_GAP);
  assign capture_sop = (capture_tag == CAP_SOP);
  assign capture_word = capture_valid && !capture_gap;

  // Page in comparison that is only being freed: skipped, or aborted and
  // draining. Its tokens are taken as in wait, also in hunt.
  logic discarding;

  assign discarding = page_active && (page_skip || draining);

  // Page starts for the fetch unit. The first page after a resync starts in
  // hunt, so that its first tokens are queued when the start of page arrives.
  assign start_allowed = ((state == STATE_COMPARE) && !resync_pending && !capture_gap)
                      || ((state == STATE_HUNT) && !resync_pending)
                      || ((state == STATE_WAIT) && !resync_seen);
  assign start_skip = (state == STATE_WAIT);
  assign resync_allowed = (state == STATE_WAIT);

  // A plain word (no unit end) can be compared in this cycle. Any other cycle
  // sends a held status record first and takes no other action, which keeps
  // the record ahead of the next unit end, abort, dump or status.
  logic plain_take;

  assign plain_take = (state == STATE_COMPARE)
                   && !token_dump
                   && !resync_pending
                   && !page_overflow
                   && capture_word
                   && token_word
                   && !token_kind[0]
                   && (capture_sop == token_first);

  // Next action
  logic       emit;
  logic [2:0] emit_kind;
  logic [1:0] emit_select;
  logic       abort_now;
  logic       cause_gap;
  logic       cause_sop;
  state_e     state_next;

  always_comb begin
    emit = 1'b0;
    emit_kind = MIS_WORD;
    emit_select = EMIT_ZERO;
    capture_pop = 1'b0;
    token_pop = 1'b0;
    abort_now = 1'b0;
    cause_gap = 1'b0;
    cause_sop = 1'b0;
    status_done = 1'b0;
    status_clear = 1'b0;
    count_compared = 1'b0;
    gap_valid = 1'b0;
    flag_aborted = 1'b0;
    flag_skipped = 1'b0;
    flag_gap = 1'b0;
    flag_sop = 1'b0;
    state_next = state;

    if (status_wait) begin
      capture_pop = capture_valid;
    end else if (status_pending) begin
      emit = 1'b1;
      emit_kind = MIS_STATUS;
      emit_select = EMIT_RECORD;
      status_clear = 1'b1;
      flag_aborted = 1'b1;
      flag_gap = abort_gap;
      flag_sop = abort_sop;
      capture_pop = capture_valid;
    end else begin
      unique case (state)
        STATE_COMPARE: begin
          if (token_status) begin
            emit = 1'b1;
            emit_kind = MIS_STATUS;
            emit_select = EMIT_RECORD;
            token_pop = 1'b1;
            status_done = 1'b1;
            status_clear = 1'b1;
          end else if (token_dump) begin
            emit = 1'b1;
            emit_kind = MIS_DUMP;
            token_pop = 1'b1;
          end else if (page_active && (resync_pending || page_overflow)) begin
            abort_now = 1'b1;
          end else if (resync_pending) begin
            state_next = STATE_WAIT;
          end else if (capture_gap) begin
            capture_pop = 1'b1;
            if (page_active) begin
              gap_valid = 1'b1;
              abort_now = 1'b1;
              cause_gap = 1'b1;
            end else begin
              state_next = STATE_WAIT;
            end
          end else if (capture_word && token_word) begin
            capture_pop = 1'b1;
            if (capture_sop != token_first) begin
              abort_now = 1'b1;
              cause_sop = 1'b1;
            end else begin
              emit = 1'b1;
              emit_kind = token_kind;
              emit_select = EMIT_XOR;
              token_pop = 1'b1;
              count_compared = 1'b1;
              status_done = token_end;
              status_clear = token_end;
            end
          end
        end

        STATE_WAIT: begin
          capture_pop = capture_valid;
          if (token_word && !token_end) begin
            token_pop = 1'b1;
          end else if (token_dump) begin
            emit = 1'b1;
            emit_kind = MIS_DUMP;
            token_pop = 1'b1;
          end else if (token_close) begin
            token_pop = 1'b1;
            status_done = 1'b1;
            if (!draining) begin
              emit = 1'b1;
              emit_kind = MIS_STATUS;
              emit_select = EMIT_RECORD;
              status_clear = 1'b1;
              flag_skipped = page_skip;
            end
          end
          if (resync_seen && capture_empty && (idle_cycles == 4'd15)) begin
            state_next = STATE_HUNT;
          end
        end

        // A start of page waits in hunt while a page ahead of it in the
        // queue is still being freed, which the rest of a page cut by the
        // resync can take as long as its units take to arrive.
        STATE_HUNT: begin
          if (token_dump) begin
            emit = 1'b1;
            emit_kind = MIS_DUMP;
            token_pop = 1'b1;
          end else if (discarding && token_word && !token_end) begin
            token_pop = 1'b1;
          end else if (discarding && token_close) begin
            token_pop = 1'b1;
            status_done = 1'b1;
            if (!draining) begin
              emit = 1'b1;
              emit_kind = MIS_STATUS;
              emit_select = EMIT_RECORD;
              status_clear = 1'b1;
              flag_skipped = page_skip;
            end
          end
          if (resync_pending) begin
            state_next = STATE_WAIT;
          end else if (capture_gap) begin
            capture_pop = 1'b1;
            state_next = STATE_WAIT;
          end else if (capture_valid && capture_sop) begin
            if (!discarding) begin
              state_next = STATE_COMPARE;
            end
          end else if (capture_valid) begin
            capture_pop = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end

    if (abort_now) begin
      state_next = STATE_WAIT;
      if (unit_active) begin
        emit = 1'b1;
        emit_kind = MIS_ABORT;
      end
    end

    // Held record. Every action that the record must precede has waited, so
    // only a plain word goes on. The pops are selected by the early held bit
    // to keep this off the token and capture paths.
    if (held) begin
      capture_pop = plain_take;
      token_pop = plain_take;
      count_compared = plain_take;
      abort_now = 1'b0;
      cause_gap = 1'b0;
      cause_sop = 1'b0;
      status_done = 1'b0;
      status_clear = 1'b0;
      gap_valid = 1'b0;
      state_next = state;
      if (!plain_take) begin
        emit = 1'b1;
        emit_kind = MIS_STATUS;
        emit_select = EMIT_HELD;
      end
    end
  end

  assign abort = abort_now;
  assign wait_entry = (state != STATE_WAIT) && (state_next == STATE_WAIT);
  assign count_waited = (state == STATE_COMPARE) && capture_valid && !capture_pop;

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      draining <= 1'b0;
      status_wait <= 1'b0;
      status_pending <= 1'b0;
      abort_gap <= 1'b0;
      abort_sop <= 1'b0;
      unit_active <= 1'b0;
      resync_seen <= 1'b0;
      idle_cycles <= 4'd0;
      held <= 1'b0;
    end else begin
      state <= state_next;
      status_wait <= abort_now;
      status_pending <= status_wait;

      if (abort_now) begin
        draining <= 1'b1;
        abort_gap <= cause_gap;
        abort_sop <= cause_sop;
        unit_active <= 1'b0;
      end else if (emit && (emit_select == EMIT_XOR)) begin
        unit_active <= (emit_kind == MIS_WORD) || (emit_kind == MIS_SPARE);
      end

      if (token_close && token_pop) begin
        draining <= 1'b0;
      end

      if (emit_select == EMIT_HELD) begin
        held <= 1'b0;
      end else if ((state == STATE_COMPARE) && token_end && count_compared) begin
        held <= 1'b1;
      end

      // The idle count runs on in the cycle that hunt is entered, which keeps
      // the late state decision off its adder. It is unused until the next resync.
      if (resync_reached) begin
        resync_seen <= 1'b1;
        idle_cycles <= 4'd0;
      end else begin
        if (state_next == STATE_HUNT) begin
          resync_seen <= 1'b0;
        end
        if (resync_seen) begin
          if (capture_empty) begin
            idle_cycles <= idle_cycles + 4'd1;
          end else begin
            idle_cycles <= 4'd0;
          end
        end
      end
    end
  end

  // The completed page's record, its last word counted in
  always_ff @(posedge clk) begin
    if (count_compared && token_end) begin
      held_record <= {record[58:42], record[41:31] + 11'd1, record[30:0]};
    end
  end

  // Mismatch stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_valid <= 1'b0;
    end else begin
      mis_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    mis_kind <= emit_kind;
    unique case (emit_select)
      EMIT_XOR: mis_data <= capture_data ^ token_data;
      EMIT_RECORD: mis_data <= {69'd0, record};
      EMIT_HELD: mis_data <= {69'd0, held_record};
      default: mis_data <= '0;
    endcase
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(abort_now && !page_active))
        else $error("abort without a page in comparison");
      assert (!((state == STATE_HUNT) && token_pop && token_word && !discarding))
        else $error("word token taken while hunting for start of page");
      assert (!(held && plain_take && !(emit && (emit_select == EMIT_XOR) && !emit_kind[0])))
        else $error("held status record passed by more than a plain word");
    end
  end

endmodule
