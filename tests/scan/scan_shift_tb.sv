// Scan shift through every chain of a placed netlist

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef GIFHORN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam int CHECKED_BITS = 512;
  localparam int MAX_CYCLES = 4096;
  localparam time PERIOD = 40ns;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int unsigned lengths [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int unsigned state [CHAINS];
  int          cycles;
  int          failures;
  string       lengths_file;

  always #(PERIOD / 2) clk = ~clk;

  // device, shift mode, every functional input tied off
`ifdef GIFHORN_TOP
  gifhorn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (16'd0),
    .s_axis_tid    (4'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .trst_n        (rst_n),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  gifhorn_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_valid   (1'b0),
    .sample_channel (3'd0),
    .sample_data    (16'd0),
    .sample_ready   (),
    .cfg_valid      (1'b0),
    .cfg_address    (8'd0),
    .cfg_data       (16'd0),
    .report_valid   (),
    .report_data    (),
    .report_ready   (1'b0),
    .bist_enable    (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_address   (9'd0),
    .bist_invert    (1'b0),
    .bist_ready     (),
    .bist_pass      ()
  );
`endif

  // xorshift32, one stream a chain so that a swap of two chains shows
  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Delay at which the output of a chain matches its input over the checked window, or -1
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < cycles - CHECKED_BITS / 2; delay++) begin
      automatic bit match = 1'b1;
      for (int cycle = cycles - CHECKED_BITS / 2; cycle < cycles && match; cycle++) begin
        match = seen[chain][cycle] === sent[chain][cycle - delay];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int unsigned seed;
    int unsigned longest;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    foreach (lengths[chain]) begin
      lengths[chain] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
        $fatal(1, "no length for chain %0d in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops are longer than the bench holds", longest);
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B9 * (seed + chain + 1);
    end

    // Reset. Test mode takes both reset pins straight to the flops, so the
    // TAP reset must also be high while the chains shift.
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift. Outputs are sampled before the inputs change at each falling edge,
    // so the bit sent at cycle c is seen at cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic int compared = 0;
      automatic int unknown = 0;
      automatic int wrong = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        compared++;
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          wrong++;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, all match", chain, length, compared);
      end else begin
        automatic int delay = matching_delay(chain);
        failures++;
        if (delay < 0) begin
          $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, output matches the input at no delay",
                   chain, length, compared, wrong, unknown);
        end else begin
          $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, output matches the input delayed by %0d",
                   chain, length, compared, wrong, unknown, delay);
        end
      end
    end

    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
