// Four-state reset check of ede_top: no control output unknown after reset
`timescale 1ps / 100fs

module ede_xcheck_tb;
  import ede_pkg::*;

  localparam real CORE_HALF_PS = 470.5;
  localparam real CAP_HALF_PS = 555.5;
  localparam real RESET_PS = 18000.0;
  localparam int READY_CYCLE = 100;
  localparam int RESYNC_CYCLE = 300;
  localparam int LAST_CYCLE = 900;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  // The first capture edge comes 300 ps in, so the reset window holds exactly
  // 16 capture edges (and 19 core edges).
  logic clk_core = 1'b0;
  logic clk_cap = 1'b0;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  initial begin
    #300;
    forever begin
      clk_cap = 1'b1;
      #(CAP_HALF_PS);
      clk_cap = 1'b0;
      #(CAP_HALF_PS);
    end
  end

  // Design under test
  // Valid inputs stay low, and the words, start-of-page and configuration
  // flags stay unknown except in the one packet sent.
  logic         rst_core_n = 1'b0;
  logic         rst_cap_n = 1'b0;
  logic         res_ready = 1'b0;
  logic [3:0]   rpl_valid = '0;
  logic [3:0]   rpl_cfg = 'x;
  logic [127:0] rpl_data = 'x;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [3:0]   rpl_credit;
  logic [SCAN_CHAINS-1:0] scan_out;

  ede_top dut (
    .rpl0_valid(rpl_valid[0]), .rpl0_data(rpl_data), .rpl0_sop(1'bx), .rpl0_cfg(rpl_cfg[0]), .rpl0_credit(rpl_credit[0]),
    .rpl1_valid(rpl_valid[1]), .rpl1_data(rpl_data), .rpl1_sop(1'bx), .rpl1_cfg(rpl_cfg[1]), .rpl1_credit(rpl_credit[1]),
    .rpl2_valid(rpl_valid[2]), .rpl2_data(rpl_data), .rpl2_sop(1'bx), .rpl2_cfg(rpl_cfg[2]), .rpl2_credit(rpl_credit[2]),
    .rpl3_valid(rpl_valid[3]), .rpl3_data(rpl_data), .rpl3_sop(1'bx), .rpl3_cfg(rpl_cfg[3]), .rpl3_credit(rpl_credit[3]),
    .cap0_valid(1'b0), .cap0_data('x), .cap0_sop(1'bx),
    .cap1_valid(1'b0), .cap1_data('x), .cap1_sop(1'bx),
    .cap2_valid(1'b0), .cap2_data('x), .cap2_sop(1'bx),
    .cap3_valid(1'b0), .cap3_data('x), .cap3_sop(1'bx),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cap(clk_cap),
    .rst_cap_n(rst_cap_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Failure record
  int cycle = 0;
  bit checking = 1'b0;
  int failures = 0;

  function automatic void check(input bit unknown, input string name);
    if (unknown) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("unknown %s in cycle %0d after core reset release (%0t)", name, cycle, $time);
      end
    end
  endfunction

  // Top and compare partition outputs
  always @(negedge clk_core) begin
    if (checking) begin
      check($isunknown(res_valid), "res_valid");
      check($isunknown(rpl_credit), "rplG_credit");
      check($isunknown(dut.u_compare.res_valid), "u_compare.res_valid");
    end
  end

  // Group outputs and the top's buses towards each group
  // A kind or tag qualifies its word, so like the word it may be unknown while its valid is low.
  for (genvar g = 0; g < 4; g++) begin : g_check
    always @(negedge clk_core) begin
      if (checking) begin
        check($isunknown(dut.g_group[g].u_group.rpl_credit), $sformatf("group %0d rpl_credit", g));
        check($isunknown(dut.g_group[g].u_group.cap_ready), $sformatf("group %0d cap_ready", g));
        check($isunknown(dut.g_group[g].u_group.mis_valid), $sformatf("group %0d mis_valid", g));
        check(dut.g_group[g].u_group.mis_valid === 1'b1 && $isunknown(dut.g_group[g].u_group.mis_kind), $sformatf("group %0d mis_kind", g));
        check($isunknown(dut.g_group[g].cap_valid), $sformatf("group %0d FIFO cap_valid", g));
        check(dut.g_group[g].cap_valid === 1'b1 && $isunknown(dut.g_group[g].cap_tag), $sformatf("group %0d FIFO cap_tag", g));
        check($isunknown(dut.g_group[g].rpl_valid), $sformatf("group %0d ingress rpl_valid", g));
      end
    end
  end

  // Credits seen, as a sign that the design left reset
  int credits [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (checking) begin
      cycle++;
      for (int g = 0; g < 4; g++) begin
        credits[g] += (rpl_credit[g] === 1'b1);
      end
    end
  end

  // Sequence
  // res_ready stays low for the first cycles after release, so a result
  // valid that holds an unknown value is not cleared by the handshake.
  initial begin
    int capture_delay_ns;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("capture_delay_ns=%d", capture_delay_ns)) capture_delay_ns = 0;

    // The design's assertions are held off until release, because a partition's
    // own reset register is still unknown at the first edges.
    $assertoff(0, dut);

    // A register that starts known means the run is not four-state, so the check proves nothing.
    #100;
    if (!$isunknown(dut.u_compare.res_valid) || !$isunknown(dut.g_group[0].u_group.rpl_credit)) begin
      $display("XCHECK FAIL: the design did not start unknown");
      $fatal(1, "start state not unknown");
    end

    #(RESET_PS - 100.0);
    rst_core_n = 1'b1;
    if (capture_delay_ns == 0) rst_cap_n = 1'b1;
    checking = 1'b1;
    $asserton(0, dut);
    fork
      if (capture_delay_ns > 0) begin
        #(capture_delay_ns * 1000.0);
        rst_cap_n = 1'b1;
        $display("capture reset released in cycle %0d", cycle);
      end
    join_none

    wait (cycle == READY_CYCLE);
    @(negedge clk_core);
    res_ready = 1'b1;

    // One resync packet on every link, all in the same cycle
    wait (cycle == RESYNC_CYCLE);
    @(negedge clk_core);
    rpl_valid = '1;
    rpl_cfg = '1;
    rpl_data[127:124] = OP_RESYNC;
    @(negedge clk_core);
    rpl_valid = '0;
    rpl_cfg = 'x;
    rpl_data = 'x;
    $display("resync sent in cycle %0d", cycle);

    wait (cycle == LAST_CYCLE);
    @(negedge clk_core);
    $display("credits granted per link: %0d %0d %0d %0d", credits[0], credits[1], credits[2], credits[3]);
    if (failures == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset (capture reset %0d ns later)", LAST_CYCLE, capture_delay_ns);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles after reset (capture reset %0d ns later)", failures, LAST_CYCLE, capture_delay_ns);
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
