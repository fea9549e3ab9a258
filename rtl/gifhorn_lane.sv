// Butterfly lane datapath
//
// Each operation from the sequencer walks the nine-cycle loop: its operands reach the crossbar
// register three cycles after issue, pass the three multiplier stages and leave the butterfly
// register for the crossbar's write register. A dechirp operation multiplies one ring sample
// by the reference and writes the product, a butterfly writes (a + t + 1) >>> 1 and
// (a - t + 1) >>> 1, and a read-out operation hands operand a to the tracker.

module gifhorn_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        exercise,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [1:0]  issue_kind,
  input  logic [8:0]  issue_index,
  input  logic [3:0]  issue_stage,
  input  logic [2:0]  issue_sf,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [63:0] ring_data,
  input  logic [31:0] bank_operand_a,
  input  logic [31:0] bank_operand_b,
  output logic [31:0] result_a,
  output logic [31:0] result_b,
  output logic        spectrum_valid,
  output logic        spectrum_first,
  output logic        spectrum_last,
  output logic [31:0] spectrum_value
);

  import gifhorn_pkg::*;

  // operation stages 1 to 3 lie between issue and the crossbar register
  logic [3:1]       valid_q;
  logic [3:1][1:0]  kind_q;
  logic [3:1][1:0]  sample_q;
  logic [3:1]       first_q;
  logic [3:1]       last_q;
  logic             operand_valid_q;
  logic             operand_dechirp_q;
  logic             operand_butterfly_q;
  logic             operand_readout_q;
  logic             operand_first_q;
  logic             operand_last_q;
  logic [7:5]       multiply_valid_q;
  logic [7:5]       multiply_dechirp_q;

  logic             gate_enable;
  logic             gated_clk;
  logic             pattern_q;
  logic [15:0]      pattern;
  logic             dechirp_at_operand;
  logic             butterfly_at_operand;
  logic             idle_operand_a;
  logic             idle_operand_b;
  logic [15:0]      sample;
  logic [31:0]      operand_a_q;
  logic [31:0]      operand_b_q;
  logic [15:0]      weight_real;
  logic [15:0]      weight_imag;
  logic [31:0]      delayed_a_q [5:7];
  logic [15:0]      product_real;
  logic [15:0]      product_imag;
  logic [15:0]      lower_real;
  logic [15:0]      lower_imag;
  logic [15:0]      upper_real;
  logic [15:0]      upper_imag;
  logic [31:0]      result_a_q;
  logic [31:0]      result_b_q;

  // operation tracking
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= '0;
      operand_valid_q <= 1'b0;
      multiply_valid_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
      operand_valid_q <= 1'b0;
      multiply_valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], issue_valid};
      operand_valid_q <= valid_q[3];
      multiply_valid_q <= {multiply_valid_q[6:5], operand_valid_q & (operand_dechirp_q | operand_butterfly_q)};
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= {kind_q[2:1], issue_kind};
    sample_q <= {sample_q[2:1], issue_index[1:0]};
    first_q <= {first_q[2:1], issue_first};
    last_q <= {last_q[2:1], issue_last};
    operand_dechirp_q <= kind_q[3] == OP_DECHIRP;
    operand_butterfly_q <= kind_q[3] == OP_BUTTERFLY;
    operand_readout_q <= kind_q[3] == OP_READOUT;
    operand_first_q <= first_q[3];
    operand_last_q <= last_q[3];
    multiply_dechirp_q <= {multiply_dechirp_q[6:5], operand_dechirp_q};
  end

  // The datapath clock runs while operations are in the loop, and always with the exercise setting.
  assign gate_enable = issue_valid | (|valid_q) | operand_valid_q | (|multiply_valid_q) | exercise;

  gifhorn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // exercise operands, full scale and inverted every cycle
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pattern_q <= 1'b0;
    end else begin
      pattern_q <= ~pattern_q;
    end
  end

  assign pattern = pattern_q ? 16'h7fff : 16'h8000;

  // crossbar register
  assign dechirp_at_operand = valid_q[3] && kind_q[3] == OP_DECHIRP;
  assign butterfly_at_operand = valid_q[3] && kind_q[3] == OP_BUTTERFLY;
  assign idle_operand_a = exercise && !valid_q[3];
  assign idle_operand_b = exercise && !dechirp_at_operand && !butterfly_at_operand;
  assign sample = ring_data[16 * sample_q[3] +: 16];

  always_ff @(posedge gated_clk) begin
    operand_a_q <= idle_operand_a ? {pattern, pattern} : bank_operand_a;
    if (dechirp_at_operand) begin
      operand_b_q <= {sample[15], sample[15:8], 7'd0, sample[7], sample[7:0], 7'd0};
    end else if (idle_operand_b) begin
      operand_b_q <= {pattern, ~pattern};
    end else begin
      operand_b_q <= bank_operand_b;
    end
  end

  gifhorn_reference u_reference (
    .clk            (gated_clk),
    .issue_dechirp  (issue_kind == OP_DECHIRP),
    .issue_index    (issue_index),
    .issue_stage    (issue_stage),
    .issue_sf       (issue_sf),
    .pattern_select (idle_operand_b),
    .pattern        (pattern),
    .weight_real    (weight_real),
    .weight_imag    (weight_imag)
  );

  // multiplier stages
  gifhorn_complex_multiplier u_multiplier (
    .clk          (gated_clk),
    .operand_real (operand_b_q[31:16]),
    .operand_imag (operand_b_q[15:0]),
    .weight_real  (weight_real),
    .weight_imag  (weight_imag),
    .result_real  (product_real),
    .result_imag  (product_imag)
  );

  always_ff @(posedge gated_clk) begin
    delayed_a_q[5] <= operand_a_q;
    delayed_a_q[6] <= delayed_a_q[5];
    delayed_a_q[7] <= delayed_a_q[6];
  end

  // butterfly register
  assign lower_real = 16'(({delayed_a_q[7][31], delayed_a_q[7][31:16]} + {product_real[15], product_real} + 17'd1) >> 1);
  assign lower_imag = 16'(({delayed_a_q[7][15], delayed_a_q[7][15:0]} + {product_imag[15], product_imag} + 17'd1) >> 1);
  assign upper_real = 16'(({delayed_a_q[7][31], delayed_a_q[7][31:16]} - {product_real[15], product_real} + 17'd1) >> 1);
  assign upper_imag = 16'(({delayed_a_q[7][15], delayed_a_q[7][15:0]} - {product_imag[15], product_imag} + 17'd1) >> 1);

  always_ff @(posedge gated_clk) begin
    if (multiply_dechirp_q[7]) begin
      result_a_q <= {product_real, product_imag};
    end else begin
      result_a_q <= {lower_real, lower_imag};
    end
    result_b_q <= {upper_real, upper_imag};
  end

  assign result_a = result_a_q;
  assign result_b = result_b_q;

  // read-out to the tracker
  assign spectrum_valid = operand_valid_q & operand_readout_q;
  assign spectrum_first = operand_first_q;
  assign spectrum_last = operand_last_q;
  assign spectrum_value = operand_a_q;

endmodule
