// Peak tracker of one lane
//
// While a spectrum streams past we take each bin's magnitude and keep the peak, its lowest bin
// and the sum. One cycle after the last bin we apply the window to the (channel, SF) context:
// a preamble is four qualifying windows in a row whose peaks agree within one bin, and its
// report goes out with the fourth, after which the context holds off until the run breaks.
// From release 2.1 a run that holds off survives one window that fails to qualify or does
// not agree: count and hold-off stay, the miss flag notes the failed window, and a second
// failed window in a row breaks the run as before.
// A window whose job was running when its SF was disabled updates noise and
// last bin only, so the cleared run stays clear and sends nothing.
// A report that finds the lane's report register still full is dropped and counted.

module gifhorn_tracker #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        exercise,
  input  logic        scan_en,
  input  logic [4:0]  sf_clear,
  input  logic        spectrum_valid,
  input  logic        spectrum_first,
  input  logic        spectrum_last,
  input  logic [31:0] spectrum_value,
  input  logic        job_channel,
  input  logic [2:0]  job_sf,
  input  logic [7:0]  job_threshold,
  input  logic [7:0]  job_window,
  input  logic        job_stale,
  output logic        report_valid,
  output logic [58:0] report_fields,
  input  logic        report_taken,
  output logic        drop
);

  import gifhorn_pkg::*;

  localparam int CONTEXTS = 2 * SF_COUNT;

  logic        channel_q;
  logic [2:0]  sf_q;
  logic [7:0]  threshold_q;
  logic [7:0]  window_q;
  logic        stale_q;
  logic        stale;
  logic [7:0]  sf_clear_by_code;

  logic [15:0] real_part;
  logic [15:0] imag_part;
  logic [16:0] real_magnitude;
  logic [16:0] imag_magnitude;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic [15:0] magnitude_q;
  logic        magnitude_valid_q;
  logic        magnitude_first_q;
  logic        magnitude_last_q;

  logic [15:0] peak_q;
  logic [8:0]  peak_bin_q;
  logic [24:0] sum_q;
  logic [8:0]  bin_q;
  logic        window_done_q;

  logic [3:0]  context_index;
  logic [8:0]  last_bin;
  logic [1:0]  run_count;
  logic        holdoff;
  logic [15:0] noise;
  logic [23:0] noise_threshold;
  logic        qualify;
  logic [8:0]  bin_mask;
  logic [8:0]  bin_difference;
  logic        agree;
  logic [15:0] window_mean;
  logic [16:0] mean_difference;
  logic [15:0] noise_next;
  logic [1:0]  run_count_next;
  logic        holdoff_next;
  logic        send;
  logic        report_send;
  logic        context_gate_enable;
  logic        context_clk;

  // Packed, so that every register bit keeps one name from the RTL to the
  // netlist.
  logic [CONTEXTS-1:0][8:0]  last_bin_q;
  logic [CONTEXTS-1:0][1:0]  run_count_q;
  logic [CONTEXTS-1:0]       holdoff_q;
  logic [CONTEXTS-1:0][15:0] noise_q;
  logic [CONTEXTS-1:0]       miss_q;

  logic        report_valid_q;
  logic        report_channel_q;
  logic [2:0]  report_sf_q;
  logic [8:0]  report_bin_q;
  logic [15:0] report_peak_q;
  logic [15:0] report_noise_q;
  logic [7:0]  report_window_q;

  // job of the spectrum now arriving
  always_ff @(posedge clk) begin
    if (spectrum_valid && spectrum_first) begin
      channel_q <= job_channel;
      sf_q <= job_sf;
      threshold_q <= job_threshold;
      window_q <= job_window;
    end
  end

  // SF disabled since the job started. Codes 5 to 7 name no SF, and the
  // wide vector gives them a clear of 0 rather than an unknown.
  assign sf_clear_by_code = {3'd0, sf_clear};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stale_q <= 1'b0;
    end else if (clear) begin
      stale_q <= 1'b0;
    end else if (spectrum_valid && spectrum_first) begin
      stale_q <= job_stale || sf_clear_by_code[job_sf];
    end else if (sf_clear_by_code[sf_q]) begin
      stale_q <= 1'b1;
    end
  end

  assign stale = stale_q || sf_clear_by_code[sf_q];

  // magnitude max(|re|, |im|) + min(|re|, |im|) / 4
  assign real_part = spectrum_value[31:16];
  assign imag_part = spectrum_value[15:0];
  assign real_magnitude = real_part[15] ? 17'd0 - {1'b1, real_part} : {1'b0, real_part};
  assign imag_magnitude = imag_part[15] ? 17'd0 - {1'b1, imag_part} : {1'b0, imag_part};
  assign larger = real_magnitude > imag_magnitude ? real_magnitude : imag_magnitude;
  assign smaller = real_magnitude > imag_magnitude ? imag_magnitude : real_magnitude;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid_q <= 1'b0;
      window_done_q <= 1'b0;
    end else if (clear) begin
      magnitude_valid_q <= 1'b0;
      window_done_q <= 1'b0;
    end else begin
      magnitude_valid_q <= spectrum_valid;
      window_done_q <= magnitude_valid_q && magnitude_last_q;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= 16'(larger + (smaller >> 2));
    magnitude_first_q <= spectrum_first;
    magnitude_last_q <= spectrum_last;
  end

  // window statistics
  always_ff @(posedge clk) begin
    if (magnitude_valid_q) begin
      if (magnitude_first_q) begin
        peak_q <= magnitude_q;
        peak_bin_q <= 9'd0;
        sum_q <= {9'd0, magnitude_q};
        bin_q <= 9'd1;
      end else begin
        if (magnitude_q > peak_q) begin
          peak_q <= magnitude_q;
          peak_bin_q <= bin_q;
        end
        sum_q <= sum_q + {9'd0, magnitude_q};
        bin_q <= bin_q + 9'd1;
      end
    end
  end

  // context rule
  assign context_index = 4'(SF_COUNT * 32'(channel_q)) + {1'b0, sf_q};

  always_comb begin
    last_bin = 9'd0;
    run_count = 2'd0;
    holdoff = 1'b0;
    noise = 16'd0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (32'(context_index) == index) begin
        last_bin = last_bin_q[index];
        run_count = run_count_q[index];
        holdoff = holdoff_q[index];
        noise = noise_q[index];
      end
    end
  end

  assign noise_threshold = noise * threshold_q;
  assign qualify = noise != 16'd0 && {4'd0, peak_q, 4'd0} > noise_threshold;
  assign bin_mask = 9'((10'd32 << sf_q) - 10'd1);
  assign bin_difference = (peak_bin_q - last_bin) & bin_mask;
  assign agree = bin_difference == 9'd0 || bin_difference == 9'd1 || bin_difference == bin_mask;

  assign window_mean = 16'(sum_q >> (SF_MIN + 32'(sf_q)));
  assign mean_difference = {1'b0, window_mean} - {1'b0, noise};
  assign noise_next = noise == 16'd0 ? window_mean : 16'({1'b0, noise} + 17'($signed(mean_difference) >>> 3));

  always_comb begin
    run_count_next = run_count;
    holdoff_next = holdoff;
    send = 1'b0;
    if (!qualify) begin
      run_count_next = 2'd0;
      holdoff_next = 1'b0;
    end else if (run_count == 2'd0 || !agree) begin
      run_count_next = 2'd1;
      holdoff_next = 1'b0;
    end else if (run_count != 2'd3) begin
      run_count_next = run_count + 2'd1;
    end else if (!holdoff) begin
      send = 1'b1;
      holdoff_next = 1'b1;
    end
  end

  // context registers, clocked only when one of them can change
  assign context_gate_enable = window_done_q | (|sf_clear) | clear | exercise;

  gifhorn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (context_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    localparam int SF = index % SF_COUNT;

    logic update;
    logic held;

    assign update = window_done_q && 32'(context_index) == index;
    // While a run holds off and its flag is clear, a window leaves count and
    // hold-off as they are: one that qualifies and agrees would keep them
    // anyway (count is 3 whenever hold-off is set), and one that fails is
    // bridged, so it sets the flag and keeps the last bin too
    assign held = update && !stale && holdoff_q[index] && !miss_q[index];

    always_ff @(posedge context_clk or negedge reset_n) begin
      if (!reset_n) begin
        last_bin_q[index] <= 9'd0;
        run_count_q[index] <= 2'd0;
        holdoff_q[index] <= 1'b0;
        noise_q[index] <= 16'd0;
      end else if (clear) begin
        last_bin_q[index] <= 9'd0;
        run_count_q[index] <= 2'd0;
        holdoff_q[index] <= 1'b0;
        noise_q[index] <= 16'd0;
      end else begin
        if (update) begin
          noise_q[index] <= noise_next;
          if (qualify && (agree || !held)) begin
            last_bin_q[index] <= peak_bin_q;
          end
        end
        // turning the SF off wins over the run update of a window whose job
        // started before it
        if (sf_clear[SF] || (update && stale)) begin
          run_count_q[index] <= 2'd0;
          holdoff_q[index] <= 1'b0;
        end else if (update && !held) begin
          run_count_q[index] <= run_count_next;
          holdoff_q[index] <= holdoff_next;
        end
      end
    end

    // Miss flag: set by a bridged window and cleared by the context's next
    // window, and wherever count and hold-off are cleared. It runs on the
    // ungated clock, as the spare flops that carry it do.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        miss_q[index] <= 1'b0;
      end else if (clear || sf_clear[SF]) begin
        miss_q[index] <= 1'b0;
      end else if (update) begin
        miss_q[index] <= held && !(qualify && agree);
      end
    end
  end

  // report register
  assign report_send = window_done_q && send && !stale;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      report_valid_q <= 1'b0;
    end else if (clear) begin
      report_valid_q <= 1'b0;
    end else if (report_send && (!report_valid_q || report_taken)) begin
      report_valid_q <= 1'b1;
    end else if (report_taken) begin
      report_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_send && (!report_valid_q || report_taken)) begin
      report_channel_q <= channel_q;
      report_sf_q <= sf_q;
      report_bin_q <= peak_bin_q;
      report_peak_q <= peak_q;
      report_noise_q <= noise;
      report_window_q <= window_q;
    end
  end

  assign drop = report_send && report_valid_q && !report_taken;
  assign report_valid = report_valid_q;
  assign report_fields = {REPORT_PREAMBLE, 2'd0, 2'(LANE), report_channel_q, report_sf_q,
                          report_bin_q, report_peak_q, report_noise_q, report_window_q};

endmodule
