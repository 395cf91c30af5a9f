// Replay input stage of a channel group
// Counts the words of each replay page against the page format, numbers the
// codewords and feeds the encoder straight from the group's input register.
// Page, dump and resync entries go to the page queue in link order. A page
// starts only on a word with start of page outside a page; inside a page the
// start-of-page bit is ignored, so page bounds follow the format alone.
module ede_replay_input
  import ede_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // group input register
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic [2:0]   in_cmd,
  input  logic [127:0] in_data,

  // encoder
  output logic         word_valid,
  output logic [6:0]   word_col,
  output logic         table_write,
  output logic [6:0]   table_col,
  output logic [63:0]  table_entry,

  // replay buffer and credits
  input  logic         buffer_full,
  output logic         page_word,
  output logic         outside_word,

  // page queue
  output logic         push_valid,
  output logic [1:0]   push_type,
  output logic [2:0]   push_last_codeword,
  output logic [5:0]   push_spare,
  output logic [7:0]   push_number,
  output logic [3:0]   push_position,
  output logic         push_in_page,

  // dropped replay word
  output logic         overflow_event,
  output logic [7:0]   overflow_number,

  // codeword numbering, for the parity bound check
  output logic         word0_valid,
  output logic [3:0]   word0_slot
);

  localparam logic [1:0] ENTRY_PAGE = 2'd0;
  localparam logic [1:0] ENTRY_DUMP = 2'd1;
  localparam logic [1:0] ENTRY_RESYNC = 2'd2;

  logic [2:0] format_last_codeword;
  logic [5:0] format_spare;
  logic       in_page;
  logic       spare_phase;
  logic [6:0] column;
  logic [2:0] codeword;
  logic [5:0] spare_index;
  logic [2:0] page_last_codeword;
  logic [5:0] page_spare;
  logic [7:0] page_number;
  logic [7:0] next_page_number;
  logic [3:0] slot;

  // Command decode
  logic command_word;
  logic page_start;
  logic inside_word;
  logic user_word;
  logic spare_word;
  logic last_column;
  logic last_codeword;
  logic last_spare;
  logic [5:0] format_spare_raw;

  assign command_word = in_valid && (in_cmd == RPL_WORD);
  assign page_start = command_word && !in_page && in_sop;
  assign inside_word = command_word && in_page;
  assign user_word = page_start || (inside_word && !spare_phase);
  assign spare_word = inside_word && spare_phase;
  assign last_column = (column == 7'd127);
  assign last_codeword = (codeword == page_last_codeword);
  assign last_spare = (spare_index == page_spare - 6'd1);
  assign format_spare_raw = in_data[13:8];

  assign page_word = page_start || inside_word;
  assign outside_word = command_word && !in_page && !in_sop;

  // Encoder feed
  assign word_valid = user_word;
  assign word_col = column;
  assign table_write = in_valid && (in_cmd == RPL_HTABLE);
  assign table_col = in_data[70:64];
  assign table_entry = in_data[63:0];

  // Page format
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_last_codeword <= 3'd0;
      format_spare <= 6'd0;
    end else if (in_valid && (in_cmd == RPL_FORMAT)) begin
      format_last_codeword <= in_data[2:0];
      if (format_spare_raw > 6'd32) begin
        format_spare <= 6'd32;
      end else begin
        format_spare <= format_spare_raw;
      end
    end
  end

  // Word counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_page <= 1'b0;
      spare_phase <= 1'b0;
      column <= 7'd0;
      codeword <= 3'd0;
      spare_index <= 6'd0;
      page_last_codeword <= 3'd0;
      page_spare <= 6'd0;
      page_number <= 8'd0;
      next_page_number <= 8'd0;
    end else begin
      if (page_start) begin
        in_page <= 1'b1;
        codeword <= 3'd0;
        page_last_codeword <= format_last_codeword;
        page_spare <= format_spare;
        page_number <= next_page_number;
        next_page_number <= next_page_number + 8'd1;
      end

      if (user_word) begin
        column <= column + 7'd1;
      end

      // A page's first word is column 0, so it never ends a codeword.
      if (inside_word && !spare_phase && last_column) begin
        if (!last_codeword) begin
          codeword <= codeword + 3'd1;
        end else if (page_spare == 6'd0) begin
          in_page <= 1'b0;
        end else begin
          spare_phase <= 1'b1;
          spare_index <= 6'd0;
        end
      end

      if (spare_word) begin
        spare_index <= spare_index + 6'd1;
        if (last_spare) begin
          in_page <= 1'b0;
          spare_phase <= 1'b0;
        end
      end
    end
  end

  // Codeword numbering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (user_word && last_column) begin
      if (slot == 4'(PARITY_SLOTS - 1)) begin
        slot <= 4'd0;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  assign word0_valid = user_word && (column == 7'd0);
  assign word0_slot = slot;

  // Page queue entries
  always_comb begin
    push_valid = 1'b0;
    push_type = ENTRY_PAGE;
    push_last_codeword = format_last_codeword;
    push_spare = format_spare;
    push_number = next_page_number;
    push_in_page = in_page;
    push_position = 4'd0;
    if (spare_phase) begin
      push_position = {1'b0, page_last_codeword} + 4'd1;
    end else begin
      push_position = {1'b0, codeword};
    end

    if (page_start) begin
      push_valid = 1'b1;
    end else if (in_valid && (in_cmd == RPL_DUMP)) begin
      push_valid = 1'b1;
      push_type = ENTRY_DUMP;
    end else if (in_valid && (in_cmd == RPL_RESYNC)) begin
      push_valid = 1'b1;
      push_type = ENTRY_RESYNC;
    end
  end

  // Dropped replay words
  assign overflow_event = page_word && buffer_full;
  assign overflow_number = page_start ? next_page_number : page_number;

endmodule
