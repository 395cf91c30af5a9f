// Page status counters and the status record's bits 58:0
module ede_page_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_compared,
  input  logic        count_waited,
  input  logic        gap_valid,
  input  logic [9:0]  gap_dropped,
  input  logic        clear,

  input  logic [7:0]  page_number,
  input  logic [2:0]  page_last_codeword,
  input  logic [5:0]  page_spare,
  input  logic        aborted,
  input  logic        skipped,
  input  logic        cause_gap,
  input  logic        cause_sop,
  input  logic        replay_overflow,
  output logic [58:0] record
);

  logic [10:0] compared;
  logic [15:0] waited;
  logic [9:0]  dropped;
  logic        gap_held;
  logic [9:0]  gap_held_dropped;

  // A gap marker's count is taken one cycle late, to keep the capture skid's
  // read mux off the adder. No record leaves in the two cycles after a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_held <= 1'b0;
    end else begin
      gap_held <= gap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_valid) begin
      gap_held_dropped <= gap_dropped;
    end
  end

  // Saturating sums
  logic [10:0] dropped_sum;
  logic [9:0]  dropped_next;
  logic [15:0] waited_next;

  assign dropped_sum = {1'b0, dropped} + {1'b0, gap_held_dropped};
  assign dropped_next = dropped_sum[10] ? 10'h3ff : dropped_sum[9:0];

  always_comb begin
    waited_next = waited;
    if (count_waited && (waited != 16'hffff)) begin
      waited_next = waited + 16'd1;
    end
  end

  // A word that waits in the cycle a record leaves counts toward the next page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 11'd0;
      waited <= 16'd0;
      dropped <= 10'd0;
    end else if (clear) begin
      compared <= 11'd0;
      waited <= {15'd0, count_waited};
      dropped <= 10'd0;
    end else begin
      if (count_compared) begin
        compared <= compared + 11'd1;
      end
      waited <= waited_next;
      if (gap_held) begin
        dropped <= dropped_next;
      end
    end
  end

  assign record = {
    page_number,
    page_last_codeword,
    page_spare,
    compared,
    waited,
    aborted,
    skipped,
    cause_gap,
    cause_sop,
    replay_overflow,
    dropped
  };

endmodule
