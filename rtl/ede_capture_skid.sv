// Capture skid buffer in front of the comparator
// The ready loop to the capture FIFO is 6 cycles (our ready register, the
// top's ready register, two FIFO read cycles, the top's forward register and
// our input register), so ready is dropped while more than DEPTH - 6 words are
// held. Eight entries keep ready high with one word in and one out every cycle.
module ede_capture_skid #(
  parameter int DEPTH = 8,
  parameter int ROUND_TRIP = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_tag,
  input  logic [127:0] in_data,
  output logic         ready,

  output logic         head_valid,
  output logic [1:0]   head_tag,
  output logic [127:0] head_data,
  input  logic         pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [1:0]            entry_tag [DEPTH];
  logic [127:0]          entry_data [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;

  assign head_valid = (count != '0);
  assign head_tag = entry_tag[read_index];
  assign head_data = entry_data[read_index];

  always_comb begin
    count_next = count;
    if (in_valid && !pop) begin
      count_next = count + 1'b1;
    end else if (!in_valid && pop) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
      ready <= (count_next <= (INDEX_BITS + 1)'(DEPTH - ROUND_TRIP));
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_tag[write_index] <= in_tag;
      entry_data[write_index] <= in_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && (count == (INDEX_BITS + 1)'(DEPTH)) && !pop))
        else $error("capture skid overflow");
      assert (!(pop && !head_valid))
        else $error("capture skid popped while empty");
    end
  end

endmodule
