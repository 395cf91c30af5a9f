// Circulant rotator, a 128-bit barrel rotate over two register stages
module ede_rotator (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           in_valid,
  input  logic [ede_pkg::WORD_BITS-1:0]  in_data,
  input  logic [6:0]                     in_shift,
  output logic [ede_pkg::WORD_BITS-1:0]  out_data
);

  localparam int BITS = ede_pkg::WORD_BITS;

  logic            coarse_valid;
  logic [BITS-1:0] coarse_data;
  logic [3:0]      fine_shift;
  logic            coarse_clk;
  logic            fine_clk;
  logic [2*BITS-1:0] in_doubled;
  logic [2*BITS-1:0] coarse_doubled;

  // Coarse stage, multiples of 16 bits
  ede_clock_gate u_coarse_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_valid),
    .test_enable(test_enable),
    .clk_gated(coarse_clk)
  );

  assign in_doubled = {in_data, in_data};

  always_ff @(posedge coarse_clk) begin
    coarse_data <= BITS'(in_doubled >> {in_shift[6:4], 4'd0});
    fine_shift <= in_shift[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  // Fine stage, 0 to 15 bits
  ede_clock_gate u_fine_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(coarse_valid),
    .test_enable(test_enable),
    .clk_gated(fine_clk)
  );

  assign coarse_doubled = {coarse_data, coarse_data};

  always_ff @(posedge fine_clk) begin
    out_data <= BITS'(coarse_doubled >> fine_shift);
  end

endmodule
