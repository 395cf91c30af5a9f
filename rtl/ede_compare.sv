// Compare partition: fail counting, histograms and the fail log
//
// Each channel group's mismatch stream feeds its own lane, which counts the
// failing bits of every codeword and spare unit, keeps the group's histogram
// and queues the group's records in event order. One record a cycle moves
// from the lanes into the shared fail log, round robin between groups. While
// the log is full, the head record of every lane is dropped and counted, and
// a lost record carrying the count is written as soon as there is room.
module ede_compare
  import ede_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         mis0_valid,
  input  logic [2:0]   mis0_kind,
  input  logic [127:0] mis0_data,
  input  logic         mis1_valid,
  input  logic [2:0]   mis1_kind,
  input  logic [127:0] mis1_data,
  input  logic         mis2_valid,
  input  logic [2:0]   mis2_kind,
  input  logic [127:0] mis2_data,
  input  logic         mis3_valid,
  input  logic [2:0]   mis3_kind,
  input  logic [127:0] mis3_data,

  output logic         res_valid,
  output logic [63:0]  res_data,
  // The only input that is not registered first. It goes to the load of the
  // output register and the skid buffer's select alone, and the fail log
  // behind it sees only the skid buffer's registered occupancy.
  input  logic         res_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [COMPARE_CHAINS-1:0] scan_in,
  output logic [COMPARE_CHAINS-1:0] scan_out
);

  localparam int GROUPS = 4;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{scan_en, test_mode, scan_in};

  // Boundary registers
  logic         rst_n;
  logic         mis_valid [GROUPS];
  logic [2:0]   mis_kind [GROUPS];
  logic [127:0] mis_data [GROUPS];

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mis_valid[0] <= 1'b0;
      mis_valid[1] <= 1'b0;
      mis_valid[2] <= 1'b0;
      mis_valid[3] <= 1'b0;
    end else begin
      mis_valid[0] <= mis0_valid;
      mis_valid[1] <= mis1_valid;
      mis_valid[2] <= mis2_valid;
      mis_valid[3] <= mis3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    mis_kind[0] <= mis0_kind;
    mis_kind[1] <= mis1_kind;
    mis_kind[2] <= mis2_kind;
    mis_kind[3] <= mis3_kind;
    mis_data[0] <= mis0_data;
    mis_data[1] <= mis1_data;
    mis_data[2] <= mis2_data;
    mis_data[3] <= mis3_data;
  end

  // Lanes
  logic        record_valid [GROUPS];
  logic [61:0] record_data [GROUPS];
  logic        record_pop [GROUPS];
  logic [8:0]  lost_increment [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    ede_compare_lane u_lane (
      .clk(clk_core),
      .rst_n(rst_n),
      .mis_valid(mis_valid[g]),
      .mis_kind(mis_kind[g]),
      .mis_data(mis_data[g]),
      .record_valid(record_valid[g]),
      .record_data(record_data[g]),
      .record_pop(record_pop[g]),
      .lost_increment(lost_increment[g])
    );
  end

  // Round robin into the log
  logic        log_full;
  logic [15:0] lost_count [GROUPS];
  logic        request [GROUPS];
  logic [1:0]  last_grant;
  logic        grant_valid;
  logic [1:0]  grant;
  logic        write_valid;
  logic [63:0] write_data;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      request[g] = record_valid[g] | (lost_count[g] != 16'd0);
    end
  end

  always_comb begin
    grant_valid = 1'b0;
    grant = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_grant + 2'(step))]) begin
        grant_valid = 1'b1;
        grant = 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (grant_valid && !log_full) begin
      last_grant <= grant;
    end
  end

  // A granted lane with a lost count writes its lost record first, but never
  // twice in a row while it holds a record, so that new drops can't stall it
  logic write_lost;
  logic lost_last [GROUPS];

  assign write_lost = (lost_count[grant] != 16'd0) & ~(lost_last[grant] & record_valid[grant]);
  assign write_valid = grant_valid & ~log_full;

  always_comb begin
    if (write_lost) begin
      write_data = {REC_LOST, grant, lost_count[grant], 43'd0};
    end else begin
      write_data = {record_data[grant][61:59], grant, record_data[grant][58:0]};
    end
  end

  // Lost counts; the sums are formed from registers and the late grant only selects
  for (genvar g = 0; g < GROUPS; g++) begin : g_lost
    logic        dropped;
    logic        reported;
    logic [16:0] kept_sum;
    logic [16:0] kept_plus;
    logic [15:0] kept;
    logic [15:0] kept_dropped;

    // Drops happen only while the log is full, so never together with a lost record
    assign reported = write_valid & write_lost & (grant == 2'(g));
    assign dropped = log_full & record_valid[g];
    assign record_pop[g] = dropped | (write_valid & ~write_lost & (grant == 2'(g)));

    assign kept_sum = 17'(lost_count[g]) + 17'(lost_increment[g]);
    assign kept_plus = kept_sum + 17'd1;
    assign kept = kept_sum[16] ? 16'hffff : kept_sum[15:0];
    assign kept_dropped = kept_plus[16] ? 16'hffff : kept_plus[15:0];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        lost_last[g] <= 1'b0;
      end else if (reported) begin
        lost_last[g] <= 1'b1;
      end else if (record_pop[g]) begin
        lost_last[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        lost_count[g] <= '0;
      end else if (reported) begin
        lost_count[g] <= 16'(lost_increment[g]);
      end else if (dropped) begin
        lost_count[g] <= kept_dropped;
      end else begin
        lost_count[g] <= kept;
      end
    end
  end

  // Fail log and results output
  ede_compare_log u_log (
    .clk(clk_core),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .full(log_full),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

endmodule
