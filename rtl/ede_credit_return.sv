// Replay credit return: 512 after reset, then freed units, one credit a cycle
module ede_credit_return
  import ede_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       free_valid,
  input  logic [7:0] free_count,
  input  logic       outside_word,
  input  logic       page_word,
  input  logic       overflow_event,
  output logic       credit
);

  logic [10:0] pending;
  logic [10:0] added;
  logic        send;

  assign send = (pending != 11'd0);

  always_comb begin
    added = 11'd0;
    if (free_valid) begin
      added = {3'd0, free_count};
    end
    if (outside_word) begin
      added = added + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 11'(REPLAY_WORDS);
      credit <= 1'b0;
    end else begin
      pending <= pending + added - {10'd0, send};
      credit <= send;
    end
  end

  // Link partner's credit count as seen from here, for the checks below.
  // A word that arrives when the partner holds no credit broke the rule.
  logic [10:0] outstanding;
  logic [7:0]  violations;
  logic        received;

  assign received = page_word || outside_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 11'd0;
      violations <= 8'd0;
    end else begin
      if (received && (outstanding == 11'd0) && !credit) begin
        if (violations != 8'hff) begin
          violations <= violations + 8'd1;
        end
      end
      if (credit && !received) begin
        outstanding <= outstanding + 11'd1;
      end else if (!credit && received && (outstanding != 11'd0)) begin
        outstanding <= outstanding - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert ((outstanding <= 11'(REPLAY_WORDS)) || (violations != 8'd0))
        else $error("more than 512 replay credits outstanding");
      assert (!overflow_event || (violations != 8'd0) || (received && (outstanding == 11'd0) && !credit))
        else $error("replay buffer overflow without a credit violation");
    end
  end

endmodule
