// Bank crossbar
//
// Word w of a lane's work area lives in bank parity(w) of its pair, at address w[8:1], so the
// two operands of every butterfly sit in different banks. We route each lane's two issue
// addresses to its banks, keep them in a delay line until the write register, and route read
// data to operands a and b and butterfly results back by the same parity. The in-flight check
// reads the same delay line, because no read may reach a bank address whose write is still in
// the loop.

module gifhorn_crossbar #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        clear,
  input  logic [LANES-1:0]            issue_read_a,
  input  logic [LANES-1:0]            issue_read_b,
  input  logic [LANES-1:0]            issue_write_a,
  input  logic [LANES-1:0]            issue_write_b,
  input  logic [LANES-1:0][8:0]       issue_address_a,
  input  logic [LANES-1:0][8:0]       issue_address_b,
  output logic [LANES-1:0][31:0]      operand_a,
  output logic [LANES-1:0][31:0]      operand_b,
  input  logic [LANES-1:0][31:0]      result_a,
  input  logic [LANES-1:0][31:0]      result_b,
  output logic [2*LANES-1:0]          bank_read_enable,
  output logic [2*LANES-1:0][7:0]     bank_read_address,
  input  logic [2*LANES-1:0][31:0]    bank_read_data,
  output logic [2*LANES-1:0]          bank_write_enable,
  output logic [2*LANES-1:0][7:0]     bank_write_address,
  output logic [2*LANES-1:0][31:0]    bank_write_data
);

  import gifhorn_pkg::*;

  // stage k holds the operation issued k cycles ago, and the last stage feeds the write register
  localparam int LAST_STAGE = LOOP_CYCLES - 1;
  localparam int READ_DATA_STAGE = 3;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int EVEN = 2 * lane;
    localparam int ODD = 2 * lane + 1;

    logic                   swap;
    logic                   even_write;
    logic                   odd_write;
    logic [LAST_STAGE:1]    swap_q;
    logic [LAST_STAGE:1]    even_write_q;
    logic [LAST_STAGE:1]    odd_write_q;
    logic [7:0]             even_address_q [1:LAST_STAGE];
    logic [7:0]             odd_address_q [1:LAST_STAGE];

    // a goes to the odd bank when its address has odd parity
    assign swap = ^issue_address_a[lane];

    assign bank_read_enable[EVEN] = swap ? issue_read_b[lane] : issue_read_a[lane];
    assign bank_read_enable[ODD] = swap ? issue_read_a[lane] : issue_read_b[lane];
    assign bank_read_address[EVEN] = swap ? issue_address_b[lane][8:1] : issue_address_a[lane][8:1];
    assign bank_read_address[ODD] = swap ? issue_address_a[lane][8:1] : issue_address_b[lane][8:1];
    assign even_write = swap ? issue_write_b[lane] : issue_write_a[lane];
    assign odd_write = swap ? issue_write_a[lane] : issue_write_b[lane];

    // write delay line
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        even_write_q <= '0;
        odd_write_q <= '0;
      end else if (clear) begin
        even_write_q <= '0;
        odd_write_q <= '0;
      end else begin
        even_write_q <= {even_write_q[LAST_STAGE-1:1], even_write};
        odd_write_q <= {odd_write_q[LAST_STAGE-1:1], odd_write};
      end
    end

    always_ff @(posedge clk) begin
      swap_q <= {swap_q[LAST_STAGE-1:1], swap};
      even_address_q[1] <= bank_read_address[EVEN];
      odd_address_q[1] <= bank_read_address[ODD];
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        even_address_q[stage] <= even_address_q[stage-1];
        odd_address_q[stage] <= odd_address_q[stage-1];
      end
    end

    // read data to operands, results to the write registers
    assign operand_a[lane] = swap_q[READ_DATA_STAGE] ? bank_read_data[ODD] : bank_read_data[EVEN];
    assign operand_b[lane] = swap_q[READ_DATA_STAGE] ? bank_read_data[EVEN] : bank_read_data[ODD];

    assign bank_write_enable[EVEN] = even_write_q[LAST_STAGE];
    assign bank_write_enable[ODD] = odd_write_q[LAST_STAGE];
    assign bank_write_address[EVEN] = even_address_q[LAST_STAGE];
    assign bank_write_address[ODD] = odd_address_q[LAST_STAGE];
    assign bank_write_data[EVEN] = swap_q[LAST_STAGE] ? result_b[lane] : result_a[lane];
    assign bank_write_data[ODD] = swap_q[LAST_STAGE] ? result_a[lane] : result_b[lane];

    // in-flight check
    always @(posedge clk) begin
      if (reset_n) begin
        for (int stage = 1; stage <= LAST_STAGE; stage++) begin
          assert (!(bank_read_enable[EVEN] && even_write_q[stage] && even_address_q[stage] == bank_read_address[EVEN]))
            else $error("bank %0d: read of address %0d with its write in flight", EVEN, bank_read_address[EVEN]);
          assert (!(bank_read_enable[ODD] && odd_write_q[stage] && odd_address_q[stage] == bank_read_address[ODD]))
            else $error("bank %0d: read of address %0d with its write in flight", ODD, bank_read_address[ODD]);
        end
      end
    end
  end

endmodule
