// Fail-count histogram of one channel group
//
// Codeword updates wait in a queue and are carried out in order on a
// single-port 256x32 SRAM, in read-modify-write slots of two cycles. Reads go
// out on even cycles and writes three cycles later on odd ones, so a read can
// overtake the write of the operation before it and then takes the value from
// the write register. A dump takes no queue place of its own: each entry counts
// the dumps that follow its update, and a counter holds the dumps due before
// the head. A dump reads and zeroes only the groups of 16 bins that updates
// have touched since the last dump, and bin 255, and passes every non-zero bin
// and bin 255 to the bin queue, pausing while it is full. After reset every
// bin is cleared before the first operation.
module ede_compare_histogram #(
  parameter int QUEUE_DEPTH = 14,
  parameter int BIN_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic        op_dump,
  input  logic [7:0]  op_bin,
  output logic        op_full,
  output logic        dump_full,

  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic [31:0] bin_value,
  input  logic        bin_pop
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int BIN_BITS = $clog2(BIN_DEPTH);
  localparam logic [QUEUE_BITS-1:0] QUEUE_LAST = QUEUE_BITS'(QUEUE_DEPTH - 1);

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_LAST) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [3:0] lowest_group(input logic [15:0] groups);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (groups[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Update queue; each entry also counts the dumps that follow its update
  logic [7:0]            op_queue_bin [QUEUE_DEPTH];
  logic [3:0]            op_queue_dumps [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] op_write;
  logic [QUEUE_BITS-1:0] op_read;
  logic [QUEUE_BITS-1:0] op_tail;
  logic [QUEUE_BITS:0]   op_count;
  logic                  op_pop;
  logic                  op_push;
  logic                  tail_leaves;
  logic                  dump_in;
  logic                  dump_to_head;
  logic                  dump_to_tail;
  logic [4:0]            head_dumps;
  logic                  dump_start;

  assign op_tail = (op_write == '0) ? QUEUE_LAST : op_write - 1'b1;
  assign op_push = op_valid & ~op_dump & ~op_full;

  // A dump behind an empty queue, or behind an entry that leaves in this
  // cycle, is due at the head
  assign tail_leaves = (op_count == '0) | ((op_count == (QUEUE_BITS+1)'(1)) & op_pop);
  assign dump_full = tail_leaves ? (head_dumps == 5'd31) : (op_queue_dumps[op_tail] == 4'd15);
  assign dump_in = op_valid & op_dump & ~dump_full;
  assign dump_to_head = dump_in & tail_leaves;
  assign dump_to_tail = dump_in & ~tail_leaves;

  always_ff @(posedge clk) begin
    if (op_push) begin
      op_queue_bin[op_write] <= op_bin;
      op_queue_dumps[op_write] <= '0;
    end
    if (dump_to_tail) begin
      op_queue_dumps[op_tail] <= op_queue_dumps[op_tail] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= '0;
      op_read <= '0;
      op_count <= '0;
      op_full <= 1'b0;
      head_dumps <= '0;
    end else begin
      if (op_push) begin
        op_write <= queue_next(op_write);
      end
      if (op_pop) begin
        op_read <= queue_next(op_read);
      end
      op_count <= op_count + (QUEUE_BITS+1)'(op_push) - (QUEUE_BITS+1)'(op_pop);
      op_full <= (op_count + (QUEUE_BITS+1)'(op_push) - (QUEUE_BITS+1)'(op_pop) == (QUEUE_BITS+1)'(QUEUE_DEPTH));
      head_dumps <= head_dumps
                  + (op_pop ? 5'(op_queue_dumps[op_read]) : 5'd0)
                  + 5'(dump_to_head)
                  - 5'(dump_start);
    end
  end

  // Clear after reset, then alternate read and write cycles
  logic       clearing;
  logic [7:0] clear_index;
  logic       read_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      read_phase <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'd255) begin
          clearing <= 1'b0;
        end
      end
      read_phase <= ~read_phase;
    end
  end

  // Queue head, sampled in the cycle before each read cycle; pops happen only in read cycles
  logic       head_valid;
  logic [7:0] head_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (op_count != '0) & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    head_bin <= op_queue_bin[op_read];
  end

  // Groups of 16 bins touched since the last dump
  logic        dumping;
  logic [7:0]  dump_index;
  logic [15:0] touched;
  logic [15:0] touched_above;
  logic [7:0]  first_bin;
  logic [7:0]  next_bin;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      touched_above[g] = touched[g] & (4'(g) > dump_index[7:4]);
    end
  end

  assign first_bin = (touched != '0) ? {lowest_group(touched), 4'd0} : 8'd255;

  always_comb begin
    if (dump_index[3:0] != 4'd15) begin
      next_bin = dump_index + 1'b1;
    end else if (touched_above != '0) begin
      next_bin = {lowest_group(touched_above), 4'd0};
    end else begin
      next_bin = 8'd255;
    end
  end

  // Issue
  logic              read_issue;
  logic [7:0]        read_bin;
  logic              read_dump;
  logic [BIN_BITS:0] bin_count;
  logic              stage1_valid;
  logic              stage1_dump;
  logic              stage2_valid;
  logic              stage2_dump;
  logic              bin_room;

  // Room is judged one cycle early and ignores that cycle's pop
  always_ff @(posedge clk) begin
    bin_room <= ((BIN_BITS+2)'(bin_count)
               + (BIN_BITS+2)'(stage1_valid & stage1_dump)
               + (BIN_BITS+2)'(stage2_valid & stage2_dump)) < (BIN_BITS+2)'(BIN_DEPTH);
  end

  always_comb begin
    read_issue = 1'b0;
    read_bin = head_bin;
    read_dump = 1'b0;
    op_pop = 1'b0;
    dump_start = 1'b0;
    if (read_phase) begin
      if (dumping) begin
        read_issue = bin_room;
        read_bin = dump_index;
        read_dump = 1'b1;
      end else if (head_dumps != '0) begin
        dump_start = ~clearing;
      end else if (head_valid) begin
        read_issue = 1'b1;
        op_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dumping <= 1'b0;
      dump_index <= '0;
      touched <= '0;
    end else begin
      if (dump_start) begin
        dumping <= 1'b1;
        dump_index <= first_bin;
      end
      if (dumping && read_issue) begin
        dump_index <= next_bin;
        if (dump_index == 8'd255) begin
          dumping <= 1'b0;
          touched <= '0;
        end
      end
      if (op_pop) begin
        touched[head_bin[7:4]] <= 1'b1;
      end
    end
  end

  // Read stage
  logic [7:0]  stage1_bin;
  logic        write_held;
  logic        write_pending;
  logic [7:0]  write_bin;
  logic [31:0] write_value;
  logic [31:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bin <= read_bin;
    stage1_dump <= read_dump;
  end

  // Data stage; the forward decision is taken here, one cycle early
  logic [7:0]  stage2_bin;
  logic        stage2_forward;
  logic [31:0] stage2_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_bin <= stage1_bin;
    stage2_dump <= stage1_dump;
    stage2_read <= sram_rdata;
    stage2_forward <= write_held & (write_bin == stage1_bin);
  end

  // Modify stage; both sources are incremented so that the forward select comes last
  logic [31:0] old_value;
  logic [32:0] read_plus;
  logic [32:0] forward_plus;
  logic [31:0] read_next;
  logic [31:0] forward_next;
  logic [31:0] new_value;

  assign old_value = stage2_forward ? write_value : stage2_read;
  assign read_plus = {1'b0, stage2_read} + 33'd1;
  assign forward_plus = {1'b0, write_value} + 33'd1;

  // Bins saturate at all ones
  assign read_next = read_plus[32] ? stage2_read : read_plus[31:0];
  assign forward_next = forward_plus[32] ? write_value : forward_plus[31:0];

  always_comb begin
    if (stage2_dump) begin
      new_value = '0;
    end else if (stage2_forward) begin
      new_value = forward_next;
    end else begin
      new_value = read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= stage2_valid;
      if (stage2_valid) begin
        write_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      write_bin <= stage2_bin;
      write_value <= new_value;
    end
  end

  // SRAM port
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  assign sram_ce = clearing | read_issue | write_pending;
  assign sram_we = clearing | write_pending;
  assign sram_addr = clearing ? clear_index : (write_pending ? write_bin : read_bin);
  assign sram_wdata = clearing ? 32'd0 : write_value;

  ede_sram_256x32 u_bins (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Bin queue; empty bins are not sent, except bin 255, which ends the dump
  logic [7:0]          bin_queue_index [BIN_DEPTH];
  logic [31:0]         bin_queue [BIN_DEPTH];
  logic [BIN_BITS-1:0] bin_write;
  logic [BIN_BITS-1:0] bin_read;
  logic                bin_push;
  logic                bin_take;

  assign bin_push = stage2_valid & stage2_dump & ((old_value != '0) | (stage2_bin == 8'd255));
  assign bin_take = bin_pop & bin_valid;

  always_ff @(posedge clk) begin
    if (bin_push) begin
      bin_queue_index[bin_write] <= stage2_bin;
      bin_queue[bin_write] <= old_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_write <= '0;
      bin_read <= '0;
      bin_count <= '0;
      bin_valid <= 1'b0;
    end else begin
      if (bin_push) begin
        bin_write <= bin_write + 1'b1;
      end
      if (bin_take) begin
        bin_read <= bin_read + 1'b1;
      end
      bin_count <= bin_count + (BIN_BITS+1)'(bin_push) - (BIN_BITS+1)'(bin_take);
      bin_valid <= (bin_count + (BIN_BITS+1)'(bin_push) - (BIN_BITS+1)'(bin_take)) != '0;
    end
  end

  assign bin_index = bin_queue_index[bin_read];
  assign bin_value = bin_queue[bin_read];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && (write_pending || clearing)))
    else $error("histogram read and write in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(bin_push && bin_count == (BIN_BITS+1)'(BIN_DEPTH)))
    else $error("histogram bin queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && op_dump && dump_full))
    else $error("histogram dump skipped");

endmodule
