// Mismatch counting and records of one channel group
//
// The set bits of each mismatch word are counted in three stages, beside a
// search for the lowest set bit. The fourth stage adds the word to the unit in
// progress (codeword or spare unit) and closes the unit on its last word, and
// the fifth turns closed units and status words into entries of the group's
// record queue, and codewords and dump commands into operations for the
// histogram. A dump's bin records fill the output register only in cycles in
// which the record queue is empty, so they never hold a record back, and they
// still leave after every record of the events before the dump.
module ede_compare_lane
  import ede_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mis_valid,
  input  logic [2:0]   mis_kind,
  input  logic [127:0] mis_data,

  output logic         record_valid,
  output logic [61:0]  record_data,
  input  logic         record_pop,
  output logic [8:0]   lost_increment
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    EVENT_CODEWORD = 2'd0,
    EVENT_SPARE = 2'd1,
    EVENT_STATUS = 2'd2,
    EVENT_DUMP = 2'd3
  } event_e;

  function automatic logic [3:0] count_byte(input logic [7:0] value);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + {3'b000, value[i]};
    end
    return sum;
  endfunction

  function automatic logic [4:0] lowest_bit(input logic [31:0] value);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (value[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // Stage 1: byte counts and lowest bit of each quarter word
  logic        stage1_valid;
  logic [2:0]  stage1_kind;
  logic [63:0] stage1_payload;
  logic [3:0]  stage1_any;
  logic [4:0]  stage1_lowest [4];
  logic [63:0] byte_counts;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_counts[4*i +: 4] = count_byte(mis_data[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= mis_valid;
    end
  end

  // Status words share the count registers down the pipeline
  always_ff @(posedge clk) begin
    stage1_kind <= mis_kind;
    if (mis_kind == MIS_STATUS) begin
      stage1_payload <= {5'd0, mis_data[58:0]};
    end else begin
      stage1_payload <= byte_counts;
    end
    for (int i = 0; i < 4; i++) begin
      stage1_any[i] <= |mis_data[32*i +: 32];
      stage1_lowest[i] <= lowest_bit(mis_data[32*i +: 32]);
    end
  end

  // Stage 2: sums of four bytes and the lowest bit of the word
  logic        stage2_valid;
  logic [2:0]  stage2_kind;
  logic [58:0] stage2_payload;
  logic        stage2_any;
  logic [6:0]  stage2_bit;
  logic [23:0] quad_sums;
  logic [5:0]  lower_half;
  logic [5:0]  upper_half;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_sums[6*q +: 6] = 6'(stage1_payload[16*q +: 4])
                          + 6'(stage1_payload[16*q+4 +: 4])
                          + 6'(stage1_payload[16*q+8 +: 4])
                          + 6'(stage1_payload[16*q+12 +: 4]);
    end
  end

  assign lower_half = stage1_any[0] ? {1'b0, stage1_lowest[0]} : {1'b1, stage1_lowest[1]};
  assign upper_half = stage1_any[2] ? {1'b0, stage1_lowest[2]} : {1'b1, stage1_lowest[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    if (stage1_kind == MIS_STATUS) begin
      stage2_payload <= stage1_payload[58:0];
    end else begin
      stage2_payload <= {35'd0, quad_sums};
    end
    stage2_any <= |stage1_any;
    if (stage1_any[0] || stage1_any[1]) begin
      stage2_bit <= {1'b0, lower_half};
    end else begin
      stage2_bit <= {1'b1, upper_half};
    end
  end

  // Stage 3: count of the word, and the kind decoded
  logic        stage3_word;
  logic        stage3_last;
  logic        stage3_spare;
  logic        stage3_abort;
  logic        stage3_dump;
  logic        stage3_status;
  logic [58:0] stage3_payload;
  logic        stage3_any;
  logic [6:0]  stage3_bit;
  logic [7:0]  word_total;

  assign word_total = 8'(stage2_payload[5:0])
                    + 8'(stage2_payload[11:6])
                    + 8'(stage2_payload[17:12])
                    + 8'(stage2_payload[23:18]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_word <= 1'b0;
      stage3_last <= 1'b0;
      stage3_abort <= 1'b0;
      stage3_dump <= 1'b0;
      stage3_status <= 1'b0;
    end else begin
      stage3_word <= stage2_valid & ~stage2_kind[2];
      stage3_last <= stage2_valid & ~stage2_kind[2] & stage2_kind[0];
      stage3_abort <= stage2_valid & (stage2_kind == MIS_ABORT);
      stage3_dump <= stage2_valid & (stage2_kind == MIS_DUMP);
      stage3_status <= stage2_valid & (stage2_kind == MIS_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    stage3_spare <= stage2_kind[1];
    if (stage2_kind == MIS_STATUS) begin
      stage3_payload <= stage2_payload;
    end else begin
      stage3_payload <= {51'd0, word_total};
    end
    stage3_any <= stage2_any;
    stage3_bit <= stage2_bit;
  end

  // Stage 4: unit accumulation; the unit registers are zero between units. A
  // status word can arrive inside the next page's first unit, so it leaves the
  // unit alone and only moves the page number on.
  logic        unit_found;
  logic [14:0] unit_count;
  logic [7:0]  unit_word;
  logic [6:0]  unit_bit;
  logic [7:0]  unit_words;
  logic [2:0]  codeword_index;
  logic [7:0]  page_number;
  logic [14:0] sum_count;
  logic        take_first;
  logic [7:0]  first_word;
  logic [6:0]  first_bit;
  logic        unit_close;

  assign sum_count = unit_count + 15'(stage3_payload[7:0]);
  assign take_first = stage3_any & ~unit_found;
  assign first_word = take_first ? unit_words : unit_word;
  assign first_bit = take_first ? stage3_bit : unit_bit;
  assign unit_close = stage3_last | stage3_abort;

  always_ff @(posedge clk) begin
    if (!rst_n || unit_close) begin
      unit_found <= 1'b0;
      unit_count <= '0;
      unit_words <= '0;
    end else if (stage3_word) begin
      unit_found <= unit_found | stage3_any;
      unit_count <= sum_count;
      unit_words <= unit_words + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_word) begin
      unit_word <= first_word;
      unit_bit <= first_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_index <= '0;
      page_number <= '0;
    end else if (stage3_status) begin
      codeword_index <= '0;
      page_number <= page_number + 1'b1;
    end else if (stage3_last && !stage3_spare) begin
      codeword_index <= codeword_index + 1'b1;
    end
  end

  // Stage 5 input: one event a cycle at most
  logic        event_valid;
  event_e      event_kind;
  logic [58:0] event_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= stage3_last | stage3_status | stage3_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_status) begin
      event_kind <= EVENT_STATUS;
      event_body <= stage3_payload;
    end else if (stage3_dump) begin
      event_kind <= EVENT_DUMP;
      event_body <= '0;
    end else begin
      event_kind <= stage3_spare ? EVENT_SPARE : EVENT_CODEWORD;
      event_body <= {page_number, stage3_spare ? 3'd0 : codeword_index, stage3_spare, sum_count, first_word, first_bit, 17'd0};
    end
  end

  // Stage 5: record queue entries and histogram operations
  logic [QUEUE_BITS:0] queue_count;
  logic                queue_full;
  logic                event_failed;
  logic                hist_full;
  logic                hist_dump_full;
  logic                record_push;
  logic                hist_push;
  logic                hist_dump;
  logic [7:0]          hist_bin;
  logic [8:0]          lost_now;

  assign event_failed = (event_body[46:32] != 15'd0);
  // Two fail counts a bin: 2k and 2k+1 go to bin k, and 510 or more to bin 255
  assign hist_bin = (event_body[46:41] != 6'd0) ? 8'd255 : event_body[40:33];

  always_comb begin
    record_push = 1'b0;
    hist_push = 1'b0;
    hist_dump = 1'b0;
    lost_now = '0;
    if (event_valid) begin
      case (event_kind)
        EVENT_CODEWORD: begin
          record_push = event_failed & ~queue_full;
          lost_now = 9'(event_failed & queue_full);
          hist_push = 1'b1;
        end
        EVENT_SPARE: begin
          record_push = event_failed & ~queue_full;
          lost_now = 9'(event_failed & queue_full);
        end
        EVENT_STATUS: begin
          record_push = ~queue_full;
          lost_now = 9'(queue_full);
        end
        default: begin
          // A dump that the histogram can't take sends no records; its last bin is counted as lost
          hist_push = 1'b1;
          hist_dump = 1'b1;
          lost_now = 9'(hist_dump_full);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_increment <= '0;
    end else begin
      lost_increment <= lost_now;
    end
  end

  // Histogram
  logic        bin_valid;
  logic [7:0]  bin_index;
  logic [31:0] bin_value;
  logic        bin_pop;

  ede_compare_histogram u_histogram (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(hist_push),
    .op_dump(hist_dump),
    .op_bin(hist_bin),
    .op_full(hist_full),
    .dump_full(hist_dump_full),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_value(bin_value),
    .bin_pop(bin_pop)
  );

  // Record queue
  logic [58:0]           queue_body [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_pop;
  logic                  queue_empty;
  logic                  queue_status [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (record_push) begin
      queue_status[queue_write] <= (event_kind == EVENT_STATUS);
      queue_body[queue_write] <= event_body;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      if (record_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(record_push) - (QUEUE_BITS+1)'(queue_pop);
      queue_full <= (queue_count + (QUEUE_BITS+1)'(record_push) - (QUEUE_BITS+1)'(queue_pop)) == (QUEUE_BITS+1)'(QUEUE_DEPTH);
      queue_empty <= (queue_count + (QUEUE_BITS+1)'(record_push) - (QUEUE_BITS+1)'(queue_pop)) == '0;
    end
  end

  // Output register. A queued record goes first, and a bin goes only while
  // the queue is empty: every record of the events before its dump has then
  // left. Bin 255 ends each dump and moves the dump number on.
  logic       load;
  logic       take_record;
  logic       take_bin;
  logic [7:0] dump_number;

  assign load = ~record_valid | record_pop;
  assign take_record = load & ~queue_empty;
  assign take_bin = load & queue_empty & bin_valid;
  assign queue_pop = take_record;
  assign bin_pop = take_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      dump_number <= '0;
    end else begin
      if (take_bin && bin_index == 8'd255) begin
        dump_number <= dump_number + 1'b1;
      end
      if (load) begin
        record_valid <= take_record | take_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (!queue_empty) begin
        record_data <= {queue_status[queue_read] ? REC_STATUS : REC_FAIL, queue_body[queue_read]};
      end else begin
        record_data <= {REC_HIST, bin_index, 3'd0, dump_number, 8'd0, bin_value};
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(event_valid && event_kind == EVENT_CODEWORD && hist_full))
    else $error("histogram update lost");

endmodule
