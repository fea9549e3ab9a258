// Report merger. Each partition's reports land in a two-entry buffer, and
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
  output logic                        status_taken,

  input  logic                        queue_room,
  output logic                        push_valid,
  output logic [63:0]                 push_data
);

  logic [PARTITIONS-1:0][1:0]  count_q;
  logic [PARTITIONS-1:0][1:0]  count_next;
  logic [PARTITIONS-1:0][59:0] head_q;
  logic [PARTITIONS-1:0][59:0] second_q;
  logic [PARTITIONS-1:0]       waiting;
  logic [PARTITIONS-1:0]       grant;
  logic [PARTITIONS-1:0]       report_ready_q;
  logic [1:0]                  last_q;
  logic [1:0]                  granted;
  logic [1:0]                  candidate;
  logic                        take_report;
  logic [7:0]                  status_pending_q;
  logic                        push_valid_q;
  logic [63:0]                 push_data_q;

  // arbitration
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_waiting
    assign waiting[partition] = count_q[partition] != 2'd0;
  end

  assign status_taken = queue_room && !clear && status_pending_q != 8'd0;

  always_comb begin
    grant = '0;
    granted = last_q;
    for (int offset = 1; offset <= PARTITIONS; offset++) begin
      candidate = last_q + 2'(offset);
      if (grant == '0 && waiting[candidate]) begin
        grant[candidate] = 1'b1;
        granted = candidate;
      end
    end
    if (!queue_room || clear || status_pending_q != 8'd0) begin
      grant = '0;
    end
  end

  assign take_report = grant != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd0;
    end else if (take_report) begin
      last_q <= granted;
    end
  end

  // Status requests that meet a full queue are counted, so that every request
  // gives one report. Their counts keep running until each report is pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending_q <= 8'd0;
    end else if (status_request && !status_taken) begin
      if (status_pending_q != 8'hff) begin
        status_pending_q <= status_pending_q + 8'd1;
      end
    end else if (!status_request && status_taken) begin
      status_pending_q <= status_pending_q - 8'd1;
    end
  end

  // partition buffers
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_buffer
    assign count_next[partition] = count_q[partition]
                                 + {1'b0, report_valid[partition]}
                                 - {1'b0, grant[partition]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[partition] <= 2'd0;
        report_ready_q[partition] <= 1'b0;
      end else if (clear) begin
        count_q[partition] <= 2'd0;
        report_ready_q[partition] <= 1'b0;
      end else begin
        count_q[partition] <= count_next[partition];
        report_ready_q[partition] <= count_next[partition] == 2'd0 && queue_room;
      end
    end

    // As in the steering buffer, the head reloads when empty or taken and the
    // second slot takes every pulse.
    always_ff @(posedge clk) begin
      if (count_q[partition] == 2'd0 || grant[partition]) begin
        head_q[partition] <= (count_q[partition] == 2'd2) ? second_q[partition] : report_data[partition][59:0];
      end
      if (report_valid[partition]) begin
        second_q[partition] <= report_data[partition][59:0];
      end
    end

    // A full buffer must never see a pulse, or a report is lost.
    assert property (@(posedge clk)
      !(count_q[partition] == 2'd2 && report_valid[partition] && !grant[partition] && !clear))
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

  always_ff @(posedge clk) begin
    if (status_taken) begin
      push_data_q <= {REPORT_STATUS, 14'd0, unserved_count, error_count, 16'd0};
    end else if (take_report) begin
      push_data_q <= {REPORT_PREAMBLE, granted, head_q[granted]};
    end
  end

  assign report_ready = report_ready_q;
  assign push_valid = push_valid_q;
  assign push_data = push_data_q;

endmodule
