// Two-clock capture FIFO of one capture stream
//
// The stream is sampled at the pins on clk_cap and written into two 64x64
// register files side by side, with its tag (word, start of page, gap marker)
// in a flop array beside them. The pointers cross as Gray codes. A lost word
// leaves a gap marker, which takes the next slot that can be written and
// carries the count of words dropped by a full FIFO. The core side pops
// whenever its registered copy of the group's ready is set, and the word
// reaches the group two cycles after the pop.
module ede_top_capture_fifo
  import ede_pkg::*;
(
  input  logic         clk_cap,
  input  logic         capture_rst_n,
  input  logic         pointer_sync_rst_n,
  input  logic         capture_open,
  input  logic         pin_valid,
  input  logic         pin_sop,
  input  logic [127:0] pin_data,
  input  logic         clk_core,
  input  logic         read_rst_n,
  output logic         cap_valid,
  output logic [1:0]   cap_tag,
  output logic [127:0] cap_data,
  input  logic         cap_ready
);

  localparam int DEPTH = 64;
  localparam int COUNT_BITS = 10;

  // Capture input registers
  logic         in_valid;
  logic         in_sop;
  logic [127:0] in_data;

  always_ff @(posedge clk_cap) begin
    if (!capture_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid & capture_open;
    end
  end

  always_ff @(posedge clk_cap) begin
    in_sop <= pin_sop;
    in_data <= pin_data;
  end

  // Write pointer and full flag
  logic [6:0] read_gray;
  logic [6:0] write_bin;
  logic [6:0] write_gray;
  logic [6:0] write_bin_next;
  logic [6:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  ede_sync #(
    .WIDTH(7)
  ) u_read_pointer_sync (
    .clk(clk_cap),
    .rst_n(pointer_sync_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  logic [6:0] write_gray_next;
  logic [6:0] read_gray_wrapped;

  assign write_bin_next = write_bin + 7'd1;
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign read_gray_wrapped = {~read_gray_synced[6:5], read_gray_synced[4:0]};

  always_ff @(posedge clk_cap) begin
    if (!capture_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
    end
  end

  // The full flag is registered, against the read pointer one cycle older.
  // The read pointer only moves forward, so a stale flag can only drop early, never overwrite.
  always_ff @(posedge clk_cap) begin
    if (!capture_rst_n) begin
      full <= 1'b0;
    end else if (write_enable) begin
      full <= (write_gray_next == read_gray_wrapped);
    end else begin
      full <= (write_gray == read_gray_wrapped);
    end
  end

  // A write never lands on an entry that the read side has not taken.
  logic [6:0] read_bin_seen;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_bin_seen[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge clk_cap) begin
    if (capture_rst_n && write_enable) begin
      assert (7'(write_bin - read_bin_seen) < 7'(DEPTH))
      else $error("capture FIFO written while full");
    end
  end

  // Gap markers
  // A reset of the write side is always taken as a loss, because the words
  // that it cleared can't be seen across the two clocks. Its marker waits for
  // the port to open, so it lands ahead of the first word taken after reset.
  logic                  gap_pending;
  logic [COUNT_BITS-1:0] drop_count;
  logic [COUNT_BITS-1:0] drop_count_next;
  logic [COUNT_BITS-1:0] marker_count;
  logic                  write_marker;
  logic                  write_word;
  logic                  drop_full;

  assign write_marker = gap_pending & capture_open & ~full;
  assign write_word = in_valid & ~full & ~gap_pending;
  assign drop_full = in_valid & full;
  assign write_enable = write_marker | write_word;

  // The word that a marker replaces is counted in that marker. The count
  // plus one is kept in its own register, to keep the adder off the path
  // into the register file.
  assign marker_count = in_valid ? drop_count_next : drop_count;

  always_ff @(posedge clk_cap) begin
    if (!capture_rst_n) begin
      gap_pending <= 1'b1;
      drop_count <= '0;
      drop_count_next <= COUNT_BITS'(1);
    end else if (write_marker) begin
      gap_pending <= 1'b0;
      drop_count <= '0;
      drop_count_next <= COUNT_BITS'(1);
    end else if (drop_full) begin
      gap_pending <= 1'b1;
      drop_count <= drop_count_next;
      if (drop_count_next != '1) begin
        drop_count_next <= drop_count_next + 1'b1;
      end
    end
  end

  // Entry data and tag
  // Nothing is written while a marker is pending and the FIFO is full, so the select can be gap_pending alone.
  // A marker's upper data bits are cleared on the read side, to keep this select off the wide bus.
  logic [127:0] write_data;
  logic [1:0]   write_tag;
  logic [1:0]   tag_store [DEPTH];

  always_comb begin
    write_data = in_data;
    write_tag = in_sop ? CAP_SOP : CAP_WORD;
    if (gap_pending) begin
      write_data[COUNT_BITS-1:0] = marker_count;
      write_tag = CAP_GAP;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (write_enable) begin
      tag_store[write_bin[5:0]] <= write_tag;
    end
  end

  // Storage
  logic         read_enable;
  logic [6:0]   read_bin;
  logic [127:0] read_data;

  ede_regfile_64x64 u_low (
    .wclk(clk_cap),
    .wen(write_enable),
    .waddr(write_bin[5:0]),
    .wdata(write_data[63:0]),
    .rclk(clk_core),
    .ren(read_enable),
    .raddr(read_bin[5:0]),
    .rdata(read_data[63:0])
  );

  ede_regfile_64x64 u_high (
    .wclk(clk_cap),
    .wen(write_enable),
    .waddr(write_bin[5:0]),
    .wdata(write_data[127:64]),
    .rclk(clk_core),
    .ren(read_enable),
    .raddr(read_bin[5:0]),
    .rdata(read_data[127:64])
  );

  // Read pointer and empty flag
  logic [6:0] read_bin_next;
  logic [6:0] write_gray_synced;
  logic       ready_seen;
  logic       empty;

  ede_sync #(
    .WIDTH(7)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .rst_n(pointer_sync_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= cap_ready;
    end
  end

  assign empty = (read_gray == write_gray_synced);
  assign read_enable = ~empty & ready_seen;
  assign read_bin_next = read_bin + 7'd1;

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Read pipeline to the group
  logic       read_valid;
  logic [5:0] read_address;

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      cap_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      read_address <= read_bin[5:0];
    end
  end

  // The tag is read beside the register file's read cycle. Its entry was
  // written at least two clk_core edges before the pop, so it is steady.
  logic [1:0] read_tag;

  assign read_tag = tag_store[read_address];

  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      cap_tag <= read_tag;
      cap_data[COUNT_BITS-1:0] <= read_data[COUNT_BITS-1:0];
      cap_data[127:COUNT_BITS] <= (read_tag == CAP_GAP) ? '0 : read_data[127:COUNT_BITS];
    end
  end

endmodule
