// Report queue. Two single-port 256x32 macros hold up to 256 reports (bits
// 31:0 and 63:32), and one more waits in the m_axis output register. A push
// and a read in the same cycle cannot share the port, so the push goes first
// and the read follows a cycle later. A read is only issued while the output
// register and the two-cycle read path are empty, which keeps m_axis stable
// under AXI4-Stream rules without a second holding register.

module gifhorn_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        exercise,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        room,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  output logic [1:0]  bist_pass
);

  logic [8:0]  count_q;
  logic [8:0]  count_next;
  logic        full_q;
  logic        almost_full_q;
  logic        empty_q;
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic        read;
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic        read_blocked_q;
  logic [7:0]  address;
  logic [63:0] read_data;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  assign room = !(full_q || (almost_full_q && push_valid));

  assign read = !empty_q
             && !push_valid
             && !read_blocked_q
             && !clear;

  assign address = push_valid ? write_pointer_q : read_pointer_q;

  // pointers and count
  assign count_next = count_q + {8'd0, push_valid} - {8'd0, read};

  // Flags of the next count, so that room and read start from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      almost_full_q <= 1'b0;
      empty_q <= 1'b1;
    end else if (clear) begin
      full_q <= 1'b0;
      almost_full_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      full_q <= count_next == 9'd256;
      almost_full_q <= count_next == 9'd255;
      empty_q <= count_next == 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 9'd0;
      write_pointer_q <= 8'd0;
      read_pointer_q <= 8'd0;
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else if (clear) begin
      count_q <= 9'd0;
      write_pointer_q <= 8'd0;
      read_pointer_q <= 8'd0;
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      read_stage1_q <= read;
      read_stage2_q <= read_stage1_q;
    end
  end

  // memories
  gifhorn_queue_memory u_memory_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .exercise     (exercise),
    .write        (push_valid),
    .read         (read),
    .address      (address),
    .write_data   (push_data[31:0]),
    .read_data    (read_data[31:0]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_invert  (bist_invert),
    .bist_pass    (bist_pass[0])
  );

  gifhorn_queue_memory u_memory_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .exercise     (exercise),
    .write        (push_valid),
    .read         (read),
    .address      (address),
    .write_data   (push_data[63:32]),
    .read_data    (read_data[63:32]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_invert  (bist_invert),
    .bist_pass    (bist_pass[1])
  );

  // A read waits while the output register or the read path holds a report.
  // This flag is the OR of their next states, kept apart from the wide
  // data enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_blocked_q <= 1'b0;
    end else begin
      read_blocked_q <= (read && !clear)
                     || (read_stage1_q && !clear)
                     || read_stage2_q
                     || (out_valid_q && !m_axis_tready);
    end
  end

  // m_axis output register, kept through BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (read_stage2_q) begin
      out_valid_q <= 1'b1;
    end else if (m_axis_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2_q) begin
      out_data_q <= read_data;
    end
  end

  // output register never overwritten
  assert property (@(posedge clk) disable iff (!rst_n) !(read_stage2_q && out_valid_q))
    else $error("report queue read landed on a full output register");

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata = out_data_q;

endmodule
