// Reset synchronizers, bridges and port release counters of the top
//
// Each reset pin is released through a synchronizer in its own domain and
// crossed into the other domain through a bridge, so that either reset clears
// both sides of the capture FIFOs. The capture input registers and the FIFO
// write side share one release. Two counters then hold the replay and capture
// ports closed until the edges that the interface specification states.
module ede_top_reset (
  input  logic clk_core,
  input  logic clk_cap,
  input  logic rst_core_n,
  input  logic rst_cap_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic fifo_read_rst_n,
  output logic capture_rst_n,
  output logic pointer_sync_rst_n,
  output logic replay_open,
  output logic capture_open
);

  logic core_sync_n;
  logic cap_in_core_n;
  logic cap_sync_n;
  logic core_in_cap_n;

  // Core domain
  ede_sync u_core_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(1'b1),
    .q(core_sync_n)
  );

  ede_sync u_cap_to_core (
    .clk(clk_core),
    .rst_n(rst_cap_n),
    .d(1'b1),
    .q(cap_in_core_n)
  );

  // Capture domain
  ede_sync u_cap_sync (
    .clk(clk_cap),
    .rst_n(rst_cap_n),
    .d(1'b1),
    .q(cap_sync_n)
  );

  ede_sync u_core_to_cap (
    .clk(clk_cap),
    .rst_n(rst_core_n),
    .d(1'b1),
    .q(core_in_cap_n)
  );

  // Test mode takes the pins straight, so scan capture sees no synchronizer.
  assign core_rst_n = test_mode ? rst_core_n : core_sync_n;
  assign fifo_read_rst_n = test_mode ? (rst_core_n & rst_cap_n) : (core_sync_n & cap_in_core_n);
  assign capture_rst_n = test_mode ? (rst_core_n & rst_cap_n) : (cap_sync_n & core_in_cap_n);

  // The FIFO pointer synchronizers clear on either pin and release straight
  // from the pins. Both pointers are then still held at zero for two more
  // edges, so the release meets no changing input.
  assign pointer_sync_rst_n = rst_core_n & rst_cap_n;

  // Replay port release
  // The release reaches the synchronizers within two core periods of the pin
  // (the constraints' bound), so core_rst_n rises after the 2nd, 3rd or 4th
  // clk_core edge. replay_open rises five edges later, and the first pin
  // sample is taken on edge 8, 9 or 10, the edge that starts the first credit
  // pulse.
  logic [2:0] replay_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      replay_count <= '0;
      replay_open <= 1'b0;
    end else if (!replay_open) begin
      replay_count <= replay_count + 3'd1;
      replay_open <= (replay_count == 3'd4);
    end
  end

  // Capture port release
  // By the same bound capture_rst_n rises after the 2nd, 3rd or 4th clk_cap
  // edge of the later reset. capture_open rises nine edges later, and the
  // first pin sample is taken on edge 12, 13 or 14.
  logic [3:0] capture_count;

  always_ff @(posedge clk_cap) begin
    if (!capture_rst_n) begin
      capture_count <= '0;
      capture_open <= 1'b0;
    end else if (!capture_open) begin
      capture_count <= capture_count + 4'd1;
      capture_open <= (capture_count == 4'd8);
    end
  end

endmodule
