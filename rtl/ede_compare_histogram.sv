// Fail-count histogram of one channel group
//
// Codeword updates and dump commands wait in one queue and are carried out in
// order on a single-port 256x32 SRAM, in read-modify-write slots of two cycles.
// Reads go out on even cycles and writes three cycles later on odd ones, so a
// read can overtake the write of the operation before it and then takes the
// value from the write register. A dump zeroes each bin and passes the old
// value to the bin queue, pausing while that queue is full, and after reset
// every bin is cleared before the first operation.
module ede_compare_histogram #(
  parameter int QUEUE_DEPTH = 16,
  parameter int BIN_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic        op_dump,
  input  logic [7:0]  op_bin,
  output logic        op_full,

  output logic        bin_valid,
  output logic [31:0] bin_value,
  input  logic        bin_pop
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int BIN_BITS = $clog2(BIN_DEPTH);

  // Operation queue
  logic                  op_queue_dump [QUEUE_DEPTH];
  logic [7:0]            op_queue_bin [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] op_write;
  logic [QUEUE_BITS-1:0] op_read;
  logic [QUEUE_BITS:0]   op_count;
  logic                  op_pop;
  logic                  op_push;

  assign op_push = op_valid & ~op_full;

  always_ff @(posedge clk) begin
    if (op_push) begin
      op_queue_dump[op_write] <= op_dump;
      op_queue_bin[op_write] <= op_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= '0;
      op_read <= '0;
      op_count <= '0;
      op_full <= 1'b0;
    end else begin
      if (op_push) begin
        op_write <= op_write + 1'b1;
      end
      if (op_pop) begin
        op_read <= op_read + 1'b1;
      end
      op_count <= op_count + (QUEUE_BITS+1)'(op_push) - (QUEUE_BITS+1)'(op_pop);
      op_full <= (op_count + (QUEUE_BITS+1)'(op_push) - (QUEUE_BITS+1)'(op_pop) == (QUEUE_BITS+1)'(QUEUE_DEPTH));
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
  logic       head_dump;
  logic [7:0] head_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (op_count != '0) & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    head_dump <= op_queue_dump[op_read];
    head_bin <= op_queue_bin[op_read];
  end

  // Issue
  logic              dumping;
  logic [7:0]        dump_index;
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
    if (read_phase) begin
      if (dumping) begin
        read_issue = bin_room;
        read_bin = dump_index;
        read_dump = 1'b1;
        op_pop = bin_room & (dump_index == 8'd255);
      end else if (head_valid && !head_dump) begin
        read_issue = 1'b1;
        op_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dumping <= 1'b0;
      dump_index <= '0;
    end else if (read_phase) begin
      if (dumping) begin
        if (read_issue) begin
          dump_index <= dump_index + 1'b1;
          if (dump_index == 8'd255) begin
            dumping <= 1'b0;
          end
        end
      end else if (head_valid && head_dump) begin
        dumping <= 1'b1;
        dump_index <= '0;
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

  // Bin queue
  logic [31:0]         bin_queue [BIN_DEPTH];
  logic [BIN_BITS-1:0] bin_write;
  logic [BIN_BITS-1:0] bin_read;
  logic                bin_push;
  logic                bin_take;

  assign bin_push = stage2_valid & stage2_dump;
  assign bin_take = bin_pop & bin_valid;

  always_ff @(posedge clk) begin
    if (bin_push) begin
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

  assign bin_value = bin_queue[bin_read];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && (write_pending || clearing)))
    else $error("histogram read and write in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(bin_push && bin_count == (BIN_BITS+1)'(BIN_DEPTH)))
    else $error("histogram bin queue overflow");

endmodule
