// Replay link ingress: pin registers, configuration decoder and bus stages
//
// Every word of the link is sampled at the pins, and a configuration packet is
// turned into its replay bus command in the next stage, so packets act in
// their place in the link's word order. Two plain stages then carry the bus
// east, which puts RPL_TOP_STAGES registers between the pin and the group.
module ede_top_ingress
  import ede_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open_port,
  input  logic         link_valid,
  input  logic         link_sop,
  input  logic         link_cfg,
  input  logic [127:0] link_data,
  output logic         rpl_valid,
  output logic         rpl_sop,
  output logic [2:0]   rpl_cmd,
  output logic [127:0] rpl_data
);

  // Pin registers
  logic         pin_valid;
  logic         pin_sop;
  logic         pin_cfg;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid & open_port;
    end
  end

  always_ff @(posedge clk) begin
    pin_sop <= link_sop;
    pin_cfg <= link_cfg;
    pin_data <= link_data;
  end

  // Packet decoder
  logic [3:0]   opcode;
  logic [5:0]   spare_words;
  logic         known_packet;
  rpl_cmd_e     decoded_cmd;
  logic [127:0] decoded_data;

  assign opcode = pin_data[127:124];
  assign spare_words = pin_data[13:8];

  always_comb begin
    known_packet = 1'b1;
    decoded_cmd = RPL_WORD;
    unique case (opcode)
      OP_HTABLE: decoded_cmd = RPL_HTABLE;
      OP_FORMAT: decoded_cmd = RPL_FORMAT;
      OP_RESYNC: decoded_cmd = RPL_RESYNC;
      OP_DUMP: decoded_cmd = RPL_DUMP;
      default: known_packet = 1'b0;
    endcase
    if (!pin_cfg) begin
      decoded_cmd = RPL_WORD;
      known_packet = 1'b1;
    end
  end

  // S above MAX_SPARE is taken as MAX_SPARE.
  always_comb begin
    decoded_data = pin_data;
    if (pin_cfg && opcode == OP_FORMAT && spare_words > 6'(MAX_SPARE)) begin
      decoded_data[13:8] = 6'(MAX_SPARE);
    end
  end

  // Bus stages
  localparam int BUS_STAGES = RPL_TOP_STAGES - 1;

  logic         stage_valid [BUS_STAGES];
  logic         stage_sop [BUS_STAGES];
  logic [2:0]   stage_cmd [BUS_STAGES];
  logic [127:0] stage_data [BUS_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUS_STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= pin_valid & known_packet;
      for (int i = 1; i < BUS_STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_sop[0] <= pin_sop & ~pin_cfg;
    stage_cmd[0] <= decoded_cmd;
    stage_data[0] <= decoded_data;
    for (int i = 1; i < BUS_STAGES; i++) begin
      stage_sop[i] <= stage_sop[i-1];
      stage_cmd[i] <= stage_cmd[i-1];
      stage_data[i] <= stage_data[i-1];
    end
  end

  assign rpl_valid = stage_valid[BUS_STAGES-1];
  assign rpl_sop = stage_sop[BUS_STAGES-1];
  assign rpl_cmd = stage_cmd[BUS_STAGES-1];
  assign rpl_data = stage_data[BUS_STAGES-1];

endmodule
