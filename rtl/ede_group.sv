// Channel group partition
// Takes one replay link and one capture stream, encodes the user words of each
// replay page, and compares every captured word with its expected word. The
// XOR words and the page markers leave on the mismatch stream to the compare
// partition. Every port is registered here.
module ede_group
  import ede_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    rpl_valid,
  input  logic                    rpl_sop,
  input  logic [2:0]              rpl_cmd,
  input  logic [127:0]            rpl_data,
  output logic                    rpl_credit,
  input  logic                    cap_valid,
  input  logic [1:0]              cap_tag,
  input  logic [127:0]            cap_data,
  output logic                    cap_ready,
  output logic                    mis_valid,
  output logic [2:0]              mis_kind,
  output logic [127:0]            mis_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [GROUP_CHAINS-1:0] scan_in,
  output logic [GROUP_CHAINS-1:0] scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  // Port registers
  logic         in_valid;
  logic         in_sop;
  logic [2:0]   in_cmd;
  logic [127:0] in_data;
  logic         cap_in_valid;
  logic [1:0]   cap_in_tag;
  logic [127:0] cap_in_data;

  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      cap_in_valid <= 1'b0;
    end else begin
      in_valid <= rpl_valid;
      cap_in_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= rpl_sop;
    in_cmd <= rpl_cmd;
    in_data <= rpl_data;
    cap_in_tag <= cap_tag;
    cap_in_data <= cap_data;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Input stage
  logic        word_valid;
  logic [6:0]  word_col;
  logic        table_write;
  logic [6:0]  table_col;
  logic [63:0] table_entry;
  logic        buffer_full;
  logic        page_word;
  logic        outside_word;
  logic        push_valid;
  logic [1:0]  push_type;
  logic [2:0]  push_last_codeword;
  logic [5:0]  push_spare;
  logic [7:0]  push_number;
  logic [3:0]  push_position;
  logic        push_in_page;
  logic        overflow_event;
  logic [7:0]  overflow_number;
  logic        word0_valid;
  logic [3:0]  word0_slot;

  ede_replay_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_cmd(in_cmd),
    .in_data(in_data),
    .word_valid(word_valid),
    .word_col(word_col),
    .table_write(table_write),
    .table_col(table_col),
    .table_entry(table_entry),
    .buffer_full(buffer_full),
    .page_word(page_word),
    .outside_word(outside_word),
    .push_valid(push_valid),
    .push_type(push_type),
    .push_last_codeword(push_last_codeword),
    .push_spare(push_spare),
    .push_number(push_number),
    .push_position(push_position),
    .push_in_page(push_in_page),
    .overflow_event(overflow_event),
    .overflow_number(overflow_number),
    .word0_valid(word0_valid),
    .word0_slot(word0_slot)
  );

  // Encoder
  logic         parity_request;
  logic [5:0]   parity_address;
  logic [255:0] parity_data;
  logic         parity_grant;
  logic         parity_done;
  logic [3:0]   parity_done_slot;

  ede_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .word_valid(word_valid),
    .word_col(word_col),
    .word_data(in_data),
    .table_write(table_write),
    .table_col(table_col),
    .table_entry(table_entry),
    .parity_request(parity_request),
    .parity_addr(parity_address),
    .parity_data(parity_data),
    .parity_grant(parity_grant),
    .parity_done(parity_done),
    .parity_done_slot(parity_done_slot)
  );

  // Replay buffer
  logic [10:0]  free_pointer;
  logic         read_valid;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic [10:0]  written_pointer;

  ede_replay_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(page_word),
    .write_data(in_data),
    .full(buffer_full),
    .free_pointer(free_pointer),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .written_pointer(written_pointer)
  );

  // Credits
  logic       free_valid;
  logic [7:0] free_count;

  ede_credit_return u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .free_valid(free_valid),
    .free_count(free_count),
    .outside_word(outside_word),
    .page_word(page_word),
    .overflow_event(overflow_event),
    .credit(rpl_credit)
  );

  // Page queue
  logic       head_valid;
  logic [1:0] head_type;
  logic [2:0] head_last_codeword;
  logic [5:0] head_spare;
  logic [7:0] head_number;
  logic [3:0] head_position;
  logic       head_in_page;
  logic       head_overflow;
  logic       queue_pop;
  logic       resync_pending;

  ede_page_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_type(push_type),
    .push_last_codeword(push_last_codeword),
    .push_spare(push_spare),
    .push_number(push_number),
    .push_position(push_position),
    .push_in_page(push_in_page),
    .overflow_event(overflow_event),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last_codeword(head_last_codeword),
    .head_spare(head_spare),
    .head_number(head_number),
    .head_position(head_position),
    .head_in_page(head_in_page),
    .head_overflow(head_overflow),
    .pop(queue_pop),
    .resync_pending(resync_pending)
  );

  // Parity store
  logic                    parity_read_valid;
  logic [5:0]              parity_read_address;
  logic [255:0]            parity_read_data;
  logic                    clear_valid;
  logic [3:0]              clear_slot;
  logic [PARITY_SLOTS-1:0] ready;

  ede_parity_store u_parity (
    .clk(clk),
    .rst_n(rst_n),
    .parity_request(parity_request),
    .parity_address(parity_address),
    .parity_data(parity_data),
    .parity_grant(parity_grant),
    .parity_done(parity_done),
    .parity_done_slot(parity_done_slot),
    .read_valid(parity_read_valid),
    .read_address(parity_read_address),
    .read_data(parity_read_data),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .ready(ready)
  );

  // Expected-word fetch
  logic         start_allowed;
  logic         start_skip;
  logic         resync_allowed;
  logic         abort;
  logic         wait_entry;
  logic         status_done;
  logic         resync_reached;
  logic         page_active;
  logic [2:0]   page_last_codeword;
  logic [5:0]   page_spare;
  logic [7:0]   page_number;
  logic         page_overflow;
  logic         page_skip;
  logic         token_valid;
  logic [2:0]   token_kind;
  logic         token_first;
  logic         token_end;
  logic [127:0] token_data;
  logic         token_pop;

  ede_expected_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last_codeword(head_last_codeword),
    .head_spare(head_spare),
    .head_number(head_number),
    .head_position(head_position),
    .head_in_page(head_in_page),
    .head_overflow(head_overflow),
    .queue_pop(queue_pop),
    .overflow_event(overflow_event),
    .overflow_number(overflow_number),
    .start_allowed(start_allowed),
    .start_skip(start_skip),
    .resync_allowed(resync_allowed),
    .abort(abort),
    .wait_entry(wait_entry),
    .status_done(status_done),
    .resync_reached(resync_reached),
    .page_active(page_active),
    .page_last_codeword(page_last_codeword),
    .page_spare(page_spare),
    .page_number(page_number),
    .page_overflow(page_overflow),
    .page_skip(page_skip),
    .written_pointer(written_pointer),
    .free_pointer(free_pointer),
    .free_valid(free_valid),
    .free_count(free_count),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .parity_read_valid(parity_read_valid),
    .parity_read_address(parity_read_address),
    .parity_read_data(parity_read_data),
    .ready(ready),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .token_first(token_first),
    .token_end(token_end),
    .token_data(token_data),
    .token_pop(token_pop)
  );

  // Capture skid
  logic         capture_valid;
  logic [1:0]   capture_tag;
  logic [127:0] capture_data;
  logic         capture_pop;
  logic         capture_empty;

  ede_capture_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cap_in_valid),
    .in_tag(cap_in_tag),
    .in_data(cap_in_data),
    .ready(cap_ready),
    .head_valid(capture_valid),
    .head_tag(capture_tag),
    .head_data(capture_data),
    .pop(capture_pop)
  );

  assign capture_empty = !capture_valid && !cap_in_valid;

  // Comparator and page status
  logic        count_compared;
  logic        count_waited;
  logic        gap_valid;
  logic        status_clear;
  logic        flag_aborted;
  logic        flag_skipped;
  logic        flag_gap;
  logic        flag_sop;
  logic [58:0] record;

  ede_comparator u_comparator (
    .clk(clk),
    .rst_n(rst_n),
    .capture_valid(capture_valid),
    .capture_tag(capture_tag),
    .capture_data(capture_data),
    .capture_empty(capture_empty),
    .capture_pop(capture_pop),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .token_first(token_first),
    .token_end(token_end),
    .token_data(token_data),
    .token_pop(token_pop),
    .page_active(page_active),
    .page_overflow(page_overflow),
    .page_skip(page_skip),
    .resync_pending(resync_pending),
    .resync_reached(resync_reached),
    .start_allowed(start_allowed),
    .start_skip(start_skip),
    .resync_allowed(resync_allowed),
    .abort(abort),
    .wait_entry(wait_entry),
    .status_done(status_done),
    .count_compared(count_compared),
    .count_waited(count_waited),
    .gap_valid(gap_valid),
    .status_clear(status_clear),
    .flag_aborted(flag_aborted),
    .flag_skipped(flag_skipped),
    .flag_gap(flag_gap),
    .flag_sop(flag_sop),
    .record(record),
    .mis_valid(mis_valid),
    .mis_kind(mis_kind),
    .mis_data(mis_data)
  );

  ede_page_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .count_compared(count_compared),
    .count_waited(count_waited),
    .gap_valid(gap_valid),
    .gap_dropped(capture_data[9:0]),
    .clear(status_clear),
    .page_number(page_number),
    .page_last_codeword(page_last_codeword),
    .page_spare(page_spare),
    .aborted(flag_aborted),
    .skipped(flag_skipped),
    .cause_gap(flag_gap),
    .cause_sop(flag_sop),
    .replay_overflow(page_overflow),
    .record(record)
  );

  // Parity bound: a slot is ready at most 160 - RPL_TOP_STAGES - 1 cycles after
  // its codeword's word 0 sat in our input register.
  localparam int PARITY_BOUND = 160 - RPL_TOP_STAGES - 1;

  logic [PARITY_SLOTS-1:0] ready_rise;
  logic [PARITY_SLOTS-1:0] ready_last;

  always_ff @(posedge clk) begin
    ready_last <= ready;
  end

  assign ready_rise = ready & ~ready_last;

  // Age of each slot's codeword since its word 0, kept for the check alone
  logic [PARITY_SLOTS-1:0] bound_pending;
  logic [7:0]              bound_age [PARITY_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_pending <= '0;
    end else begin
      for (int s = 0; s < PARITY_SLOTS; s++) begin
        if (word0_valid && (word0_slot == 4'(s))) begin
          bound_pending[s] <= 1'b1;
          bound_age[s] <= 8'd1;
        end else if (bound_pending[s]) begin
          if (ready_rise[s]) begin
            bound_pending[s] <= 1'b0;
          end
          bound_age[s] <= bound_age[s] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int s = 0; s < PARITY_SLOTS; s++) begin
        if (bound_pending[s] && !(word0_valid && (word0_slot == 4'(s)))) begin
          assert (ready_rise[s] || (bound_age[s] < 8'(PARITY_BOUND)))
            else $error("parity of slot %0d not ready within %0d cycles", s, PARITY_BOUND);
        end
      end
    end
  end

endmodule
