// Gifhorn-PDB partition with LANES dechirp-and-butterfly lanes

module gifhorn_partition #(
  parameter int LANES = gifhorn_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        sample_valid,
  input  logic [2:0]  sample_channel,
  input  logic [15:0] sample_data,
  output logic        sample_ready,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  output logic        bist_ready,
  output logic        bist_pass
);

  import gifhorn_pkg::*;

  localparam int CHANNELS = 2 * LANES;
  localparam int BANKS = 2 * LANES;
  localparam int MEMORIES = LANES + BANKS;

  // the in-flight and FIFO assertions also read the reset, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  logic        sample_valid_q;
  logic [2:0]  sample_channel_q;
  logic [15:0] sample_data_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_address_q;
  logic [7:0]  cfg_data_q;
  logic        report_ready_q;
  logic        bist_enable_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_address_q;
  logic        bist_invert_q;

  logic [4:0]  sf_enable_q;
  logic [7:0]  threshold_q;
  logic        exercise_q;
  logic [4:0]  sf_clear_q;
  logic        sf_enable_write;

  logic        halt;
  logic        bist_select;
  logic        bist_start;
  logic        hand_back;
  logic [MEMORIES-1:0] memory_fail;

  logic [LANES-1:0]              release_valid;
  logic [LANES-1:0]              release_channel;
  logic [LANES-1:0][2:0]         release_sf;
  logic [LANES-1:0]              dechirp_active;
  logic [LANES-1:0]              job_channel;
  logic [LANES-1:0][2:0]         job_sf;
  logic [LANES-1:0][7:0]         job_threshold;
  logic [LANES-1:0][7:0]         job_window;
  logic [LANES-1:0]              job_stale;
  logic [LANES-1:0]              ring_write_enable;
  logic [LANES-1:0][8:0]         ring_write_address;
  logic [LANES-1:0][63:0]        ring_write_data;
  logic [LANES-1:0]              ring_read_enable;
  logic [LANES-1:0][8:0]         ring_read_address;
  logic [LANES-1:0][63:0]        ring_read_data;
  logic [CHANNELS-1:0][4:0][1:0] pending;
  logic [CHANNELS-1:0][16:0]     sample_count;

  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0][1:0]         issue_kind;
  logic [LANES-1:0][8:0]         issue_index;
  logic [LANES-1:0][3:0]         issue_stage;
  logic [LANES-1:0][2:0]         issue_sf;
  logic [LANES-1:0]              issue_first;
  logic [LANES-1:0]              issue_last;
  logic [LANES-1:0][8:0]         issue_address_a;
  logic [LANES-1:0][8:0]         issue_address_b;
  logic [LANES-1:0]              issue_read_a;
  logic [LANES-1:0]              issue_read_b;
  logic [LANES-1:0]              issue_write_a;
  logic [LANES-1:0]              issue_write_b;
  logic [LANES-1:0][31:0]        operand_a;
  logic [LANES-1:0][31:0]        operand_b;
  logic [LANES-1:0][31:0]        result_a;
  logic [LANES-1:0][31:0]        result_b;
  logic [LANES-1:0]              spectrum_valid;
  logic [LANES-1:0]              spectrum_first;
  logic [LANES-1:0]              spectrum_last;
  logic [LANES-1:0][31:0]        spectrum_value;

  logic [BANKS-1:0]              bank_read_enable;
  logic [BANKS-1:0][7:0]         bank_read_address;
  logic [BANKS-1:0][31:0]        bank_read_data;
  logic [BANKS-1:0]              bank_write_enable;
  logic [BANKS-1:0][7:0]         bank_write_address;
  logic [BANKS-1:0][31:0]        bank_write_data;

  logic [LANES-1:0]              lane_report_valid;
  logic [LANES-1:0][58:0]        lane_report_fields;
  logic [LANES-1:0]              lane_report_taken;
  logic [LANES-1:0]              lane_drop;

  gifhorn_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // input registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      report_ready_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      cfg_valid_q <= cfg_valid;
      report_ready_q <= report_ready;
      bist_enable_q <= bist_enable;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    sample_channel_q <= sample_channel;
    sample_data_q <= sample_data;
    cfg_address_q <= cfg_address;
    cfg_data_q <= cfg_data[7:0];
    bist_address_q <= bist_address;
    bist_invert_q <= bist_invert;
  end

  // configuration copies, kept through the hand-back reset
  assign sf_enable_write = cfg_valid_q && cfg_address_q == REG_SF_ENABLE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sf_enable_q <= SF_ENABLE_RESET;
      threshold_q <= THRESHOLD_RESET;
      exercise_q <= 1'b0;
      sf_clear_q <= 5'd0;
    end else begin
      if (sf_enable_write) begin
        sf_enable_q <= cfg_data_q[4:0];
      end
      if (cfg_valid_q && cfg_address_q == REG_THRESHOLD) begin
        threshold_q <= cfg_data_q[7:0];
      end
      if (cfg_valid_q && cfg_address_q == REG_CONTROL) begin
        exercise_q <= cfg_data_q[0];
      end
      // An SF turned off clears its queued windows and runs one cycle later, when the new
      // enable is already in place for the ring writer and the sequencers.
      sf_clear_q <= sf_enable_write ? sf_enable_q & ~cfg_data_q[4:0] : 5'd0;
    end
  end

  // memory BIST
  gifhorn_bist_control #(
    .MEMORIES (MEMORIES)
  ) u_bist_control (
    .clk         (clk),
    .reset_n     (reset_n),
    .bist_enable (bist_enable_q),
    .memory_fail (memory_fail),
    .halt        (halt),
    .select      (bist_select),
    .start       (bist_start),
    .hand_back   (hand_back),
    .bist_ready  (bist_ready),
    .bist_pass   (bist_pass)
  );

  // samples into the rings
  gifhorn_ring_writer #(
    .LANES (LANES)
  ) u_ring_writer (
    .clk                (clk),
    .reset_n            (reset_n),
    .clear              (hand_back),
    .halt               (halt),
    .sample_valid       (sample_valid_q),
    .sample_channel     (sample_channel_q),
    .sample_data        (sample_data_q),
    .sample_ready       (sample_ready),
    .sf_enable          (sf_enable_q),
    .sf_clear           (sf_clear_q),
    .release_valid      (release_valid),
    .release_channel    (release_channel),
    .release_sf         (release_sf),
    .dechirp_active     (dechirp_active),
    .dechirp_channel    (job_channel),
    .dechirp_sf         (job_sf),
    .ring_write_enable  (ring_write_enable),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .pending            (pending),
    .sample_count       (sample_count)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gifhorn_sequencer u_sequencer (
      .clk               (clk),
      .reset_n           (reset_n),
      .clear             (hand_back),
      .halt              (halt),
      .sf_enable         (sf_enable_q),
      .sf_clear          (sf_clear_q),
      .threshold         (threshold_q),
      .pending           (pending[2*lane +: 2]),
      .sample_count      (sample_count[2*lane +: 2]),
      .ring_busy         (ring_write_enable[lane]),
      .release_valid     (release_valid[lane]),
      .release_channel   (release_channel[lane]),
      .release_sf        (release_sf[lane]),
      .dechirp_active    (dechirp_active[lane]),
      .ring_read_enable  (ring_read_enable[lane]),
      .ring_read_address (ring_read_address[lane]),
      .issue_valid       (issue_valid[lane]),
      .issue_kind        (issue_kind[lane]),
      .issue_index       (issue_index[lane]),
      .issue_stage       (issue_stage[lane]),
      .issue_sf          (issue_sf[lane]),
      .issue_first       (issue_first[lane]),
      .issue_last        (issue_last[lane]),
      .address_a         (issue_address_a[lane]),
      .address_b         (issue_address_b[lane]),
      .read_a            (issue_read_a[lane]),
      .read_b            (issue_read_b[lane]),
      .write_a           (issue_write_a[lane]),
      .write_b           (issue_write_b[lane]),
      .job_channel       (job_channel[lane]),
      .job_sf            (job_sf[lane]),
      .job_threshold     (job_threshold[lane]),
      .job_window        (job_window[lane]),
      .job_stale         (job_stale[lane])
    );

    gifhorn_lane u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .clear          (hand_back),
      .exercise       (exercise_q),
      .scan_en        (scan_en),
      .issue_valid    (issue_valid[lane]),
      .issue_kind     (issue_kind[lane]),
      .issue_index    (issue_index[lane]),
      .issue_stage    (issue_stage[lane]),
      .issue_sf       (issue_sf[lane]),
      .issue_first    (issue_first[lane]),
      .issue_last     (issue_last[lane]),
      .ring_data      (ring_read_data[lane]),
      .bank_operand_a (operand_a[lane]),
      .bank_operand_b (operand_b[lane]),
      .result_a       (result_a[lane]),
      .result_b       (result_b[lane]),
      .spectrum_valid (spectrum_valid[lane]),
      .spectrum_first (spectrum_first[lane]),
      .spectrum_last  (spectrum_last[lane]),
      .spectrum_value (spectrum_value[lane])
    );

    gifhorn_tracker #(
      .LANE (lane)
    ) u_tracker (
      .clk            (clk),
      .reset_n        (reset_n),
      .clear          (hand_back),
      .exercise       (exercise_q),
      .scan_en        (scan_en),
      .sf_clear       (sf_clear_q),
      .spectrum_valid (spectrum_valid[lane]),
      .spectrum_first (spectrum_first[lane]),
      .spectrum_last  (spectrum_last[lane]),
      .spectrum_value (spectrum_value[lane]),
      .job_channel    (job_channel[lane]),
      .job_sf         (job_sf[lane]),
      .job_threshold  (job_threshold[lane]),
      .job_window     (job_window[lane]),
      .job_stale      (job_stale[lane]),
      .report_valid   (lane_report_valid[lane]),
      .report_fields  (lane_report_fields[lane]),
      .report_taken   (lane_report_taken[lane]),
      .drop           (lane_drop[lane])
    );
  end

  gifhorn_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                (clk),
    .reset_n            (reset_n),
    .clear              (hand_back),
    .issue_read_a       (issue_read_a),
    .issue_read_b       (issue_read_b),
    .issue_write_a      (issue_write_a),
    .issue_write_b      (issue_write_b),
    .issue_address_a    (issue_address_a),
    .issue_address_b    (issue_address_b),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .result_a           (result_a),
    .result_b           (result_b),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // ring l and banks 2l and 2l+1 belong to lane l
  for (genvar ring = 0; ring < LANES; ring++) begin : g_ring
    gifhorn_ring_memory u_ring (
      .clk           (clk),
      .reset_n       (reset_n),
      .exercise      (exercise_q),
      .write_enable  (ring_write_enable[ring]),
      .write_address (ring_write_address[ring]),
      .write_data    (ring_write_data[ring]),
      .read_enable   (ring_read_enable[ring]),
      .read_address  (ring_read_address[ring]),
      .read_data     (ring_read_data[ring]),
      .bist_select   (bist_select),
      .bist_start    (bist_start),
      .bist_read     (bist_read_q),
      .bist_write    (bist_write_q),
      .bist_address  (bist_address_q),
      .bist_invert   (bist_invert_q),
      .bist_fail     (memory_fail[ring])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    gifhorn_bank_memory u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .exercise      (exercise_q),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .bist_select   (bist_select),
      .bist_start    (bist_start),
      .bist_read     (bist_read_q),
      .bist_write    (bist_write_q),
      .bist_address  (bist_address_q),
      .bist_invert   (bist_invert_q),
      .bist_fail     (memory_fail[LANES + bank])
    );
  end

  // reports
  gifhorn_report_arbiter #(
    .LANES (LANES)
  ) u_report_arbiter (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (hand_back),
    .report_ready (report_ready_q),
    .lane_valid   (lane_report_valid),
    .lane_fields  (lane_report_fields),
    .lane_drop    (lane_drop),
    .lane_taken   (lane_report_taken),
    .report_valid (report_valid),
    .report_data  (report_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
