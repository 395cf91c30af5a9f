// Snapshot bank and dual-diagonal back-substitution into the parity store
//
// At a snapshot the row sums are taken in one cycle: rows 0 and 1 go straight
// into the output register as the first parity entry, the other rows into the
// bank. Each granted write then folds the next two rows into the running
// parity (p[i] = p[i-1] ^ s[i]) and shifts the bank by one entry, so the
// gather from the rows happens once and the rest is local wiring. Without a
// grant the entry waits and nothing moves.
module ede_backsub (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              test_enable,
  input  logic                                              snapshot,
  input  logic [ede_pkg::ROWS-1:0][ede_pkg::WORD_BITS-1:0]  snapshot_sums,
  output logic                                              parity_request,
  output logic [5:0]                                        parity_addr,
  output logic [2*ede_pkg::WORD_BITS-1:0]                   parity_data,
  input  logic                                              parity_grant,
  output logic                                              parity_done,
  output logic [3:0]                                        parity_done_slot
);

  localparam int BITS = ede_pkg::WORD_BITS;
  localparam int ROWS = ede_pkg::ROWS;
  localparam int ENTRIES = ede_pkg::PARITY_ENTRIES;
  localparam int SLOTS = ede_pkg::PARITY_SLOTS;
  localparam int BANK_ENTRIES = ENTRIES - 1;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int LAST_ADDR = SLOTS * ENTRIES - 1;

  logic                                busy;
  logic [ENTRY_BITS-1:0]               entry;
  logic [5:0]                          address;
  logic [3:0]                          slot;
  logic                                write;
  logic                                last_entry;
  logic                                advance;
  logic                                bank_clk;
  logic [BANK_ENTRIES-1:0][2*BITS-1:0] bank;
  logic [2*BITS-1:0]                   entry_data;
  logic [BITS-1:0]                     running;
  logic [BITS-1:0]                     even_sum;
  logic [BITS-1:0]                     odd_sum;
  logic [BITS-1:0]                     even_parity;

  // Write handshake
  assign write = busy & parity_grant;
  assign last_entry = entry == ENTRY_BITS'(ENTRIES - 1);
  assign advance = write & ~last_entry;

  assign parity_request = busy;
  assign parity_addr = address;
  assign parity_data = entry_data;

  // Entry sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      entry <= '0;
    end else if (snapshot) begin
      busy <= 1'b1;
      entry <= '0;
    end else if (write) begin
      busy <= ~last_entry;
      entry <= entry + 1'b1;
    end
  end

  // Parity store address and slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      slot <= '0;
    end else if (write && last_entry && address == 6'(LAST_ADDR)) begin
      address <= '0;
      slot <= '0;
    end else if (write) begin
      address <= address + 6'd1;
      if (last_entry) begin
        slot <= slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_done <= 1'b0;
      parity_done_slot <= '0;
    end else begin
      parity_done <= write & last_entry;
      if (write && last_entry) begin
        parity_done_slot <= slot;
      end
    end
  end

  // Bank and output register
  //
  // The bank shifts zeros in at its tail, so it is all zero once its last
  // entry has gone out, and the snapshot can be ORed in rather than muxed.
  // That keeps the snapshot strobe off the 2,000 bank inputs. The gate is
  // open during reset, so a reset of at least BANK_ENTRIES cycles clears it.
  ede_clock_gate u_bank_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(snapshot | advance),
    .test_enable(test_enable),
    .clk_gated(bank_clk)
  );

  assign running = entry_data[2*BITS-1:BITS] & {BITS{~snapshot}};
  assign even_sum = bank[0][BITS-1:0] | snapshot_sums[0];
  assign odd_sum = bank[0][2*BITS-1:BITS] | snapshot_sums[1];
  assign even_parity = running ^ even_sum;

  always_ff @(posedge bank_clk) begin
    entry_data <= {even_parity ^ odd_sum, even_parity};
  end

  for (genvar e = 0; e < BANK_ENTRIES - 1; e++) begin : g_bank
    always_ff @(posedge bank_clk) begin
      bank[e] <= bank[e+1] | {snapshot_sums[2*e+3], snapshot_sums[2*e+2]};
    end
  end

  always_ff @(posedge bank_clk) begin
    bank[BANK_ENTRIES-1] <= {snapshot_sums[ROWS-1], snapshot_sums[ROWS-2]};
  end

  // The next snapshot must find the bank empty or on its last write.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!snapshot || !busy || (parity_grant && last_entry))
        else $error("snapshot while the bank still holds %0d parity entries", ENTRIES - int'(entry));
      assert (!snapshot || bank == '0)
        else $error("snapshot into a bank that is not clear");
    end
  end

endmodule
