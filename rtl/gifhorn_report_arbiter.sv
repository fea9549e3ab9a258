// Report arbiter, serving the lanes in turn with at most one report per eight cycles

module gifhorn_report_arbiter #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clear,
  input  logic                   report_ready,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][58:0] lane_fields,
  input  logic [LANES-1:0]       lane_drop,
  output logic [LANES-1:0]       lane_taken,
  output logic                   report_valid,
  output logic [63:0]            report_data
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  // the top's report_ready shows a report in its buffer only this many cycles later
  localparam logic [2:0] SPACING = 3'd7;

  logic [LANE_BITS-1:0] next_lane_q;
  logic [2:0]           spacing_q;
  logic [4:0]           drop_count_q;
  logic                 report_valid_q;
  logic [63:0]          report_data_q;
  logic                 send;
  logic [LANE_BITS-1:0] chosen;
  logic [2:0]           new_drops;
  logic [5:0]           drop_total;

  // first lane with a report, starting from the one after the last served
  always_comb begin
    chosen = next_lane_q;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (lane_valid[(32'(next_lane_q) + step) % LANES]) begin
        chosen = LANE_BITS'((32'(next_lane_q) + step) % LANES);
      end
    end
  end

  assign send = report_ready && spacing_q == 3'd0 && |lane_valid;

  always_comb begin
    lane_taken = '0;
    lane_taken[chosen] = send;
  end

  always_comb begin
    new_drops = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      new_drops = new_drops + 3'(lane_drop[lane]);
    end
  end

  assign drop_total = (send ? 6'd0 : {1'b0, drop_count_q}) + {3'd0, new_drops};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_lane_q <= '0;
      spacing_q <= 3'd0;
      drop_count_q <= 5'd0;
      report_valid_q <= 1'b0;
    end else if (clear) begin
      next_lane_q <= '0;
      spacing_q <= 3'd0;
      drop_count_q <= 5'd0;
      report_valid_q <= 1'b0;
    end else begin
      report_valid_q <= send;
      if (send) begin
        next_lane_q <= LANE_BITS'((32'(chosen) + 1) % LANES);
        spacing_q <= SPACING;
      end else if (spacing_q != 3'd0) begin
        spacing_q <= spacing_q - 3'd1;
      end
      drop_count_q <= drop_total > 6'd31 ? 5'd31 : drop_total[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      report_data_q <= {lane_fields[chosen], drop_count_q};
    end
  end

  assign report_valid = report_valid_q;
  assign report_data = report_data_q;

endmodule
