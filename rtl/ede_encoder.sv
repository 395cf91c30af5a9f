// LDPC encoder of a channel group
//
// Each user word reads its H entry, is rotated by four circulant rotators and
// XORed into the syndrome rows that the entry selects, one row per rotator
// quarter (cycle 1 H entry, cycles 2 and 3 rotate, cycle 4 accumulate). The
// cycle after column 127 has accumulated, the rows are copied into the
// snapshot bank, which back-substitutes two parity words a cycle into the
// parity store while the next codeword already accumulates.
module ede_encoder (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                word_valid,
  input  logic [6:0]                          word_col,
  input  logic [ede_pkg::WORD_BITS-1:0]       word_data,
  input  logic                                table_write,
  input  logic [6:0]                          table_col,
  input  logic [63:0]                         table_entry,
  output logic                                parity_request,
  output logic [5:0]                          parity_addr,
  output logic [2*ede_pkg::WORD_BITS-1:0]     parity_data,
  input  logic                                parity_grant,
  output logic                                parity_done,
  output logic [3:0]                          parity_done_slot
);

  localparam int BITS = ede_pkg::WORD_BITS;
  localparam int ROWS = ede_pkg::ROWS;
  localparam int ROWS_PER_ROTATOR = ede_pkg::ROWS_PER_ROTATOR;

  logic            table_ce;
  logic [6:0]      table_addr;
  logic [63:0]     table_rdata;

  logic            stage1_valid;
  logic            stage1_last;
  logic [BITS-1:0] stage1_data;
  logic            stage1_clk;

  logic                      stage2_last;
  logic [ROWS-1:0]           stage2_hit;
  logic [BITS-1:0]           stage2_data;
  logic [3:0][6:0]           stage2_shift;
  logic                      stage2_clk;
  logic [ROWS-1:0]           entry_hit;

  logic            stage3_last;
  logic [ROWS-1:0] stage3_hit;
  logic            stage4_last;
  logic [ROWS-1:0] stage4_hit;
  logic            snapshot;

  logic [3:0][BITS-1:0]      term;
  logic [ROWS-1:0][BITS-1:0] snapshot_sums;

  // H table
  assign table_ce = word_valid | table_write;
  assign table_addr = table_write ? table_col : word_col;

  ede_sram_128x64 u_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_write),
    .addr(table_addr),
    .wdata(table_entry),
    .rdata(table_rdata)
  );

  // Stage 1, table read
  ede_clock_gate u_stage1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(word_valid),
    .test_enable(test_enable),
    .clk_gated(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      stage1_last <= word_valid & (word_col == 7'd127);
    end
  end

  // Stage 2, H entry decode
  for (genvar k = 0; k < 4; k++) begin : g_field
    logic       field_valid;
    logic [2:0] field_row;

    assign field_valid = table_rdata[16*k + 15];
    assign field_row = table_rdata[16*k + 8 +: 3];

    for (genvar j = 0; j < ROWS_PER_ROTATOR; j++) begin : g_row
      assign entry_hit[k*ROWS_PER_ROTATOR + j] = stage1_valid & field_valid & (field_row == 3'(j));
    end
  end

  ede_clock_gate u_stage2_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .clk_gated(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    for (int k = 0; k < 4; k++) begin
      stage2_shift[k] <= table_rdata[16*k +: 7];
    end
  end

  // Stages 3 and 4, rotate
  for (genvar k = 0; k < 4; k++) begin : g_rotator
    ede_rotator u_rotator (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(|stage2_hit[k*ROWS_PER_ROTATOR +: ROWS_PER_ROTATOR]),
      .in_data(stage2_data),
      .in_shift(stage2_shift[k]),
      .out_data(term[k])
    );
  end

  // Row hits and codeword end, in step with the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_last <= 1'b0;
      stage2_hit <= '0;
      stage3_last <= 1'b0;
      stage3_hit <= '0;
      stage4_last <= 1'b0;
      stage4_hit <= '0;
      snapshot <= 1'b0;
    end else begin
      stage2_last <= stage1_last;
      stage2_hit <= entry_hit;
      stage3_last <= stage2_last;
      stage3_hit <= stage2_hit;
      stage4_last <= stage3_last;
      stage4_hit <= stage3_hit;
      snapshot <= stage4_last;
    end
  end

  // Accumulate, then snapshot the cycle after column 127
  ede_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .term(term),
    .row_hit(stage4_hit),
    .snapshot(snapshot),
    .snapshot_sums(snapshot_sums)
  );

  ede_backsub u_backsub (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .snapshot(snapshot),
    .snapshot_sums(snapshot_sums),
    .parity_request(parity_request),
    .parity_addr(parity_addr),
    .parity_data(parity_data),
    .parity_grant(parity_grant),
    .parity_done(parity_done),
    .parity_done_slot(parity_done_slot)
  );

  // Input order checks
  logic [6:0] expected_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_col <= '0;
    end else if (word_valid) begin
      expected_col <= word_col + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid && table_write))
        else $error("H table write in a word cycle");
      assert (!word_valid || word_col == expected_col)
        else $error("word column %0d, expected %0d", word_col, expected_col);
    end
  end

endmodule
