// Spectrum bank, a 256x32 two-port macro whose port A reads and port B writes, with BIST access

module gifhorn_bank_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        exercise,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_select,
  input  logic        bist_start,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        write_enable_q;
  logic        write_mask_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;
  logic [31:0] read_data_q;
  logic        bist_read_q;
  logic        bist_read_delayed_q;
  logic        bist_check_q;
  logic        invert_q;
  logic        invert_delayed_q;
  logic        expected_q;
  logic        fail_q;

  // the upper half of the March address range has no word here
  assign bist_in_range = ~bist_address[8];

  // Pin registers. With the exercise setting an idle port A cycle is a read whose data nobody
  // takes, and an idle port B cycle is a write with every mask bit low.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else if (bist_select) begin
      read_enable_q <= bist_read & bist_in_range;
      write_enable_q <= bist_write & bist_in_range;
    end else begin
      read_enable_q <= read_enable | exercise;
      write_enable_q <= write_enable | exercise;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_select) begin
      read_address_q <= bist_address[7:0];
      write_address_q <= bist_address[7:0];
      write_data_q <= {32{bist_invert}};
      write_mask_q <= 1'b1;
    end else begin
      read_address_q <= read_address;
      write_address_q <= write_address;
      write_data_q <= write_data;
      write_mask_q <= write_enable;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable_q),
    .A_WEN       (1'b0),
    .A_REN       (read_enable_q),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable_q),
    .B_WEN       (write_enable_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        ({32{write_mask_q}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read register at the macro pins. It loads every cycle, since the crossbar only takes the
  // data two cycles after a real read.
  always_ff @(posedge clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

  // BIST compare
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_read_q <= 1'b0;
      bist_read_delayed_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_read_q <= bist_select & bist_read & bist_in_range;
      bist_read_delayed_q <= bist_read_q;
      bist_check_q <= bist_read_delayed_q;
    end
  end

  always_ff @(posedge clk) begin
    invert_q <= bist_invert;
    invert_delayed_q <= invert_q;
    expected_q <= invert_delayed_q;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail_q <= 1'b0;
    end else if (bist_start) begin
      fail_q <= 1'b0;
    end else if (bist_check_q && read_data_q != {32{expected_q}}) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
