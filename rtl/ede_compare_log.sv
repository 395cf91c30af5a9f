// Fail log and results stream output
//
// The log is a 512-record circular queue in two single-port 256x64 SRAMs,
// with even addresses in bank 0 and odd ones in bank 1. Reads for the results
// stream have priority. A new record waits in its bank's hold register and is
// written in the first cycle in which that bank is not read, which is never
// more than one cycle later because consecutive reads alternate banks. Read
// data passes through a four-record output queue and a skid buffer into the
// output register. res_ready only steers the output register, so the queue
// and its counters never wait on the port.
module ede_compare_log #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        full,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  held;
  logic [9:0]  held_next;
  logic        held_empty;
  logic        read_issue;

  // Records in the log, hold registers included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      held_empty <= 1'b1;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      held <= held_next;
      held_empty <= (held_next == '0);
    end
  end

  assign held_next = held + 10'(write_valid) - 10'(read_issue);

  assign full = held[9];

  // Bank ports
  logic       hold_valid [2];
  logic [7:0] hold_address [2];
  logic [63:0] hold_data [2];
  logic       read_now;
  logic       read_bank;
  logic [7:0] read_address;
  logic       read_here [2];
  logic       write_here [2];
  logic       bank_ce [2];
  logic       bank_we [2];
  logic [7:0] bank_address [2];
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign read_here[b] = read_now & (read_bank == 1'(b));
    assign write_here[b] = hold_valid[b] & ~read_here[b];
    assign bank_ce[b] = read_here[b] | write_here[b];
    assign bank_we[b] = write_here[b];
    assign bank_address[b] = read_here[b] ? read_address : hold_address[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
      end else if (write_valid && write_pointer[0] == 1'(b)) begin
        hold_valid[b] <= 1'b1;
      end else if (write_here[b]) begin
        hold_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid && write_pointer[0] == 1'(b)) begin
        hold_address[b] <= write_pointer[8:1];
        hold_data[b] <= write_data;
      end
    end

    ede_sram_256x64 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_address[b]),
      .wdata(hold_data[b]),
      .rdata(bank_rdata[b])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_pointer[0] == 1'(b) && hold_valid[b] && !write_here[b]))
      else $error("fail log hold register overflow");
  end

  // Read decision, one cycle ahead of the read
  logic                 head_bank;
  logic                 head_waiting;
  logic                 read_returning;
  logic                 return_bank;
  logic [OUTPUT_BITS:0] output_count;
  logic [OUTPUT_BITS+1:0] output_claimed;

  assign head_bank = read_pointer[0];

  // Reads and writes of a bank are never blocked two cycles running, and the
  // count lags the hold register by a cycle, so the head is always in the SRAM.
  assign head_waiting = hold_valid[head_bank] & (hold_address[head_bank] == read_pointer[8:1]) & ~write_here[head_bank];

  assign output_claimed = (OUTPUT_BITS+2)'(output_count) + (OUTPUT_BITS+2)'(read_now) + (OUTPUT_BITS+2)'(read_returning);
  assign read_issue = ~held_empty & (output_claimed < (OUTPUT_BITS+2)'(OUTPUT_DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && head_waiting))
    else $error("fail log read of a record not yet written");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_now <= read_issue;
      read_returning <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= head_bank;
    read_address <= read_pointer[8:1];
    return_bank <= read_bank;
  end

  // Output queue
  logic [63:0]          output_data [OUTPUT_DEPTH];
  logic [OUTPUT_BITS:0] output_write;
  logic [OUTPUT_BITS:0] output_read;
  logic                 output_waiting;
  logic                 output_take;
  logic [63:0]          output_head;

  assign output_count = output_write - output_read;
  assign output_waiting = (output_write != output_read);
  assign output_head = output_data[output_read[OUTPUT_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (read_returning) begin
      output_data[output_write[OUTPUT_BITS-1:0]] <= bank_rdata[return_bank];
    end
  end

  // The queue pops whenever the skid register is free, whatever res_ready
  // does in this cycle. If the output register stalls, the record lands in
  // the skid register and the queue stops until it has moved on.
  logic        skid_valid;
  logic [63:0] skid_data;

  assign output_take = output_waiting & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= '0;
      output_read <= '0;
    end else begin
      if (read_returning) begin
        output_write <= output_write + 1'b1;
      end
      if (output_take) begin
        output_read <= output_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_take) begin
      skid_data <= output_head;
    end
  end

  // Output register and skid occupancy
  logic        next_valid;
  logic [63:0] next_data;
  logic        stall_valid;
  logic        stall_skid;
  logic [63:0] stall_data;

  assign next_valid = skid_valid | output_waiting;
  assign next_data = skid_valid ? skid_data : output_head;

  // Values for res_ready low are formed from registers alone, so that
  // res_ready is only the select of the last mux. An empty output register
  // loads the next record either way.
  assign stall_valid = res_valid | next_valid;
  assign stall_skid = res_valid & next_valid;
  assign stall_data = res_valid ? res_data : next_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_valid <= res_ready ? next_valid : stall_valid;
      skid_valid <= res_ready ? 1'b0 : stall_skid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= res_ready ? next_data : stall_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) res_valid && !res_ready |=> res_valid && $stable(res_data))
    else $error("results record changed while stalled");
  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> res_valid)
    else $error("skid register holds a record behind an empty output register");

  assert property (@(posedge clk) disable iff (!rst_n) !(read_returning && output_count == (OUTPUT_BITS+1)'(OUTPUT_DEPTH)))
    else $error("fail log output queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && full))
    else $error("fail log write while full");

endmodule
