// Gifhorn-PDB preamble detector bank, top level

module gifhorn
  import gifhorn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [15:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  // The top's own chains 32 to 35 are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  logic                        reset_n;

  logic                        config_valid;
  logic [15:0]                 config_data;
  logic                        config_last;
  logic                        cfg_valid;
  logic [7:0]                  cfg_address;
  logic [15:0]                 cfg_data;
  logic                        exercise;
  logic                        status_request;
  logic                        status_taken;
  logic [15:0]                 unserved_count;
  logic [15:0]                 error_count;
  logic [15:0]                 channel_disable;
  logic [15:0]                 disabled_count;

  logic [PARTITIONS-1:0]       sample_valid;
  logic [2:0]                  sample_channel;
  logic [15:0]                 sample_data;
  logic [PARTITIONS-1:0]       sample_ready;
  logic [PARTITIONS-1:0]       partition_ready;
  logic                        input_empty;
  logic                        stop_input;
  logic                        functional_clear;

  logic [PARTITIONS-1:0]       report_valid;
  logic [PARTITIONS-1:0][63:0] report_data;
  logic [PARTITIONS-1:0]       report_ready;
  logic                        queue_room;
  logic                        push_valid;
  logic [63:0]                 push_data;

  logic                        bist_enable;
  logic                        bist_read;
  logic                        bist_write;
  logic [8:0]                  bist_address;
  logic                        bist_invert;
  logic [PARTITIONS-1:0]       bist_ready;
  logic [PARTITIONS-1:0]       bist_pass;
  logic [1:0]                  queue_bist_pass;
  logic                        bist_start;
  logic                        bist_running;
  logic                        bist_done;
  logic [5:0]                  bist_passed;

  logic                        command_valid;
  logic                        command_data;
  logic [8:0]                  bist_status;

  // reset
  gifhorn_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // input
  gifhorn_steering u_steering (
    .clk             (clk),
    .rst_n           (reset_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .config_last     (config_last),
    .sample_valid    (sample_valid),
    .sample_channel  (sample_channel),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready),
    .partition_ready (partition_ready),
    .stop            (stop_input),
    .empty           (input_empty),
    .channel_disable (channel_disable),
    .status_taken    (status_taken),
    .unserved_count  (unserved_count),
    .disabled_count  (disabled_count)
  );

  gifhorn_config_decoder u_config_decoder (
    .clk             (clk),
    .rst_n           (reset_n),
    .beat_valid      (config_valid),
    .beat_data       (config_data),
    .beat_last       (config_last),
    .cfg_valid       (cfg_valid),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .exercise        (exercise),
    .channel_disable (channel_disable),
    .status_request  (status_request),
    .status_taken    (status_taken),
    .error_count     (error_count)
  );

  // partitions
  gifhorn_partition u_partition0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .sample_valid   (sample_valid[0]),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready[0]),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .report_valid   (report_valid[0]),
    .report_data    (report_data[0]),
    .report_ready   (report_ready[0]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_invert    (bist_invert),
    .bist_ready     (bist_ready[0]),
    .bist_pass      (bist_pass[0])
  );

  gifhorn_partition u_partition1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .sample_valid   (sample_valid[1]),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready[1]),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .report_valid   (report_valid[1]),
    .report_data    (report_data[1]),
    .report_ready   (report_ready[1]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_invert    (bist_invert),
    .bist_ready     (bist_ready[1]),
    .bist_pass      (bist_pass[1])
  );

  gifhorn_partition u_partition2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .sample_valid   (sample_valid[2]),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready[2]),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .report_valid   (report_valid[2]),
    .report_data    (report_data[2]),
    .report_ready   (report_ready[2]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_invert    (bist_invert),
    .bist_ready     (bist_ready[2]),
    .bist_pass      (bist_pass[2])
  );

  gifhorn_partition u_partition3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .sample_valid   (sample_valid[3]),
    .sample_channel (sample_channel),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready[3]),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .report_valid   (report_valid[3]),
    .report_data    (report_data[3]),
    .report_ready   (report_ready[3]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_invert    (bist_invert),
    .bist_ready     (bist_ready[3]),
    .bist_pass      (bist_pass[3])
  );

  assign scan_out[35:32] = 4'd0;

  // reports
  gifhorn_report_merger u_report_merger (
    .clk            (clk),
    .rst_n          (reset_n),
    .clear          (functional_clear),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .status_request (status_request),
    .unserved_count (unserved_count),
    .error_count    (error_count),
    .disabled_count (disabled_count),
    .status_taken   (status_taken),
    .queue_room     (queue_room),
    .push_valid     (push_valid),
    .push_data      (push_data)
  );

  gifhorn_report_queue u_report_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (functional_clear),
    .exercise      (exercise),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .room          (queue_room),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .bist_enable   (bist_enable),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_invert   (bist_invert),
    .bist_pass     (queue_bist_pass)
  );

  // memory BIST
  gifhorn_mbist_controller u_mbist_controller (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .exercise               (exercise),
    .start                  (bist_start),
    .input_empty            (input_empty),
    .stop_input             (stop_input),
    .functional_clear       (functional_clear),
    .partition_sample_ready (partition_ready),
    .bist_enable            (bist_enable),
    .bist_read              (bist_read),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_invert            (bist_invert),
    .partition_bist_ready   (bist_ready),
    .partition_bist_pass    (bist_pass),
    .queue_bist_pass        (queue_bist_pass),
    .running                (bist_running),
    .done                   (bist_done),
    .pass                   (bist_passed)
  );

  // test access port
  gifhorn_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .command_valid (command_valid),
    .command_data  (command_data),
    .bist_status   (bist_status)
  );

  gifhorn_tap_crossing u_tap_crossing (
    .tck           (tck),
    .trst_n        (trst_n),
    .command_valid (command_valid),
    .command_data  (command_data),
    .bist_status   (bist_status),
    .clk           (clk),
    .test_mode     (test_mode),
    .start         (bist_start),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_passed)
  );

endmodule
