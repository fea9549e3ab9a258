// Report merger. Each partition's report lands in a one-report buffer, and
// report_ready tells the partition that its buffer is empty and the queue
// has room. One report a cycle moves from the buffers into the push register
// in front of the report queue, with the partition number written in. A
// pending status report goes first, the partitions take turns round robin.

module gifhorn_report_merger
  import gifhorn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  input  logic [PARTITIONS-1:0]       report_valid,
  // Bits 63:60 arrive as zero and are refilled here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITIONS-1:0][63:0] report_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITIONS-1:0]       report_ready,

  input  logic                        status_request,
  input  logic [15:0]                 unserved_count,
  input  logic [15:0]                 error_count,
  input  logic [15:0]                 disabled_count,
  output logic                        status_taken,

  input  logic                        queue_room,
  output logic                        push_valid,
  output logic [63:0]                 push_data
);

  logic [PARTITIONS-1:0][59:0] head_q;
  logic [PARTITIONS-1:0]       waiting_q;
  logic [PARTITIONS-1:0]       waiting_next;
  logic [PARTITIONS-1:0]       masked;
  logic [PARTITIONS-1:0]       first_masked;
  logic [PARTITIONS-1:0]       first_waiting;
  logic [PARTITIONS-1:0]       select;
  logic [PARTITIONS-1:0]       grant;
  logic [PARTITIONS-1:0]       mask_q;
  logic [PARTITIONS-1:0]       report_ready_q;
  logic [1:0]                  selected_partition;
  logic [59:0]                 selected_report;
  logic                        take_report;
  logic [7:0]                  status_pending_q;
  logic                        status_waiting_q;
  logic                        push_valid_q;
  logic [63:0]                 push_data_q;

  // arbitration
  assign status_taken = queue_room && !clear && status_waiting_q;

  // Round robin: mask_q holds the partitions after the one served last, and
  // the lowest waiting partition wins, first among the masked ones.
  assign masked = waiting_q & mask_q;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_waiting = waiting_q & (~waiting_q + 1'b1);
  assign select = (masked != '0) ? first_masked : first_waiting;
  assign take_report = queue_room && !clear && !status_waiting_q && waiting_q != '0;
  assign grant = take_report ? select : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (take_report) begin
      mask_q <= ~((select << 1) - 1'b1);
    end
  end

  // The selected report is an AND-OR of one-hot terms, which keeps the
  // arbitration out of the path to every data bit.
  always_comb begin
    selected_partition = 2'd0;
    selected_report = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (select[partition]) begin
        selected_partition = selected_partition | 2'(partition);
      end
      selected_report = selected_report | (head_q[partition] & {60{select[partition]}});
    end
  end

  // Status requests that meet a full queue are counted, so that every request
  // gives one report. Their counts keep running until each report is pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending_q <= 8'd0;
      status_waiting_q <= 1'b0;
    end else if (status_request && !status_taken) begin
      if (status_pending_q != 8'hff) begin
        status_pending_q <= status_pending_q + 8'd1;
      end
      status_waiting_q <= 1'b1;
    end else if (!status_request && status_taken) begin
      status_pending_q <= status_pending_q - 8'd1;
      status_waiting_q <= status_pending_q != 8'd1;
    end
  end

  // partition buffers
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_buffer
    assign waiting_next[partition] = (waiting_q[partition] && !grant[partition]) || report_valid[partition];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_q[partition] <= 1'b0;
        report_ready_q[partition] <= 1'b0;
      end else if (clear) begin
        waiting_q[partition] <= 1'b0;
        report_ready_q[partition] <= 1'b0;
      end else begin
        waiting_q[partition] <= waiting_next[partition];
        report_ready_q[partition] <= !waiting_next[partition] && queue_room;
      end
    end

    // The buffer follows the port until it holds a report, so report_valid
    // stays off the wide data enables.
    always_ff @(posedge clk) begin
      if (!waiting_q[partition] || grant[partition]) begin
        head_q[partition] <= report_data[partition][59:0];
      end
    end

    // A partition starts a report only when its registered report_ready
    // shows an empty buffer, and 7 cycles after its previous one, so a
    // report never meets a full buffer.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(waiting_q[partition] && !grant[partition] && report_valid[partition] && !clear))
      else $error("report buffer %0d overflow", partition);
  end

  // push register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= status_taken || take_report;
    end
  end

  // The data register loads in every cycle, since only push_valid_q says
  // whether the queue takes it.
  always_ff @(posedge clk) begin
    if (status_waiting_q) begin
      push_data_q <= {REPORT_STATUS, 14'd0, unserved_count, error_count, disabled_count};
    end else begin
      push_data_q <= {REPORT_PREAMBLE, selected_partition, selected_report};
    end
  end

  assign report_ready = report_ready_q;
  assign push_valid = push_valid_q;
  assign push_data = push_data_q;

endmodule
