// Parity store: one slot of ROWS/2 entries per codeword, with a ready bit per slot
// The comparator's reads take the single port first and the encoder's write
// waits in its snapshot bank. A slot is marked ready in the cycle after the
// encoder reports it done, and freed when the comparator has read or skipped it.
module ede_parity_store
  import ede_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // encoder
  input  logic                    parity_request,
  input  logic [5:0]              parity_address,
  input  logic [255:0]            parity_data,
  output logic                    parity_grant,
  input  logic                    parity_done,
  input  logic [3:0]              parity_done_slot,

  // comparator
  input  logic                    read_valid,
  input  logic [5:0]              read_address,
  output logic [255:0]            read_data,
  input  logic                    clear_valid,
  input  logic [3:0]              clear_slot,
  output logic [PARITY_SLOTS-1:0] ready
);

  assign parity_grant = !read_valid;

  ede_sram_64x256 u_store (
    .clk(clk),
    .ce(read_valid || parity_request),
    .we(!read_valid),
    .addr(read_valid ? read_address : parity_address),
    .wdata(parity_data),
    .rdata(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < PARITY_SLOTS; s++) begin
        if (parity_done && (parity_done_slot == 4'(s))) begin
          ready[s] <= 1'b1;
        end else if (clear_valid && (clear_slot == 4'(s))) begin
          ready[s] <= 1'b0;
        end
      end
    end
  end

  // Checks
  logic [15:0] ready_wide;
  logic [3:0]  write_slot;

  assign ready_wide = 16'(ready);
  assign write_slot = 4'(parity_address / 6'(PARITY_ENTRIES));

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(parity_request && parity_grant && ready_wide[write_slot]))
        else $error("parity slot %0d written while the comparator still owns it", write_slot);
      assert (!(clear_valid && !ready_wide[clear_slot]))
        else $error("parity slot %0d freed before it was ready", clear_slot);
    end
  end

endmodule
