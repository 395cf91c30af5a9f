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
  assign head_data = entry_data[read_index];

  // The comparator's pop arrives late, so both counts are formed without it
  // and pop only selects one.
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_popped;
  logic                ready_kept;
  logic                ready_popped;

  assign count_kept = in_valid ? count + 1'b1 : count;
  assign count_popped = in_valid ? count : count - 1'b1;
  assign ready_kept = (count_kept <= (INDEX_BITS + 1)'(DEPTH - ROUND_TRIP));
  assign ready_popped = (count_popped <= (INDEX_BITS + 1)'(DEPTH - ROUND_TRIP));
  assign count_next = pop ? count_popped : count_kept;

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
      ready <= pop ? ready_popped : ready_kept;
    end
  end

  // Tag of the head word, kept in its own register so that the comparator's
  // decision does not wait for the read mux
  logic [INDEX_BITS-1:0] read_next;
  logic [1:0]            tag_kept;
  logic [1:0]            tag_popped;

  assign read_next = read_index + 1'b1;
  assign tag_kept = (count == '0) ? in_tag : head_tag;
  assign tag_popped = (count == (INDEX_BITS + 1)'(1)) ? in_tag : entry_tag[read_next];

  always_ff @(posedge clk) begin
    head_tag <= pop ? tag_popped : tag_kept;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_tag[write_index] <= in_tag;
      entry_data[write_index] <= in_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(in_valid && (count == (INDEX_BITS + 1)'(DEPTH)) && !pop))
        else $error("capture skid overflow");
      assert (!(pop && !head_valid))
        else $error("capture skid popped while empty");
      assert (!head_valid || (head_tag == entry_tag[read_index]))
        else $error("head tag register differs from the skid's head");
    end
  end

endmodule
