// Expected-word fetch of the comparator
// Walks each replay page unit by unit, reads user and spare words from the
// replay buffer and parity entries from the parity store, and queues them as
// tokens for the comparator together with dump and status markers, all in link
// order. A parity entry yields two tokens, so the store is read at most every
// other cycle at the word rate and the encoder's writes fit in between. A
// skipped or aborted page is discarded a whole unit at a time, as soon as the
// unit has arrived, and its words and parity slots are freed without reading.
// The last token of a compared page carries the end flag in place of a status
// token, so a page boundary costs the comparator no cycle. Only a page whose
// walk was discarded gets a status token of its own. The walk starts the next
// page once the current page's end or status token is queued, so the
// comparator sees no gap between pages. The page in comparison
// (page_*) therefore has its own registers, taken over from the walk when the
// comparator pops the previous page's end or status token.
module ede_expected_fetch
  import ede_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // page queue head
  input  logic                    head_valid,
  input  logic [1:0]              head_type,
  input  logic [2:0]              head_last_codeword,
  input  logic [5:0]              head_spare,
  input  logic [7:0]              head_number,
  input  logic [3:0]              head_position,
  input  logic                    head_in_page,
  input  logic                    head_overflow,
  output logic                    queue_pop,
  input  logic                    overflow_event,
  input  logic [7:0]              overflow_number,

  // comparator control
  input  logic                    start_allowed,
  input  logic                    start_skip,
  input  logic                    resync_allowed,
  input  logic                    abort,
  input  logic                    wait_entry,
  input  logic                    status_done,
  output logic                    resync_reached,

  // page in progress
  output logic                    page_active,
  output logic [2:0]              page_last_codeword,
  output logic [5:0]              page_spare,
  output logic [7:0]              page_number,
  output logic                    page_overflow,
  output logic                    page_skip,

  // replay buffer
  input  logic [10:0]             written_pointer,
  output logic [10:0]             free_pointer,
  output logic                    free_valid,
  output logic [7:0]              free_count,
  output logic                    read_valid,
  output logic [8:0]              read_address,
  input  logic [127:0]            read_data,

  // parity store
  output logic                    parity_read_valid,
  output logic [5:0]              parity_read_address,
  input  logic [255:0]            parity_read_data,
  input  logic [PARITY_SLOTS-1:0] ready,
  output logic                    clear_valid,
  output logic [3:0]              clear_slot,

  // tokens to the comparator
  output logic                    token_valid,
  output logic [2:0]              token_kind,
  output logic                    token_first,
  output logic                    token_end,
  output logic [127:0]            token_data,
  input  logic                    token_pop
);

  localparam logic [1:0] ENTRY_PAGE = 2'd0;
  localparam logic [1:0] ENTRY_DUMP = 2'd1;
  localparam logic [1:0] ENTRY_RESYNC = 2'd2;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int LAST_ENTRY = PARITY_ENTRIES - 1;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_USER,
    PHASE_PARITY,
    PHASE_SPARE,
    PHASE_CLOSE
  } phase_e;

  phase_e     phase;
  logic       discard;
  logic [2:0] codeword;
  logic [6:0] index;
  logic [10:0] read_pointer;
  logic [3:0] slot;
  logic [5:0] slot_base;

  // Page being walked, and whether the comparator has taken it over yet
  logic       walk_pending;
  logic [2:0] walk_last_codeword;
  logic [5:0] walk_spare;
  logic [7:0] walk_number;
  logic       walk_overflow;
  logic       walk_skip;

  // Availability
  logic [10:0] word_gap;
  logic [10:0] unit_gap;
  logic        word_here;
  logic        user_unit_here;
  logic        spare_unit_here;
  logic [15:0] ready_wide;
  logic        slot_ready;
  logic [INDEX_BITS:0] reserved;
  logic        space_one;
  logic        space_two;

  assign word_gap = written_pointer - read_pointer;
  assign unit_gap = written_pointer - free_pointer;
  assign word_here = (word_gap != 11'd0) && !word_gap[10];
  assign user_unit_here = !unit_gap[10] && (unit_gap[9:7] != 3'd0);
  assign spare_unit_here = !unit_gap[10] && (unit_gap[9:0] >= {4'd0, walk_spare});
  assign ready_wide = 16'(ready);
  assign slot_ready = ready_wide[slot];
  assign space_one = (reserved <= (INDEX_BITS + 1)'(DEPTH - 1));
  assign space_two = (reserved <= (INDEX_BITS + 1)'(DEPTH - 2));

  // Dump markers inside a page wait for their unit boundary
  logic head_dump;
  logic head_resync;
  logic dump_due;

  assign head_dump = head_valid && (head_type == ENTRY_DUMP);
  assign head_resync = head_valid && (head_type == ENTRY_RESYNC);

  always_comb begin
    dump_due = 1'b0;
    if (head_dump && head_in_page && (index == 7'd0)) begin
      if (phase == PHASE_USER) begin
        dump_due = (head_position == {1'b0, codeword});
      end else if (phase == PHASE_SPARE) begin
        dump_due = (head_position == ({1'b0, walk_last_codeword} + 4'd1));
      end
    end
  end

  // Next action
  logic       start_page;
  logic       issue;
  logic       issue_two;
  logic [2:0] issue_kind;
  logic [2:0] issue_kind_second;
  logic       issue_first;
  logic       issue_end;
  logic       issue_replay;
  logic       issue_parity;
  logic       user_done;
  logic       codeword_done;
  logic       spare_done;
  logic       last_user;
  logic       last_entry;
  logic       last_spare;

  assign last_user = (index == 7'd127);
  assign last_entry = (index == 7'(LAST_ENTRY));
  assign last_spare = (index == {1'b0, walk_spare} - 7'd1);

  always_comb begin
    start_page = 1'b0;
    queue_pop = 1'b0;
    resync_reached = 1'b0;
    issue = 1'b0;
    issue_two = 1'b0;
    issue_kind = MIS_WORD;
    issue_kind_second = MIS_WORD;
    issue_first = 1'b0;
    issue_end = 1'b0;
    issue_replay = 1'b0;
    issue_parity = 1'b0;
    user_done = 1'b0;
    codeword_done = 1'b0;
    spare_done = 1'b0;

    // In wait every page ahead of a resync is being discarded, so the resync
    // is taken as soon as it is at the head, also while the rest of the page
    // that it cut is still arriving. The capture side can then hunt for the
    // next page while the walk frees the cut page's last units.
    if (head_resync && resync_allowed) begin
      queue_pop = 1'b1;
      resync_reached = 1'b1;
    end

    unique case (phase)
      PHASE_IDLE: begin
        if (head_dump) begin
          if (space_one) begin
            issue = 1'b1;
            issue_kind = MIS_DUMP;
            queue_pop = 1'b1;
          end
        end else if (head_resync) begin
        end else if (head_valid && (head_type == ENTRY_PAGE)) begin
          if (start_allowed && !walk_pending) begin
            queue_pop = 1'b1;
            start_page = 1'b1;
          end
        end else if (head_valid) begin
          queue_pop = 1'b1;
        end
      end

      PHASE_USER: begin
        if (dump_due) begin
          if (space_one) begin
            issue = 1'b1;
            issue_kind = MIS_DUMP;
            queue_pop = 1'b1;
          end
        end else if (discard) begin
          // A unit is not freed past a resync at the head, so a dump queued
          // behind the resync inside this page still meets its place.
          user_done = user_unit_here && !head_resync;
        end else if (word_here && space_one) begin
          issue = 1'b1;
          issue_replay = 1'b1;
          issue_first = (codeword == 3'd0) && (index == 7'd0);
          user_done = last_user;
        end
      end

      PHASE_PARITY: begin
        if (discard) begin
          codeword_done = slot_ready;
        end else if (slot_ready && space_two) begin
          issue = 1'b1;
          issue_two = 1'b1;
          issue_parity = 1'b1;
          if (last_entry) begin
            issue_kind_second = MIS_LAST;
            issue_end = (codeword == walk_last_codeword) && (walk_spare == 6'd0);
          end
          codeword_done = last_entry;
        end
      end

      PHASE_SPARE: begin
        if (dump_due) begin
          if (space_one) begin
            issue = 1'b1;
            issue_kind = MIS_DUMP;
            queue_pop = 1'b1;
          end
        end else if (discard) begin
          spare_done = spare_unit_here && !head_resync;
        end else if (word_here && space_one) begin
          issue = 1'b1;
          issue_replay = 1'b1;
          if (last_spare) begin
            issue_kind = MIS_SPARE_LAST;
            issue_end = 1'b1;
          end else begin
            issue_kind = MIS_SPARE;
          end
          spare_done = last_spare;
        end
      end

      PHASE_CLOSE: begin
        if (space_one) begin
          issue = 1'b1;
          issue_kind = MIS_STATUS;
        end
      end

      default: begin
      end
    endcase
  end

  // Unit freeing
  assign free_valid = user_done || spare_done;
  assign free_count = spare_done ? {2'd0, walk_spare} : 8'd128;
  assign clear_valid = codeword_done;
  assign clear_slot = slot;

  // Page handover to the comparator
  logic       handover;
  logic       start_dropped;
  logic [2:0] source_last_codeword;
  logic [5:0] source_spare;
  logic [7:0] source_number;
  logic       source_overflow;
  logic       source_skip;

  // A page started in the cycle that the comparator goes to wait is skipped.
  assign start_dropped = start_skip || wait_entry;
  assign handover = (walk_pending || start_page) && (!page_active || status_done);

  always_comb begin
    if (walk_pending) begin
      source_last_codeword = walk_last_codeword;
      source_spare = walk_spare;
      source_number = walk_number;
      source_overflow = walk_overflow || (overflow_event && (overflow_number == walk_number));
      source_skip = walk_skip || wait_entry;
    end else begin
      source_last_codeword = head_last_codeword;
      source_spare = head_spare;
      source_number = head_number;
      source_overflow = head_overflow || (overflow_event && (overflow_number == head_number));
      source_skip = start_dropped;
    end
  end

  // Page walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      discard <= 1'b0;
      codeword <= 3'd0;
      index <= 7'd0;
      free_pointer <= 11'd0;
      read_pointer <= 11'd0;
      slot <= 4'd0;
      slot_base <= 6'd0;
      walk_pending <= 1'b0;
      walk_last_codeword <= 3'd0;
      walk_spare <= 6'd0;
      walk_number <= 8'd0;
      walk_overflow <= 1'b0;
      walk_skip <= 1'b0;
    end else begin
      if (overflow_event && (overflow_number == walk_number)) begin
        walk_overflow <= 1'b1;
      end

      // Going to wait drops the rest of the walk, and a walked page that the
      // comparator has not taken over yet is then skipped.
      if (abort || wait_entry) begin
        discard <= 1'b1;
      end
      if (wait_entry) begin
        walk_skip <= 1'b1;
      end

      if (start_page) begin
        phase <= PHASE_USER;
        discard <= start_dropped;
        codeword <= 3'd0;
        index <= 7'd0;
        walk_pending <= !handover;
        walk_last_codeword <= head_last_codeword;
        walk_spare <= head_spare;
        walk_number <= head_number;
        walk_overflow <= source_overflow;
        walk_skip <= start_dropped;
      end else if (handover) begin
        walk_pending <= 1'b0;
      end

      if (issue_replay) begin
        read_pointer <= read_pointer + 11'd1;
        index <= index + 7'd1;
      end

      if (user_done) begin
        free_pointer <= free_pointer + 11'd128;
        read_pointer <= free_pointer + 11'd128;
        phase <= PHASE_PARITY;
        index <= 7'd0;
      end

      if (issue_parity) begin
        index <= index + 7'd1;
      end

      if (codeword_done) begin
        index <= 7'd0;
        if (slot == 4'(PARITY_SLOTS - 1)) begin
          slot <= 4'd0;
          slot_base <= 6'd0;
        end else begin
          slot <= slot + 4'd1;
          slot_base <= slot_base + 6'(PARITY_ENTRIES);
        end
        if (codeword != walk_last_codeword) begin
          codeword <= codeword + 3'd1;
          phase <= PHASE_USER;
        end else if (walk_spare != 6'd0) begin
          phase <= PHASE_SPARE;
        end else if (issue_parity) begin
          phase <= PHASE_IDLE;
        end else begin
          phase <= PHASE_CLOSE;
        end
      end

      if (spare_done) begin
        free_pointer <= free_pointer + {5'd0, walk_spare};
        read_pointer <= free_pointer + {5'd0, walk_spare};
        phase <= issue_replay ? PHASE_IDLE : PHASE_CLOSE;
        index <= 7'd0;
      end

      if ((phase == PHASE_CLOSE) && issue) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // Page in comparison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      page_last_codeword <= 3'd0;
      page_spare <= 6'd0;
      page_number <= 8'd0;
      page_overflow <= 1'b0;
      page_skip <= 1'b0;
    end else begin
      if (overflow_event && (overflow_number == page_number)) begin
        page_overflow <= 1'b1;
      end

      // A page taken over before its first comparison is skipped if the
      // comparator leaves for wait without an abort (a gap or resync in hunt).
      if (wait_entry && !abort) begin
        page_skip <= 1'b1;
      end

      if (status_done) begin
        page_active <= 1'b0;
      end

      if (handover) begin
        page_active <= 1'b1;
        page_last_codeword <= source_last_codeword;
        page_spare <= source_spare;
        page_number <= source_number;
        page_overflow <= source_overflow;
        page_skip <= source_skip;
      end
    end
  end

  // Read requests, one cycle after the decision
  logic       request_valid;
  logic       request_two;
  logic [2:0] request_kind;
  logic [2:0] request_kind_second;
  logic       request_first;
  logic       request_end;
  logic       request_replay;
  logic       request_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_replay <= 1'b0;
      request_parity <= 1'b0;
    end else begin
      request_valid <= issue;
      request_replay <= issue_replay;
      request_parity <= issue_parity;
    end
  end

  always_ff @(posedge clk) begin
    request_two <= issue_two;
    request_kind <= issue_kind;
    request_kind_second <= issue_kind_second;
    request_first <= issue_first;
    request_end <= issue_end;
    read_address <= read_pointer[8:0];
    parity_read_address <= slot_base + 6'(index);
  end

  assign read_valid = request_replay;
  assign parity_read_valid = request_parity;

  // Read data returns one cycle after the request
  logic       return_valid;
  logic       return_two;
  logic [2:0] return_kind;
  logic [2:0] return_kind_second;
  logic       return_first;
  logic       return_end;
  logic       return_replay;
  logic       return_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_two <= request_two;
    return_kind <= request_kind;
    return_kind_second <= request_kind_second;
    return_first <= request_first;
    return_end <= request_end;
    return_replay <= request_replay;
    return_parity <= request_parity;
  end

  logic [127:0] return_data;

  always_comb begin
    if (return_parity) begin
      return_data = parity_read_data[127:0];
    end else if (return_replay) begin
      return_data = read_data;
    end else begin
      return_data = '0;
    end
  end

  // Token FIFO. A token comes back three cycles after it is issued, and a
  // parity entry needs room for two, so five entries keep one token a cycle
  // through the parity words (four left a gap after every other entry).
  logic [2:0]            fifo_kind [DEPTH];
  logic [DEPTH-1:0]      fifo_first;
  logic [DEPTH-1:0]      fifo_end;
  logic [127:0]          fifo_data [DEPTH];
  logic [INDEX_BITS-1:0] fifo_read;
  logic [INDEX_BITS-1:0] fifo_write;
  logic [INDEX_BITS-1:0] fifo_write_second;
  logic [INDEX_BITS-1:0] fifo_write_third;
  logic [INDEX_BITS-1:0] fifo_read_next;
  logic [INDEX_BITS:0]   fifo_count;
  logic [INDEX_BITS:0]   fifo_added;
  logic [INDEX_BITS:0]   issued;

  // Pointers wrap at DEPTH, which need not be a power of two
  assign fifo_write_second = (fifo_write == INDEX_BITS'(DEPTH - 1)) ? '0 : fifo_write + 1'b1;
  assign fifo_write_third = (fifo_write_second == INDEX_BITS'(DEPTH - 1)) ? '0 : fifo_write_second + 1'b1;
  assign fifo_read_next = (fifo_read == INDEX_BITS'(DEPTH - 1)) ? '0 : fifo_read + 1'b1;
  assign token_valid = (fifo_count != '0);
  assign token_data = fifo_data[fifo_read];

  always_comb begin
    fifo_added = '0;
    if (return_valid) begin
      fifo_added = return_two ? (INDEX_BITS + 1)'(2) : (INDEX_BITS + 1)'(1);
    end
    issued = '0;
    if (issue) begin
      issued = issue_two ? (INDEX_BITS + 1)'(2) : (INDEX_BITS + 1)'(1);
    end
  end

  // The comparator's pop arrives late, so every count is formed for both
  // outcomes and pop only selects.
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_popped;
  logic [INDEX_BITS:0] reserved_kept;
  logic [INDEX_BITS:0] reserved_popped;

  assign count_kept = fifo_count + fifo_added;
  assign count_popped = fifo_count + fifo_added - 1'b1;
  assign reserved_kept = reserved + issued;
  assign reserved_popped = reserved + issued - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (return_valid) begin
        fifo_write <= return_two ? fifo_write_third : fifo_write_second;
      end
      if (token_pop) begin
        fifo_read <= fifo_read_next;
      end
      fifo_count <= token_pop ? count_popped : count_kept;
      reserved <= token_pop ? reserved_popped : reserved_kept;
    end
  end

  // Kind and flags of the head token, kept in their own register so that
  // the comparator's decision does not wait for the FIFO's read mux
  logic [2:0] head_kind;
  logic       head_first;
  logic       head_end;
  logic [2:0] head_kind_kept;
  logic       head_first_kept;
  logic       head_end_kept;
  logic [2:0] head_kind_popped;
  logic       head_first_popped;
  logic       head_end_popped;

  always_comb begin
    if (fifo_count == '0) begin
      head_kind_kept = return_kind;
      head_first_kept = return_first;
      head_end_kept = return_end && !return_two;
    end else begin
      head_kind_kept = head_kind;
      head_first_kept = head_first;
      head_end_kept = head_end;
    end
    if (fifo_count == (INDEX_BITS + 1)'(1)) begin
      head_kind_popped = return_kind;
      head_first_popped = return_first;
      head_end_popped = return_end && !return_two;
    end else begin
      head_kind_popped = fifo_kind[fifo_read_next];
      head_first_popped = fifo_first[fifo_read_next];
      head_end_popped = fifo_end[fifo_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (token_pop) begin
      head_kind <= head_kind_popped;
      head_first <= head_first_popped;
      head_end <= head_end_popped;
    end else begin
      head_kind <= head_kind_kept;
      head_first <= head_first_kept;
      head_end <= head_end_kept;
    end
  end

  assign token_kind = head_kind;
  assign token_first = head_first;
  assign token_end = head_end;

  always_ff @(posedge clk) begin
    if (return_valid) begin
      fifo_kind[fifo_write] <= return_kind;
      fifo_first[fifo_write] <= return_first;
      fifo_end[fifo_write] <= return_end && !return_two;
      fifo_data[fifo_write] <= return_data;
      if (return_two) begin
        fifo_kind[fifo_write_second] <= return_kind_second;
        fifo_first[fifo_write_second] <= 1'b0;
        fifo_end[fifo_write_second] <= return_end;
        fifo_data[fifo_write_second] <= parity_read_data[255:128];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(token_pop && !token_valid))
        else $error("token popped while none is queued");
      assert (reserved <= (INDEX_BITS + 1)'(DEPTH))
        else $error("token FIFO overcommitted");
      assert (!token_valid || ((head_kind == fifo_kind[fifo_read]) && (head_first == fifo_first[fifo_read]) && (head_end == fifo_end[fifo_read])))
        else $error("head token register differs from the FIFO's head");
      assert (!(start_page && walk_pending))
        else $error("page started before the comparator took over the last one");
    end
  end

endmodule
