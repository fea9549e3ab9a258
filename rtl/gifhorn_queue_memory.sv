// Report queue memory, one 256x32 single-port macro

module gifhorn_queue_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        exercise,

  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  output logic        bist_pass
);

  logic        bist_enable_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_address_q;
  logic        bist_invert_q;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [31:0] macro_data_in;
  logic [31:0] macro_data_out;
  logic        read_pending_q;
  logic [31:0] read_data_q;
  logic        check_pending_q;
  logic        check_q;
  logic        expect_pending_q;
  logic        expect_q;
  logic        pass_q;

  // BIST operation register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_address_q <= 9'd0;
      bist_invert_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_address_q <= bist_address;
      bist_invert_q <= bist_invert;
    end
  end

  // port select
  always_comb begin
    if (bist_enable_q) begin
      macro_write = bist_write_q && !bist_address_q[8];
      macro_read = bist_read_q && !bist_address_q[8];
      macro_address = bist_address_q[7:0];
      macro_data_in = {32{bist_invert_q}};
    end else begin
      macro_write = write;
      macro_read = read || (exercise && !write);
      macro_address = address;
      macro_data_in = write_data;
    end
  end

  assign macro_enable = macro_write || macro_read;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // read register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data_q <= macro_data_out;
    end
  end

  // BIST read compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending_q <= 1'b0;
      check_q <= 1'b0;
      expect_pending_q <= 1'b0;
      expect_q <= 1'b0;
      pass_q <= 1'b1;
    end else begin
      check_pending_q <= bist_enable_q && macro_read;
      check_q <= check_pending_q;
      expect_pending_q <= bist_invert_q;
      expect_q <= expect_pending_q;
      if (!bist_enable_q) begin
        pass_q <= 1'b1;
      end else if (check_q && read_data_q != {32{expect_q}}) begin
        pass_q <= 1'b0;
      end
    end
  end

  assign read_data = read_data_q;
  assign bist_pass = pass_q;

endmodule
