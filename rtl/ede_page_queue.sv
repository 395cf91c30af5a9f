// Page queue: pages, dumps and resyncs of one group in link order
module ede_page_queue #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push_valid,
  input  logic [1:0] push_type,
  input  logic [2:0] push_last_codeword,
  input  logic [5:0] push_spare,
  input  logic [7:0] push_number,
  input  logic [3:0] push_position,
  input  logic       push_in_page,

  // a dropped replay word flags the page that was pushed last, or the one pushed with it
  input  logic       overflow_event,

  output logic       head_valid,
  output logic [1:0] head_type,
  output logic [2:0] head_last_codeword,
  output logic [5:0] head_spare,
  output logic [7:0] head_number,
  output logic [3:0] head_position,
  output logic       head_in_page,
  output logic       head_overflow,
  input  logic       pop,

  output logic       resync_pending
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [1:0] ENTRY_PAGE = 2'd0;
  localparam logic [1:0] ENTRY_RESYNC = 2'd2;

  logic [DEPTH-1:0]      valid;
  logic [1:0]            entry_type [DEPTH];
  logic [2:0]            entry_last_codeword [DEPTH];
  logic [5:0]            entry_spare [DEPTH];
  logic [7:0]            entry_number [DEPTH];
  logic [3:0]            entry_position [DEPTH];
  logic [DEPTH-1:0]      entry_in_page;
  logic [DEPTH-1:0]      entry_overflow;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] last_page;
  logic [INDEX_BITS:0]   resyncs;

  logic push_resync;
  logic pop_resync;

  assign head_valid = valid[head];
  assign head_type = entry_type[head];
  assign head_last_codeword = entry_last_codeword[head];
  assign head_spare = entry_spare[head];
  assign head_number = entry_number[head];
  assign head_position = entry_position[head];
  assign head_in_page = entry_in_page[head];
  assign head_overflow = entry_overflow[head];

  assign push_resync = push_valid && (push_type == ENTRY_RESYNC);
  assign pop_resync = pop && (head_type == ENTRY_RESYNC);
  assign resync_pending = (resyncs != '0);

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      last_page <= '0;
      resyncs <= '0;
    end else begin
      if (overflow_event && !push_valid && valid[last_page] && (entry_type[last_page] == ENTRY_PAGE)) begin
        entry_overflow[last_page] <= 1'b1;
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (push_valid) begin
        valid[tail] <= 1'b1;
        entry_overflow[tail] <= overflow_event;
        tail <= tail + 1'b1;
        if (push_type == ENTRY_PAGE) begin
          last_page <= tail;
        end
      end
      if (push_resync && !pop_resync) begin
        resyncs <= resyncs + 1'b1;
      end else if (pop_resync && !push_resync) begin
        resyncs <= resyncs - 1'b1;
      end
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_type[tail] <= push_type;
      entry_last_codeword[tail] <= push_last_codeword;
      entry_spare[tail] <= push_spare;
      entry_number[tail] <= push_number;
      entry_position[tail] <= push_position;
      entry_in_page[tail] <= push_in_page;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(push_valid && valid[tail] && !(pop && (head == tail))))
        else $error("page queue overflow");
      assert (!(pop && !head_valid))
        else $error("page queue popped while empty");
    end
  end

endmodule
