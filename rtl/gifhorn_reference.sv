// Reference generator for the dechirp and twiddle rotations
//
// The phase of each operation is computed directly from its index (a square for the downchirp,
// a shift for the twiddle), so stalls in the lane need no state here. The phase then travels
// with the operation until the cycle before the crossbar register, where the two ROM lookups
// give the cosine and sine.

module gifhorn_reference (
  input  logic        clk,
  input  logic        issue_dechirp,
  input  logic [8:0]  issue_index,
  input  logic [3:0]  issue_stage,
  input  logic [2:0]  issue_sf,
  input  logic        pattern_select,
  input  logic [15:0] pattern,
  output logic [15:0] weight_real,
  output logic [15:0] weight_imag
);

  logic [9:0]  square;
  logic [9:0]  chirp_term;
  logic [9:0]  chirp_phase;
  logic [8:0]  twiddle_term;
  logic [9:0]  twiddle_phase;
  logic [9:0]  phase_q;
  logic [9:0]  phase_delayed_q;
  logic [9:0]  phase_lookup_q;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  offset_mirrored;
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic [15:0] sine_value;
  logic [15:0] cosine_value;
  logic [15:0] weight_real_q;
  logic [15:0] weight_imag_q;

  // downchirp phase 512 n - n^2 2^(9-s), modulo 1024
  assign square = {1'b0, issue_index} * {1'b0, issue_index};
  assign chirp_term = square << (3'd4 - issue_sf);
  assign chirp_phase = {issue_index[0], 9'd0} - chirp_term;

  // twiddle phase -(j << (10-m)), where the index bits above j fall off the top
  assign twiddle_term = issue_index << (4'd10 - issue_stage);
  assign twiddle_phase = 10'd0 - {1'b0, twiddle_term};

  always_ff @(posedge clk) begin
    phase_q <= issue_dechirp ? chirp_phase : twiddle_phase;
    phase_delayed_q <= phase_q;
    phase_lookup_q <= phase_delayed_q;
  end

  // quarter-wave lookup, cosine as the sine a quarter turn on
  assign quadrant = phase_lookup_q[9:8];
  assign offset = phase_lookup_q[7:0];
  assign offset_mirrored = 9'd256 - {1'b0, offset};
  assign sine_index = quadrant[0] ? offset_mirrored : {1'b0, offset};
  assign cosine_index = quadrant[0] ? {1'b0, offset} : offset_mirrored;

  gifhorn_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  gifhorn_sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  assign sine_value = quadrant[1] ? 16'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_value = (quadrant[1] ^ quadrant[0]) ? 16'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  always_ff @(posedge clk) begin
    weight_real_q <= pattern_select ? pattern : cosine_value;
    weight_imag_q <= pattern_select ? ~pattern : sine_value;
  end

  assign weight_real = weight_real_q;
  assign weight_imag = weight_imag_q;

endmodule
