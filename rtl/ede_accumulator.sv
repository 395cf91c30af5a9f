// Syndrome accumulator rows, one quarter of the rows per rotator
//
// Each row XORs in the term of its rotator when the H entry hits it. A row
// that is empty takes its first term as it is, so the rows never need
// clearing. In the snapshot cycle the full sums go out on snapshot_sums (zero
// in every other cycle), every row counts as empty for the incoming word (the
// next codeword's word 0), and the rows that word misses are marked empty.
module ede_accumulator (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                test_enable,
  input  logic [3:0][ede_pkg::WORD_BITS-1:0]                  term,
  input  logic [ede_pkg::ROWS-1:0]                            row_hit,
  input  logic                                                snapshot,
  output logic [ede_pkg::ROWS-1:0][ede_pkg::WORD_BITS-1:0]    snapshot_sums
);

  localparam int BITS = ede_pkg::WORD_BITS;
  localparam int ROWS = ede_pkg::ROWS;
  localparam int ROWS_PER_ROTATOR = ede_pkg::ROWS_PER_ROTATOR;

  logic [ROWS-1:0]           row_empty;
  logic [ROWS-1:0]           row_load;
  logic [ROWS-1:0]           row_send;
  logic [ROWS-1:0]           row_clk;
  logic [ROWS-1:0][BITS-1:0] row_value;

  // Empty flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_empty <= '1;
    end else if (snapshot) begin
      row_empty <= ~row_hit;
    end else begin
      row_empty <= row_empty & ~row_hit;
    end
  end

  assign row_load = row_empty | {ROWS{snapshot}};
  assign row_send = ~row_empty & {ROWS{snapshot}};

  // Rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    ede_clock_gate u_row_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(row_hit[r]),
      .test_enable(test_enable),
      .clk_gated(row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      row_value[r] <= (row_value[r] & {BITS{~row_load[r]}}) ^ term[r / ROWS_PER_ROTATOR];
    end

    assign snapshot_sums[r] = row_value[r] & {BITS{row_send[r]}};
  end

endmodule
