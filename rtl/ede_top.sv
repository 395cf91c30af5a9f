// Top level of the expected-data engine
//
// The top steers each replay link through its own ingress unit to its channel
// group, buffers each capture stream in a two-clock FIFO beneath that group,
// and carries the four mismatch buses east to the compare partition, which
// drives the results stream. Every bus crossing the partition row has fixed
// pipeline stages, the same for every group, and all resets are released here.
module ede_top
  import ede_pkg::*;
(
  input  logic         rpl0_valid,
  input  logic [127:0] rpl0_data,
  input  logic         rpl0_sop,
  input  logic         rpl0_cfg,
  output logic         rpl0_credit,
  input  logic         rpl1_valid,
  input  logic [127:0] rpl1_data,
  input  logic         rpl1_sop,
  input  logic         rpl1_cfg,
  output logic         rpl1_credit,
  input  logic         rpl2_valid,
  input  logic [127:0] rpl2_data,
  input  logic         rpl2_sop,
  input  logic         rpl2_cfg,
  output logic         rpl2_credit,
  input  logic         rpl3_valid,
  input  logic [127:0] rpl3_data,
  input  logic         rpl3_sop,
  input  logic         rpl3_cfg,
  output logic         rpl3_credit,
  input  logic         cap0_valid,
  input  logic [127:0] cap0_data,
  input  logic         cap0_sop,
  input  logic         cap1_valid,
  input  logic [127:0] cap1_data,
  input  logic         cap1_sop,
  input  logic         cap2_valid,
  input  logic [127:0] cap2_data,
  input  logic         cap2_sop,
  input  logic         cap3_valid,
  input  logic [127:0] cap3_data,
  input  logic         cap3_sop,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cap,
  input  logic         rst_cap_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = 4;
  localparam int COMPARE_FIRST_CHAIN = GROUPS * GROUP_CHAINS;
  localparam int TOP_FIRST_CHAIN = COMPARE_FIRST_CHAIN + COMPARE_CHAINS;

  // Pin buses
  logic [GROUPS-1:0] link_valid;
  logic [GROUPS-1:0] link_sop;
  logic [GROUPS-1:0] link_cfg;
  logic [127:0]      link_data [GROUPS];
  logic [GROUPS-1:0] credit_pin;
  logic [GROUPS-1:0] capture_valid;
  logic [GROUPS-1:0] capture_sop;
  logic [127:0]      capture_data [GROUPS];

  assign link_valid = {rpl3_valid, rpl2_valid, rpl1_valid, rpl0_valid};
  assign link_sop = {rpl3_sop, rpl2_sop, rpl1_sop, rpl0_sop};
  assign link_cfg = {rpl3_cfg, rpl2_cfg, rpl1_cfg, rpl0_cfg};
  assign link_data[0] = rpl0_data;
  assign link_data[1] = rpl1_data;
  assign link_data[2] = rpl2_data;
  assign link_data[3] = rpl3_data;
  assign rpl0_credit = credit_pin[0];
  assign rpl1_credit = credit_pin[1];
  assign rpl2_credit = credit_pin[2];
  assign rpl3_credit = credit_pin[3];
  assign capture_valid = {cap3_valid, cap2_valid, cap1_valid, cap0_valid};
  assign capture_sop = {cap3_sop, cap2_sop, cap1_sop, cap0_sop};
  assign capture_data[0] = cap0_data;
  assign capture_data[1] = cap1_data;
  assign capture_data[2] = cap2_data;
  assign capture_data[3] = cap3_data;

  // Resets
  logic core_rst_n;
  logic fifo_read_rst_n;
  logic capture_rst_n;
  logic pointer_sync_rst_n;
  logic replay_open;
  logic capture_open;

  ede_top_reset u_reset (
    .clk_core(clk_core),
    .clk_cap(clk_cap),
    .rst_core_n(rst_core_n),
    .rst_cap_n(rst_cap_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .capture_rst_n(capture_rst_n),
    .pointer_sync_rst_n(pointer_sync_rst_n),
    .replay_open(replay_open),
    .capture_open(capture_open)
  );

  // One reset register per partition
  logic [GROUPS-1:0] group_rst_n;
  logic              compare_rst_n;

  always_ff @(posedge clk_core) begin
    group_rst_n <= {GROUPS{core_rst_n}};
    compare_rst_n <= core_rst_n;
  end

  // Mismatch buses into the compare partition
  logic         mis_valid [GROUPS];
  logic [2:0]   mis_kind [GROUPS];
  logic [127:0] mis_data [GROUPS];

  // Channel groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         rpl_valid;
    logic         rpl_sop;
    logic [2:0]   rpl_cmd;
    logic [127:0] rpl_data;
    logic         rpl_credit;
    logic         cap_valid;
    logic [1:0]   cap_tag;
    logic [127:0] cap_data;
    logic         cap_ready;
    logic         group_mis_valid;
    logic [2:0]   group_mis_kind;
    logic [127:0] group_mis_data;

    ede_top_ingress u_ingress (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .open_port(replay_open),
      .link_valid(link_valid[g]),
      .link_sop(link_sop[g]),
      .link_cfg(link_cfg[g]),
      .link_data(link_data[g]),
      .rpl_valid(rpl_valid),
      .rpl_sop(rpl_sop),
      .rpl_cmd(rpl_cmd),
      .rpl_data(rpl_data)
    );

    ede_top_capture_fifo u_fifo (
      .clk_cap(clk_cap),
      .capture_rst_n(capture_rst_n),
      .pointer_sync_rst_n(pointer_sync_rst_n),
      .capture_open(capture_open),
      .pin_valid(capture_valid[g]),
      .pin_sop(capture_sop[g]),
      .pin_data(capture_data[g]),
      .clk_core(clk_core),
      .read_rst_n(fifo_read_rst_n),
      .cap_valid(cap_valid),
      .cap_tag(cap_tag),
      .cap_data(cap_data),
      .cap_ready(cap_ready)
    );

    ede_group u_group (
      .clk_core(clk_core),
      .rst_core_n(group_rst_n[g]),
      .rpl_valid(rpl_valid),
      .rpl_sop(rpl_sop),
      .rpl_cmd(rpl_cmd),
      .rpl_data(rpl_data),
      .rpl_credit(rpl_credit),
      .cap_valid(cap_valid),
      .cap_tag(cap_tag),
      .cap_data(cap_data),
      .cap_ready(cap_ready),
      .mis_valid(group_mis_valid),
      .mis_kind(group_mis_kind),
      .mis_data(group_mis_data),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[g*GROUP_CHAINS +: GROUP_CHAINS]),
      .scan_out(scan_out[g*GROUP_CHAINS +: GROUP_CHAINS])
    );

    // Credit return
    logic [CREDIT_TOP_STAGES-1:0] credit_stage;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        credit_stage <= '0;
      end else begin
        credit_stage <= {credit_stage[CREDIT_TOP_STAGES-2:0], rpl_credit};
      end
    end

    assign credit_pin[g] = credit_stage[CREDIT_TOP_STAGES-1];

    // Mismatch bus stages
    logic         mis_stage_valid [MIS_TOP_STAGES];
    logic [2:0]   mis_stage_kind [MIS_TOP_STAGES];
    logic [127:0] mis_stage_data [MIS_TOP_STAGES];

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        for (int i = 0; i < MIS_TOP_STAGES; i++) begin
          mis_stage_valid[i] <= 1'b0;
        end
      end else begin
        mis_stage_valid[0] <= group_mis_valid;
        for (int i = 1; i < MIS_TOP_STAGES; i++) begin
          mis_stage_valid[i] <= mis_stage_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      mis_stage_kind[0] <= group_mis_kind;
      mis_stage_data[0] <= group_mis_data;
      for (int i = 1; i < MIS_TOP_STAGES; i++) begin
        mis_stage_kind[i] <= mis_stage_kind[i-1];
        mis_stage_data[i] <= mis_stage_data[i-1];
      end
    end

    assign mis_valid[g] = mis_stage_valid[MIS_TOP_STAGES-1];
    assign mis_kind[g] = mis_stage_kind[MIS_TOP_STAGES-1];
    assign mis_data[g] = mis_stage_data[MIS_TOP_STAGES-1];
  end

  // Compare partition
  ede_compare u_compare (
    .clk_core(clk_core),
    .rst_core_n(compare_rst_n),
    .mis0_valid(mis_valid[0]),
    .mis0_kind(mis_kind[0]),
    .mis0_data(mis_data[0]),
    .mis1_valid(mis_valid[1]),
    .mis1_kind(mis_kind[1]),
    .mis1_data(mis_data[1]),
    .mis2_valid(mis_valid[2]),
    .mis2_kind(mis_kind[2]),
    .mis2_data(mis_data[2]),
    .mis3_valid(mis_valid[3]),
    .mis3_kind(mis_kind[3]),
    .mis3_data(mis_data[3]),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[COMPARE_FIRST_CHAIN +: COMPARE_CHAINS]),
    .scan_out(scan_out[COMPARE_FIRST_CHAIN +: COMPARE_CHAINS])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_FIRST_CHAIN +: TOP_CHAINS] = '0;

endmodule
