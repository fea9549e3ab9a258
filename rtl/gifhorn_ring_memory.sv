// Ring memory, a 512x64 single-port macro with pin registers, BIST access and read compare

module gifhorn_ring_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        exercise,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_start,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  output logic        bist_fail
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [8:0]  last_read_address_q;
  logic [63:0] data_q;
  logic [63:0] macro_data;
  logic [63:0] read_data_q;
  logic        bist_read_q;
  logic        bist_read_delayed_q;
  logic        bist_check_q;
  logic        invert_q;
  logic        invert_delayed_q;
  logic        expected_q;
  logic        fail_q;

  // Pin registers. A write wins over a read in the same cycle, though the sequencer never asks for both.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else if (bist_select) begin
      enable_q <= bist_read | bist_write;
      write_q <= bist_write;
      read_q <= bist_read;
    end else begin
      enable_q <= write_enable | read_enable | exercise;
      write_q <= write_enable;
      read_q <= ~write_enable & (read_enable | exercise);
    end
  end

  // A discarded read of the exercise setting reads the word of the last real read again, so the
  // macro output and the read register keep the word that the dechirp pass takes over four cycles.
  always_ff @(posedge clk) begin
    if (bist_select) begin
      address_q <= bist_address;
      data_q <= {64{bist_invert}};
    end else begin
      if (write_enable) begin
        address_q <= write_address;
      end else if (read_enable) begin
        address_q <= read_address;
      end else begin
        address_q <= last_read_address_q;
      end
      data_q <= write_data;
    end
    if (!bist_select && !write_enable && read_enable) begin
      last_read_address_q <= read_address;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // BIST read tracking
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_read_q <= 1'b0;
      bist_read_delayed_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_read_q <= bist_select & bist_read;
      bist_read_delayed_q <= bist_read_q;
      bist_check_q <= bist_read_delayed_q;
    end
  end

  always_ff @(posedge clk) begin
    invert_q <= bist_invert;
    invert_delayed_q <= invert_q;
    expected_q <= invert_delayed_q;
  end

  // Read register at the macro pins, with no logic in front because the ring's clock-to-output
  // leaves well under a nanosecond. The macro holds its output through write and idle cycles.
  always_ff @(posedge clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

  // BIST compare
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail_q <= 1'b0;
    end else if (bist_start) begin
      fail_q <= 1'b0;
    end else if (bist_check_q && read_data_q != {64{expected_q}}) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
