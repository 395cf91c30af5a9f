// Replay buffer: 512 words in two single-port banks interleaved by address bit 0
// Reads for the comparator always go first. Incoming words wait in a two-word
// skid, and each cycle the oldest held word whose bank is not being read is
// written, so one read and one write happen every cycle. Pointers count words
// modulo 2048. A word that arrives with the buffer full is dropped but still
// advances the write pointer, so the positions of later units stay fixed and
// the dropped position is only ever read for a page that is aborted.
module ede_replay_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // words from the input stage
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         full,

  // comparator side
  input  logic [10:0]  free_pointer,
  input  logic         read_valid,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data,
  output logic [10:0]  written_pointer
);

  logic [10:0]  write_pointer;
  logic [1:0]   held;
  logic [10:0]  held_pointer [2];
  logic [127:0] held_data [2];
  logic         older;

  assign full = ((write_pointer - free_pointer) >= 11'd512);

  // Write selection
  logic [1:0] writable;
  logic       write_any;
  logic       write_select;
  logic [8:0] write_address;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      writable[i] = held[i] && !(read_valid && (held_pointer[i][0] == read_address[0]));
    end
    write_any = writable[0] || writable[1];
    if (writable[0] && writable[1]) begin
      write_select = older;
    end else begin
      write_select = writable[1];
    end
  end

  assign write_address = held_pointer[write_select][8:0];

  // Banks
  logic [127:0] bank_rdata [2];
  logic         read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic [7:0] bank_address;

    assign bank_read = read_valid && (read_address[0] == 1'(b));
    assign bank_write = write_any && (write_address[0] == 1'(b));
    assign bank_address = bank_read ? read_address[8:1] : write_address[8:1];

    ede_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_read || bank_write),
      .we(!bank_read),
      .addr(bank_address),
      .wdata(held_data[write_select]),
      .rdata(bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_address[0];
    end
  end

  assign read_data = bank_rdata[read_bank];

  // Skid and write pointer
  logic [1:0] leaving;
  logic [1:0] staying;
  logic       accept;
  logic       insert_select;

  always_comb begin
    leaving = 2'b00;
    if (write_any) begin
      leaving[write_select] = 1'b1;
    end
    staying = held & ~leaving;
    accept = write_valid && !full;
    insert_select = staying[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      held <= 2'b00;
      older <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 11'd1;
      end
      held <= staying;
      if (accept) begin
        held[insert_select] <= 1'b1;
      end
      if (accept && (staying != 2'b00)) begin
        older <= staying[1];
      end else if (staying == 2'b01) begin
        older <= 1'b0;
      end else if (staying == 2'b10) begin
        older <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_pointer[insert_select] <= write_pointer;
      held_data[insert_select] <= write_data;
    end
  end

  // Oldest word not yet in a bank, registered to keep the fetch unit's
  // availability check short. A stale value only ever holds a read back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pointer <= 11'd0;
    end else if (staying == 2'b11) begin
      written_pointer <= held_pointer[older];
    end else if (staying[0]) begin
      written_pointer <= held_pointer[0];
    end else if (staying[1]) begin
      written_pointer <= held_pointer[1];
    end else if (accept) begin
      written_pointer <= write_pointer;
    end else if (write_valid) begin
      written_pointer <= write_pointer + 11'd1;
    end else begin
      written_pointer <= write_pointer;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(accept && (staying == 2'b11)))
        else $error("replay skid overflow");
    end
  end

endmodule
